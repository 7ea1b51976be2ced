# psb_ram128: the wide-memory derivative of release 2.2, psb's block with two fakeram_256x128 in each bank in
# place of four fakeram_256x64, on psb's outline, pins and mesh (specification, section Wide-memory
# derivative). Read after flow/psb/setup.tcl, whose settings it overrides. This file holds what synthesis
# reads as well (RTL and views); the layout's settings are in flow/psb/psb_ram128_layout.tcl, so that a
# change to the floorplan does not synthesize the block again.

set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files_ram128.f"}]
set lef_files [lmap lef $lef_files { string map {fakeram_256x64 fakeram_256x128} $lef }]
set liberty_files [lmap lib $liberty_files { string map {fakeram_256x64 fakeram_256x128} $lib }]

source flow/psb/psb_ram128_layout.tcl
