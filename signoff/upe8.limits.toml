# upe8: the specification's limits for the 8-bank derivative

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells at 8 banks

[limits]
ir_drop_pct = 3                    # each rail, SRAMs at 4 mW each

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # supply straps on M8 and M9

[power]
corner = "SS"                      # targets are at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 4.0       # 17 SRAMs

# Clocks: setup uncertainty 3 % of the period, hold 8 ps

[[timing.clock]]
name = "clk_core"
modes = ["func_a"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["func_b"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_a"
modes = ["func_a", "func_b", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_b"
modes = ["func_a", "func_b", "shift"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "clk_ring"
modes = ["func_a", "func_b", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_scan"
modes = ["func_a", "func_b", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, as shares of the period of the clock that times the port

[[timing.port]]
name = ["s_axis_*"]                # ingress, west edge
modes = ["func_a", "func_b", "shift"]
input_pct = [0, 45]
output_pct = [0, 50]               # s_axis_tready

[[timing.port]]
name = ["m_axis_*"]                # egress, east edge
modes = ["func_a", "func_b", "shift"]
input_pct = [0, 45]                # m_axis_tready
output_pct = [0, 50]

[[timing.port]]
name = ["refill_*"]                # refill, south edge
modes = ["func_a", "func_b", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ring_*"]                  # register ring, north edge
modes = ["func_a", "func_b", "shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]   # test, north edge
modes = ["func_a", "func_b", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func_a", "func_b", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_egress_gbps"       # sustained workload in mode A
min = 1024

[[goal]]
figure = "bench_max_latency_cycles"
max = 11

[[goal]]
figure = "latency_spread_cycles"   # first-beat latency equal in every run and mode
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline of the first full pass: die 233.334 x 194.940 um, 52 % starting utilization at 1.2:1

[[goal]]
figure = "die_area_um2"
max = 45487
