set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set macro_master [expr {[info exists ::env(MACRO)] && $::env(MACRO) ne "" ? $::env(MACRO) : "fakeram_256x64"}]
set top [expr {[info exists ::env(MEASURE_TOP)] ? $::env(MEASURE_TOP) : "psb"}]
set netlist $::env(MEASURE_NETLIST)
set activity_dir $::env(POWER_DIR)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "psb_tb/dut"}]
set pattern [expr {[info exists ::env(OPERAND_FLOPS)] ? $::env(OPERAND_FLOPS) : "u_adder.operand_*"}]
set expected_bits [expr {[info exists ::env(OPERAND_BITS)] ? $::env(OPERAND_BITS) : 512}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

source [file join [file dirname [info script]] saif_activity.tcl]

# libraries and design
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group [list INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120 AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}
read_liberty $lib_dir/$macro_master.lib

if {![file readable $netlist]} { fail "cannot read $netlist" }
read_verilog $netlist
link_design $top

# operand registers and the nets they drive into the lanes
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
set operand_nets {}
foreach cell [get_cells -quiet -hierarchical $pattern] {
  if {![dict exists $registers [get_full_name $cell]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend operand_nets [get_full_name $net] }
  }
}
set operand_nets [lsort -unique $operand_nets]
puts "[llength $operand_nets] operand nets from registers matching $pattern"
if {[llength $operand_nets] != $expected_bits} {
  fail "found [llength $operand_nets] operand nets, expected $expected_bits"
}

# toggles in each run
set counts {}
foreach run {idle quarter} {
  lassign [read_net_activity $activity_dir/$run.saif [split $scope /]] activity window
  set toggles 0
  set moving 0
  foreach name $operand_nets {
    if {![dict exists $activity $name]} { fail "test=$run has no activity for net $name" }
    set count [lindex [dict get $activity $name] 2]
    incr toggles $count
    if {$count > 0} { incr moving }
  }
  puts [format "run test=%s: %d toggles on %d of %d operand nets in %.1f ns" \
    $run $toggles $moving [llength $operand_nets] [expr {$window * 1e9}]]
  figure operand_toggles_$run $toggles
  dict set counts $run $toggles
}

if {[dict get $counts idle] != 0} {
  fail "merge-adder operands toggle [dict get $counts idle] times in test=idle"
}
if {[dict get $counts quarter] == 0} {
  fail "no operand toggles in test=quarter, so the count is not seeing the adder"
}
puts "TOGGLES PASS"
