#==============================================================================
# eco_picture.tcl  Layout picture of an ECO's changed cells and nets
#==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and nets named in the ECO's record
set cells {}
set nets {}
set record [open $::env(ECO_RECORD)]
while {[gets $record line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    added { lappend cells [lindex $fields 1] }
    net   { lappend nets [lindex $fields 1] }
  }
}
close $record
if {[llength $cells] == 0 || [llength $nets] == 0} {
  utl::error FLW 990 "No added cell or rerouted net in $::env(ECO_RECORD)."
}

# Rerouted nets in one colour and added cells in another, over the whole
# block
set picture_script {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net $nets {
    select -type Net -name $net -highlight 1
  }
  foreach cell $cells {
    select -type Inst -name $cell -highlight 3
  }
  gui::clear_selections
  gui::fit
  save_image -width 800 $::env(PICTURE_FILE)
}
gui::show $picture_script false
