source flow/psb/setup.tcl
lassign $argv job_file wall_seconds

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set job [open $job_file w]
puts $job "input_paths:"
puts $job "  - [quoted {in/reference.v in/reference.v.boxes}]"
puts $job "  - [quoted [list in/$design.v in/reference.v.boxes]]"
puts $job "verilog_design1_top: $design"
puts $job "verilog_design2_top: $design"
puts $job "liberty_files: [quoted $liberty_files]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "reset: {rst_n: 0}"
puts $job "reset_cycles: 2"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall_seconds"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
