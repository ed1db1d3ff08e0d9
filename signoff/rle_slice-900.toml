# Speed grade 900 MHz: the released RTL in the same outline, with clk at 1.111 ns.
name = "rle_slice-900"
include = ["signoff/rle_slice-900.limits.toml", "signoff/rle_slice.common.toml"]
design = "design-900.json"

[files]
synth = "build/rle_slice-900/1_synth.v"
def = "build/rle_slice-900/6_final.def"
gds = "build/rle_slice-900/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rle_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/rle_slice.shift.sdc"]
