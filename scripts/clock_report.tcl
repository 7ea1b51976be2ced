proc rising_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc latency_line {corner group pins} {
  set times {}
  foreach pin $pins {
    set time [rising_latency $pin $corner]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return [list [format "%-5s %-13s none" $corner $group] {}] }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%-5s %-13s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f" \
    $corner $group [llength $times] $low $mean $high [expr {$high - $low}]]
  list $line $mean
}

# sinks by kind
set registers {}
set macros {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
set gates [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]

# port registers by interface: capture registers of the inputs, launch registers of the outputs,
# found through the logic between them and the port
proc port_registers {bterm direction} {
  set found {}
  set open_nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $open_nets]} {
    set net [lindex $open_nets 0]
    set open_nets [lrange $open_nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set iterms {}
    if {$direction eq "in"} {
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend iterms $iterm } }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { lappend iterms $driver }
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} continue
      if {[$master isSequential] || [$master isBlock]} {
        lappend found [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
        if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
          lappend open_nets [$other getNet]
        }
      }
    }
  }
  return $found
}

set interfaces {
  xbar_in       in  {xbar_in_valid xbar_in_tag* xbar_in_data*}
  xbar_in_ready out {xbar_in_ready}
  epi_out       out {epi_out_valid epi_out_tag* epi_out_data*}
  epi_out_ready in  {epi_out_ready}
  err           out {err_valid err_code*}
  bcast_in      in  {bcast_in_valid bcast_in_data*}
  bcast_out     out {bcast_out_valid bcast_out_data*}
}
set clock_pin_names [lmap pin $registers { get_full_name $pin }]
set port_registers {}
foreach {interface direction patterns} $interfaces {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names {*}[port_registers $bterm $direction] }
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]]] {
      if {[get_full_name $pin] in $clock_pin_names} { lappend pins $pin }
    }
  }
  if {![llength $pins]} { error "no port registers found for $interface" }
  lappend port_registers $interface $pins
}

# port register furthest from the register mean at either corner
proc worst_port_distance {} {
  set worst 0.0
  foreach corner {slow fast} {
    set register_mean [lindex [latency_line $corner registers $::registers] 1]
    foreach {interface pins} $::port_registers {
      foreach pin $pins {
        set time [rising_latency $pin $corner]
        if {$time ne "" && abs($time - $register_mean) > $worst} { set worst [expr {abs($time - $register_mean)}] }
      }
    }
  }
  return $worst
}

# tree cells, from the clock port through buffers, inverters and clock gates
set tree_cells [dict create]
set open_nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $open_nets]} {
  set net [lindex $open_nets 0]
  set open_nets [lrange $open_nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
    dict incr tree_cells [$master getName]
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend open_nets [$other getNet] }
    }
  }
}

set report [open $report_dir/clock.rpt w]
puts $report "latency of the rising edge at each sink in ps, midway between early and late"
foreach corner {slow fast} {
  lassign [latency_line $corner registers $registers] line register_mean
  puts $report $line
  puts $report [lindex [latency_line $corner "clock gates" $gates] 0]
  foreach {interface pins} $port_registers {
    lassign [latency_line $corner $interface $pins] line mean
    set times [lmap pin $pins { rising_latency $pin $corner }]
    set furthest [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $register_mean)} }]]
    puts $report [format "%s  mean %+5.1f  furthest %5.1f from the register mean" $line \
      [expr {$mean - $register_mean}] $furthest]
  }
  foreach pin $macros {
    set time [rising_latency $pin $corner]
    puts $report [format "%-5s %-12s %s  %6.1f  lead %5.1f" $corner sram [get_full_name $pin] $time \
      [expr {$register_mean - $time}]]
  }
}
puts $report ""
puts $report "tree cells"
dict for {master count} $tree_cells {
  puts $report [format "  %-24s %5d" $master $count]
}
puts $report [format "  %-24s %5d" total [tcl::mathop::+ {*}[dict values $tree_cells]]]
foreach corner {slow fast} {
  with_output_to_variable text { report_clock_skew -corner $corner -digits 1 }
  puts $report "\nskew at $corner\n$text"
}
close $report
