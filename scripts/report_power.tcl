set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set top [expr {[info exists ::env(MEASURE_TOP)] ? $::env(MEASURE_TOP) : "psb"}]
set netlist $::env(MEASURE_NETLIST)
set sdc_file $::env(MEASURE_SDC)
set activity_dir $::env(POWER_DIR)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "psb_tb/dut"}]
set run $::env(POWER_RUN)
set window_start_ns [expr {[info exists ::env(POWER_FROM_NS)] ? $::env(POWER_FROM_NS) : 0.0}]
set annotated_min_pct 95.0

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
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group [list INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120 AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# design
if {![file readable $netlist]} { fail "cannot read $netlist" }
read_verilog $netlist
link_design $top
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
if {$spef ne ""} { set ::clock_tree_built 1 }
read_sdc $sdc_file
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  set parasitics "no wire parasitics"
}
set period_ns [expr {[get_property [get_clocks clk] period] * [sta::time_ui_sta 1.0] * 1e9}]
puts "power of $netlist in test=$run at TT, $parasitics, clock period [format %.3f $period_ns] ns"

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

# annotate every pin of each simulated net
set annotated 0
set unknown 0
dict for {name entry} $activity {
  if {![dict exists $net_pins $name]} {
    incr unknown
    continue
  }
  lassign $entry duty density
  foreach pin [dict get $net_pins $name] {
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
}
set annotated_pct [expr {100.0 * $annotated / $pin_total}]
set window_ns [expr {$window * 1e9}]
puts [format "run test=%s: window %.1f ns to %.1f ns (%.0f cycles), %.1f%% of %d pins annotated, %d simulated nets outside the netlist" \
  $run $window_start_ns [expr {$window_start_ns + $window_ns}] [expr {$window_ns / $period_ns}] $annotated_pct $pin_total $unknown]
if {$annotated_pct < $annotated_min_pct} {
  fail [format "test=%s annotates %.1f%% of the pins, below %.0f%%" $run $annotated_pct $annotated_min_pct]
}

# totals, sequential, combinational, clock, macro and pad, each as internal, switching, leakage and total
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} { fail "unexpected power result '$groups'" }
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
figure power_${run}_mw [format %.4f [expr {($total - $macro - $pad) * 1e3}]]
figure power_${run}_sequential_mw [format %.4f [expr {[lindex $groups 7] * 1e3}]]
figure power_${run}_combinational_mw [format %.4f [expr {[lindex $groups 11] * 1e3}]]
figure power_${run}_clock_mw [format %.4f [expr {[lindex $groups 15] * 1e3}]]
figure power_${run}_leakage_mw [format %.4f [expr {([lindex $groups 2] - [lindex $groups 18]) * 1e3}]]
figure power_${run}_macro_mw [format %.4f [expr {$macro * 1e3}]]
