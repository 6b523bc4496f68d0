# ==============================================================================
# synth_inputs.tcl: sources and libraries for synthesis and equivalence
# ==============================================================================

# Sets sources, includes, defines, platform and libraries from the design
# description that LEVEL_DESCRIPTION names. Words after the script's name
# replace its source list.

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Strings of a top-level list in the description, once nested objects are dropped
proc design_list {body key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $body -> items]} { return {} }
    lmap item [regexp -all -inline {"[^"]*"} $items] { string trim $item \" }
}

set design_file [open $::env(LEVEL_DESCRIPTION)]
set design_body [read $design_file]
close $design_file
set design_body [string range $design_body [expr {[string first "\{" $design_body] + 1}] \
                                           [expr {[string last "\}" $design_body] - 1}]]
while {[regsub -all {\{[^{}]*\}} $design_body {} design_body]} {}

set sources  [expr {[llength $argv] ? $argv : [design_list $design_body files]}]
set includes [concat {*}[lmap folder [design_list $design_body inc] { list -include $folder }]]
set defines  [concat {*}[lmap define [design_list $design_body defines] { list -define $define }]]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, LVT first, which also sets the time unit to ps, then SLVT,
# then the SRAM, whose Liberty is in ns
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x64.lib
