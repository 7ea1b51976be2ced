place-1: first placement
========================

The first RTL (OB_ENTRIES 6) was synthesised to 42,859 cells, 6,260.7 um2 of standard cells, and
placed on the data-flow floorplan: a core of 183.06 x 122.04 um at 53.2%, four facing macro pairs
with their lane channels, north and south strips, 16 scan chains stitched by location. Placement
reached 46,800 cells with 7,279 um2 and 4.3% SLVT cells. Equivalence of the placed netlist against
the RTL passed, and the early sign-off run (constraints and taps) passed.

Placed setup at SS with ideal clocks was -2.7 ps (TNS -3.3 ps). The worst paths run through the
decision logic::

    u_ob.tag[2][9] -> u_ctrl.rec_tile[5]      -2.7 ps   about 20 logic levels
    u_ob.tag[2][8] -> u_ctrl.rec_tile[1]      -0.7 ps
    u_ingress.read_pointer -> u_ob.head[3]    +1.9 ps

The clock-gate enables had 299 ps with ideal clocks, which does not yet include the earlier clock of
a gate. Placement seeds 2 and 3 gave +28.9 and +24.0 ps and were not adopted, since the miss was
within the 47 ps that placement may leave and the clock tree changes the picture.

Decision: keep the floorplan and the decision path as they are, and judge at global route.
