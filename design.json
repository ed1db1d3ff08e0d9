{
  "top": "rle_slice",
  "files": [
    "rtl/rle_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_lite",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rle_slice_tb",
    "files": [
      "tb/rle_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=latency +case=latency",
      "+test=basic +case=basic +seed=1",
      "+test=basic +case=basic +seed=2",
      "+test=edges +case=edges +seed=1",
      "+test=stress +case=patched,queue,repeats +seed=3",
      "+test=stress +case=edges +seed=7",
      "+test=modes +case=modes +seed=1",
      "+test=csr +case=protocol +seed=1",
      "+test=resets +case=protocol +seed=1",
      "+test=resets +case=basic +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rle_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rle_slice.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
