route-5: first full sign-off pass
=================================

Run 5 is the design and flow of commit ``a250d0a``: RTL frozen at ``85c18f5``, outline fixed at
232 steps, 22 port buffers kept through repair. The flow ran from synthesis to GDS and hand-off
views in about 5 minutes on 8 threads (router: setup +11.4 ps, hold +4.2 ps, no violation). The
sign-off command then ran every check on it with ``--record``, using the bench of that commit, in
37 minutes on 12 cores shared with other work::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 54 points of power.sources; VSS at the 54 points of power.sources
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS psb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ============
Figure                      Run 5           Run 2
==========================  ==============  ============
setup slack, func, SS       +11.4 ps        +37.7 ps
hold slack, FF              +4.0 ps         +5.7 ps
setup slack, shift, SS      +6,481 ps       +6,533 ps
clock latency, SS           376 ps          355 ps
clock skew                  74.9 ps         43.6 ps
port skew                   42.8 ps         15.1 ps
clock slew, TT              51.5 ps         49.3 ps
IR drop, worst rail         2.24%           2.10% (pin feed)
DRC beyond stock / router   0 / 0           0 / 0
synthesised cells           46,530          46,354
placed cells                59,117          57,175
standard-cell area          8,676 um2       8,499 um2
utilisation                 61.2%           60.9%
mutants, all / control      93% / 95%       90% / 80%
power (workload, TT)        68.2 mW         67.8 mW
==========================  ==============  ============

The sign-off power figure includes the eight macros at the 3 mW each that the limits give (48.1 mW).
The project's own measurements on the same routed netlist, with standard cells alone at TT:

==================================  ============  ==========
Figure                              Run 5         Limit
==================================  ============  ==========
power, test=workload                20.44 mW
power, test=idle                    1.81 mW
idle / workload                     8.88%         15%
power, test=quarter                 6.26 mW
quarter / workload                  30.64%        40%
operand toggles, idle / quarter     0 / 114,075   0 at idle
flops behind clock gates            94.42%        90%
SLVT cells                          7.30%         25%
scan flush, 16 chains               pass
four-state reset check              pass
==================================  ============  ==========

Setup slack fell from run 2 because the port buffers and the V1 credit rule sit on tight paths,
and it is still positive at every corner. Port skew rose to 42.8 ps, within the check's limit.

Not checked by this run: the ``stall`` bench run at OB_ENTRIES 4 to 6, and the bench cases added
after ``a250d0a`` (they ran in the sign-off bench and mutants checks on their own, 28 of 30 and 19
of 20 mutants caught). The macros' timing and power rest on a typical-only view and are estimates.
