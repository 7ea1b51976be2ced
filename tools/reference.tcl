source flow/psb/setup.tcl
source tools/sources.tcl
lassign $argv reference

foreach lib $liberty_files {
  read_liberty $lib
}
read_sources $rtl_list $design

# the chains drive scan_out only once they are stitched, so the port is left out of both sides
remove_ports scan_out
write_reference -findings $reference.findings $reference
