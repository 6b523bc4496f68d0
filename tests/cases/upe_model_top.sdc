# ==============================================================================
# upe_model_top.sdc: trial top of the upe timing model, by mode
# ==============================================================================

# The caller sets upe_mode, and either port_frame to 1, which puts every port
# budget at zero, or the arrival of sign-off's reference register behind each
# clock port, for clk_core and clk_ring, as it applies to inputs and outputs
# in setup and hold (insertion(core,input,max) and so on). The arrivals count
# from the clock edge at the top's port, as sign-off counts them from the
# edge at the block's port, and include sign-off's reconvergence credit.
# Times are in ps.
#
# The top derates its own cells and nets as sign-off derates the block. The
# model carries the block's variation already, so it is kept out of them.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set period_a    1000.0
set period_b    1600.0
set period_ring 10000.0
set period_scan 10000.0

create_clock -name clk_a    -period $period_a    [get_ports clk_a]
create_clock -name clk_b    -period $period_b    [get_ports clk_b]
create_clock -name clk_ring -period $period_ring [get_ports clk_ring]
create_clock -name clk_scan -period $period_scan [get_ports clk_scan]
set_propagated_clock [all_clocks]

# clk_core lives inside the model, which times its ports against the mode's
# source clock at the block's pin
set core_master [dict get {func_a clk_a func_b clk_b} $upe_mode]
set core_period [dict get [list clk_a $period_a clk_b $period_b] $core_master]

set_clock_uncertainty -setup [expr {0.03 * $period_a}]    [get_clocks clk_a]
set_clock_uncertainty -setup [expr {0.03 * $period_b}]    [get_clocks clk_b]
set_clock_uncertainty -setup [expr {0.03 * $period_ring}] [get_clocks clk_ring]
set_clock_uncertainty -setup [expr {0.03 * $period_scan}] [get_clocks clk_scan]
set_clock_uncertainty -hold  8.0                          [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set block_cell [get_lib_cells */[get_property [get_cells u_upe] ref_name]]
set_timing_derate -early 1.00 -cell_delay $block_cell
set_timing_derate -late  1.00 -cell_delay $block_cell

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The block was signed off with these, and its model was written without them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# Reference clock arrival
# ------------------------------------------------------------------------------

# Budgets count from the clock edge at the top's ports, and a share of the
# period stands on top of the reference register's arrival
set share 1.0
if {[info exists port_frame] && $port_frame} {
    set share 0.0
    foreach role {core ring} {
        foreach key {input,max input,min output,max output,min} {
            set insertion($role,$key) 0.0
        }
    }
}
set core_reference [list -clock $core_master]
set ring_reference [list -clock clk_ring]

# ------------------------------------------------------------------------------
# Ingress
# ------------------------------------------------------------------------------

set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay  {*}$core_reference -max [expr {$share * 0.45 * $core_period + $insertion(core,input,max)}]  $ingress_inputs
set_input_delay  {*}$core_reference -min [expr {$insertion(core,input,min)}]                                 $ingress_inputs
set_output_delay {*}$core_reference -max [expr {$share * 0.50 * $core_period - $insertion(core,output,max)}] [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min [expr {-$insertion(core,output,min)}]                               [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# Egress
# ------------------------------------------------------------------------------

set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_reference -max [expr {$share * 0.50 * $core_period - $insertion(core,output,max)}] $egress_outputs
set_output_delay {*}$core_reference -min [expr {-$insertion(core,output,min)}]                               $egress_outputs
set_input_delay  {*}$core_reference -max [expr {$share * 0.45 * $core_period + $insertion(core,input,max)}]  [get_ports m_axis_tready]
set_input_delay  {*}$core_reference -min [expr {$insertion(core,input,min)}]                                 [get_ports m_axis_tready]

# ------------------------------------------------------------------------------
# Refill
# ------------------------------------------------------------------------------

set refill_inputs  [get_ports {refill_valid refill_op refill_slot[*] refill_data[*]}]
set refill_outputs [get_ports {refill_ready refill_rsp_valid refill_rsp_slot[*] refill_rsp_data[*]}]
set_input_delay  {*}$core_reference -max [expr {$share * 0.40 * $core_period + $insertion(core,input,max)}]  $refill_inputs
set_input_delay  {*}$core_reference -min [expr {$insertion(core,input,min)}]                                 $refill_inputs
set_output_delay {*}$core_reference -max [expr {$share * 0.40 * $core_period - $insertion(core,output,max)}] $refill_outputs
set_output_delay {*}$core_reference -min [expr {-$insertion(core,output,min)}]                               $refill_outputs

# ------------------------------------------------------------------------------
# Register ring
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_reference -max [expr {$share * 4000.0 + $insertion(ring,input,max)}]  $ring_inputs
set_input_delay  {*}$ring_reference -min [expr {$insertion(ring,input,min)}]                    $ring_inputs
set_output_delay {*}$ring_reference -max [expr {$share * 4000.0 - $insertion(ring,output,max)}] $ring_outputs
set_output_delay {*}$ring_reference -min [expr {-$insertion(ring,output,min)}]                  $ring_outputs

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# scan_en is held low in the functional modes, but the chain ports keep
# budgets there: chains 0 to 30 on the core clock and chain 31 on the ring
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay  {*}$core_reference -max [expr {$share * 0.40 * $core_period + $insertion(core,input,max)}]  $core_scan_inputs
set_input_delay  {*}$core_reference -min [expr {$insertion(core,input,min)}]                                 $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {$share * 0.40 * $core_period - $insertion(core,output,max)}] $core_scan_outputs
set_output_delay {*}$core_reference -min [expr {-$insertion(core,output,min)}]                               $core_scan_outputs
set_input_delay  {*}$ring_reference -max [expr {$share * 4000.0 + $insertion(ring,input,max)}]  [get_ports {scan_in[31]}]
set_input_delay  {*}$ring_reference -min [expr {$insertion(ring,input,min)}]                    [get_ports {scan_in[31]}]
set_output_delay {*}$ring_reference -max [expr {$share * 4000.0 - $insertion(ring,output,max)}] [get_ports {scan_out[31]}]
set_output_delay {*}$ring_reference -min [expr {-$insertion(ring,output,min)}]                  [get_ports {scan_out[31]}]
