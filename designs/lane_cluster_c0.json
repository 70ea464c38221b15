{
  "top": "lane_cluster",
  "files": [
    "build/b1/rtl/common/vpu_pkg.sv",
    "build/b1/rtl/common/vpu_sync.sv",
    "build/b1/rtl/common/vpu_clock_gate.sv",
    "build/b1/rtl/common/vpu_sram_256x32.sv",
    "build/b1/rtl/common/vpu_regfile_64x64.sv",
    "build/b1/rtl/cluster/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": null,
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/cluster/cluster_model.sv",
      "tb/cluster/cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2 +late=40",
      "+test=late_pair-split_word-held_word +seed=3",
      "+test=resets +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vpu.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/c0/lane_cluster/setup.tcl",
    "sdc": [
      "constraints/c0/lane_cluster/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
