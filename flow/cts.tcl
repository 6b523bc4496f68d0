#==============================================================================
# cts.tcl  Clock tree cells and SRAM clock pins set aside
#==============================================================================

# The platform estimates clock wires at the resistance of the thin layers,
# while the tree is routed on the upper ones.
set_wire_rc -clock -layer M5

set_cts_config \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

#------------------------------------------------------------------------------
# SRAM clock pins
#------------------------------------------------------------------------------

# Left on clk_core, the SRAMs would get a macro tree of their own, clocked
# well apart from the registers beside them. Their clock pins are taken off
# here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "SRAM [$inst getName] has no clock."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins set aside"
