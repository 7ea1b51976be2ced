proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $name" }
  $bterm getNet
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# swapMaster refuses a master with more pins, so the twin is a new instance of the same name and connections
proc swap_for_twin {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set region [$inst getRegion]
  $inst rename "${name}_old"
  set twin_inst [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    [$twin_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  if {$region ne "NULL"} { $region addInst $twin_inst }
  odb::dbInst_destroy $inst
  return $twin_inst
}

proc replace_scan_flops {} {
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set replaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[regexp {^ICG} [$master getName]]} continue
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
      error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} { error "no SDFHx${drive}_$suffix for [$inst getName]" }
    set twin_inst [swap_for_twin $inst $twin]
    [$twin_inst findITerm SE] connect $scan_enable
    incr replaced
  }
  global_connect
  puts "scan: $replaced flops replaced by their SDFH twins"
}

# the tie cell that holds a scan output low in the RTL goes. The port then takes the last flop's output
# through an AND with scan_en, so that it stays low in function mode as in the RTL and is never unknown
# after reset, since the last flop of a chain is usually a datapath flop without reset.
proc end_chain {last chain} {
  set block [ord::get_db_block]
  set name "scan_out\[$chain\]"
  set port [$block findBTerm $name]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {![string match TIELO* [[$driver getMaster] getName]]} {
        error "$name is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    $port disconnect
    odb::dbNet_destroy $old_net
  }

  set hold [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_hold_$chain]
  set port_net [odb::dbNet_create $block scan_out_$chain]
  [$hold findITerm A] connect [output_net $last]
  [$hold findITerm B] connect [port_net scan_en]
  [$hold findITerm Y] connect $port_net
  $port connect $port_net
}

# nearest neighbour walk through one clock-gate group, from the point where the last group ended
proc walk_group {members x y} {
  set walk {}
  while {[llength $members]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $members {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $members $best] x y inst
    lappend walk $inst
    set members [lreplace $members $best $best]
  }
  list $walk $x $y
}

proc stitch_scan_chains {chains order_file} {
  set block [ord::get_db_block]

  # flops by the net on their clock pin, so by clock-gate group
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend groups [$clock_net getName] [list {*}[centre $inst] $inst]
  }

  # a group at a time, each entered at its flop nearest to where the last one ended, from the south-west corner
  set sequence {}
  set x 0
  set y 0
  while {[dict size $groups]} {
    set next ""
    set next_distance ""
    dict for {name members} $groups {
      foreach flop $members {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$next_distance eq "" || $distance < $next_distance} {
          set next_distance $distance
          set next $name
        }
      }
    }
    lassign [walk_group [dict get $groups $next] $x $y] walk x y
    lappend sequence {*}$walk
    dict unset groups $next
  }

  # the sequence cut into chains of equal length, so that most links join two flops of one group and branch
  set count [llength $sequence]
  set order [open $order_file w]
  puts $order "chain position instance"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set walk [lrange $sequence [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

    # a chain must not end on a flop whose output is already a port
    for {set last [expr {[llength $walk] - 1}]} {$last >= 0} {incr last -1} {
      if {[llength [[output_net [lindex $walk $last]] getBTerms]] == 0} break
    }
    if {$last < 0} { error "chain $chain has no flop to end on" }
    set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $walk {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      puts $order "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    end_chain [lindex $walk end] $chain
  }
  close $order
  global_connect
  puts "scan: $count flops in $chains chains"
}
