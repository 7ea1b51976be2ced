# worst path from xbar_in_valid to the skid gates' enables at SS, split into the gate's lead on the port
# reference register plus its setup time, and the path from the pin
source flow/psb/setup.tcl
source flow/psb/common.tcl

read_db $::env(SKID_ODB)
define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics $::env(SKID_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $func_sdc

set enables [get_pins -quiet u_ingress.entries*.groups*.gate.gate/ENA]
if {[llength $enables] != 10} { error "[llength $enables] skid gate enables found, expected 10" }
with_output_to_variable text { report_checks -path_delay max -corner slow -from [get_ports xbar_in_valid] -to $enables -digits 2 }

set network {}
foreach line [split $text \n] {
  if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> value]} { lappend network $value }
  regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+\S?\s*input external delay} $line -> - pin_time
  if {![info exists arrival]} { regexp {^\s*([0-9.]+)\s+data arrival time} $line -> arrival }
  regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library setup time} $line -> setup
  regexp {^\s*([-0-9.]+)\s+slack} $line -> slack
  regexp {^Endpoint: (\S+)} $line -> gate
}
if {[llength $network] != 2 || ![info exists pin_time] || ![info exists arrival] || ![info exists setup] || ![info exists slack]} {
  error "cannot read the path report:\n$text"
}
lassign $network launch capture
set cell [get_property [get_cells $gate] ref_name]
puts [format "skid enable: slack %+.1f ps at %s (%s), lead plus gate setup %.1f ps (lead %.1f, setup %.1f), pin path %.1f ps" \
  $slack $gate $cell [expr {$launch - $capture - $setup}] [expr {$launch - $capture}] [expr {-$setup}] [expr {$arrival - $pin_time}]]
