source flow/psb/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # adder, banks, broadcast bus and egress in colour; control stays grey
  set groups {u_adder.* 0 u_bank* 1 u_bcast.* 2 u_egress.* 3}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern group} $groups {
      if {[string match $pattern $name]} {
        gui::highlight_inst [$inst getName] $group
        break
      }
    }
  }
  save_image -resolution 0.15 $path
}

# display controls work only inside the viewer, so it is started headless to draw
gui::show "draw $::env(PICTURE_PNG)" false
