# core and control clocks
# The grade's core clock period, in ps, is the mode's variable CLK_PERIOD_PS, which the
# sign-off configuration of each grade sets and the build passes to synthesis and layout.
# clk_lite is clk divided by two and synchronous to it.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
  error "clocks: CLK_PERIOD_PS is not set to a period in ps"
}
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_lite -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports clk_lite]

set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 80 [get_clocks clk_lite]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_lite}]

# The chip's clock tree keeps the clk and clk_lite pins within 40 ps of each other,
# so paths between the two clocks carry that skew on top of the capture clock's uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_lite] -setup 120
set_clock_uncertainty -from [get_clocks clk_lite] -to [get_clocks clk] -setup 80
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks clk_lite] -hold 48
set_clock_uncertainty -from [get_clocks clk_lite] -to [get_clocks clk] -hold 48
