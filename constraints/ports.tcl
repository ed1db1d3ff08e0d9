# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk clk_lite}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros come with a typical view only, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fake*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fake*}]

source /opt/signoff/sdc.tcl
