source flow/psb/setup.tcl
source flow/psb/common.tcl
set_thread_count $threads

read_db $build_dir/cts/$design.odb
set block [ord::get_db_block]
set route_dir $build_dir/route
file mkdir $route_dir

# both corners
define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# global route
# signals stay on M2 to M7, M8 and M9 carry the supply mesh alone. The demand is horizontal: the broadcast bus
# and the north strip's control share M4 and M6, while M5 and M7 stay a fifth full. Against a flat 0.25, light
# cuts above M3 halve the overflow left on M4 and M6 and bring the tightest gcell from 109 to 102 % of what
# detailed routing can fill. M2 keeps a heavy cut for its rails and pin access.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
write_db $route_dir/${design}_global.odb

# repair on global routes
# scan_en is held by case analysis in both modes, which hides its nets from the slew check that sign-off still makes
estimate_parasitics -global_routing
write_failing_endpoints $route_dir/global_failing_before.tsv
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing_by_class 10 3
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt

proc write_timing {file} {
  set summary [open $file w]
  puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
  puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  puts $summary [format "design_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
  close $summary
}

estimate_parasitics -global_routing
write_timing $route_dir/global_timing.txt
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
report_checks -path_delay max -corner slow -group_path_count 10 > $route_dir/global_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $route_dir/global_hold.rpt
write_failing_endpoints $route_dir/global_failing.tsv

# detailed routing takes most of the run, so it starts only near closure. Routed setup has come out up to 18 ps
# better than on the global routes (psb at the RTL of 8a6cda4: -20.3 and -2.0 ps), so setup may miss by 30 ps here
if {$setup_slack < -30.0 || $hold_slack < -10.0} {
  error "global routes miss timing (setup $setup_slack ps, hold $hold_slack ps), see $route_dir/global_setup.rpt"
}

# antennas
# the kit's LEF states no antenna rules and no diode, so a repair here could only bridge wires
if {[check_antennas -report_file $route_dir/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $route_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $route_dir/antenna.rpt

# fill
# plain fillers only, since decap cells carry M1 shapes that the router never saw; each Vt has its own
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage route

# routed timing
# the same file serves the repair round that follows
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/$design.spef
read_spef $route_dir/$design.spef
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $route_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $route_dir/hold.rpt
write_timing $route_dir/timing.txt
