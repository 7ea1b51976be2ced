source flow/psb/setup.tcl
lassign $argv job_file wall_seconds

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set job [open $job_file w]
puts $job "input_paths:"
puts $job "  - [quoted {in/golden.v in/reference.v.boxes}]"
puts $job "  - [quoted [list in/$design.v in/reference.v.boxes]]"
puts $job "verilog_design1_top: $design"
puts $job "verilog_design2_top: $design"
puts $job "registers: paired"
puts $job "liberty_files: [quoted $liberty_files]"
puts $job "golden_x: free"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall_seconds"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
