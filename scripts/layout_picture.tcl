source flow/psb/setup.tcl

foreach lef $lef_files { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# the long vertical wires on M7 and the supply mesh on M8 and M9 would hide the floorplan
save_image -width 960 \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Regions false} \
  $::env(LAYOUT_PNG)
