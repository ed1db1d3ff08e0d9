# input stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" s_axis_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" s_axis_*]

# encoded output stream
set_input_delay {*}$core -max 600 [get_ports -filter "direction == input" m_axis_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axis_*]
set_output_delay {*}$core -max 600 [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axis_*]

# core reset
set_input_delay {*}$core -max 450 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# control port, reset and interrupt
set lite [at_mean_arrival clk_lite]
set_input_delay {*}$lite -max 1100 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$lite -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$lite -max 1100 [get_ports -filter "direction == output" {s_axil_* irq}]
set_output_delay {*}$lite -min 0 [get_ports -filter "direction == output" {s_axil_* irq}]
