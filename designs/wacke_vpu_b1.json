{
  "top": "wacke_vpu",
  "files": [
    "build/b1/rtl/common/vpu_pkg.sv",
    "build/b1/rtl/common/vpu_sync.sv",
    "build/b1/rtl/common/vpu_clock_gate.sv",
    "build/b1/rtl/common/vpu_sram_256x32.sv",
    "build/b1/rtl/common/vpu_regfile_64x64.sv",
    "build/b1/rtl/scratchpad/*.sv",
    "build/b1/rtl/cluster/*.sv",
    "build/b1/rtl/core/*.sv",
    "build/b1/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpu_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=conversion",
      "+test=copy",
      "+test=load_use-shared_buffer-split-split_late-lone_packet-sizes",
      "+test=byte_store-bank_conflict-malformed-illegal-narrow_store",
      "+test=apb_busy-skid-table",
      "+test=resets",
      "+test=sync_stop-stop_stop-stop_jalr-sync_sus-split_return-loop_exit-second_entry",
      "+test=regroup_sync-egress_mixed-status_idle-redirect_join-round_robin",
      "+test=lost_turn-bubble_read",
      "+test=b1_ctrl",
      "+test=b1_regroup"
    ],
    "defines": [
      "REVISION_B1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vpu.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "lane_cluster",
    "scratchpad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wacke_vpu/setup.tcl",
    "sdc": [
      "constraints/wacke_vpu/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
