# ==============================================================================
# eqcheck.tcl: reference and job folder for an equivalence proof
# ==============================================================================

# Run from the project root: gatesyn tools/eqcheck.tcl NETLIST FOLDER
# FOLDER must be a real path, not one through a link. The proof then runs
# there as 'eqcheck --config job.yaml', with its inputs in FOLDER/in.

lassign $argv netlist job_dir
set argv {}

source tools/synth_inputs.tcl

set top       $::env(LEVEL)
set synth_dir $::env(LEVEL_BUILD)/synth
set input_dir $job_dir/in

file delete -force $input_dir
file mkdir $input_dir

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# Scan is compared in functional mode only: the outputs that scan rewires
# leave the reference here and the netlist below
read_liberty {*}$libraries
read_rtl -top $top {*}$includes {*}$defines $sources
remove_ports scan_out
write_reference -findings $input_dir/ref.findings $input_dir/ref.v

# ------------------------------------------------------------------------------
# Netlist without scan outputs
# ------------------------------------------------------------------------------

set file [open $netlist]
set text [read $file]
close $file

set header_end [string first ";" $text]
set header     [string range $text 0 $header_end]
regsub {,\s*scan_out\s*\)} $header ")" header
regsub {scan_out\s*,\s*} $header "" header
set text "$header[string range $text [expr {$header_end + 1}] end]"
regsub {output\s*(\[[^\]]*\])?\s*scan_out\s*;} $text {wire \1 scan_out;} text

set file [open $input_dir/$top.v w]
puts -nonewline $file $text
close $file

# Stages of the synthesis run guide the search
file copy -force $synth_dir/stages $input_dir/stages

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Several clocks, so the pulse guard is off and crossings are left to sign-off
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/$top.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_a', 'clk_b', 'clk_ring', 'clk_scan'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
close $job
