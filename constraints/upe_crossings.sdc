# ==============================================================================
# upe_crossings.sdc: clock-domain crossings and asynchronous resets
# ==============================================================================

# Each crossing is bounded at the shorter period of its two clocks, without
# clock latency, so that a synchronizer or a held word sees the new value
# within one cycle of the faster side. Hold is not checked between
# asynchronous clocks.

# ------------------------------------------------------------------------------
# Clock mux handshake
# ------------------------------------------------------------------------------

# CLK_SEL leaves the ring for a two-flop synchronizer in the clk_a handshake
set_max_delay $period_a -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_a]
# CLK_SEL into clk_a has no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_a]

# CLK_SEL leaves the ring for a two-flop synchronizer in the clk_b handshake
set_max_delay $period_b -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_b]
# CLK_SEL into clk_b has no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_b]

# The gate A enable enters a two-flop synchronizer in the clk_b handshake
set_max_delay $period_a -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
# The gate A enable into clk_b has no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]

# The gate B enable enters a two-flop synchronizer in the clk_a handshake
set_max_delay $period_a -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
# The gate B enable into clk_a has no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]

# The gate A enable enters a two-flop synchronizer in the ring as CLK_STATUS
set_max_delay $period_a -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_ring]
# The gate A enable into clk_ring has no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_ring]

# The gate B enable enters a two-flop synchronizer in the ring as CLK_STATUS
set_max_delay $period_b -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_ring]
# The gate B enable into clk_ring has no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_ring]

# ------------------------------------------------------------------------------
# Register ring and core
# ------------------------------------------------------------------------------

# Core register writes are held in the ring and taken after a synchronized
# four-phase request, whose first synchronizer stage is the other path here
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Ring into clk_core has no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Counter snapshots are held in the core and copied after a synchronized
# acknowledge, and the core reset enters a two-flop synchronizer in the ring
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Core into clk_ring has no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# core_rst_n asserts at once and is released through the reset synchronizers,
# so it is only bounded, within the shortest period, from the pin
set_max_delay $period_a -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no clock at the pin and so no hold check
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n asserts at once and is released through the reset synchronizers,
# so it is only bounded, within the shortest period, from the pin
set_max_delay $period_a -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock at the pin and so no hold check
set_false_path -hold -from [get_ports ring_rst_n]
