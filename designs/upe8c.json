{
  "top": "upe8",
  "files": [
    "build/upe8c/src/rtl/upe_sync.sv",
    "build/upe8c/src/rtl/upe_reset_sync.sv",
    "build/upe8c/src/rtl/upe_clock_gate.sv",
    "build/upe8c/src/rtl/upe_clock_mux.sv",
    "build/upe8c/src/rtl/upe_sram_256x64.sv",
    "build/upe8c/src/rtl/upe_ingress.sv",
    "build/upe8c/src/rtl/upe_refill.sv",
    "build/upe8c/src/rtl/upe_context_banks.sv",
    "build/upe8c/src/rtl/upe_bearer_update.sv",
    "build/upe8c/src/rtl/upe_header_build.sv",
    "build/upe8c/src/rtl/upe_delay_line.sv",
    "build/upe8c/src/rtl/upe_merge.sv",
    "build/upe8c/src/rtl/upe_ring_core.sv",
    "build/upe8c/src/rtl/upe_revision_ties.sv",
    "build/upe8c/src/rtl/upe_ring_node.sv",
    "build/upe8c/src/rtl/upe8.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a",    "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "clk_b",    "period_ns": 1.6,  "target_ns": 1.6},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "upe_tb",
    "files": ["build/upe8c/src/model/upe_model.sv", "build/upe8c/src/tb/upe_tb.sv"],
    "inc": [],
    "data": [],
    "defines": ["UPE_TOP=upe8", "UPE_BANKS=8", "UPE_REVISION=4"],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=mode_b",
      "+test=switch",
      "+test=backpressure",
      "+test=one_bearer",
      "+test=one_bank",
      "+test=refills",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=lengths",
      "+test=rqi_source_spread"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/upe8c/src/model/upe_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/upe_func_a.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
