{
  "top": "lane_cluster",
  "files": [
    "rtl/common/vpu_pkg.sv",
    "rtl/common/vpu_sync.sv",
    "rtl/common/vpu_clock_gate.sv",
    "rtl/common/vpu_sram_256x32.sv",
    "rtl/common/vpu_regfile_64x64.sv",
    "rtl/cluster/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "config": "flow/lane_cluster/setup.tcl",
    "sdc": [
      "constraints/lane_cluster/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
