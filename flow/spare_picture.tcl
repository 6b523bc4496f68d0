#==============================================================================
# spare_picture.tcl  Layout picture with the spare clusters marked
#==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Full clusters in one colour, gate-only clusters and revision ties in others
set full {}
set gates {}
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_f* $name]} {
    lappend full $name
  } elseif {[string match spare_g* $name]} {
    lappend gates $name
  } elseif {[string match u_ring.u_revision.u_tie_* $name]} {
    lappend ties $name
  }
}
if {[llength $full] == 0 || [llength $gates] == 0 || [llength $ties] == 0} {
  utl::error FLW 991 "No spare clusters or revision ties in $::env(PICTURE_DEF)."
}
puts "Picture: [llength $full] full-cluster cells, [llength $gates] gate-only cells, [llength $ties] revision ties"

# Routing and fill hidden, over the whole block
set picture_script {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach cell $full {
    select -type Inst -name $cell -highlight 3
  }
  foreach cell $gates {
    select -type Inst -name $cell -highlight 1
  }
  foreach cell $ties {
    select -type Inst -name $cell -highlight 5
  }
  gui::clear_selections
  gui::fit
  save_image -width 1000 $::env(PICTURE_FILE)
}
gui::show $picture_script false
