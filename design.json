{
  "top": "wacke_vpu",
  "files": [
    "rtl/common/vpu_pkg.sv",
    "rtl/common/vpu_sync.sv",
    "rtl/common/vpu_clock_gate.sv",
    "rtl/common/vpu_sram_256x32.sv",
    "rtl/common/vpu_regfile_64x64.sv",
    "rtl/scratchpad/*.sv",
    "rtl/cluster/*.sv",
    "rtl/core/*.sv",
    "rtl/top/*.sv"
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
    "inc": [],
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
      "+test=lost_turn-bubble_read"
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
