#==============================================================================
# picture.tcl  Layout picture of a stage from its DEF
#==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Units are coloured by their instance names, and supply wires are hidden,
# so the data flow from west to east shows.
set picture_script {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach unit {u_ingress u_delay u_banks u_update u_header u_merge u_refill u_ring} {
    select -type Inst -name "$unit.*" -highlight $group
    incr group
  }
  gui::clear_selections
  gui::fit
  save_image -width 1600 $::env(PICTURE_FILE)
}
gui::show $picture_script false
