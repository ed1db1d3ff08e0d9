source constraints/clocks_func.tcl
source constraints/ports.tcl
source constraints/budgets_func.tcl

# scan pins
set_input_delay {*}$core -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The scan pins change only under the 10 ns test clock, eight core periods, and the sign-off
# shift mode times them there without exceptions. Here the enable stays free so that the
# shift paths and the registers behind clock gates get timing and hold repair at the core clock.
# The input multipliers count launch periods (-start): counted at a clk_lite capture they put
# the hold edge at 8.75 ns and hold repair skipped the scan links into clk_lite registers.
set_multicycle_path -setup -start 8 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -hold -start 7 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup 8 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 7 -to [get_ports {scan_out[*]}]
