# ==============================================================================
# upe_ports.sdc: port drivers, loads and budgets by interface
# ==============================================================================

# Budgets are shares of the period of the clock that times each port,
# counted from the mean clock arrival at the registers. Minimum delays are 0.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Timing views for the chip level are written with ::without_port_drivers set,
# because a view would count the driver into every arc
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# Reference clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk_core]
set outside_ring [at_mean_arrival clk_ring]

# ------------------------------------------------------------------------------
# Ingress, west edge, clk_core
# ------------------------------------------------------------------------------

set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay  {*}$outside -max [expr {0.45 * $core_period}] $ingress_inputs
set_input_delay  {*}$outside -min 0.0                         $ingress_inputs
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0                         [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# Egress, east edge, clk_core
# ------------------------------------------------------------------------------

set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $egress_outputs
set_output_delay {*}$outside -min 0.0                         $egress_outputs
set_input_delay  {*}$outside -max [expr {0.45 * $core_period}] [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0.0                         [get_ports m_axis_tready]

# ------------------------------------------------------------------------------
# Refill, south edge, clk_core
# ------------------------------------------------------------------------------

set refill_inputs  [get_ports {refill_valid refill_op refill_slot[*] refill_data[*]}]
set refill_outputs [get_ports {refill_ready refill_rsp_valid refill_rsp_slot[*] refill_rsp_data[*]}]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] $refill_inputs
set_input_delay  {*}$outside -min 0.0                         $refill_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $refill_outputs
set_output_delay {*}$outside -min 0.0                         $refill_outputs

# ------------------------------------------------------------------------------
# Register ring, north edge, clk_ring
# ------------------------------------------------------------------------------

# ring_node_id is a static strap, timed as a ring input all the same
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$outside_ring -max 4000.0 $ring_inputs
set_input_delay  {*}$outside_ring -min 0.0    $ring_inputs
set_output_delay {*}$outside_ring -max 4000.0 $ring_outputs
set_output_delay {*}$outside_ring -min 0.0    $ring_outputs

# ------------------------------------------------------------------------------
# Test, north edge
# ------------------------------------------------------------------------------

# Chains 0 to 30 shift on clk_core, chain 31 on clk_ring
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay  {*}$outside      -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay  {*}$outside      -min 0.0                         $core_scan_inputs
set_output_delay {*}$outside      -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$outside      -min 0.0                         $core_scan_outputs
set_input_delay  {*}$outside_ring -max 4000.0                      [get_ports {scan_in[31]}]
set_input_delay  {*}$outside_ring -min 0.0                         [get_ports {scan_in[31]}]
set_output_delay {*}$outside_ring -max 4000.0                      [get_ports {scan_out[31]}]
set_output_delay {*}$outside_ring -min 0.0                         [get_ports {scan_out[31]}]

# The flow leaves scan_en free so that shift paths get hold repair
if {$scan_en_free} {
    set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0                         [get_ports scan_en]
}
