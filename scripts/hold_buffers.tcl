# hold buffers of a layout by class of path: each chain of buffers that timing repair named hold* is followed
# back to the port or cell that drives it and on to the pins that it feeds
# openroad -exit scripts/hold_buffers.tcl, with HOLD_DEF and PLATFORM_DIR
source flow/psb/setup.tcl

foreach lef $lef_files { read_lef $lef }
if {![file readable $::env(HOLD_DEF)]} {
  puts "FAIL cannot read $::env(HOLD_DEF)"
  exit 1
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  return [list none ""]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# start of a chain: the first driver upstream that is no hold buffer
proc chain_start {inst} {
  set seen 0
  while {[is_hold_buffer $inst] && $seen < 1000} {
    set net [input_net $inst]
    if {$net eq "NULL"} { return [list none ""] }
    lassign [net_source $net] kind driver
    if {$kind ne "inst"} { return [list $kind $driver] }
    set inst $driver
    incr seen
  }
  list inst [$inst getName]
}

# ends of a chain: the register, macro or port pins that it feeds, through buffers and logic
proc chain_ends {inst} {
  set ends {}
  set open [list $inst]
  set seen [dict create $inst 1]
  while {[llength $open] && [llength $ends] < 4} {
    set current [lindex $open 0]
    set open [lrange $open 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
      } elseif {![dict exists $seen $load]} {
        dict set seen $load 1
        lappend open $load
      }
    }
  }
  return $ends
}

proc end_class {end} {
  set name [string map {\\ {}} $end]
  if {[string match */ENA $name]} { return "clock-gate enables" }
  if {[string match *.macro/* $name]} { return "macro inputs" }
  if {[string match */SI $name]} { return "scan chains" }
  if {![string match */* $name]} { return "outputs" }
  set module [lindex [split [lindex [split $name /] 0] .] 0]
  return "registers in $module"
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  lassign [chain_start $inst] kind start
  if {$kind eq "port"} {
    regsub {\[.*$} $start {} port
    set class "from port $port"
  } elseif {$kind eq "inst"} {
    set ends [chain_ends $inst]
    set class [expr {[llength $ends] ? [end_class [lindex $ends 0]] : "no load"}]
  } else {
    set class "undriven"
  }
  dict incr counts $class
}

foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "HOLD %-40s %6d" $class $count]
}
puts "FIGURE hold_buffers $total"
