# Speed grade 800 MHz, the release 1.0 build.
include = ["signoff/rle_slice.limits.toml", "signoff/rle_slice.common.toml"]
design = "design.json"

[files]
synth = "build/rle_slice/1_synth.v"
def = "build/rle_slice/6_final.def"
gds = "build/rle_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rle_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/rle_slice.shift.sdc"]
