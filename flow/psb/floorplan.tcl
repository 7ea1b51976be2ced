source flow/psb/setup.tcl
source flow/psb/common.tcl

read_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $func_sdc
set block [ord::get_db_block]

# outline from the synthesised area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $row_site]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# the core grows in steps of two rows by the same height times the aspect, so that the outline stays exactly 3:2 on the site grid
set height_step [expr {2 * $row_height}]
set width_step [expr {$core_aspect * $height_step}]
if {abs($width_step / $site_width - round($width_step / $site_width)) > 1e-6} {
  error "a core step of $width_step um is no whole number of sites"
}
set derived_steps [expr {round(sqrt(($cell_area + $macro_area) / $target_utilisation / ($width_step * $height_step)))}]
if {$derived_steps != $core_steps} {
  puts "floorplan: the synthesised area would give $derived_steps steps, the outline stays at the frozen $core_steps"
}
set steps $core_steps
set core_width [expr {$steps * $width_step}]
set core_height [expr {$steps * $height_step}]
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]

# macro row
proc bank_macros {pattern} {
  set named [lmap inst [find_insts $pattern] { list [$inst getName] $inst }]
  lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }
}

# one facing pair for each macro of a bank: four in psb, two in the wide-memory derivative
set bank0 [bank_macros $bank0_macros]
set bank1 [bank_macros $bank1_macros]
set pairs [llength $bank0]
if {$pairs == 0 || [llength $bank1] != $pairs || [llength $lane_cells] != $pairs || [llength $channel_cells] != $pairs} {
  error "expected as many macros in each bank as lane and channel groups, found [llength $bank0] and [llength $bank1]"
}
set macro_master [[lindex $bank0 0] getMaster]
set macro_master_name [$macro_master getName]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set pair_width [expr {2 * $macro_width + $lane_channel}]
# the pairs abut back to back, or stand pair_gap apart (the wide-memory derivative's centre column)
set pair_gap [expr {[info exists pair_gap] ? $pair_gap : 0.0}]
set pair_pitch [expr {$pair_width + $pair_gap}]
set row_width [expr {$pairs * $pair_width + ($pairs - 1) * $pair_gap}]
if {$row_width > $core_width} {
  error "macro row of $row_width um does not fit a core of $core_width um"
}

# the row sits on a 2.16 um grid from the die corner, which puts the macros' M4 pins on tracks and their edges on
# rows; across, a grid of macro_grid_x keeps the macros on the sites and on the vertical tracks
set row_left [expr {$macro_grid_x * round(($core_left + ($core_width - $row_width) / 2) / $macro_grid_x)}]
set row_bottom [expr {$macro_grid * round(($core_bottom + ($core_height - $macro_height) / 2) / $macro_grid)}]
set row_top [expr {$row_bottom + $macro_height}]

for {set k 0} {$k < $pairs} {incr k} {
  set pair_left [expr {$row_left + $k * $pair_pitch}]
  place_macro -macro_name [[lindex $bank1 $k] getName] -exact -orientation MY \
    -location [list $pair_left $row_bottom]
  place_macro -macro_name [[lindex $bank0 $k] getName] -exact -orientation R0 \
    -location [list [expr {$pair_left + $macro_width + $lane_channel}] $row_bottom]
}
foreach inst [concat $bank0 $bank1] {
  $inst setPlacementStatus FIRM
}

set row_right [expr {$row_left + $row_width}]
if {$row_left - $macro_halo_x < $core_left - 1e-6 || $row_right + $macro_halo_x > $core_right + 1e-6} {
  error "the macro row's side halos leave the core"
}
puts [format "floorplan: macro row from %.3f to %.3f um, end gaps %.3f (west) and %.3f um (east)" \
  $row_left $row_right [expr {$row_left - $core_left}] [expr {$core_right - $row_right}]]

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# row pieces narrower than min_row_width between a halo and the core's edge hold no useful cell, only a tap
# and its end caps; they go, with those cells
if {$min_row_width > 0} {
  set narrow {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [expr {[$box xMax] - [$box xMin]}]] < $min_row_width} {
      lappend narrow $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set removed_taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set tap_box [$inst getBBox]
    foreach {row box} $narrow {
      lassign $box x0 y0 x1 y1
      if {[$tap_box xMin] >= $x0 && [$tap_box xMax] <= $x1 && [$tap_box yMin] >= $y0 && [$tap_box yMax] <= $y1} {
        odb::dbInst_destroy $inst
        incr removed_taps
        break
      }
    }
  }
  foreach {row box} $narrow {
    odb::dbRow_destroy $row
  }
  set removed_rows [expr {[llength $narrow] / 2}]
  puts "floorplan: $removed_rows row pieces under $min_row_width um removed, with $removed_taps taps and end caps"
}

# strips
set north_bottom [expr {$row_top + $macro_halo_y}]
set south_top [expr {$row_bottom - $macro_halo_y}]

# pins
proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${base}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc spread {names low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set placed {}
  set i 0
  foreach name $names {
    lappend placed $name [expr {$low + ($i + 0.5) * $step}]
    incr i
  }
  return $placed
}

proc place_edge_pins {edge layer pins} {
  foreach {name position} $pins {
    switch $edge {
      north { set location [list $position $::die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# room for cells in each strip: row area less taps and end caps
proc strip_room {bottom top} {
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $bottom && $y < $top} {
      set rows [expr {$rows + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
  }
  set taps 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::tap_cell} continue
    set box [$inst getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $bottom && $y < $top} {
      set taps [expr {$taps + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
  }
  expr {$rows - $taps}
}
foreach {strip bottom top} [list north $north_bottom $core_top macro_row $south_top $north_bottom south $core_bottom $south_top] {
  puts [format "floorplan: room in the %s strip %.1f um2 (%.2f um high)" $strip [strip_room $bottom $top] [expr {$top - $bottom}]]
}

# crossbar and control on the north edge, data bits in lane order over the width, clock at the centre
set centre [expr {$die_width / 2}]
# with pin_plan_exact, as in the wide-memory derivative on psb's outline, every pin takes its place in the plan,
# on all four edges; the plan's layout must have had the same die
set pins_from_plan [expr {[info exists pin_plan_exact] && $pin_plan_exact}]
if {$pins_from_plan} {
  if {$pin_plan eq "" || abs($die_width - $pin_plan_die_width) > 1e-6 || abs($die_height - $pin_plan_die_height) > 1e-6} {
    error "pins at a pin plan's places need the plan's die"
  }
  set plan_file [open $pin_plan]
  set side_pins [dict create north {} south {} west {} east {}]
  foreach line [split [read $plan_file] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line edge position name
    if {$edge ni {north south west east}} { error "$pin_plan: cannot parse '$line'" }
    if {[$block findBTerm $name] eq "NULL"} { error "$pin_plan: no port $name" }
    dict lappend side_pins $edge $name $position
  }
  close $plan_file
  foreach edge {north south west east} {
    set layer [expr {$edge in {north south} ? $pin_layer_north_south : $pin_layer_west_east}]
    place_edge_pins $edge $layer [dict get $side_pins $edge]
    puts "floorplan: [expr {[llength [dict get $side_pins $edge]] / 2}] $edge pins placed at the plan's places"
  }
} elseif {$pin_plan eq ""} {
set north_control [concat clk rst_n scan_en xbar_in_valid xbar_in_ready [bus_bits xbar_in_tag] err_valid [bus_bits err_code]]
place_edge_pins north $pin_layer_north_south \
  [spread $north_control [expr {$centre - 0.25 * [llength $north_control]}] [expr {$centre + 0.25 * [llength $north_control]}]]
place_edge_pins north $pin_layer_north_south [spread [bus_bits xbar_in_data] $core_left $core_right]

# epilogue on the south edge, in the same lane order
set south_control [concat epi_out_valid epi_out_ready [bus_bits epi_out_tag]]
place_edge_pins south $pin_layer_north_south \
  [spread $south_control [expr {$centre - 0.25 * [llength $south_control]}] [expr {$centre + 0.25 * [llength $south_control]}]]
place_edge_pins south $pin_layer_north_south [spread [bus_bits epi_out_data] $core_left $core_right]

# scan chain ends, one column of the core each
place_edge_pins north $pin_layer_north_south [spread [bus_bits scan_in] $core_left $core_right]
place_edge_pins south $pin_layer_north_south [spread [bus_bits scan_out] $core_left $core_right]
} else {
  # the north and south pins keep the order of a pin plan, a list taken from an earlier layout: each pin's place
  # is scaled about the die's centre by the ratio of the core widths and put on a track of its layer, and a pin
  # that meets its neighbour's track takes the next one, so that the order along each edge stays the plan's
  set plan [dict create north {} south {}]
  set plan_file [open $pin_plan]
  foreach line [split [read $plan_file] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double [lindex $line 1]]} { error "$pin_plan: cannot parse '$line'" }
    lassign $line edge position name
    if {$edge in {north south}} { dict lappend plan $edge [list $position $name] }
  }
  close $plan_file
  set plan_centre [expr {$pin_plan_die_width / 2}]
  set scale [expr {$core_width / $pin_plan_core_width}]
  set layer [[[ord::get_db] getTech] findLayer $pin_layer_north_south]
  set tracks [[$block findTrackGrid $layer] getGridX]
  foreach edge {north south} {
    set placed {}
    set last -1
    foreach entry [dict get $plan $edge] {
      lassign $entry position name
      if {[$block findBTerm $name] eq "NULL"} { error "$pin_plan: no port $name" }
      set wanted [dbu [expr {$centre + ($position - $plan_centre) * $scale}]]
      set index 0
      set best 0
      foreach track $tracks {
        if {abs($track - $wanted) < abs([lindex $tracks $best] - $wanted)} { set best $index }
        incr index
      }
      set index [expr {max($best, $last + 1)}]
      if {$index >= [llength $tracks]} { error "the $edge pins run off the edge at $name" }
      lappend placed $name [um [lindex $tracks $index]]
      set last $index
    }
    place_edge_pins $edge $pin_layer_north_south $placed
    puts "floorplan: [expr {[llength $placed] / 2}] $edge pins placed in the plan's order"
  }
}

# broadcast bus, low half across the north strip and high half across the south strip
if {!$pins_from_plan} {
set bcast_in [bus_bits bcast_in_data]
set bcast_out [bus_bits bcast_out_data]
place_edge_pins west $pin_layer_west_east [spread [concat bcast_in_valid [lrange $bcast_in 0 255]] $north_bottom $core_top]
place_edge_pins west $pin_layer_west_east [spread [lrange $bcast_in 256 511] $core_bottom $south_top]
place_edge_pins east $pin_layer_west_east [spread [concat bcast_out_valid [lrange $bcast_out 0 255]] $north_bottom $core_top]
place_edge_pins east $pin_layer_west_east [spread [lrange $bcast_out 256 511] $core_bottom $south_top]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "port [$bterm getName] has no place on the edge"
  }
}

# power grid
source flow/psb/pdn.tcl

# macros on the grid, inside the core and apart
set macros [concat $bank0 $bank1]
set manufacturing_grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box yMin]] {
    if {$edge % $manufacturing_grid != 0} { error "[$inst getName] is off the manufacturing grid" }
  }
  if {[$box xMin] < [dbu $core_left] || [$box xMax] > [dbu $core_right] ||
      [$box yMin] < [dbu $core_bottom] || [$box yMax] > [dbu $core_top]} {
    error "[$inst getName] is outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# scan flops
source flow/psb/scan.tcl
replace_scan_flops

# placement regions
# every region is closed to other cells, so the lanes take only the room that they need below their pair and the rest of the strips stays open
proc make_region {name left bottom right top members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "region %s: %d cells in %.1f x %.1f um" $name [llength $members] [expr {$right - $left}] [expr {$top - $bottom}]]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc standard_cells {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach inst [find_insts $pattern] {
      if {![[$inst getMaster] isBlock]} { lappend found $inst }
    }
  }
  return $found
}

# the netlist is flat and its gates are unnamed, so a region takes the named registers and every gate that feeds only them
proc with_fanin {members} {
  set inside [dict create]
  foreach inst $members { dict set inside $inst 1 }
  set frontier $members
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} continue
          set driver [$source getInst]
          set master [$driver getMaster]
          if {[dict exists $inside $driver] || [$master isSequential] || [$master isBlock]} continue
          if {[feeds_only $driver $inside]} {
            dict set inside $driver 1
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
  dict keys $inside
}

proc feeds_only {driver inside} {
  foreach output [$driver getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getBTerms]]} { return 0 }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} { return 0 }
    }
  }
  return 1
}

# with lanes_in_channel, as in the wide-memory derivative, whose taller macros leave too little of the strips,
# each pair's lanes share its channel's region with the B0 registers
set lanes_bottom $south_top
for {set k 0} {$k < $pairs} {incr k} {
  set pair_left [expr {$row_left + $k * $pair_pitch}]
  set channel_left [expr {$pair_left + $macro_width}]
  if {[info exists lanes_in_channel] && $lanes_in_channel} {
    make_region channel_$k $channel_left $row_bottom [expr {$channel_left + $lane_channel}] $row_top \
      [with_fanin [standard_cells [concat [lindex $channel_cells $k] [lindex $lane_cells $k]]]]
    continue
  }
  make_region channel_$k $channel_left $row_bottom [expr {$channel_left + $lane_channel}] $row_top \
    [with_fanin [standard_cells [lindex $channel_cells $k]]]

  set lanes [with_fanin [standard_cells [lindex $lane_cells $k]]]
  set lane_area 0.0
  foreach inst $lanes {
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set lane_width [expr {$pair_width - $lane_gap}]
  set lane_height [expr {$row_height * ceil($lane_area / $lane_density / $lane_width / $row_height)}]
  if {$lane_height > $south_top - $core_bottom} {
    error "lanes of pair $k need $lane_height um, more than the south strip"
  }
  set lanes_bottom [expr {$k == 0 ? $south_top - $lane_height : min($lanes_bottom, $south_top - $lane_height)}]
  make_region lanes_$k [expr {$pair_left + $lane_gap / 2}] [expr {$south_top - $lane_height}] \
    [expr {$pair_left + $pair_width - $lane_gap / 2}] $south_top $lanes
}

# ingress skid in a band under the crossbar pins
# each skid register then sits next to its data pin, and the ten skid gates lie along the north edge, so that
# their enables from xbar_in_valid run along the edge and not down into the macro row and the south strip
set skid [with_fanin [standard_cells $skid_cells]]
set skid_bottom [expr {$core_top - $row_height * ceil([cell_area $skid] / $skid_density / ($core_right - $core_left) / $row_height)}]

# with skid_sections, the band is cut halfway between the data pins of neighbouring gate groups and each
# register goes into the section over its own pin, its gate with it. Left to the whole band, the placer once
# drew the wide-memory derivative's skid registers a mean 66 um from their pins, so that every skid gate
# clocked registers along the whole edge, took its clock from high in the tree and missed the enable budget.
proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set box [$bterm getBBox]
  return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
}

proc skid_bit_pin {bit} {
  if {$bit < 256} { return "xbar_in_data\[$bit\]" }
  return "xbar_in_tag\[[expr {$bit - 256}]\]"
}

if {[info exists skid_sections] && $skid_sections} {
  set cuts [list $core_left]
  for {set group 1} {$group < 4} {incr group} {
    lappend cuts [expr {([pin_x [skid_bit_pin [expr {64 * $group - 1}]]] + [pin_x [skid_bit_pin [expr {64 * $group}]]]) / 2}]
  }
  lappend cuts $core_right
  set section_of_group {}
  for {set group 0} {$group < 5} {incr group} {
    set x [pin_x [skid_bit_pin [expr {64 * $group}]]]
    for {set section 0} {$section < 3 && $x >= [lindex $cuts [expr {$section + 1}]]} {incr section} {}
    lappend section_of_group $section
  }
  set members [lrepeat 4 {}]
  foreach inst [standard_cells $skid_cells] {
    set name [$inst getName]
    if {[regexp {stored\\?\[([0-9]+)\\?\]} $name -> bit]} {
      set x [pin_x [skid_bit_pin $bit]]
      for {set section 0} {$section < 3 && $x >= [lindex $cuts [expr {$section + 1}]]} {incr section} {}
    } elseif {[regexp {groups\\?\[([0-9]+)\\?\]} $name -> group]} {
      set section [lindex $section_of_group $group]
    } else {
      error "skid cell $name has neither a bit nor a group"
    }
    lset members $section [concat [lindex $members $section] [list $inst]]
  }
  for {set section 0} {$section < 4} {incr section} {
    make_region skid_$section [lindex $cuts $section] $skid_bottom [lindex $cuts [expr {$section + 1}]] $core_top \
      [with_fanin [lindex $members $section]]
  }
} else {
  make_region skid $core_left $skid_bottom $core_right $core_top $skid
}

# with a bus density above 0, each broadcast half is held in a band at the east end of its strip, beside the
# skid band or under the lanes, whose width follows from its area at that density; the halves then drive the
# east pins from close by, and the input wires cross the strip, whose delay holds the inputs' hold budgets
# (specification, section Compact derivative)
if {$bcast_density > 0} {
  foreach {half bottom top} [list low $north_bottom $skid_bottom high $core_bottom $lanes_bottom] {
    set members [with_fanin [standard_cells [list u_bcast.$half.*]]]
    set band [expr {$site_width * ceil([cell_area $members] / $bcast_density / ($top - $bottom) / $site_width)}]
    make_region bcast_$half [expr {$core_right - $band}] $bottom $core_right $top $members
  }
}

save_stage floorplan

set outline [open $build_dir/floorplan/${design}_outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_width_um %.3f" $core_width]
puts $outline [format "core_height_um %.3f" $core_height]
puts $outline [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $outline [format "utilisation %.4f" $utilisation]
puts $outline [format "die_width_um %.3f" $die_width]
puts $outline [format "die_height_um %.3f" $die_height]
puts $outline [format "macro_row_bottom_um %.3f" $row_bottom]
puts $outline [format "macro_row_top_um %.3f" $row_top]
puts $outline [format "north_strip_bottom_um %.3f" $north_bottom]
puts $outline [format "south_strip_top_um %.3f" $south_top]
puts $outline [format "lane_channel_um %.3f" $lane_channel]
close $outline
