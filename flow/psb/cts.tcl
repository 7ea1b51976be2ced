source flow/psb/setup.tcl
source flow/psb/common.tcl
set_thread_count $threads

read_db $build_dir/place/$design.odb
set block [ord::get_db_block]

# both corners
define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock M4-M7

# the tree runs on M4 and M5 at about 20 ohm/um, where the platform prices every clock wire at 51
set_wire_rc -clock -layer M5

# SRAM clock pins
# left on the net, the SRAMs would get a macro tree of their own, far ahead of the registers
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName] is clocked by [[$pin getNet] getName], not by clk"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# tree
# RVT buffers only, since the tree never rests and its leakage counts in every copy of the block. Skew is
# held to 30 ps, the distance that a port register may stand from the mean arrival. A slew of 75 ps at the
# slow corner reads about 52 ps at typical, under the limit of 60, and takes a third fewer buffers than 60
# would. BUFx4 stays out of the tree: the builder took it for most leaves of 5 to 11 registers, 1,266 buffers
# in all, and a mean register arrival of 429 ps at the slow corner, against 954 buffers and 359 ps without it.
# Only the root levels get double spacing, because the leaf nets are many and short and the strips
# already carry the broadcast bus. Options and a balancing step that only the router's own tree builder
# has come from its make include.
set tool_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -tree_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 30 \
  -max_slew 75 \
  -apply_ndr root_only \
  -balance_levels \
  {*}$tool_options
set ::clock_tree_built 1
estimate_parasitics -placement

# SRAM clocks onto the register tree
# each SRAM gets a buffer of its own, because its 25 fF clock pin would slow a whole branch. the buffer is
# hung where the SRAM is clocked 80 ps ahead of the registers, and its 218 ps read still ends well after the
# hold window of the read registers. the lead helps the 50 ps hold of the SRAM inputs but does not cover it
# by itself, so hold at those inputs rests on the sign-off hold check at the FF corner.
proc rising_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# ungated tree nets, found from the clock port through buffers and inverters
set tree_nets {}
set open_nets [list $clock_net]
while {[llength $open_nets]} {
  set net [lindex $open_nets 0]
  set open_nets [lrange $open_nets 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend tree_nets [list $net $driver_pin $driver_x $driver_y]
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set inputs 0
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { incr inputs }
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$inputs == 1 && $output ne "NULL"} { lappend open_nets $output }
  }
}

# a micron of wire to the buffer weighs as half a picosecond off the target
proc best_tree_net {pin_x pin_y target} {
  set best_cost ""
  foreach candidate $::tree_nets {
    lassign $candidate net driver_pin driver_x driver_y
    set distance [um [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
    set cost [expr {abs([rising_arrival $driver_pin] - $target) + $distance / 2.0}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# first for an assumed delay through the buffer and its wires, then again for the measured one
set sram_clock_lead 80.0
set register_mean [mean_clock_arrival clk slow]
set sram_buffers {}
set sram_index 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  $pin connect [best_tree_net $pin_x $pin_y [expr {$register_mean - $sram_clock_lead - 40.0}]]
  set inst [$pin getInst]
  set side [expr {$pin_x < [[$inst getBBox] xCenter] ? -1.0 : 1.0}]
  set location [list [expr {[um $pin_x] + $side}] [expr {[um $pin_y] - 1.0}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$inst getName]/clk] \
    -location $location -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_$sram_index]
  lappend sram_buffers [list $inst [$block findInst [get_full_name $buffer]] $pin_x $pin_y]
  incr sram_index
}

estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
foreach entry $sram_buffers {
  lassign $entry inst buffer pin_x pin_y
  set input [$buffer findITerm A]
  set stage_delay [expr {[rising_arrival [get_pins [$inst getName]/clk]] -
    [rising_arrival [get_pins [$buffer getName]/A]]}]
  set net [best_tree_net $pin_x $pin_y [expr {$register_mean - $sram_clock_lead - $stage_delay}]]
  $input disconnect
  $input connect $net
  puts [format "sram clock: %s from %s through %.1f ps" [$inst getName] [$net getName] $stage_delay]
}

if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) ne ""} {
  source $::env(CLOCK_BALANCE)
}

# activity gate delay
# the port registers sit on the trunk, and the balancing step leaves them off the mean of the registers
# behind the activity gate, which are most of them, by an amount that changes with the placement: 20 ps
# late in release 1.2's placement, 12 ps late once the skid lies under its pins. A buffer after the gate
# moves the registers behind it later, by an amount that its size sets, and adds its delay to the insertion
# of most registers. Each choice, no buffer included, is judged by the port register furthest from the
# register mean at either corner, and of two within 2 ps the one with the smaller insertion is kept. The
# SRAMs gain the same lead.
set report_dir $build_dir/cts
source scripts/clock_report.tcl

proc delay_choice {name} {
  estimate_parasitics -placement
  set distance [worst_port_distance]
  set insertion [mean_clock_arrival clk slow]
  puts [format "activity gate: %s after it, port registers up to %.1f ps from the mean, register mean %.1f ps" \
    $name $distance $insertion]
  list $name $distance $insertion
}

proc better_choice {first second} {
  lassign $first - first_distance first_insertion
  lassign $second - second_distance second_insertion
  if {abs($first_distance - $second_distance) <= 2.0} { return [expr {$first_insertion <= $second_insertion}] }
  expr {$first_distance < $second_distance}
}

set activity_gate [$block findInst activity_gate.gate]
if {$activity_gate eq "NULL"} { error "no activity gate" }
set best [delay_choice none]

# the gate's copies, which the builder makes for psb_ram128, share its enable and each get a delay buffer of
# the same size; delaying the original alone left the registers under the copies where they were
set activity_gates {}
foreach iterm [[[$activity_gate findITerm ENA] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "ENA" && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
    lappend activity_gates [$iterm getInst]
  }
}
set delay_buffers {}
foreach gate $activity_gates {
  set suffix [expr {[llength $delay_buffers] ? "_[llength $delay_buffers]" : ""}]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  lassign [centre $gate] gate_x gate_y
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $loads \
    -location [list [um $gate_x] [um $gate_y]] -buffer_name activity_delay$suffix -net_name activity_clock$suffix]
  lappend delay_buffers [list [$block findInst [get_full_name $buffer]] [[$gate findITerm GCLK] getNet]]
}
puts "activity gate: [llength $activity_gates] gate(s) with its enable"
foreach size {BUFx24 BUFx16f BUFx12 BUFx8 BUFx6f BUFx4} {
  foreach entry $delay_buffers { [lindex $entry 0] swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R] }
  set choice [delay_choice $size]
  if {[better_choice $choice $best]} { set best $choice }
}

foreach entry $delay_buffers {
  lassign $entry delay_buffer gate_net
  if {[lindex $best 0] eq "none"} {
    set delayed_net [[$delay_buffer findITerm Y] getNet]
    foreach iterm [$delayed_net getITerms] {
      if {[$iterm getInst] eq $delay_buffer} continue
      $iterm disconnect
      $iterm connect $gate_net
    }
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $delayed_net
  } else {
    $delay_buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]_ASAP7_75t_R]
  }
}
estimate_parasitics -placement
puts [format "activity gate: %s kept, port registers up to %.1f ps from the mean, register mean %.1f ps" {*}$best]

# spare cells
# added once the tree stands, so that the builder never sees their flops. Every input, clock pins included,
# is tied low by the cluster's own tie cell, so the cells neither switch nor load the tree.
set macro_bottom ""
set macro_top ""
foreach inst [concat [find_insts $bank0_macros] [find_insts $bank1_macros]] {
  set box [$inst getBBox]
  if {$macro_bottom eq "" || [$box yMin] < $macro_bottom} { set macro_bottom [$box yMin] }
  if {$macro_top eq "" || [$box yMax] > $macro_top} { set macro_top [$box yMax] }
}
set core [$block getCoreArea]
set spare_sites {}
for {set k 0} {$k < [llength [find_insts $bank0_macros]]} {incr k} {
  set west [[lindex [find_insts u_bank1.u_ram$k.macro] 0] getBBox]
  set east [[lindex [find_insts u_bank0.u_ram$k.macro] 0] getBBox]
  set x [expr {([$west xMax] + [$east xMin]) / 2}]
  lappend spare_sites south_$k $x [expr {([$core yMin] + $macro_bottom) / 2}]
  lappend spare_sites channel_$k $x [expr {($macro_bottom + $macro_top) / 2}]
  lappend spare_sites north_$k $x [expr {($macro_top + [$core yMax]) / 2}]
}
set control_x 0
set control_y 0
set control_cells [find_insts u_ctrl.*]
foreach inst $control_cells {
  lassign [centre $inst] x y
  set control_x [expr {$control_x + $x}]
  set control_y [expr {$control_y + $y}]
}
lappend spare_sites control [expr {$control_x / [llength $control_cells]}] [expr {$control_y / [llength $control_cells]}]

set db [ord::get_db]
foreach {site x y} $spare_sites {
  set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_R] spare_${site}_tie]
  set low [odb::dbNet_create $block spare_${site}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $low }
  }
  set cluster [list $tie]
  set index 0
  foreach cell $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${site}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend cluster $inst
    incr index
  }

  # one row of cells centred on the site, for the legaliser to settle
  set width 0
  foreach inst $cluster { incr width [[$inst getMaster] getWidth] }
  set left [expr {round($x - $width / 2)}]
  foreach inst $cluster {
    $inst setLocation $left [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr left [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1
}
global_connect
puts "spares: [expr {[llength $spare_sites] / 3}] clusters of [llength $spare_cells] cells"

# port budgets from the built tree
read_sdc $func_sdc

# repair at both corners
estimate_parasitics -placement
file mkdir $build_dir/cts
write_failing_endpoints $build_dir/cts/failing_before.tsv
repair_clock_nets
detailed_placement
estimate_parasitics -placement
# hold is padded to 10 ps between registers, so that they keep the block's margin of 6 ps at sign-off, where
# routing and extraction took up to 2 ps of the flow's estimate. Port paths need only their budget, and get 3 ps.
repair_timing_by_class 10 3
detailed_placement
check_placement

save_stage cts

# reports
set report_dir $build_dir/cts
estimate_parasitics -placement
source scripts/clock_report.tcl
report_cts -out_file $report_dir/tree.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $report_dir/hold.rpt
write_failing_endpoints $report_dir/failing.tsv
set summary [open $report_dir/timing.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary [format "design_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
close $summary

# netlist and estimated parasitics, for judging idle power before routing
write_verilog -remove_cells [list $tap_cell] $report_dir/$design.v
estimate_parasitics -placement -spef_file $report_dir/$design.spef
