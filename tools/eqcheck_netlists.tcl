# ==============================================================================
# eqcheck_netlists.tcl: job folder comparing two netlists of one top
# ==============================================================================

# Run from the project root: gatesyn tools/eqcheck_netlists.tcl FROZEN NEW FOLDER
# FOLDER must be a real path. The proof then runs there as
# 'eqcheck --config job.yaml', with the new netlist as the golden one.

lassign $argv frozen new job_dir
set argv {}

source tools/synth_inputs.tcl

set top       $::env(LEVEL)
set input_dir $job_dir/in

file delete -force $input_dir
file mkdir $input_dir
file copy -force $frozen $input_dir/frozen.v
file copy -force $new $input_dir/new.v

set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/new.v'\]"
puts $job "  - \['in/frozen.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { format '%s' $library }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_a', 'clk_b', 'clk_ring', 'clk_scan'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
close $job
