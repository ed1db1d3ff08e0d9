include = "signoff/rle_slice.limits.toml"
design = "design.json"

related_clocks = [["clk", "clk_lite"]]

[files]
synth = "build/rle_slice/1_synth.v"
def = "build/rle_slice/6_final.def"
gds = "build/rle_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rle_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rle_slice.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the enable is low in functional mode"
