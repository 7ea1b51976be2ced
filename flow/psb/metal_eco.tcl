source flow/psb/setup.tcl
source flow/psb/common.tcl
set_thread_count $threads

# release 1.1 in metal only, on the routed database of release 1.0: every NaN result carries the sign bit.
# The edit step reconnects spare cells and clears the wires of the nets that it touches, a scratch session
# routes those nets alone (flow/psb/metal_eco_route.tcl), and the load step reads the spliced result back.
set step $::env(METAL_ECO_STEP)
set base_build $::env(BASE_BUILD)
set eco_dir $build_dir/metal_eco
file mkdir $eco_dir

proc find_one {pattern} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} { error "metal eco: [llength $found] instances match $pattern" }
  return [lindex $found 0]
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  if {[llength $nets] != 1} { error "metal eco: [$inst getName] drives [llength $nets] nets" }
  return [lindex $nets 0]
}

# layers that a net's wires and vias use
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

proc held_layers {net} {
  lsearch -all -inline -regexp [wire_layers $net] {^(M[5-9]|V[4-9]|Pad)$}
}

# the net that carries a register's complement: its QN net, or failing that the output of an inverter
# on its true value, with a flag that asks for a spare inverter
proc inverted_source {register} {
  if {[$register findITerm QN] eq "NULL" || [$register findITerm Q] ne "NULL"} {
    error "metal eco: [$register getName] ([[$register getMaster] getName]) has no lone QN output"
  }
  set qn [[$register findITerm QN] getNet]
  if {[llength [held_layers $qn]] == 0} { return [list $qn 0] }
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} continue
    set true_net [output_net $inst]
    if {[llength [held_layers $true_net]] == 0} {
      puts "metal eco: [$qn getName] uses [join [held_layers $qn] {, }], [$register getName] is taken from [$true_net getName]"
      return [list $true_net 1]
    }
  }
  error "metal eco: [$qn getName] uses the held layers and drives no inverter below them"
}

proc nearest_pairs {lanes spares} {
  set pairs {}
  foreach entry $lanes {
    lassign $entry lane register nan_source sign_source x y
    foreach spare $spares {
      lassign [centre $spare] sx sy
      lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $lane [$spare getName]]
    }
  }
  set chosen {}
  set taken {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance lane spare_name
    if {[dict exists $chosen $lane] || $spare_name in $taken} continue
    dict set chosen $lane [list $spare_name $distance]
    lappend taken $spare_name
  }
  return $chosen
}

proc nearest_free {spares target} {
  lassign [centre $target] x y
  set ranked {}
  foreach spare $spares {
    lassign [centre $spare] sx sy
    lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] $spare]
  }
  if {[llength $ranked] == 0} { error "metal eco: no free spare inverter" }
  return [lindex [lsort -real -index 0 $ranked] 0 1]
}

# a spare cell's pins leave its tie net for the nets given; returns every net touched
proc reconnect {spare pins} {
  set touched {}
  $spare setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
      lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
  }
  $spare setDoNotTouch 1
  return $touched
}

switch $step {
  edit {
    read_db $base_build/final/$design.odb
    set block [ord::get_db_block]

    # The sign bit of the result register took sign and not nan (a NOR2 of sign's QN and nan), and now takes
    # sign or nan. Both stage-2 registers keep their value and bring out QN, so a NAND2 of the two QN nets
    # gives the new bit. Where a QN net already has wires on the held layers, which a new route would lose,
    # the bit is taken from an inverter that the QN net drives, through a spare inverter. The old gate stays
    # in place, driving nothing.
    set lanes {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set register [find_one "u_adder.u_lane$lane.sum\[31\]*"]
      set nan [find_one "u_adder.u_lane$lane.stage2_nan*"]
      set sign [find_one "u_adder.u_lane$lane.stage2_sign*"]
      set x 0
      set y 0
      foreach inst [list $register $nan $sign] {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx / 3.0}]
        set y [expr {$y + $cy / 3.0}]
      }
      lappend lanes [list $lane $register [inverted_source $nan] [inverted_source $sign] $x $y]
    }

    # free spare cells, every input still on its cluster's tie net. A cluster whose tie net already climbs
    # to the held layers is passed over, since reconnecting one of its cells reroutes that net.
    set nands {}
    set inverters {}
    foreach inst [find_insts spare_*] {
      set master [[$inst getMaster] getName]
      if {$master ni {NAND2x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R}} continue
      set tie [[$inst findITerm A] getNet]
      if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} continue
      if {[llength [held_layers $tie]] > 0} {
        puts "metal eco: [$inst getName] passed over, its tie net [$tie getName] uses [join [held_layers $tie] {, }]"
        continue
      }
      if {[string match NAND2* $master]} {
        if {[[$inst findITerm B] getNet] eq $tie} { lappend nands $inst }
      } else {
        lappend inverters $inst
      }
    }

    # nearest pairs first, so that each lane takes the nearest NAND2 that no nearer lane took
    set chosen [nearest_pairs $lanes $nands]
    set touched {}
    set record [open $eco_dir/spares.txt w]
    puts $record "lane cell spare distance_um input_nets output_net"

    # reconnect
    # On release 1.0 this gives lanes 0 and 1 the two NAND2 cells of spare_south_0, lanes 2 and 3 those of
    # spare_south_1, lanes 4 and 5 those of spare_south_2 and lanes 6 and 7 those of spare_south_3, 8 to 35 um
    # from their registers. Lanes 5 and 7 would otherwise have taken spare_channel_3_3, whose tie net reaches
    # M7. Lane 1's nan QN net climbs to M5, so lane 1 takes nan from its inverter through spare_south_0_2 (INVx4).
    # 173 of the 182 spare logic cells stay free.
    foreach entry $lanes {
      lassign $entry lane register nan_source sign_source
      lassign [dict get $chosen $lane] nand_name distance
      set nand [$block findInst $nand_name]
      set inputs {}
      foreach source [list $nan_source $sign_source] kind {nan sign} {
        lassign $source net inverted
        if {$inverted} {
          set inverter [nearest_free $inverters $nand]
          set inverters [lsearch -all -inline -not -exact $inverters $inverter]
          set restored [odb::dbNet_create $block eco_${kind}_qn_$lane]
          lappend touched {*}[reconnect $inverter [list A $net Y $restored]]
          lassign [centre $inverter] ix iy
          lassign [centre $nand] nx ny
          puts $record [format "%d INV %s %.1f %s %s" $lane [$inverter getName] \
            [um [expr {abs($ix - $nx) + abs($iy - $ny)}]] [$net getName] [$restored getName]]
          set net $restored
        }
        lappend inputs $net
      }

      set old_net [[$register findITerm D] getNet]
      set new_net [odb::dbNet_create $block eco_nan_sign_$lane]
      lappend touched {*}[reconnect $nand [list A [lindex $inputs 0] B [lindex $inputs 1] Y $new_net]]
      [$register findITerm D] disconnect
      [$register findITerm D] connect $new_net
      lappend touched $old_net
      puts $record [format "%d NAND2 %s %.1f %s,%s %s" $lane $nand_name [um $distance] \
        [[lindex $inputs 0] getName] [[lindex $inputs 1] getName] [$new_net getName]]
    }
    set touched [lsort -unique $touched]

    set free 0
    foreach inst [find_insts spare_*] {
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![string match spare_*_low [$net getName]]} { set used 1 }
      }
      if {!$used && ![string match *_tie [$inst getName]]} { incr free }
    }
    puts $record "spare cells left: $free"
    close $record

    # the touched nets lose their wires and are routed again in the scratch session; the old sign-bit nets
    # keep only their driver and need none
    set listing [open $eco_dir/touched_nets.txt w]
    foreach net $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts $listing [$net getName]
    }
    close $listing
    puts "metal eco: [llength $lanes] lanes changed, [llength $touched] nets cleared, $free spare cells left"

    write_db $eco_dir/edited.odb
    write_def $eco_dir/edited.def
  }
  check {
    # The scratch session sees the held wires as loose rectangles, with no line ends, so its router can leave
    # an end-of-line spacing to a held wire short. The spliced layout is checked around every routed net,
    # and each marker on one becomes a keep-out on its layer for the next scratch route.
    foreach lef $lef_files { read_lef $lef }
    read_def $eco_dir/$design.spliced.def
    set block [ord::get_db_block]
    set listing [open $eco_dir/touched_nets.txt]
    set touched [split [string trim [read $listing]] \n]
    close $listing

    set margin [dbu 1.0]
    set markers {}
    foreach name $touched {
      set wire [[$block findNet $name] getWire]
      if {$wire eq "NULL"} continue
      set box [$wire getBBox]
      set report $eco_dir/check_$name.rpt
      drt::check_drc -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] -output_file $report
      set text [read [set handle [open $report]]]
      close $handle
      foreach marker [lrange [split [string map {"violation type: " \x01} $text] \x01] 1 end] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
          -> x1 y1 x2 y2 layer]} {
          error "metal eco: unparsed marker in $report: $marker"
        }
        set nets [regexp -all -inline {net:(\S+)} $marker]
        set on_touched 0
        foreach {match net} $nets {
          if {$net in $touched} { set on_touched 1 }
        }
        if {$on_touched} {
          lappend markers [list $layer $x1 $y1 $x2 $y2 [string trim [lindex [split $marker \n] 0]]]
        }
      }
    }
    set markers [lsort -unique $markers]

    set keepouts [open $eco_dir/keepouts.txt a]
    foreach marker $markers {
      lassign $marker layer x1 y1 x2 y2 rule
      puts "metal eco check: $rule on $layer at $x1 $y1"
      puts $keepouts [list $layer [expr {$x1 - 0.1}] [expr {$y1 - 0.1}] [expr {$x2 + 0.1}] [expr {$y2 + 0.1}]]
    }
    close $keepouts
    set summary [open $eco_dir/check.txt w]
    puts $summary [llength $markers]
    close $summary
    puts "metal eco check: [llength $markers] markers on routed nets"
  }
  load {
    foreach lef $lef_files { read_lef $lef }
    read_def $eco_dir/$design.spliced.def
    set block [ord::get_db_block]

    # timing at both corners before the hand-off views are made
    define_corners slow fast
    foreach lib $liberty_files {
      read_liberty -corner slow $lib
      read_liberty -corner fast [string map {_SS_ _FF_} $lib]
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set ::clock_tree_built 1
    read_sdc $func_sdc

    set changed [get_nets eco_nan_sign_*]
    report_checks -path_delay max -corner slow -through $changed -group_path_count 8 \
      -format full_clock_expanded > $eco_dir/changed_setup.rpt
    report_checks -path_delay min -corner fast -through $changed -group_path_count 8 \
      -format full_clock_expanded > $eco_dir/changed_hold.rpt
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $eco_dir/setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $eco_dir/hold.rpt
    set summary [open $eco_dir/timing.txt w]
    puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
    close $summary
    if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
      error "metal eco: setup [worst_slack -max] ps, hold [worst_slack -min] ps after the change"
    }

    save_stage metal_eco
  }
  default {
    error "METAL_ECO_STEP is $step, not edit, check or load"
  }
}
