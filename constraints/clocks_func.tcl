# core and control clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name clk_lite -period 2500 -waveform {0 1250} [get_ports clk_lite]

set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 80 [get_clocks clk_lite]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_lite}]

# The chip's clock tree keeps the clk and clk_lite pins within 40 ps of each other,
# so paths between the two clocks carry that skew on top of the capture clock's uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_lite] -setup 120
set_clock_uncertainty -from [get_clocks clk_lite] -to [get_clocks clk] -setup 80
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_lite] -hold 48
set_clock_uncertainty -from [get_clocks clk_lite] -to [get_clocks clk] -hold 48
