# Four-lane derivative at 800 MHz with the first functional ECO, the stripe length queue and the
# interrupt events held through rst_n, on the released database of rle_slice-x4.
name = "rle_slice-x4-eco1"
include = ["signoff/rle_slice-x4-eco1.limits.toml", "signoff/rle_slice.common.toml", "signoff/rle_slice-x4-eco1.except.toml"]
design = "design-x4-eco1.json"

[files]
synth = "build/rle_slice-x4-eco1/1_synth.v"
def = "build/rle_slice-x4-eco1/6_final.def"
gds = "build/rle_slice-x4-eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rle_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/rle_slice.shift.sdc"]

# Patched base runs whose widest gap lies inside one four-value read, which the released bench
# does not reach at four lanes. It does not count at a release.
[[extra_bench]]
top = "rle_slice_x4_tb"
files = ["variants/x4/rle_slice_x4_tb.sv"]
inc = ["variants/x4"]
timescale = "1ns/1ps"
plusargs = ["+ready=100 +seed=1", "+ready=60 +valid=80 +seed=2"]

# The ECO starts from the released database, which make rebuilds from the frozen RTL and scripts.
# Its exceptions, in the included file that the patch step generates, are the start cells
# that the patch removes, whose function is the old read data, response and interrupt logic
# of the register block, and the new flops and clock buffers, which are new sinks and cells
# of the clock tree.
[frozen]
start = "build/rle_slice-x4/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "the stripe length queue and the event holds through rst_n are a functional ECO on the released database"

# the ECO's own targets, as the specification plans them
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 177
