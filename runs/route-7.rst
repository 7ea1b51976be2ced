route-7: a tree built for skew, chains by gate group and spare cells
====================================================================

Run route-5 passed sign-off with 74.9 ps of register spread and a port register 42.8 ps after
the register mean, against the specification's target of 30 ps for the port registers. Its
6,373 hold buffers took 511 um2, and about 3,900 of them sat on scan links. These runs were
made on commit ``a42cc5f`` and the working copies that became ``2cf5699`` to ``ee0d084``, with
the flow on 4 threads, and judged with ``signoff run --only`` into folders of their own.

Cause
-----

The latency of every register was read at SS from the sign-off parasitics of route-5 and
grouped by the clock gate that drives it. The groups, not single registers, were off the
mean, and the same offsets stood in the placed tree before routing::

    +36.1  u_ingress.entries[0].groups[3].gate    64 registers, spread 11.0
    +35.4  u_ingress.entries[1].groups[3].gate    64 registers, spread 10.0
    +30.6  u_bank0.channel[3].gate                73 registers, spread  2.6
    -18.1  u_adder.lane_pair[3].result_gate       64 registers, spread  2.5

The router's tree builder reported why: "65 ps are kept back for ... a tree with skew on
purpose". It offsets whole gated branches for setup, which lends the crossbar capture
registers time on their input paths and takes it from the port budgets. Built with its option
that ignores the data paths, the placed tree's spread fell from 54 to 40 ps; one pass of its
tree repair, judged by skew, took it to 35 ps.

The scan chains walked columns of the die, so a link mostly joined flops of two gate groups,
whose clocks differ by up to 60 ps. The chains now take one gate group after another, nearest
neighbour first, and are cut into 16 chains of equal length.

Runs
----

route-7a (tA) has the balanced tree and the new chains. route-7b (tC) repaired the tree again
on the global routes and was dropped: the repair judges skew with the clock-gate pins in it,
which are early by design, and the register spread after routing rose to 50.3 ps (router's
extraction) against 44.2 ps without it. A fourth trial, on the placed tree only, moved each
clock gate to the tree net that would centre its group; it found too few nets near each gate
and widened the spread to 61 ps. route-7 (tB) is route-7a with the 13 spare clusters.

===========================  ============  ============  ============
Figure                       route-5       route-7a      route-7
===========================  ============  ============  ============
setup slack, func, SS        +11.4 ps      +15.5 ps      +24.6 ps
hold slack, FF               +4.0 ps       +9.1 ps       +8.6 ps
register spread, SS          74.9 ps       45.7 ps       46.6 ps
port registers, SS           42.8 ps       25.2 ps       26.5 ps
clock latency, SS            376 ps        377 ps        379 ps
hold buffers                 6,373         2,204         2,245
  of which on scan links     about 3,900   136           141
hold-buffer area             511 um2                     185 um2
standard-cell area           8,676 um2                   8,392 um2
placed cells                 59,117                      55,414
SLVT cells                   7.30%                       10.60%
leakage, TT (sign-off)       1.088 mW                    1.109 mW
idle power, TT (own)         1.81 mW                     1.85 mW
===========================  ============  ============  ============

Route-7 passed every check that it ran: size, structure, placement, grid, crossings, macros,
equiv, lvs, electrical, parasitics, slack, corners, routing, rtl, power, drc, ir, exceptions,
clocks, constrained and sdc. Its goals check stopped only on the bench figures, since the bench
was not part of the run::

    PASS  clocks       10 of 10 items passed, 2474 s
    PASS  slack        36 of 36 items passed, 649 s
    ERROR goals        2 of 4 items passed, 0 s
            error bench_max_tile_cycles: this run measured no figure bench_max_tile_cycles

Leakage
-------

The hold buffers fell by 4,128 and the cell area by 284 um2, but leakage rose 2% and idle power
by 33 uW, nearly all of it leakage (0.070 to 0.096 mW in the project's idle measurement). The
SLVT share rose from 7.30% to 10.60%: the tree built for skew lends setup no time, so repair
before routing reached for SLVT and LVT cells. After routing the design had 25 ps of setup to
spare at sign-off. The ECO stage now gives a cell with 30 ps of setup slack the next slower
flavour, which shares its layout, and takes the swap back where the cell's slack falls under
20 ps. On the routed database of route-7 this moved 4,915 cells from SLVT to LVT and 5,239 from
LVT to RVT, took the router's setup slack from 29.2 to 20.0 ps, left hold at 8.0 ps and cut the
leakage at SS from 1.55 to 1.23 mW. The run that closes this change is recorded in route-8.

The project's measurements on the netlist of route-7 passed: scan flush through the 16 chains,
the four-state reset check, 94.42% of flops behind gates and 10.60% SLVT. Not run here: the
sign-off command's bench, coverage, mutants and gate-level checks (they ran in route-8).
