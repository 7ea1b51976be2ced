source flow/psb/setup.tcl
source tools/sources.tcl
set out_dir $build_dir/synth
set_thread_count $threads

foreach lib $liberty_files {
  read_liberty $lib
}
set_dont_use $synth_dont_use_cells
set_tie_cells -low $tie_low -high $tie_high -per_port

# registers as written, never their complement, so that equivalence and the scan flush can name them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

read_sources $rtl_list $design

# instantiated clock gates stay, also one whose enable turns out constant
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $func_sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/$design.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/slack.rpt
report_tns >> $out_dir/slack.rpt
