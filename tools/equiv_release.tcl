source flow/psb/setup.tcl
source tools/sources.tcl
lassign $argv step source_list output
set_thread_count $threads

foreach lib $liberty_files {
  read_liberty $lib
}

if {$step eq "netlist"} {
  set_design_rules -same_polarity
  set_register_policy keep
  set_keep_registers
  set_reset_inputs rst_n
}

read_sources $source_list $design

if {$step eq "reference"} {
  write_reference -findings $output.findings $output
  exit
}

set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates

synthesize -effort low -stages [file dirname $output]/stages
write_netlist $output
