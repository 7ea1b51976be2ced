source flow/psb/setup.tcl

set views $::env(VIEWS_DIR)
set corner $::env(TIMING_CORNER)
set ports $::env(TIMING_PORTS)
set table_file $::env(TIMING_TABLE)
set load $::env(TIMING_LOAD)
set_thread_count $threads

# routed design at one corner
foreach lef $lef_files { read_lef $lef }
read_def $views/$design.def
foreach lib $liberty_files {
  read_liberty [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
}
read_spef $views/$design.spef

# the functional constraints without what lies outside the block: port delays, drivers, loads and clock uncertainty
set kept {create_clock create_generated_clock set_case_analysis set_timing_derate set_false_path
  set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}
set outside {set_input_delay set_output_delay set_driving_cell set_input_transition set_load set_clock_uncertainty
  set source if}
set command ""
foreach line [split [read [open $func_sdc]] \n] {
  append command $line \n
  if {![info complete $command]} continue
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string index $words 0] eq "#"} continue
  regexp {^\S+} $words name
  if {$name in $kept} {
    puts "constraint kept: $words"
    uplevel #0 $words
  } elseif {$name ni $outside} {
    error "$func_sdc: no rule for $name, neither kept nor left out"
  }
}
if {[llength [all_clocks]] != 1} {
  error "expected one clock, found [llength [all_clocks]]"
}
set clock [lindex [all_clocks] 0]
set_propagated_clock $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]
set_load $load [all_outputs]

proc ps {time} {
  format %.3f [sta::time_sta_ui $time]
}

proc worst_check {port ends} {
  foreach end $ends {
    if {[$end is_output_delay]} {
      error "$port reaches the output [get_full_name [$end pin]], a path through the block that the check does not compare"
    }
  }
  return [lindex $ends 0]
}

# setup and hold as the model counts them: data arrival from the port against the clock at the register, from the clock port
set table [open $table_file w]
puts $table "corner $corner"
foreach port $ports {
  set object [get_ports -quiet $port]
  if {[llength $object] != 1} {
    error "no port $port"
  }
  if {[get_property $object direction] ne "input"} continue
  foreach transition {rise fall} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -${transition}_from $object -path_delay $side -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack]
      set end [worst_check $port $ends]
      if {$end eq ""} {
        puts $table "$port\t$check\t$transition\tnone"
        continue
      }
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
      puts $table "$port\t$check\t$transition\t[ps $value]\t[get_full_name [$end pin]]\tarrival [ps $arrival]\
        clock [ps $latency] library [ps $margin] slack [ps [$end slack]]"
      report_checks -${transition}_from $object -to [$end pin] -path_delay $side -format full_clock_expanded \
        -fields {input_pin slew cap} -digits 3
    }
  }
}

# clock to output without the derates, since a top derates the model's delay arcs itself but never its check arcs
unset_timing_derate
foreach port $ports {
  set object [get_ports $port]
  if {[get_property $object direction] ne "output"} continue
  foreach transition {rise fall} {
    foreach {arc side} {late max early min} {
      set ends [find_timing_paths -${transition}_to $object -path_delay $side]
      if {![llength $ends]} {
        puts $table "$port\t$arc\t$transition\tnone"
        continue
      }
      set end [lindex $ends 0]
      set start [get_full_name [get_property $end startpoint]]
      if {[string first / $start] < 0} {
        error "$port is reached from the port $start, a path through the block that the check does not compare"
      }
      puts $table "$port\t$arc\t$transition\t[ps [$end data_arrival_time]]\t$start\tload $load"
      report_checks -${transition}_to $object -path_delay $side -format full_clock_expanded \
        -fields {input_pin slew cap} -digits 3
    }
  }
}
close $table
