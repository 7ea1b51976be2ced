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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc stitch_scan_chains {chains band order_file} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list {*}[centre $inst] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set band [dbu $band]

  set order [open $order_file w]
  puts $order "chain position instance"
  for {set chain 0} {$chain < $chains} {incr chain} {
    # columns of equal count, west to east, each walked from north to south in bands that alternate direction
    set column [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set rows {}
    foreach flop $column {
      lassign $flop x y inst
      dict lappend rows [expr {$y / $band}] $flop
    }
    set walk {}
    set eastward 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
      set sorted [lsort -integer -index 0 [dict get $rows $row]]
      if {!$eastward} { set sorted [lreverse $sorted] }
      lappend walk {*}[lmap flop $sorted { lindex $flop 2 }]
      set eastward [expr {!$eastward}]
    }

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
