# Speed grade 900 MHz with the first functional ECO, the stripe length queue, on the
# released database of rle_slice-900.
name = "rle_slice-900-eco1"
include = ["signoff/rle_slice-900-eco1.limits.toml", "signoff/rle_slice.common.toml"]
design = "design-900-eco1.json"

[files]
synth = "build/rle_slice-900-eco1/1_synth.v"
def = "build/rle_slice-900-eco1/6_final.def"
gds = "build/rle_slice-900-eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rle_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/rle_slice.shift.sdc"]
