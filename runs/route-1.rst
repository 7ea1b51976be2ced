route-1: first routed database
==============================

The back half of the flow (designed clock tree, repair at both corners, routing on M2 to M7, fill,
GDS merge, hand-off views) ran on the first placed RTL in 4 minutes 15 seconds on 8 threads. The
sign-off command's layout and timing groups were run on it.

=====================  ==========  ==========
Figure                 Run 2       Run 3
=====================  ==========  ==========
setup slack at SS      +24.6 ps    +23.2 ps
hold slack at FF       +5.1 ps     +6.6 ps
router violations      0           0
DRC beyond stock       not run     0
clock slew at TT       40.3 ps     not run
=====================  ==========  ==========

Run 2 failed electrical on the slew of ``scan_en`` at 82 pins (403 ps against 320 ps). Repair had
not seen these nets because ``scan_en`` is held by case analysis in both modes. Route and ECO now
lift the case analysis while they repair the design, and run 3 passed electrical on slew.

Run 3 also fed the grid from its M9 stripes for the IR check. Two sparser feed maps failed (VDD
3.14% and VSS 4.92% with a 43.2 um checkerboard of bumps) because M9 is thin. Feeding every
crossing of a rail's M9 and M8 stripes gave VDD 1.61% and VSS 1.79%, and that map is the one in the
sign-off configuration.

Open after this run: 11 ports met logic with no buffer, 57% of the 6,203 hold buffers sat on scan
links between clock-gate groups.
