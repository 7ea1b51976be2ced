source flow/psb/setup.tcl

set views $::env(VIEWS_DIR)
set mode $::env(CONSTRAINT_MODE)
foreach lib $liberty_files { read_liberty $lib }
read_verilog $views/$design.v
link_design $design

# what drives each scan output, before case analysis cuts the hold gate
foreach port [get_ports scan_out*] {
  set starts [lmap pin [get_fanin -to $port -startpoints_only -flat] { get_full_name $pin }]
  puts "fanin [get_full_name $port]: [lsort $starts]"
}

# an error stops the file, and is printed as a message like any warning
puts "reading $views/${design}_$mode.sdc"
if {[catch {read_sdc $views/${design}_$mode.sdc} message]} {
  puts "Error: $message"
}
puts "read $views/${design}_$mode.sdc"
puts "clocks: [lmap clock [all_clocks] { get_name $clock }]"
