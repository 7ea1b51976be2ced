set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set macro_master [expr {[info exists ::env(MACRO)] && $::env(MACRO) ne "" ? $::env(MACRO) : "fakeram_256x64"}]
set top [expr {[info exists ::env(MEASURE_TOP)] ? $::env(MEASURE_TOP) : "psb"}]
set netlist $::env(MEASURE_NETLIST)
set sdc_file $::env(MEASURE_SDC)
set activity_dir $::env(POWER_DIR)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "psb_tb/dut"}]
set run $::env(POWER_RUN)
set window_start_ns [expr {[info exists ::env(POWER_FROM_NS)] ? $::env(POWER_FROM_NS) : 0.0}]
set annotated_min_pct 95.0
set sum_tolerance_pct 0.5

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

source [file join [file dirname [info script]] saif_activity.tcl]

# libraries, typical corner
set lib_dir $platform_dir/lib/NLDM
set lib_files {}
foreach vt {RVT LVT SLVT} {
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group [list INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120 AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120] {
    lappend lib_files $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}
lappend lib_files $lib_dir/$macro_master.lib
foreach lib_file $lib_files {
  if {![file readable $lib_file]} { fail "cannot read $lib_file" }
  read_liberty $lib_file
}

# design
if {![file readable $netlist]} { fail "cannot read $netlist" }
if {[catch {read_verilog $netlist} message]} { fail "cannot read $netlist: $message" }
if {[catch {link_design $top} message]} { fail "cannot link $top: $message" }
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
if {$spef ne ""} { set ::clock_tree_built 1 }
if {![file readable $sdc_file]} { fail "cannot read $sdc_file" }
if {[catch {read_sdc $sdc_file} message]} { fail "cannot read $sdc_file: $message" }
if {$spef ne ""} {
  if {![file readable $spef]} { fail "cannot read $spef" }
  if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }
  set parasitics "extracted parasitics"
} else {
  set parasitics "no wire parasitics"
}
puts "idle breakdown of $netlist in test=$run at TT, $parasitics"

# pins of every net, once
set net_pins {}
set pin_total 0
foreach net [get_nets -hierarchical *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} continue
  dict set net_pins [get_full_name $net] $pins
  incr pin_total [llength $pins]
}
if {$pin_total == 0} { fail "no connected pin in $netlist" }

lassign [read_net_activity $activity_dir/$run.saif [split $scope /]] activity window

# bus quiet
set bus_nets 0
dict for {name entry} $activity {
  if {![regexp {^bcast_in_(valid|data\[\d+\])$} $name]} continue
  incr bus_nets
  lassign $entry duty density toggles
  if {$toggles != 0 || ($name eq "bcast_in_valid" && $duty != 0.0)} {
    fail "the broadcast bus is not quiet in test=$run ($name toggles $toggles times)"
  }
}
if {$bus_nets != 513} { fail "test=$run has activity for $bus_nets of the 513 broadcast inputs" }

# annotate every pin of each simulated net, as the power report does
set annotated 0
dict for {name entry} $activity {
  if {![dict exists $net_pins $name]} continue
  lassign $entry duty density
  foreach pin [dict get $net_pins $name] {
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
}
set annotated_pct [expr {100.0 * $annotated / $pin_total}]
puts [format "run test=%s: window %.1f ns to %.1f ns, %.1f%% of %d pins annotated" \
  $run $window_start_ns [expr {$window_start_ns + $window * 1e9}] $annotated_pct $pin_total]
if {$annotated_pct < $annotated_min_pct} {
  fail [format "test=%s annotates %.1f%% of the pins, below %.0f%%" $run $annotated_pct $annotated_min_pct]
}

# reference total, as the power report takes it
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} { fail "unexpected power result '$groups'" }
set reference_mw [expr {([lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]) * 1e3}]
set macro_mw [expr {[lindex $groups 19] * 1e3}]
if {$reference_mw <= 0.0} { fail "standard-cell power of test=$run is $reference_mw mW" }

# cell kinds from the libraries
set registers {}
foreach cell [all_registers -cells -edge_triggered] { dict set registers [get_full_name $cell] flop }
foreach cell [all_registers -cells -level_sensitive] { dict set registers [get_full_name $cell] latch }
set master_kind {}
set clock_pins {}
set kind {}
set master_of {}
set unclassed {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq "" || [catch {get_name $lib_cell} master]} {
    lappend unclassed "$name (no library cell)"
    continue
  }
  dict set master_of $name $master
  if {![dict exists $master_kind $master]} {
    set has_clock 0
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $lib_pin direction] eq "input" && [get_property $lib_pin is_clock]} {
        dict lappend clock_pins $master [get_name $lib_pin]
        set has_clock 1
      }
    }
    # a cell with a clock pin that timing does not take as a register is an integrated clock gate
    if {[get_property $lib_cell is_memory]} {
      set master_class macro
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set master_class buffer
    } elseif {$has_clock} {
      set master_class clocked
    } else {
      set master_class logic
    }
    dict set master_kind $master $master_class
  }
  set class [dict get $master_kind $master]
  if {$class eq "clocked"} {
    set class [expr {[dict exists $registers $name] ? [dict get $registers $name] : "gate"}]
  }
  dict set kind $name $class
}

# loads and drivers of every net
set net_loads {}
set instance_outputs {}
dict for {net pins} $net_pins {
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set split [string last / $pin_name]
    set instance [string range $pin_name 0 [expr {$split - 1}]]
    set port [string range $pin_name [expr {$split + 1}] end]
    switch [get_property $pin direction] {
      input { dict lappend net_loads $net [list $instance $port] }
      output { dict lappend instance_outputs $instance $net }
      bidirect {
        dict lappend net_loads $net [list $instance $port]
        dict lappend instance_outputs $instance $net
      }
    }
  }
}

proc is_clock_pin {instance port} {
  set master [dict get $::master_of $instance]
  expr {[dict exists $::clock_pins $master] && $port in [dict get $::clock_pins $master]}
}

# ports: clock sources, scan pins and the rest
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {[llength $clock_ports] != 1} { fail "expected one clock port, found '$clock_ports'" }
set data_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [string match scan_* $name]} continue
  lappend data_ports $name
}
if {![llength $data_ports]} { fail "no data input port" }

# clock tree from the clock port through buffers, inverters and gates
set clock_net [lindex $clock_ports 0]
if {![dict exists $net_loads $clock_net]} { fail "no load on port $clock_net" }
set order {}
set role {}
set parent {}
set zone {}
set children {}
set loose_loads 0
set queue [list [list $clock_net "" ungated]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net driver net_zone
  set queue [lrange $queue 1 end]
  if {![dict exists $net_loads $net]} continue
  foreach load [dict get $net_loads $net] {
    lassign $load instance port
    if {![dict exists $kind $instance] || [dict exists $role $instance]} continue
    set class [dict get $kind $instance]
    if {$class eq "buffer"} {
      set node_role buffer
    } elseif {$class in {gate flop macro latch} && [is_clock_pin $instance $port]} {
      set node_role $class
    } else {
      incr loose_loads
      continue
    }
    dict set role $instance $node_role
    dict set parent $instance $driver
    dict set zone $instance $net_zone
    dict lappend children $driver $instance
    lappend order $instance
    if {$node_role in {buffer gate} && [dict exists $instance_outputs $instance]} {
      set next_zone [expr {$node_role eq "gate" ? "gated" : $net_zone}]
      foreach output [dict get $instance_outputs $instance] {
        lappend queue [list $output $instance $next_zone]
      }
    }
  }
}
if {![llength $order]} { fail "nothing is clocked from port [lindex $clock_ports 0]" }

# combinational fan-out of the data ports: flops that sample them, gates that they enable
set samples {}
set enabled {}
foreach port $data_ports {
  set seen_nets {}
  set seen_cells {}
  set queue [list $port]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen_nets $net] || ![dict exists $net_loads $net]} continue
    dict set seen_nets $net 1
    foreach load [dict get $net_loads $net] {
      lassign $load instance pin_port
      if {![dict exists $kind $instance]} continue
      switch [dict get $kind $instance] {
        flop { if {![is_clock_pin $instance $pin_port]} { dict lappend samples $instance $port } }
        gate { if {![is_clock_pin $instance $pin_port]} { dict set enabled $instance $port 1 } }
        buffer - logic {
          if {[dict exists $seen_cells $instance] || ![dict exists $instance_outputs $instance]} continue
          dict set seen_cells $instance 1
          lappend queue {*}[dict get $instance_outputs $instance]
        }
      }
    }
  }
}

# sinks that keep running at idle, and everything on their clock path
set kept {}
foreach instance $order {
  set node_role [dict get $role $instance]
  if {$node_role eq "macro" || ($node_role eq "gate" && [dict exists $enabled $instance])
      || ($node_role eq "flop" && [dict exists $samples $instance])} {
    dict set kept $instance 1
  }
}
set macro_only {}
set gate_below {}
foreach instance [lreverse $order] {
  set node_role [dict get $role $instance]
  set below [expr {[dict exists $children $instance] ? [dict get $children $instance] : {}}]
  if {[dict exists $kept $instance]} {
    set driver [dict get $parent $instance]
    if {$driver ne ""} { dict set kept $driver 1 }
  }
  if {$node_role eq "macro"} {
    dict set macro_only $instance 1
  } elseif {$node_role eq "buffer" && [llength $below]} {
    set only 1
    foreach child $below { if {![dict exists $macro_only $child]} { set only 0 } }
    if {$only} { dict set macro_only $instance 1 }
  }
  if {$node_role in {buffer gate}} {
    foreach child $below {
      if {[dict get $role $child] eq "gate" || ([dict get $role $child] eq "buffer" && [dict exists $gate_below $child])} {
        dict set gate_below $instance 1
      }
    }
  }
}

# module instance of a flop: the path up to its last u_* level, indices and unit numbers folded
proc flop_module {name} {
  set levels [split [string map {\\ {}} $name] ./]
  set module {}
  foreach level [lrange $levels 0 end-1] {
    lappend module [regsub {\d+$} [regsub -all {\[\d+\]} $level {[*]}] {*}]
  }
  set last [lsearch -all -regexp $module {^u_}]
  if {![llength $last]} { return top }
  join [lrange $module 0 [lindex $last end]] .
}

proc sample_flag {instance} {
  if {![dict exists $::samples $instance]} { return internal }
  if {[llength [lsearch -all -not -exact [dict get $::samples $instance] rst_n]]} { return port }
  return rst_n
}

# group of every instance
set row_order {
  1a_ungated_tree_kept 1b_ungated_tree_other 2a_gated_tree_kept 2b_gated_tree_other
  3_gates_port 3_gates_register_kept 3_gates_register 3_gates_upper_kept 3_gates_upper_other
  4_macro_clock_buffers
}
set row_state {
  1a_ungated_tree_kept fixed 1b_ungated_tree_other pool 2a_gated_tree_kept fixed 2b_gated_tree_other pool
  3_gates_port fixed 3_gates_register_kept fixed 3_gates_register pool 3_gates_upper_kept fixed
  3_gates_upper_other pool 4_macro_clock_buffers fixed 6_gated_flops other 6_unclocked_sequential other
  6_logic other 7_leakage fixed
}
set group_of {}
set flop_rows {}
set macros {}
set gated_flops 0
set gated_sampling 0
dict for {instance class} $kind {
  set node_role [expr {[dict exists $role $instance] ? [dict get $role $instance] : ""}]
  set is_kept [dict exists $kept $instance]
  switch $class {
    macro {
      if {$node_role ne "macro"} { lappend unclassed "$instance (macro off the clock tree)" }
      lappend macros $instance
      continue
    }
    buffer {
      if {$node_role eq ""} {
        set row 6_logic
      } elseif {[dict exists $macro_only $instance] || [string match sram_clock_buffer_* $instance]} {
        set row 4_macro_clock_buffers
      } elseif {[dict get $zone $instance] eq "ungated"} {
        set row [expr {$is_kept ? "1a_ungated_tree_kept" : "1b_ungated_tree_other"}]
      } else {
        set row [expr {$is_kept ? "2a_gated_tree_kept" : "2b_gated_tree_other"}]
      }
    }
    gate {
      if {$node_role eq ""} {
        set row 6_unclocked_sequential
      } elseif {[dict exists $gate_below $instance]} {
        set row [expr {$is_kept ? "3_gates_upper_kept" : "3_gates_upper_other"}]
      } elseif {[dict exists $enabled $instance]} {
        set row 3_gates_port
      } else {
        set row [expr {$is_kept ? "3_gates_register_kept" : "3_gates_register"}]
      }
    }
    flop {
      if {$node_role eq ""} {
        set row 6_unclocked_sequential
      } elseif {[dict get $zone $instance] eq "gated"} {
        set row 6_gated_flops
        incr gated_flops
        if {[dict exists $samples $instance]} { incr gated_sampling }
      } else {
        set flag [sample_flag $instance]
        set row 5_ungated_flops/[flop_module $instance]/$flag
        dict set row_state $row [expr {$flag eq "internal" ? "pool" : "fixed"}]
        dict set flop_rows $row 1
      }
    }
    latch {
      if {$node_role ne ""} {
        lappend unclassed "$instance (latch on the clock tree)"
        continue
      }
      set row 6_unclocked_sequential
    }
    logic {
      set row 6_logic
    }
    default {
      lappend unclassed "$instance (kind $class)"
      continue
    }
  }
  dict set group_of $instance $row
}
lappend row_order {*}[lsort [dict keys $flop_rows]] 6_gated_flops 6_unclocked_sequential 6_logic 7_leakage
if {[llength $unclassed]} {
  foreach line [lrange $unclassed 0 19] { puts "unclassed $line" }
  fail "[llength $unclassed] instances cannot be classed"
}

# power of every instance: internal and switching in its row, leakage in row 7
set row_count {}
set row_mw {}
foreach row $row_order {
  dict set row_count $row 0
  dict set row_mw $row 0.0
}
set leakage_mw 0.0
set macro_check_mw 0.0
set macro_cells {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  if {$name in $macros} {
    set macro_check_mw [expr {$macro_check_mw + $total * 1e3}]
    lappend macro_cells $cell
    continue
  }
  set row [dict get $group_of $name]
  if {![dict exists $row_mw $row]} { fail "$name is placed in row $row, which is not reported" }
  dict incr row_count $row
  dict set row_mw $row [expr {[dict get $row_mw $row] + ($internal + $switching) * 1e3}]
  set leakage_mw [expr {$leakage_mw + $leakage * 1e3}]
  dict incr row_count 7_leakage
}
dict set row_mw 7_leakage $leakage_mw

# rows, the total and its three parts
set sum_mw 0.0
set state_mw {fixed 0.0 pool 0.0 other 0.0}
foreach row $row_order {
  set value [dict get $row_mw $row]
  set sum_mw [expr {$sum_mw + $value}]
  set state [dict get $row_state $row]
  dict set state_mw $state [expr {[dict get $state_mw $state] + $value}]
  puts [format "GROUP %s %d %.4f %.2f %s" $row [dict get $row_count $row] $value [expr {100.0 * $value / $reference_mw}] $state]
}
set difference_pct [expr {100.0 * ($sum_mw - $reference_mw) / $reference_mw}]
puts [format "TOTAL %d %.4f %.2f" [dict get $row_count 7_leakage] $sum_mw [expr {100.0 * $sum_mw / $reference_mw}]]
puts [format "macros outside the total: %d instances, %.4f mW (the power report has %.4f mW)" \
  [llength $macros] $macro_check_mw $macro_mw]
puts "$loose_loads clock-net loads outside the tree (data or enable pins on a clock net)"
dict for {instance row} $group_of {
  if {![string match 3_* $row]} continue
  set ports [expr {[dict exists $enabled $instance] ? [lsort [dict keys [dict get $enabled $instance]]] : "registers"}]
  puts "gate $row $instance enabled from [join $ports {, }]"
}
puts "[dict size $enabled] port-enabled gates, [dict size $samples] flops sampling a port or rst_n"

figure ${run}_groups_mw [format %.4f $sum_mw]
figure ${run}_reference_mw [format %.4f $reference_mw]
figure ${run}_difference_pct [format %.3f $difference_pct]
foreach state {fixed pool other} {
  figure ${run}_${state}_mw [format %.4f [dict get $state_mw $state]]
  figure ${run}_${state}_pct [format %.2f [expr {100.0 * [dict get $state_mw $state] / $reference_mw}]]
}
set ungated_flops 0
set ungated_sampling 0
dict for {row unused} $flop_rows {
  incr ungated_flops [dict get $row_count $row]
  if {![string match */internal $row]} { incr ungated_sampling [dict get $row_count $row] }
}
figure ${run}_ungated_flops $ungated_flops
figure ${run}_ungated_sampling_flops $ungated_sampling
figure ${run}_gated_flops $gated_flops
figure ${run}_gated_sampling_flops $gated_sampling

if {abs($difference_pct) > $sum_tolerance_pct} {
  fail [format "groups add up to %.4f mW, %.3f%% from the total of %.4f mW" $sum_mw $difference_pct $reference_mw]
}
if {abs($macro_check_mw - $macro_mw) > 0.005 * $macro_mw} {
  fail [format "macros add up to %.4f mW against %.4f mW" $macro_check_mw $macro_mw]
}

# macro clock pins, outside the total
# the timer takes a clock pin's activity from its clock and ignores the annotation, so the other
# pins of each macro are silenced and what internal power remains is that of the clock pins
foreach cell $macro_cells {
  set ports [dict get $clock_pins [dict get $master_of [get_full_name $cell]]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output} && [get_property $pin lib_pin_name] ni $ports} {
      sta::set_power_pin_activity $pin 0.0 0.0
    }
  }
}
set clock_pin_mw 0.0
foreach cell $macro_cells {
  set clock_pin_mw [expr {$clock_pin_mw + [lindex [sta::instance_power $cell $scene] 0] * 1e3}]
}
figure ${run}_macro_clock_pin_mw [format %.4f $clock_pin_mw]
puts "BREAKDOWN PASS"
