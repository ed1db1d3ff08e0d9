# four-lane derivative
# the outline that 50% starting utilization gave the derivative's first synthesis
set frozen_die {204.984 128.250}

# window store
# The front end takes four values a beat at either lane count, so the west band keeps the
# released width in microns, and the width that the outline gained goes to the read side,
# which doubles at four lanes.
set window_band [list [expr {0.15 * 195.966 / 204.984}] [expr {0.40 * 195.966 / 204.984}]]

# clock
# A buffer beside the clk pin keeps the port's net short, so that the chip's driver sees the
# pin's load alone and the models' clk arcs do not hang on how a timer shares the long
# port net between that driver and the tree.
set clock_pin_buffer BUFx12f_ASAP7_75t_L

# scan
set scan_order by_clock_gate
