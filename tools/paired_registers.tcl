package require json
lassign $argv golden candidate report

# flops, latches, clock gates and macros by instance name, without the suffix that names the flop's kind
proc state_cells {netlist} {
  set names {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)\S*\s+\\?(\S+)\s+\(} $line -> name]} {
      lappend names [regsub {\$_[A-Z0-9]+_[A-Z0-9]+_$} $name {}]
    }
  }
  close $file
  return [lsort -unique $names]
}

# the instance of the top that holds a cell: u_ctrl for u_ctrl.tile[3], the top itself for a name without a dot
proc holder {name} {
  set first [lindex [split $name .] 0]
  return [expr {$first eq $name ? "top" : $first}]
}

proc listed {names} {
  return "[join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? ", ..." : ""}]"
}

set old [state_cells $golden]
set new [state_cells $candidate]
if {[llength $old] == 0 || [llength $new] == 0} {
  puts "registers: none read from $golden or $candidate"
  exit 1
}

# names on one side only
set unpaired [dict create]
foreach {side names others} [list "release 1.3 only" $old $new "current only" $new $old] {
  set known [dict create]
  foreach name $others {
    dict set known $name 1
  }
  foreach name $names {
    if {![dict exists $known $name]} {
      dict lappend unpaired [holder $name] "$name ($side)"
    }
  }
}
puts "registers: [llength $old] in release 1.3, [llength $new] in the current RTL,\
  [dict size $unpaired] instances with registers that have no partner of the same name"
dict for {instance names} $unpaired {
  puts "registers without partner of the same name in $instance ([llength $names]): [listed $names]"
}

# what the paired proof matched
if {![file exists $report]} {
  puts "paired proof: no report"
  exit 0
}
set file [open $report]
set result [json::json2dict [read $file]]
close $file
if {[dict exists $result why] && [dict get $result why] ne ""} {
  puts "paired proof: [dict get $result why]"
}
if {![dict exists $result registers]} {
  exit 0
}
set registers [dict get $result registers]
puts "paired proof: [dict get $registers paired] registers paired,\
  [join [dict get $registers unpaired] { and }] without partner (release 1.3 and current),\
  [dict get $registers renamed_count] paired under another name"
set renamed [dict create]
foreach pair [dict get $registers renamed] {
  dict lappend renamed [holder [lindex $pair 0]] [join $pair " as "]
}
dict for {instance pairs} $renamed {
  puts "paired under another name in $instance ([llength $pairs]): [listed $pairs]"
}
