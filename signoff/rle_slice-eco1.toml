# Speed grade 800 MHz with the first functional ECO, the stripe length queue, on the
# released database of rle_slice.
name = "rle_slice-eco1"
include = ["signoff/rle_slice-eco1.limits.toml", "signoff/rle_slice.common.toml", "signoff/rle_slice-eco1.except.toml"]
design = "design-eco1.json"

[files]
synth = "build/rle_slice-eco1/1_synth.v"
def = "build/rle_slice-eco1/6_final.def"
gds = "build/rle_slice-eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rle_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/rle_slice.shift.sdc"]

[frozen]
start = "build/rle_slice/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "the stripe length queue is an ECO on the released database"
