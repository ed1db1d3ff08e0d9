source constraints/clocks_func.tcl

# Functional mode holds the scan enable low. The flow's own constraints leave it free.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
source constraints/budgets_func.tcl

# scan pins
set_input_delay {*}$core -max 450 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
