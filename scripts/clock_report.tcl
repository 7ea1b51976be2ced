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
  if {![llength $times]} { return [list [format "%-5s %-12s none" $corner $group] {}] }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%-5s %-12s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f" \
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

# tree cells
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  if {![$master isSequential]} { dict incr tree_cells [$master getName] }
}

set report [open $report_dir/clock.rpt w]
puts $report "latency of the rising edge at each sink in ps, midway between early and late"
foreach corner {slow fast} {
  lassign [latency_line $corner registers $registers] line register_mean
  puts $report $line
  puts $report [lindex [latency_line $corner "clock gates" $gates] 0]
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
