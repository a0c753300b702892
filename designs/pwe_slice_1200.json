{
  "top": "pwe_slice",
  "files": [
    "rtl/pwe_clock_gate.sv",
    "rtl/pwe_sram_clock_gate.sv",
    "rtl/pwe_sram_window.sv",
    "rtl/pwe_slice_fill.sv",
    "rtl/pwe_slice_core.sv",
    "rtl/pwe_slice_lane.sv",
    "rtl/pwe_slice_return.sv",
    "rtl/pwe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pwe_tb",
    "files": [
      "rtl/pwe_secded_pkg.sv",
      "rtl/pwe_secded_syndrome.sv",
      "rtl/pwe_secded_correct.sv",
      "rtl/pwe_sram_staging.sv",
      "rtl/pwe_prefetch_window.sv",
      "rtl/pwe_prefetch_scheduler.sv",
      "rtl/pwe_prefetch_staging.sv",
      "rtl/pwe_prefetch_response.sv",
      "rtl/pwe_prefetch_fill.sv",
      "rtl/pwe_prefetch.sv",
      "rtl/pwe_sync.sv",
      "rtl/pwe_reset_sync.sv",
      "rtl/pwe_handshake.sv",
      "rtl/pwe_ring_node.sv",
      "rtl/pwe_hub.sv",
      "rtl/pwe_station.sv",
      "rtl/pwe_top.sv",
      "tb/pwe_tb_pkg.sv",
      "tb/pwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=long",
      "+test=credit_burst",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ecc",
      "+test=reopen",
      "+test=offsets",
      "+test=ring_regs",
      "+test=advance_end",
      "+test=limits"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/pwe_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "flow/pwe_slice.cfg",
    "sdc": [
      "constraints/pwe_slice_1200.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  }
}
