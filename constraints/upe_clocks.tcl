# ==============================================================================
# upe_clocks.tcl: clocks, mode case analysis and uncertainty
# ==============================================================================

# The mode file sets upe_mode (func_a, func_b or shift). The flow's file also
# sets scan_en_free. Times are in ps.

if {![info exists scan_en_free]} {
    set scan_en_free 0
}

# ------------------------------------------------------------------------------
# Source clocks
# ------------------------------------------------------------------------------

set period_a    1000.0
set period_b    1600.0
set period_ring 10000.0
set period_scan 10000.0

create_clock -name clk_a    -period $period_a    [get_ports clk_a]
create_clock -name clk_b    -period $period_b    [get_ports clk_b]
create_clock -name clk_ring -period $period_ring [get_ports clk_ring]
create_clock -name clk_scan -period $period_scan [get_ports clk_scan]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

if {$upe_mode eq "shift"} {
    # In shift the test mux passes clk_scan to clk_core
    set_case_analysis 1 [get_ports test_mode]
    # In shift the scan flip-flops take scan_in and every pipeline gate is open
    set_case_analysis 1 [get_ports scan_en]
} else {
    # In function modes the test mux passes the joined source gates
    set_case_analysis 0 [get_ports test_mode]
    if {!$scan_en_free} {
        # In function modes the scan flip-flops take their data pins
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ------------------------------------------------------------------------------
# Clock mux and clk_core
# ------------------------------------------------------------------------------

set core_master [dict get {func_a clk_a func_b clk_b shift clk_scan} $upe_mode]
set core_period [dict get [list clk_a $period_a clk_b $period_b clk_scan $period_scan] $core_master]

if {$upe_mode eq "func_a"} {
    # Mode A holds gate B closed, so clk_b stops there and never reaches clk_core
    set_case_analysis 0 [get_pins u_clock_mux.u_gate_b.u_icg/GCLK]
} elseif {$upe_mode eq "func_b"} {
    # Mode B holds gate A closed, so clk_a stops there and never reaches clk_core
    set_case_analysis 0 [get_pins u_clock_mux.u_gate_a.u_icg/GCLK]
}

# The mux output carries exactly one source in each mode. A combinational
# generated clock takes its latency through the open gate, the join and the
# test mux only, never through the enable flip-flops of the handshake.
create_generated_clock -name clk_core -source [get_ports $core_master] -master_clock $core_master \
    -combinational [get_pins u_clock_mux.u_select/Y]

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup [expr {0.03 * $period_a}]    [get_clocks clk_a]
set_clock_uncertainty -setup [expr {0.03 * $period_b}]    [get_clocks clk_b]
set_clock_uncertainty -setup [expr {0.03 * $period_ring}] [get_clocks clk_ring]
set_clock_uncertainty -setup [expr {0.03 * $period_scan}] [get_clocks clk_scan]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold  8.0                          [all_clocks]

# ------------------------------------------------------------------------------
# Built tree
# ------------------------------------------------------------------------------

# Clocks created again after the tree is built start ideal, so propagate them
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
