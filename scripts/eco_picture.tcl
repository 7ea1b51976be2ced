source flow/psb/setup.tcl
source flow/psb/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc draw {} {
  set listing [open $::env(PICTURE_NETS)]
  set nets [split [string trim [read $listing]] \n]
  close $listing

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # the new sign-bit nets in one colour, the stage-2 and tie nets that they touched in another,
  # and the reconnected spare cells in a third
  foreach name $nets {
    gui::highlight_net $name [expr {[string match eco_* $name] ? 0 : 1}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $nets && ![string match *_tie [$inst getName]]} {
          gui::highlight_inst [$inst getName] 2
          break
        }
      }
    }
  }
  save_image -resolution 0.15 $::env(PICTURE_PNG)

  # the south strip, where the adder lanes and their spare clusters lie
  set core [[ord::get_db_block] getCoreArea]
  save_image -resolution 0.05 -area [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] \
    [expr {[um [$core yMin]] + 45.0}]] [string map {.png _south.png} $::env(PICTURE_PNG)]
}

# display controls work only inside the viewer, so it is started headless to draw
gui::show "draw" false
