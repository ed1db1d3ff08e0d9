{
  "top": "rle_slice",
  "files": ["rtl/rle_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_lite", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "rle_slice_tb",
    "files": ["tb/rle_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=basic +case=basic"]
  },
  "spec": null,
  "model": null,
  "macros": ["fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/rle_slice.flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
