# Speed grade 800 MHz with spare cells added to the base layers of rle_slice-eco1, whose
# function it keeps.
name = "rle_slice-eco2"
include = ["signoff/rle_slice-eco2.limits.toml", "signoff/rle_slice.common.toml", "signoff/rle_slice-eco2.except.toml"]
design = "design-eco2.json"

# Spare flops feed only scan inputs, so the function is eco1's patched synthesis.
[files]
synth = "build/rle_slice-eco1/1_synth.v"
def = "build/rle_slice-eco2/6_final.def"
gds = "build/rle_slice-eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rle_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/rle_slice.shift.sdc"]

# Its exceptions, in the included file that the spare step generates, are the spare flops,
# which are new sinks of the clock tree.
[frozen]
start = "build/rle_slice-eco1/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "spare cells are a base-layer revision of the released rle_slice-eco1 database"

# the ECO's own targets, as the specification plans them
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 870
