# psb_compact: the compact derivative of release 2.1, the same block on an outline about 11% smaller
# (specification, section Compact derivative). Read after flow/psb/setup.tcl, whose settings it overrides.

# outline: the specification's formula at 60% starting utilisation on the freeze cell area gives 218 steps,
# a core of 176.58 x 117.72 um (59.8%)
set target_utilisation 0.60
set core_steps 218

# the row of four macro pairs (173.76 um) is centred on a grid of 0.432 um across, a whole number of sites and
# of the M1 to M6 track pitches, which leaves end gaps of 1.296 um (west) and 1.524 um (east); the side halos
# stay at 1.08 um inside the core, and the row pieces left between them and the core's edges go
set macro_grid_x 0.432
set min_row_width 2.0

# north and south pins in release 2.0's order along each edge, from its final DEF, on the shorter edges
set pin_plan flow/psb/pin_plan_2.0.txt
set pin_plan_die_width 192.24
set pin_plan_core_width 187.92

# the strips stand at about 63% (north) and 67% (south) of their room with release 2.0's placed cells
set place_density 0.70

# each broadcast half in a band at the east end of its strip, sized at 60%: left to itself, the placer drew
# the halves to the west pins, and the short input wires then took 2,373 hold buffers
set bcast_density 0.6

# the M7, M8 and M9 mesh keeps release 2.0's widths and pitches; the offsets centre it on the smaller core,
# with nine VDD and eight VSS columns on M9 and six rows of each on M8
set m7_strap {-width 0.544 -spacing 4.256 -pitch 21.6 -offset 2.418 -starts_with POWER}
set m8_strap {-width 1.6 -spacing 3.2 -pitch 21.6 -offset 2.46}
set m9_strap {-width 1.6 -spacing 3.2 -pitch 21.6 -offset 1.89 -starts_with POWER}
