source flow/psb/setup.tcl
source flow/psb/common.tcl
set_thread_count $threads

# Scratch session for the metal-only change. The router moves neighbouring wires and clock trunks when it
# routes on a full database, so every net but the touched ones is made special here, its wires turned into
# fixed special shapes. Only the touched nets are routed, on M2 to M4, and their wiring alone is spliced
# into the edited database afterwards.
set eco_dir $build_dir/metal_eco
foreach lef $lef_files { read_lef $lef }
read_def $eco_dir/edited.def
set block [ord::get_db_block]

set listing [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $listing]] \n]
close $listing

# held nets
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          foreach box [$via getBoxes] {
            odb::dbSBox_create $special_wire [$box getTechLayer] [expr {[$point getX] + [$box xMin]}] \
              [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] \
              [expr {[$point getY] + [$box yMax]}] NONE
          }
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal eco route: $held nets held as $shapes special shapes, [llength $touched] nets to route"

# keep-outs from the check of an earlier round, in microns
if {[file exists $eco_dir/keepouts.txt]} {
  set listing [open $eco_dir/keepouts.txt]
  foreach line [split [string trim [read $listing]] \n] {
    if {$line eq ""} continue
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  close $listing
}

# route the touched nets on M2 to M4, with M1 for pin access
set_routing_layers -signal M2-M4
global_route -guide_file $eco_dir/route.guide -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1

write_def $eco_dir/routed.def
