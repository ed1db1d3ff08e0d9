# Derivative of the 800 MHz product with its window store in two-port register files: the
# product's function (eco1's and eco3's patches) in a layout of its own, with spare cells
# placed from the floorplan on.
name = "rle_slice-rf"
include = ["signoff/rle_slice-rf.limits.toml", "signoff/rle_slice.common.toml"]
design = "design-rf.json"

[files]
synth = "build/rle_slice-rf/1_synth.v"
def = "build/rle_slice-rf/6_final.def"
gds = "build/rle_slice-rf/6_final.gds"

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

