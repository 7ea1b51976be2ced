lassign $argv old_reference new_reference expected

proc register_names {reference} {
  set file [open $reference]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {\.Q\(\\?([^ )]+) ?\)} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

set old [register_names $old_reference]
set new [register_names $new_reference]
if {[llength $old] == 0 || [llength $new] == 0} {
  puts "no registers read from $old_reference or $new_reference"
  exit 1
}

set added [lmap name $new { expr {$name in $old ? [continue] : $name} }]
set removed [lmap name $old { expr {$name in $new ? [continue] : $name} }]
puts "registers: [llength $old] before, [llength $new] after, added: [join $added {, }], removed: [join $removed {, }]"
if {[lsort $added] ne [lsort $expected] || [llength $removed] != 0} {
  puts "the registers added should be exactly: [join $expected {, }]"
  exit 1
}
