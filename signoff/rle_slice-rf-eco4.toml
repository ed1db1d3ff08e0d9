# Derivative in two-port register files with the queue-full interrupt and the interrupt events
# held through rst_n, a metal-only change on the spare cells of rle_slice-rf.
name = "rle_slice-rf-eco4"
include = ["signoff/rle_slice-rf-eco4.limits.toml", "signoff/rle_slice.common.toml"]
design = "design-rf-eco4.json"

[files]
synth = "build/rle_slice-rf-eco4/1_synth.v"
def = "build/rle_slice-rf-eco4/6_final.def"
gds = "build/rle_slice-rf-eco4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rle_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/rle_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["variants/rf/models/fakeregfile_128x64.sv"]

[frozen]
start = "build/rle_slice-rf/6_final.def"
keep = ["base_layers", "outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "the queue-full interrupt and the event holds through rst_n are wired from spare cells in metal and vias only"

# the ECO's own targets, as the specification plans them
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
