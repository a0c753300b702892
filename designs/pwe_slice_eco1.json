{
  "top": "pwe_slice",
  "files": [
    "build/eco1/src/rtl/pwe_clock_gate.sv",
    "build/eco1/src/rtl/pwe_sram_window.sv",
    "build/eco1/src/rtl/pwe_slice_fill.sv",
    "build/eco1/src/rtl/pwe_slice_core.sv",
    "build/eco1/src/rtl/pwe_slice_lane.sv",
    "build/eco1/src/rtl/pwe_slice_return.sv",
    "build/eco1/src/rtl/pwe_slice.sv"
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
  "bench": {
    "top": "pwe_tb",
    "files": [
      "build/eco1/src/rtl/pwe_secded_pkg.sv",
      "build/eco1/src/rtl/pwe_secded_syndrome.sv",
      "build/eco1/src/rtl/pwe_secded_correct.sv",
      "build/eco1/src/rtl/pwe_sram_staging.sv",
      "build/eco1/src/rtl/pwe_prefetch_window.sv",
      "build/eco1/src/rtl/pwe_prefetch_scheduler.sv",
      "build/eco1/src/rtl/pwe_prefetch_staging.sv",
      "build/eco1/src/rtl/pwe_prefetch_response.sv",
      "build/eco1/src/rtl/pwe_prefetch_fill.sv",
      "build/eco1/src/rtl/pwe_prefetch.sv",
      "build/eco1/src/rtl/pwe_sync.sv",
      "build/eco1/src/rtl/pwe_reset_sync.sv",
      "build/eco1/src/rtl/pwe_handshake.sv",
      "build/eco1/src/rtl/pwe_ring_node.sv",
      "build/eco1/src/rtl/pwe_hub.sv",
      "build/eco1/src/rtl/pwe_station.sv",
      "build/eco1/src/rtl/pwe_top.sv",
      "build/eco1/src/tb/pwe_tb_pkg.sv",
      "build/eco1/src/tb/pwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases/",
      "+test=short +cases=build/eco1/src/tests/cases/",
      "+test=long +cases=build/eco1/src/tests/cases/",
      "+test=credit_burst +cases=build/eco1/src/tests/cases/",
      "+test=core_reset +cases=build/eco1/src/tests/cases/",
      "+test=ring_reset +cases=build/eco1/src/tests/cases/",
      "+test=ecc +cases=build/eco1/src/tests/cases/",
      "+test=reopen +cases=build/eco1/src/tests/cases/",
      "+test=offsets +cases=build/eco1/src/tests/cases/",
      "+test=ring_regs +cases=build/eco1/src/tests/cases/",
      "+test=advance_end +cases=build/eco1/src/tests/cases/",
      "+test=limits +cases=build/eco1/src/tests/cases/"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/pwe_model.py",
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
      "constraints/pwe_slice.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  }
}
