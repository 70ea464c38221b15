{
  "top": "scratchpad",
  "files": [
    "rtl/common/vpu_pkg.sv",
    "rtl/common/vpu_sync.sv",
    "rtl/common/vpu_clock_gate.sv",
    "rtl/common/vpu_sram_256x32.sv",
    "rtl/common/vpu_regfile_64x64.sv",
    "rtl/scratchpad/*.sv"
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
    "top": "vpu_tb",
    "files": [
      "rtl/models/fakeregfile_64x64.sv",
      "rtl/cluster/*.sv",
      "rtl/core/*.sv",
      "rtl/top/*.sv",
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
    ],
    "instance": "dut.u_scratchpad"
  },
  "spec": "doc/spec.rst",
  "model": "model/vpu.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scratchpad/setup.tcl",
    "sdc": [
      "constraints/scratchpad/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
