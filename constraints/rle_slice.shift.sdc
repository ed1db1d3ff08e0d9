# test clock on both clock pins
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_lite -period 10000 [get_ports clk_lite]

set_clock_uncertainty -setup 80 [get_clocks {clk clk_lite}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_lite}]

# The chip's clock tree keeps the clk and clk_lite pins within 40 ps of each other,
# so paths between the two clocks carry that skew on top of each clock's uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_lite] -setup 120
set_clock_uncertainty -from [get_clocks clk_lite] -to [get_clocks clk] -setup 120
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_lite] -hold 48
set_clock_uncertainty -from [get_clocks clk_lite] -to [get_clocks clk] -hold 48

# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.tcl

# scan pins
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# streams and core reset
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" {s_axis_* m_axis_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {s_axis_* m_axis_* rst_n}]
set_output_delay {*}$core -max 600 [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {s_axis_* m_axis_*}]

# control port, reset and interrupt
set lite [at_mean_arrival clk_lite]
set_input_delay {*}$lite -max 450 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$lite -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$lite -max 600 [get_ports -filter "direction == output" {s_axil_* irq}]
set_output_delay {*}$lite -min 0 [get_ports -filter "direction == output" {s_axil_* irq}]
