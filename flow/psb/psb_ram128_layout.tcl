# psb_ram128's layout settings (specification, section Wide-memory derivative); read by
# flow/psb/psb_ram128.tcl after flow/psb/setup.tcl, whose settings they override. The outline, the mesh and
# the pins are psb's.

# every pin at release 2.0's place, on all four edges, from its final DEF through the pin plan
set pin_plan flow/psb/pin_plan_2.0.txt
set pin_plan_exact 1
set pin_plan_die_width 192.24
set pin_plan_die_height 129.60

# the skid band in four sections, each register over its data pin
set skid_sections 1

# two facing pairs of 84 um macros, centred; each channel holds its pair's four lanes and both banks' B0
# registers of that pair
set lanes_in_channel 1
set lane_channel 22.0
set lane_cells {}
set channel_cells {}
for {set k 0} {$k < 2} {incr k} {
  set lanes {}
  for {set lane [expr {4 * $k}]} {$lane < 4 * $k + 4} {incr lane} {
    lappend lanes u_adder.u_lane$lane.*
  }
  lappend lanes "u_adder.lane_pair\[[expr {2 * $k}]\].*" "u_adder.lane_pair\[[expr {2 * $k + 1}]\].*"
  lappend lane_cells $lanes
  lappend channel_cells [list "u_bank?.channel\[$k\].*" "u_bank?.write_data\[$k\]*" \
    "u_bank?.macro_address\[$k\]*" "u_bank?.write_enable\[$k\]*" "u_bank?.chip_enable\[$k\]*"]
}

# the pairs stand apart, with a centre column for the control between them
set pair_gap 38.88
