source flow/psb/setup.tcl
lassign $argv step source_list output
set_thread_count $threads

# both macro views, so that the wrappers of either configuration elaborate
foreach lib [concat $liberty_files [list $lib_dir/fakeram_256x128.lib]] {
  read_liberty $lib
}

if {$step eq "netlist"} {
  set_design_rules -same_polarity
  set_register_policy keep
  set_keep_registers
  set_reset_inputs rst_n
}

set sources {}
set list [open $source_list]
foreach line [split [read $list] \n] {
  set line [string trim [regsub {//.*$} $line {}]]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list
read_rtl -top $design -blackbox psb_bank {*}$sources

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
