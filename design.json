{
  "top": "upe",
  "files": [
    "rtl/upe_sync.sv",
    "rtl/upe_reset_sync.sv",
    "rtl/upe_clock_gate.sv",
    "rtl/upe_clock_mux.sv",
    "rtl/upe_sram_256x64.sv",
    "rtl/upe_ingress.sv",
    "rtl/upe_refill.sv",
    "rtl/upe_context_banks.sv",
    "rtl/upe_bearer_update.sv",
    "rtl/upe_header_build.sv",
    "rtl/upe_delay_line.sv",
    "rtl/upe_merge.sv",
    "rtl/upe_ring_core.sv",
    "rtl/upe_ring_node.sv",
    "rtl/upe.sv"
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
    "files": ["model/upe_model.sv", "tb/upe_tb.sv"],
    "inc": [],
    "data": [],
    "defines": ["UPE_TOP=upe", "UPE_BANKS=7"],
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
      "+test=lengths"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/upe_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/upe_func_a.sdc"]},
  "goal": {"figure": "bench_egress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
