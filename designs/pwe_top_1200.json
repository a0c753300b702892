{
  "top": "pwe_top",
  "files": [
    "rtl/pwe_secded_pkg.sv",
    "rtl/pwe_clock_gate.sv",
    "rtl/pwe_sram_clock_gate.sv",
    "rtl/pwe_sram_window.sv",
    "rtl/pwe_slice_fill.sv",
    "rtl/pwe_slice_core.sv",
    "rtl/pwe_slice_lane.sv",
    "rtl/pwe_slice_return.sv",
    "rtl/pwe_slice.sv",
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
    "rtl/pwe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pwe_tb",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pwe_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "pwe_slice",
    "pwe_prefetch"
  ],
  "flow": {
    "config": "flow/pwe_top.cfg",
    "sdc": [
      "constraints/pwe_top_1200.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_gbps",
    "claimed": null
  }
}
