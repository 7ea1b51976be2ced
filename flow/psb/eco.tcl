source flow/psb/setup.tcl
source flow/psb/common.tcl
set_thread_count $threads

read_db $build_dir/route/$design.odb
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# both corners
define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock M4-M7

# parasitics: sign-off's own, where a run has left them, else the routing stage's
# an extraction in this session would drop the router's patches from the database
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
} else {
  read_spef $build_dir/route/$design.spef
}

# the port budgets are read after the parasitics, as sign-off reads them, so that they count from the same register
set ::clock_tree_built 1
read_sdc $func_sdc

# port registers on the mean
# how far the trunk's port registers stand from the register mean after routing differs from the tree
# stage's estimate by up to 15 ps either way, so the buffer after the activity gate is sized again here
# for the smallest distance of any port register from the mean at either corner
set report_dir $eco_dir
source scripts/clock_report.tcl
file rename -force $eco_dir/clock.rpt $eco_dir/clock_before.rpt

set tree_changed 0
set delay_resized 0
set delay_buffer NULL
foreach inst [$block getInsts] {
  if {[string match activity_delay* [$inst getName]]} { set delay_buffer $inst }
}
if {$delay_buffer ne "NULL"} {
  set first_size [[$delay_buffer getMaster] getName]
  set best_size $first_size
  set best_distance ""
  foreach size {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} {
    $delay_buffer swapMaster [[ord::get_db] findMaster $size]
    set distance [worst_port_distance]
    puts [format "eco: %s after the activity gate, port registers up to %.1f ps from the mean" $size $distance]
    if {$best_distance eq "" || $distance < $best_distance - 0.5 || ($size eq $first_size && $distance < $best_distance + 0.5)} {
      set best_size $size
      set best_distance $distance
    }
  }
  $delay_buffer swapMaster [[ord::get_db] findMaster $best_size]
  set delay_resized [expr {$best_size ne $first_size}]
  set tree_changed $delay_resized
  puts [format "eco: %s kept after the activity gate (%s at the tree stage)" $best_size $first_size]
}

# pins that the last round of hold repair left behind, one a line
set hold_pins {}
if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""} {
  set listing [open $::env(ECO_HOLD_PINS)]
  foreach line [split [read $listing] \n] {
    if {[string trim $line] ne ""} { lappend hold_pins [string trim $line] }
  }
  close $listing
}

# clock leaf slew
# sign-off holds the clock slew at the registers to 60 ps at TT, about 82 ps at SS. The tree is built for 75 ps
# at SS, but the routed wires took a few leaf nets past that, so a leaf driver whose registers see more than
# 78 ps at SS takes the next larger size; its wires are routed again below
set larger {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
  BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_resized {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_property $pin slew_max] <= 78.0} continue
  set driver [[[$block findNet [get_full_name [get_nets -of_objects $pin]]] getFirstOutput] getInst]
  if {$driver in $clock_resized || ![dict exists $larger [[$driver getMaster] getName]]} continue
  set size [dict get $larger [[$driver getMaster] getName]]
  puts [format "eco: %s from %s to %s, %.1f ps at %s" [$driver getName] [[$driver getMaster] getName] $size \
    [get_property $pin slew_max] [get_full_name $pin]]
  $driver swapMaster [[ord::get_db] findMaster $size]
  lappend clock_resized $driver
}
if {[llength $clock_resized]} { set tree_changed 1 }

# leakage recovery
# the balanced tree lends no time to setup, so repair reached for SLVT and LVT cells that the routed
# design no longer needs. A cell with setup slack to spare takes the next slower flavour, which shares
# its layout, so no wire moves. A swap that leaves its cell under the margin is taken back.
proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { error "no timing pin for [$inst getName]" }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# a cell with 25 ps of setup slack at SS is tried in the slower flavour and keeps it above 15 ps; at 869 ps
# the sign-off timer read up to 11 ps less than the router on the swapped paths
set recovery_slack 25.0
set recovery_margin 15.0
set db [ord::get_db]
foreach {from to} {SL L L R} {
  set swapped {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $name] || [$inst isDoNotTouch] || [drives_clock $inst]} continue
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $recovery_slack} continue
    set twin [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$to]]
    if {$twin eq "NULL"} continue
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  set tried [llength $swapped]
  for {set round 0} {$round < 8} {incr round} {
    set kept {}
    foreach entry $swapped {
      lassign $entry inst master
      set slack [output_slack $inst]
      if {$slack ne "" && $slack < $recovery_margin} {
        $inst swapMaster $master
      } else {
        lappend kept $entry
      }
    }
    set back [expr {[llength $swapped] - [llength $kept]}]
    set swapped $kept
    if {$back == 0} break
  }
  puts [format "eco: %d of %d cells from %s to %s, setup %.1f ps" [llength $swapped] $tried $from $to [worst_slack -max]]
}

# input ports straight onto a register
# placement buffers a port that meets logic and holds that net, but leaves one that meets only registers to hold
# repair, which pads most of them; sign-off wants a buffer between every port and its logic, registers included,
# so a port that hold repair left bare gets one here. A net that placement held because it met only inverters
# can still meet a clock gate's enable, which sign-off counts as logic, so such a net is opened for its buffer.
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
  set meets_register 0
  set meets_gate 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} {
      set meets_gate 1
    } else {
      set meets_register 1
    }
  }
  if {[$net isDoNotTouch] && !$meets_gate} continue
  if {$meets_register || $meets_gate} {
    $net setDoNotTouch 0
    lappend bare_ports [$bterm getName]
  }
}
puts "eco: [llength $bare_ports] input ports meet a register or clock gate with no buffer: $bare_ports"

# scan_en is held by case analysis in both modes, which hides its nets from the slew check that sign-off still makes
unset_case_analysis [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
  [sta::max_fanout_violation_count]}]
set_case_analysis 0 [get_ports scan_en]
set violations [expr {[worst_slack -max] < 0 || [worst_slack -min] < 0 || $electrical || [llength $hold_pins] || $tree_changed ||
  [llength $bare_ports]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d electrical, %d listed pins" \
  [worst_slack -max] [worst_slack -min] $electrical [llength $hold_pins]]

if {!$violations} {
  puts "eco: nothing to repair"
  save_stage eco
  set summary [open $eco_dir/timing.txt w]
  puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
  puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  puts $summary [format "design_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
  close $summary
  exit
}

# cells as they stand
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$delay_resized} {
  dict unset masters [$delay_buffer getName]
}
foreach driver $clock_resized {
  dict unset masters [$driver getName]
}

remove_fillers
global_route -start_incremental

# repairs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# a hold margin just under zero pads no end that already meets hold, so only the failures are mended
repair_timing -hold_margin -0.001
set index 0
foreach port $bare_ports {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  incr index
}
set index 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
    -buffer_name eco_hold_buffer_$index -net_name eco_hold_$index
  incr index
}

# only new and resized cells move
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every net on a changed cell go, and are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
    lappend touched $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco: [llength $changed] cells changed, [llength $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $eco_dir/antenna.rpt

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage eco

# timing after the round
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $eco_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $eco_dir/hold.rpt
set summary [open $eco_dir/timing.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary [format "design_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
close $summary
