route-13: release 2.1, the compact derivative psb_compact
=========================================================

Run route-13 is ``make signoff CONFIG=psb_compact SIGNOFF_OPTIONS=--record`` on a clean
checkout of commit ``ad35699``, beside the project's lock, with ``build`` a link to an empty
folder, on 15 cores shared with run route-13p. It built release 2.0 from its commit and the
derivative from synthesis to GDS and views side by side, then ran the steps four at a time.
It took 80 minutes::

    make signoff: final-views started 05:30:07
    make signoff: release-2.0 started 05:30:07
    make signoff: release-2.0 passed 05:36:16
    make signoff: final-views passed 05:37:34
    make signoff: lockstep passed 05:38:49
    make signoff: cross-release passed 05:39:22
    make signoff: equiv-release passed 05:41:04
    make signoff: clock-report passed 05:41:34
    make signoff: check-abutment passed 05:41:36
    make signoff: check-floorplan passed 05:41:51
    make signoff: check-views FAILED 05:44:24
    make signoff: measurements FAILED 05:56:31
    make signoff: signoff-command passed 06:40:13
    make signoff: path-class-table passed 06:49:44
    make signoff: failed: measurements check-views (logs in build/psb_compact/signoff-steps)

The sign-off command gave **SIGNOFF PASS** (excerpt, checks in the order they ended)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 225 s
    PASS  frozen       2 of 2 items passed, 498 s
    PASS  slack        36 of 36 items passed, 580 s
    PASS  lvs          7 of 7 items passed, 753 s
    PASS  routing      6 of 6 items passed, 1102 s
    PASS  gatesim      24 of 24 items passed, 1107 s
    PASS  power        3 of 3 items passed, 1595 s
    PASS  drc          3 of 3 items passed, 1712 s
    PASS  mutants      2 of 2 items passed, 1717 s
    PASS  ir           2 of 2 items passed, 1782 s
    PASS  clocks       10 of 10 items passed, 3741 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psb_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` failed two steps. ``measurements`` failed the power bounds of the derivative
at full and quarter load (section Power), a target missed after the attempts that
``tb/pending`` (row ``compact-power``) and the specification (section Compact derivative)
give; every other measurement passed. ``check-views`` failed on seven pessimistic model arcs,
which row ``check-views`` of ``tb/pending`` lists (section Views). The record commit is
``3446005``; the release run route-13r is below.

The final DEF of the derivative, ``build/psb_compact/final/psb.def``::

    27e13d2bc637b614663fa3bdd6d1db16ce5bc7f40df0e68a99b179bdff4e6c8e

The work tree's own build of the same settings reached the same hash before the run.

Outline and density
-------------------

============================  ======================  ======================
Figure                        ``psb`` (release 2.0)   ``psb_compact``
============================  ======================  ======================
Core W x H (um)               187.92 x 125.28         176.58 x 117.72
Die W x H (um)                192.24 x 129.60         180.90 x 122.04
Die area (um2)                24,914.3                22,077.0
Starting utilisation          52.8%                   59.8%
Placed cell area (um2)        8,563.6                 8,544.8
Core utilisation, final       60.7%                   68.5%
Room, north strip (um2)       7,485.3                 6,081.9
Room, macro row (um2)         1,943.5                 1,406.9
Room, south strip (um2)       7,283.0                 6,462.0
============================  ======================  ======================

The macro row stands at *x* = 3.456 to 177.216 um, *y* = 41.04 to 83.04 um, with end gaps
of 1.296 um (west) and 1.524 um (east); the floorplan removed 172 row pieces beside the halos
with their 344 taps and end caps. Regions: four lane channels of 10.0 x 42.0 um, four lane
regions of 41.3 x 16.7 um, the skid band of 176.6 x 1.9 um, and the broadcast bands of
10.2 x 32.8 um (low half) and 16.7 x 20.0 um (high half). Placed cell area is 0.2% under
release 2.0's and 2.2% under the bound of 8,735 um2; synthesis gave 47,373 cells (``psb``'s
synthesis, copied).

Trial, changes and attempts
---------------------------

The trial, its congestion and its failing endpoints by class against ``psb``'s, and the
change it called for are in the specification, section Compact derivative. In short:

==========================================  ==========  ==========  ==========  ==========
Layout (flow's own figures; sign-off         Trial       Broadcast   With cap    Row one
where named)                                             bands       0.75        step lower
                                                         (release)
==========================================  ==========  ==========  ==========  ==========
Placement, setup WNS (ps)                   -350.9      -66.9       -68.8       -40.4
Tree stage after repair, setup (ps)         +15.5       +13.8       +12.1       +27.1
Global route after repair, setup (ps)       +0.9        -5.1        +3.6        +20.4
ECO stage, setup (ps)                       -2.5        +10.1       +3.8        +24.5
Overflow after global route (tracks)        1,932       2,408       1,755       2,126
Die above 100% of detailed routing's room   3.0%        7.8%        6.6%        8.0%
Placed cell area (um2)                      8,796.1     8,544.8     8,551.3     8,615.7
Hold buffers                                4,414       1,580       1,876       2,736
Tree buffers at the tree stage              653         893         1,045       615
Mean register clock arrival, SS, tree       380.6       387.6       410.4       349.9
stage (ps)
Sign-off, setup / hold (ps)                 +4.7 /      +12.2 /     not run     not run
                                            -0.7 (FF)   +3.1 (FF)
Sign-off IR drop, VDD / VSS                 2.49% /     2.20% /     not run     not run
                                            2.90%       2.54%
==========================================  ==========  ==========  ==========  ==========

The trial and the bands were built with 8 threads, the other two with 4 (the bands gave the
same figures with 4 and 8 threads through the ECO stage). The trial's sign-off figures come
from a partial sign-off run on it (slack, electrical, frozen, routing, DRC, LVS, power and
IR), which failed hold at FF by 0.7 ps on ``scan_in[0]``. Two attempts at the clock
insertion followed the bands, each through the whole flow with 8 threads:

* Clock gates held at ``ICGx6p67DC`` and above from placement on (the tree builder had given
  the 18 gates of the ordering buffer, egress and scoreboard rows ``ICGx2``): insertion
  353.4 ps at SS and 187.3 ps at FF (the flow's clock report on the routed layout), but port
  registers up to 43.4 ps from the mean at SS, a register spread of 82.2 ps, 2,957 hold
  buffers and 8,670.9 um2 of cells. Not kept.
* The same sizes held only after the tree was built: nothing changed, since the tree builder
  itself chose ``ICGx2`` for those gates. Not kept.

The layout with the row one step lower was measured for power as well (``make
measure-final`` in its work tree): 0.568 mW at idle, 6.616 mW at quarter and 22.178 mW at
full load, so it would have met the loaded bounds and missed the idle one and the hold-buffer
count. The release keeps the bands alone, which miss the fewest targets.

A further attempt followed the release runs, in a work tree at commit ``61ab4fd`` from
route-13's placement, with 8 threads, through routing, ``make measure-final`` and ``make
clock-report``, with no sign-off run: the tree builder was let copy clock gates near their
registers ("gate copies"). Figures, against the bands of run route-13:

==========================================  ==================  ==================
Figure                                      Bands (route-13)    Gate copies
==========================================  ==================  ==================
Gate copies made by the tree builder        0                   154
Tree buffers at the tree stage              893                 469
Tree levels at the tree stage               9                   8
Buffer after the activity gate              ``BUFx16f``         none
Mean register clock arrival, SS / FF (ps)   394.2 / 208.9       345.6 / 183.6
Port registers from the mean, SS (ps)       22.8                38.4
Hold buffers                                1,580               2,304
Placed cell area (um2)                      8,544.8             8,595.7
Idle power (mW)                             0.542               0.571
Quarter-load power (mW)                     6.743               7.091
Full-load power (mW)                        22.486              22.650
==========================================  ==================  ==================

Route-13's figures are the sign-off command's and the project's measurements; those of the
gate copies are the flow's clock report and the project's measurements on the work tree's
routed layout. The copies met the insertion, but the crossbar-input registers stood 38.4 ps
from the mean, outside the port window of 30 ps, and power rose at every load (242 gates
whose clock pins switch under load, and an ungated trunk of 0.320 mW against 0.285 at idle).
Not kept. A probe of the tree stage alone with a looser slew aim at the leaves (85 ps at SS
in place of 75, 4 threads) gave 836 buffers in eight levels, a register mean of 386.9 ps and
port registers up to 32.1 ps from it, by the tree stage's estimate; it was taken no further.

Threshold voltage
-----------------

Cells of each flavour on the routed layout (``make measure``, cell report):

============  ========  ======  ======
Kind          RVT       LVT     SLVT
============  ========  ======  ======
Registers     10,452    501     0
Clock gates   13        75      0
Logic         36,662    6,425   2,495
All cells     47,127    7,001   2,495
============  ========  ======  ======

SLVT is 4.41% of the 56,623 cells (release 2.0: 3.40%), LVT 12.36% (11.15%). Leakage
recovery at the ECO stage::

    eco: 4811 of 4833 cells from SL to L, setup 10.0 ps
    eco: 4384 of 5789 cells from L to R, setup 10.0 ps

Worst path of each class
------------------------

``make path-classes`` on the sign-off run's parasitics, setup at SS and hold at SS and FF:

.. include:: route-13-classes.rst

Register-to-register paths keep +8.5 ps at FF and +25.7 ps at SS in both modes, against the
margin of 6.0 ps. The worst setup path is ``xbar_in_valid`` to a skid gate's enable (+12.2 ps),
as in release 2.0; the worst hold path is ``scan_in[10]`` to a scan input (+3.1 ps at FF), a
port path, which needs only its budget.

Hold buffers
------------

Hold buffers of the final layout by class (``scripts/hold_buffers.tcl``):

==================================  ===========  ===============
Class                               Release 2.0  ``psb_compact``
==================================  ===========  ===============
From ``xbar_in_data``               1,445        1,135
From ``bcast_in_data``              356          0
From ``xbar_in_tag``                48           51
From ``scan_in``                    21           43
Outputs                             137          6
Macro inputs                        32           32
Registers in the lanes              70           1
Registers in the broadcast bus      128          10
Registers in the beat pipe          177          209
Registers in egress                 108          5
Registers in the banks              0            4
Registers elsewhere                 52           6
Scan links                          77           78
Total                               2,651        1,580
==================================  ===========  ===============

The bus inputs need none, now that their wires cross the strip to the bands.

Clock
-----

============================================  ==================  ==================  ==========
Clock figure                                  Release 2.0         ``psb_compact``     Limit
============================================  ==================  ==================  ==========
Mean register clock arrival, SS (sign-off)    372.5 ps            394.2 ps            372.5 ps
Mean register clock arrival, FF (sign-off)    198.7 ps            208.9 ps            198.7 ps
Port registers from the mean, SS (sign-off)   21.6 ps             22.8 ps             30 ps
Port registers from the mean, FF (sign-off)   14.0 ps             12.5 ps             30 ps
Register spread, whole tree (sign-off)        52.3 ps             53.8 ps             stated
Clock slew at TT, worst (sign-off)            53.6 ps             53.3 ps             60 ps
============================================  ==================  ==================  ==========

The insertion misses release 2.0's by 21.7 ps at SS and 10.2 ps at FF (row
``compact-insertion`` of ``tb/pending``). The tree builder made a tree of nine levels and
893 buffers (release 2.0: seven and 584), and gave the gates of the ordering buffer, egress
and the scoreboard rows, whose 266 to 288 registers each spread over the whole die, the size
``ICGx2``; the routed tree has 977 cells against 668. No register is given skew on purpose.
The offsets by design are the SRAM clock lead, 28 to 98 ps at SS (``make clock-report``),
and the buffer after the activity gate, which the tree stage chose as a ``BUFx16f`` (port
registers within 19.9 ps of the mean, register mean 387.7 ps, by the tree stage's estimate);
with no buffer there the estimate gave a register mean of 373.0 ps with port registers 27.5 ps
from it, a choice that was not tried. The furthest port register is ``u_bcast.low.groups[3].stage2_data[45]``, 22.8 ps
late at SS.

Power
-----

The project's measurements with the locked windows and scripts, at TT, on the routed netlist
and parasitics, with the bench at 0.869 ns. The bounds are release 2.0's figures (run
route-12) plus 2%:

=========================================  ============  ===============  ======
Figure                                     Release 2.0   ``psb_compact``  Bound
=========================================  ============  ===============  ======
Idle (mW)                                  0.546         0.542            0.557
Idle leakage (mW)                          0.047         0.058            0.09
Quarter load (mW)                          6.555         6.743            6.69
Full load (mW)                             21.878        22.486           22.32
Full-load leakage (mW)                     0.038         0.047
Idle / full load                           2.50%         2.41%            15%
Quarter / full load                        29.96%        29.99%           40%
Merge-adder operand toggles, idle          0             0                0
Merge-adder operand toggles, quarter       114,082       114,080
=========================================  ============  ===============  ======

Full load misses its bound by 0.166 mW and quarter load by 0.053 mW (row ``compact-power`` of
``tb/pending``). The power check failed on them, with the derivative's bounds::

    FAIL test=workload draws 22.4856 mW, above 22.32 mW
    FAIL test=quarter draws 6.7433 mW, above 6.69 mW

and on a copy with idle raised to 0.5571 mW (``FAIL test=idle draws 0.5571 mW, above 0.557
mW``), which passes with ``psb``'s bounds. The idle breakdown puts 313 more buffers into the
gated tree than in release 2.0 (871 against 558): they stand still at idle, which is why idle
power meets its bound (0.542 mW, of it 0.285 mW in the kept ungated trunk and 0.132 mW in
the macro clock buffers, as in release 2.0), but they switch under load. Leakage rises with
the LVT and SLVT cells. The sign-off power check read 72.16 mW for the workload with the
macros (release 2.0: 71.58 mW).

IR drop is 2.20% (VDD) and 2.54% (VSS) at sign-off, at ``sram_clock_buffer`` cells by the top
edge of the macro row, against 1.94% and 1.68% in release 2.0: 54 VDD and 48 VSS feed points
at the derivative's mesh offsets.

Latency, function and frozen check
----------------------------------

The bench's figures are those of release 2.0 (13 and 9 cycles, 11.30 and 7.82 ns; tile
interval 150.9 and 170.7 cycles). The locked bench passed 15 of 15, gate-level simulation 24
of 24, and the mutant check caught 26 of 30 and 19 of 20 (the survivors of release 2.0).
``make lockstep`` and ``make cross-release`` passed all twelve runs, and ``make
equiv-release`` decided all three proofs equivalent with 11,002 registers paired. Scan: 16
chains of 682 or 683 flops, flush passes; the reset check passes; 99.73% of flops are gated.

The frozen check starts from release 2.0's final DEF, which ``make release-2.0`` rebuilt in
this run to run route-12's hash (``8a94abfa...``), and keeps ``ports`` and ``pin_order``::

    PASS  frozen       2 of 2 items passed, 498 s     (ports 0 changes, pin_order 0 changes)

``make check-floorplan`` passed (pin order against the pin plan on every edge, M8 and M9 at
1.6 um every 21.6 um, halos inside the core), and ``make check-abutment`` found 513 of 513 bus
bits at the same height on the west and east edges.

Views
-----

``make check-views`` passed the abstract (42 items: outline 180.90 x 122.04 um, 1,605 signal
pins as placed), the netlist and both SDCs, and failed seven setup arcs of the timing models,
all pessimistic (model, routed, difference, in ps)::

    FAIL xbar_in_valid setup rise                     -38.09    -41.59   +3.50  u_ingress.entries[0].groups[3].gate.gate/ENA
    FAIL xbar_in_valid setup fall                     -60.08    -67.20   +7.12  u_ingress.entries[0].groups[0].gate.gate/ENA
    FAIL epi_out_ready setup rise                      25.07     22.78   +2.29  u_egress.out_data[160]$_DFFE_PP_/D
    FAIL epi_out_ready setup fall                      24.87     21.97   +2.90  u_egress.write_pointer[2]$_SDFFE_PP0P_/D
    timing model slow: 97 passed, 4 failed
    FAIL xbar_in_valid setup rise                     -24.00    -25.63   +1.63  u_ingress.entries[0].groups[3].gate.gate/ENA
    FAIL xbar_in_valid setup fall                     -31.48    -35.15   +3.67  u_ingress.entries[0].groups[3].gate.gate/ENA
    FAIL epi_out_ready setup rise                      17.31     16.32   +0.99  u_egress.out_data[155]$_DFFE_PP_/D
    timing model fast: 98 passed, 3 failed

They are the same two inputs as in ``psb``, whose arcs release 1.2.1 traced to the router's
model writer (run record route-10).

Layout
------

.. image:: ../doc/images/psb_compact_layout.png
   :width: 480

The routed layout of ``psb_compact``: the crossbar pins on the north edge with the skid band
under them, the broadcast bands at the east ends of both strips, the macro row with its lane
channels, and the lanes under it.

Release run route-13r
---------------------

``signoff run signoff/psb_compact.toml --release`` on route-13's build, from its checkout brought
to the record commit ``3446005``, beside the lock, took 51 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 417 s
    PASS  slack        36 of 36 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  clocks       10 of 10 items passed, 3007 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars passed with the project's own open rows of ``tb/pending`` (``check-views``,
``compact-insertion``, ``compact-power``), which name no check of the sign-off command, and the
record (the 16 figures of the derivative's rows of ``runs/signoff.csv``) against this build.

Run route-13p
-------------

Run route-13p is ``make signoff SIGNOFF_OPTIONS=--record`` for ``psb`` on a clean checkout of
the same commit ``ad35699``, beside the lock, with its own ``build`` link. Its first attempt ran
side by side with route-13 from 05:37; at 06:03 the machine ran out of memory and its kernel
stopped the sign-off command's process (9.6 GB), so ``signoff-command`` failed, and the
path-class table, which reads that run's parasitics, was stopped by hand. Every other step of that attempt passed, ``check-unchanged`` among
them, and ``check-views`` failed as expected. The run was made again from 06:40, once route-13's
sign-off command had ended; the steps whose inputs had not changed since the first attempt
(the builds, the measurements, the lockstep, cross-release and equivalence steps) found their
results in place and passed at once. It took 45 minutes::

    make signoff: release-1.3 passed 06:40:12
    make signoff: final-views passed 06:40:14
    make signoff: measurements passed 06:41:18
    make signoff: lockstep passed 06:41:31
    make signoff: equiv-release passed 06:41:31
    make signoff: clock-report passed 06:41:37
    make signoff: check-abutment passed 06:41:38
    make signoff: check-floorplan passed 06:41:43
    make signoff: check-unchanged passed 06:41:44
    make signoff: cross-release passed 06:41:51
    make signoff: check-views FAILED 06:46:03
    make signoff: signoff-command passed 07:19:33
    make signoff: path-class-table passed 07:25:13
    make signoff: failed: check-views (logs in build/psb/signoff-steps)

The sign-off command gave **SIGNOFF PASS**::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 224 s
    PASS  slack        36 of 36 items passed, 442 s
    PASS  frozen       7 of 7 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1203 s
    PASS  clocks       10 of 10 items passed, 2339 s
    SIGNOFF PASS psb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``psb``'s final DEF at ``ad35699`` has release 2.0's SHA-256::

    8a94abfa9e02a8ca6550d5529107c1f2ed4329de607c52acbb31f74fc83a8333  build/psb/final/psb.def: OK

Its ``--record`` left the ``psb`` rows of ``runs/signoff.csv`` as run route-12 wrote them, and
``check-views`` failed on run route-12's eight arcs, unchanged. Every figure of ``psb`` is
therefore run route-12's. The work tree's own rebuild of ``psb`` with the derivative's scripts in
place reached the same hash before the runs.

Release run route-13pr
----------------------

``signoff run signoff/psb.toml --release`` on route-13p's build, from its checkout brought to
commit ``bc38999`` (whose ``runs/signoff.csv`` holds both configurations' rows), beside the lock,
took 48 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 516 s
    PASS  slack        36 of 36 items passed, 536 s
    PASS  mutants      2 of 2 items passed, 1215 s
    PASS  clocks       10 of 10 items passed, 2870 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both configurations of release 2.1, commit ``ad35699``, are signed off by the sign-off command.
``make ci`` on a clean clone of ``bc38999`` with an empty ``HOME`` ended ``4 passed, 0 failed``
(19 minutes), and on ``ad35699`` likewise (14 minutes); later commits change documents only.
``.ci/run`` with an empty ``HOME`` on clean clones of ``61ab4fd``, ``452f8b8`` and ``f114756``,
on a replaced machine with every build folder empty, ended ``4 passed, 0 failed`` each.

Not run or not met
------------------

* ``psb_compact``'s clock insertion (394.2 / 208.9 ps) and loaded power (22.486 / 6.743 mW) miss
  their targets (rows ``compact-insertion`` and ``compact-power`` of ``tb/pending``).
* ``make check-views`` fails on pessimistic model arcs in both configurations.
* The layouts tried and not kept were built in a work tree and are recorded by their figures;
  their builds are not kept. Two of them were built with 4 threads.
* Detailed routing started with global-route overflow (section Trial, changes and attempts).
* ``make release-1.1``, ``make release-1.2`` and ``make sim-ob`` were not run; the mutant
  survivors stay those of release 2.0, none proved equivalent.
