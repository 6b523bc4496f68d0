sim/asap7_cells.v
sim/fakeram_256x64.v
rtl/upe_sync.sv
rtl/upe_reset_sync.sv
rtl/upe_clock_gate.sv
rtl/upe_clock_mux.sv
rtl/upe_sram_256x64.sv
rtl/upe_ingress.sv
rtl/upe_refill.sv
rtl/upe_context_banks.sv
rtl/upe_bearer_update.sv
rtl/upe_header_build.sv
rtl/upe_delay_line.sv
rtl/upe_merge.sv
rtl/upe_ring_core.sv
rtl/upe_ring_node.sv
rtl/upe.sv
rtl/upe8.sv
model/upe_model.sv
tb/upe_tb.sv
