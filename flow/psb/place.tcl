source flow/psb/setup.tcl
source flow/psb/common.tcl
source flow/psb/scan.tcl

read_views
read_db $build_dir/floorplan/$design.odb
set block [ord::get_db_block]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# first placement, for the chain order
global_placement -timing_driven -density $place_density -random_seed $place_seed

stitch_scan_chains $scan_chains $scan_chain_file

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# scan_en reaches every flop and is held by case analysis, so it is buffered here or not at all
estimate_parasitics -placement
repair_design -case_ports

# a port that meets logic gets a buffer of its own, so that the pin sees one known load or driver.
# Timing repair would take the buffer out again, or hang logic on the port's own net beside it, where the
# port's path is tight (xbar_in_valid), so both the buffer and the net from the pin stay untouched. An
# input that meets only inverters keeps them, untouched too, since repair would merge them into logic.
set port_buffers 0
set port_inverters 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
  set meets_logic 0
  set inverters {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]] && ![$master isSequential]} { set meets_logic 1 }
    if {[$iterm isInputSignal] && [string match INV* [$master getName]]} { lappend inverters [$iterm getInst] }
  }
  if {$meets_logic} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    $net setDoNotTouch 1
    incr port_buffers
  } elseif {[$bterm getIoType] eq "INPUT" && [llength $inverters]} {
    # the inverters go next to the pin, since the placer left some of them across the block from it, where
    # the port's own driver could not meet the slew limit over the wire
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [[[lindex $inverters 0] getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [[[lindex $inverters 0] getMaster] getHeight])}]
    foreach inst $inverters {
      $inst setLocation $x $y
      $inst setDoNotTouch 1
    }
    $net setDoNotTouch 1
    incr port_inverters
  }
}
puts "place: $port_inverters inputs keep their inverters"
puts "place: $port_buffers port buffers"
detailed_placement

# placed timing, slow corner
set reports $build_dir/place
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [get_pins [$inst getName]/ENA]
  }
}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay max -to $gate_enables -group_path_count 20 > $reports/gate_enables.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold.rpt
set summary [open $reports/timing_summary.txt w]
set worst_enable [lindex [find_timing_paths -to $gate_enables -path_delay max -sort_by_slack] 0]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "gate_enable_slack_ps %.1f" [sta::time_sta_ui [$worst_enable slack]]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
close $summary

# constraints and supplies
check_setup -unconstrained_endpoints -no_clock -loops > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
  error "constraints leave gaps, see $reports/check_setup.rpt"
}
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no supply on [[$iterm getMTerm] getName]"
    }
  }
}

save_stage place
write_verilog -remove_cells $tap_cell $build_dir/place/$design.v
