route-4: port buffers, and one taken out again
==============================================

Run 4 (commit ``9ef7aef``, after RTL freeze at ``85c18f5``) added a buffer at each of the 22 ports
whose net met logic, routed with no violation (setup +11.5 ps and hold +5.1 ps after the ECO stage,
by the router's extraction), and went into a full sign-off run. The run was stopped once timing and
electrical had reported, because electrical failed again on one port::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: xbar_in_valid

The final netlist held 21 of the 22 port buffers. ``xbar_in_valid`` feeds the skid's clock-gate
enables, its path is the tightest port path, and timing repair after the clock tree removed its
buffer. The placement stage now marks each port buffer do-not-touch (commit ``a250d0a``), and run
5 kept all 22.

The project's measurements on this netlist passed: gated flops 94.42%, SLVT 6.46% of cells, idle
power 8.90% and quarter-load power 30.62% of full load (20.41 mW at TT), operand toggles 0 at idle
and 114,075 at quarter load, scan flush and four-state reset check passed.
