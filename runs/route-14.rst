route-14: release 2.2, the wide-memory derivative psb_ram128
============================================================

Run route-14 is ``make signoff CONFIG=psb_ram128 SIGNOFF_OPTIONS=--record`` on a clean checkout
of commit ``9e65a60``, beside the project's lock, with ``build`` a link to an empty folder, on 15
cores shared with run route-14p. It built release 2.0 from its commit and read it into a database,
the derivative from synthesis to GDS and views, and ``psb``'s views, then ran the steps four at a
time. It took 109 minutes::

    make signoff: release-2.0-db passed 22:58:53
    make signoff: final-views passed 23:00:44
    make signoff: psb-views passed 23:07:51
    make signoff: lockstep passed 23:09:04
    make signoff: clock-report passed 23:09:22
    make signoff: check-abutment passed 23:09:24
    make signoff: check-floorplan passed 23:09:33
    make signoff: side-by-side passed 23:10:10
    make signoff: equiv-psb passed 23:11:24
    make signoff: check-abstract-psb passed 23:11:25
    make signoff: check-views FAILED 23:14:00
    make signoff: measurements FAILED 23:21:04
    make signoff: signoff-command passed 00:29:10
    make signoff: path-class-table passed 00:37:25
    make signoff: failed: measurements check-views (logs in build/psb_ram128/signoff-steps)

The sign-off command gave **SIGNOFF PASS** (excerpt, checks in the order they ended)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 237 s
    PASS  frozen       7 of 7 items passed, 432 s
    PASS  electrical   13 of 13 items passed, 523 s
    PASS  slack        36 of 36 items passed, 534 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  routing      6 of 6 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 1149 s
    PASS  power        3 of 3 items passed, 1211 s
    PASS  ir           2 of 2 items passed, 1353 s
    PASS  clocks       10 of 10 items passed, 4855 s
    PASS  sdc          20 of 20 items passed, 4858 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS psb_ram128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``measurements`` failed on the power bounds alone (``FAIL test=idle draws 0.5788 mW, above 0.557
mW``, the same for quarter and full load), and ``check-views`` on five model arcs; both are rows
of ``tb/pending``. The final DEF's SHA-256 is
``35d2ed36db1b33c0fb75...``, the same as the work tree's build of the kept layout, from which the
trial figures below come. Setup is +11.5 ps at SS in the functional mode (shift +6,506 ps), hold
+5.0 ps at FF and +15.7 ps at SS (a scan input), IR drop 1.95% on VDD and 2.02% on VSS.

The memory and the macro block
------------------------------

``psb_ram128`` holds two ``fakeram_256x128`` (16.72 x 84.00 um, 267 signal pins on M4 along
one long edge) in each bank, macro *j* holding lanes 4\ *j* to 4\ *j* + 3. The two Liberty views
of the 64-bit and 128-bit macros have the same timing and energy tables. The four macros stand
in two facing pairs at *y* = 23.76 to 107.76 um: bank-1 macro 0 (mirrored) at *x* = 21.60,
channel 0 from 38.32 to 60.32, bank-0 macro 0 at 60.32, the centre column from 77.04 to 115.92,
bank-1 macro 1 at 115.92, channel 1 from 132.64 to 154.64 and bank-0 macro 1 at 154.64 um,
with end gaps of 19.44 and 18.72 um. Room and cells by region after placement (cells counted by
their centres):

===================  ============  ============  =======
Region               Room (um2)    Cells (um2)   Density
===================  ============  ============  =======
North strip          3,277.6       1,567.1       48%
South strip          3,653.2       1,856.2       51%
West column          1,621.0       141.1         9%
Channel 0            1,749.7       985.6         56%
Centre column        3,237.2       1,845.3       57%
Channel 1            1,745.0       981.2         56%
East column          1,554.3       262.0         17%
Whole core           16,837.9      7,638.5       45%
===================  ============  ============  =======

Trial
-----

The trial ran in the work tree with 8 threads, first with the plan's block (pairs back to back,
columns of about 38 um), then with the pairs 38.88 um apart. Against ``psb``'s stages:

==============================================  ==============  ================  ===============
Figure                                          ``psb``         Pairs abutting    Kept layout
==============================================  ==============  ================  ===============
Placement WNS, TNS (ps, ideal clocks)           -24.4, -257     -143.3, -29,373   -39.1, -663
Tree stage before repair: failing, worst (ps)   349, -68.1      not run           311, -132.3
Tree stage after repair: setup, hold (ps)       +27.0, +5.9     not run           +1.2, +6.5
Global route before repair: failing, worst      3, -14.6        not run           8, -13.2
Global route after repair: setup, hold (ps)     met             not run           +17.2, +10.9
Global-route overflow (tracks)                  1,228           not run           176
==============================================  ==============  ================  ===============

Overflow by layer (tracks): ``psb`` M2 616, M3 6, M4 346, M6 260; the derivative M2 45, M3 52,
M4 13, M5 4, M6 43, M7 19. Failing endpoints by class, tree stage before repair: controller 119
(-48.7 ps), beat pipe 94 (-90.8), ``epi_out_ready`` 43 (-81.2), broadcast inputs 32 (-132.3),
adder lanes 22 (-35.6), egress 1 (-36.8); at global route before repair only 8 scan inputs
(-13.2 ps), none after. The specification, section Wide-memory derivative, gives both classes'
tables against ``psb``'s and the tree by region.

Changes called for by the trial, each with its cause:

* The pairs 38.88 um apart with the controller in a centre column: with the pairs abutting, the
  controller went to the south strip and the ordering buffer stayed in the north, and the
  ordering buffer's decision path crossed the macros (-143.3 ps at placement; -39.1 ps after).
* Gate copies by the tree builder, for this configuration only: without them the tree had 950
  buffers in six to eight levels, one more level than ``psb`` under most gates, and the routed
  register mean was 397.6 ps at SS and 209.3 ps at FF with port registers up to 32.2 ps from it
  (``epi_out_ready``); with 100 copies, 776 buffers, 369.8 and 192.6 ps, within 26.7 ps.
* A buffer at three broadcast inputs that hold repair left straight on a stage-1 register
  (``bcast_in_data[116]``, ``[122]``, ``[151]``), which the sign-off electrical check failed
  in a first sign-off run of the work tree (``port_buffers``); the ECO stage now adds it.

Tried and not kept: a band for the egress along the south edge and bands for the broadcast
halves in the east column (tree stage: 974 buffers, six to nine levels, register mean 420.6 ps,
hold -87.8 ps at the crossbar inputs before repair).

Cells and hold buffers
----------------------

The final layout has 57,790 placed cells (46,866 logic cells at synthesis) and 8,634.5
um\ :sup:`2` of standard cells, 61.1% of the core with the macros (release 2.0: 8,564 um\ :sup:`2`;
bound 8,735). Cells by threshold-voltage flavour (``make measure``, ``scripts/report_cells.tcl``):

=============  =======  =====  ======
Cells          RVT      LVT    SLVT
=============  =======  =====  ======
Registers      10,516   385    0
Clock gates    121      57     0
Logic          38,043   6,660  2,008
=============  =======  =====  ======

SLVT is on 3.47% of the cells and LVT on 12.29%; 99.73% of the flops are behind clock gates.
Hold buffers by class against release 2.0 (``scripts/hold_buffers.tcl``), with the layout without
gate copies beside them:

==================================  ===========  ==========  ==============
Class                               Release 2.0  Route-14    Without copies
==================================  ===========  ==========  ==============
From ``xbar_in_data``               1,445        1,488       1,363
From ``bcast_in_data``              356          225         226
From ``xbar_in_tag``                48           48          33
From ``scan_in``                    21           31          29
Outputs                             137          0           18
Macro inputs                        32           44          234
Registers in the lanes              70           431         300
Registers in the broadcast bus      128          124         222
Registers in the beat pipe          177          338         188
Registers in egress                 108          73          187
Registers in the banks              0            77          175
Registers elsewhere                 52           58          70
Scan links                          77           245         140
Total                               2,651        3,182       3,185
==================================  ===========  ==========  ==============

The total is above release 2.0's 2,651 and stays open (row ``ram128-hold-buffers`` of
``tb/pending``). Most of the difference lies between registers of the lanes, the beat pipe and
the scan links, which the tree, 63.8 ps of register spread at SS against 52.3 ps (sign-off), leaves further
apart in clock arrival.

Worst path of each class
------------------------

The path-class table with setup at SS and hold at SS and FF on the sign-off run's parasitics
(``make path-classes``). Register-to-register hold keeps +9.9 ps at FF and +17.5 ps at SS in both
modes, against the margin of 6.0 ps. The new class from the lanes' result registers to the B0
write-data registers, whose wires run up the channels, keeps +210.6 ps of setup; the SRAM clock
lead, beside the macro classes, is +66.1 to +67.4 ps at SS for setup.

.. include:: route-14-classes.rst

Clock
-----

============================================  ==================  ==================  ==========
Clock figure                                  Release 2.0         Route-14            Limit
============================================  ==================  ==================  ==========
Mean register clock arrival, SS (sign-off)    372.5 ps            369.7 ps            372.5 ps
Mean register clock arrival, FF (sign-off)    198.7 ps            193.5 ps            198.7 ps
Port registers from the mean, SS (sign-off)   21.6 ps             27.9 ps             30 ps
Port registers from the mean, FF (sign-off)   14.0 ps             14.3 ps             30 ps
Register spread, whole tree (sign-off)        52.3 ps             63.8 ps             stated
Clock slew at TT, worst (sign-off)            53.6 ps             48.4 ps             60 ps
SRAM clock lead on the register mean, SS      71 to 86 ps         59.0 to 60.3 ps     stated
============================================  ==================  ==================  ==========

The SRAM clock lead is the flow's clock report on the routed tree (``make clock-report``), the
other figures the sign-off clock check's (10 of 10 items passed; its port window is 5% of the
period, 43.45 ps, and the target's 30 ps is the project's). The tree has 776 buffers and
171 clock gates, 100 of them copies made by the tree builder, and the tree stage chose no
buffer after the activity gate. No register is given skew on purpose: the SRAM clock lead, which
helps the macro inputs' hold but does not cover it alone (their hold rests on the sign-off hold
check at FF), is the only offset by design. The skid gates' enables from
``xbar_in_valid`` kept +17.0 ps at the tree stage (``psb``: +64.1 ps there).

Power
-----

The project's measurements with the locked windows and scripts, at TT, on the routed netlist
and parasitics, with the bench at 0.869 ns. The locked power script reads ``fakeram_256x64``'s
Liberty alone, so the derivative's four macros are linked without a view; the column "With the
macro's view" is the same measurement with ``fakeram_256x128``'s Liberty read as well, made in a
work tree with a copy of the script and given for comparison only.

=========================================  ============  ==========  ===============  ===============  ======
Figure                                     Release 2.0   Route-14    With the         Without gate     Bound
                                                                     macro's view     copies
=========================================  ============  ==========  ===============  ===============  ======
Idle (mW)                                  0.546         0.579       0.636            0.364            0.557
Idle leakage (mW)                          0.047         0.049       0.049            0.041            0.09
Idle clock tree and gates (mW)                           0.488       0.545            0.282
Quarter load (mW)                          6.555         6.859       6.967            6.383            6.69
Full load (mW)                             21.878        22.700      23.002           22.140           22.32
Idle / full load                           2.50%         2.55%                        1.64%            15%
Quarter / full load                        29.96%        30.22%                       28.83%           40%
Merge-adder operand toggles, idle          0             0                                             0
Merge-adder operand toggles, quarter       114,082       114,079
=========================================  ============  ==========  ===============  ===============  ======

The three power bounds are missed (row ``ram128-power`` of ``tb/pending``). The idle breakdown
(``make idle-breakdown``, which reads the macro's view) gives the ungated trunk 0.431 mW of the
0.636 mW, against about 0.305 mW in release 2.0: the gate copies put 171 gate clock pins on the
trunk against 71. The layout without copies met every bound but missed the port-register target of 30 ps (32.2
ps) and the insertion (section Trial). The sign-off power check gave the four macros
37.2 mW at full load against ``psb``'s 50.1 mW (run route-14p); both come from the macros' typical
views, whose energy tables are the same for both widths, so the difference is the model's count
of macros and not a measured saving.

Function
--------

* The sign-off command's bench check: 15 of 15 items, the twelve runs on the RTL; its gate check
  24 of 24 on the netlists.
* ``make side-by-side``: the twelve runs beside ``psb``'s renamed RTL, every output, every macro
  pin, each bank's read data and ``busy`` equal in every cycle (2,317 cycles with a chip enable
  high in ``fp_edge``). ``make side-by-side-fault`` (lanes 0 and 1 swapped in macro 0's writes)
  failed eleven of twelve runs in the work tree; the idle run enables no macro.
* ``make lockstep`` with the derivative's own generated list: twelve runs, 0 differences, the
  gate open at most 11 cycles after the last transfer and decision.
* ``make equiv-psb``: the derivative's RTL against its netlist and ``psb``'s RTL against that
  netlist, the bank a black box on both sides: EQUIVALENT in 28 s and 23 s. It covers the logic
  outside the banks; the banks are covered by the side-by-side runs and the bench.
* Mutants (sign-off command, default draw): 27 of 30, 19 of 20 in control. The draws with seeds 2
  and 3 in the work tree gave 29 of 30 and 28 of 30; the one survivor in the bank, mutant 7 of
  seed 3 (``busy`` held high), fails the side-by-side runs and the lockstep check.
* ``make model-halves-fault``: all twelve runs fail on a model copy that enrols one half per
  macro ("4 macro models enrolled, the block has 8").

Frozen and view checks
----------------------

The frozen check started from release 2.0's final DEF, rebuilt by ``make release-2.0`` to its
SHA-256 and read with its own views into a database by ``make release-2.0-db``: pins, pin order,
ports, outline and M8, V8 and M9, 7 of 7 items passed. ``make check-abutment`` passed, and ``make
check-abstract-psb`` found the derivative's LEF equal to ``psb``'s in outline and all 1,607
pins. ``make check-views`` passed the abstract (43 items) and the netlist and constraints (5) and
failed five setup arcs of the timing models, pessimistic by 2.93 to 11.21 ps on
``xbar_in_valid`` (rise and fall at SS and FF) and ``epi_out_ready`` (fall at SS), as the other
configurations' models do (row ``check-views``).

Verdicts of the three configurations
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - Configuration
     - Run at ``9e65a60``
     - Final DEF SHA-256
     - Release run
   * - ``psb_ram128``
     - route-14: SIGNOFF PASS, 29 checks
     - ``35d2ed36db1b33c0...``
     - not made
   * - ``psb``
     - route-14p: SIGNOFF PASS, 29 checks
     - ``8a94abfa9e02a8ca...``, release 2.0's
     - stopped by the machine's memory
   * - ``psb_compact``
     - route-14c: SIGNOFF PASS, 29 checks
     - ``27e13d2bc637b614...``, run route-13's
     - not made

Run route-14p is ``make signoff SIGNOFF_OPTIONS=--record`` for ``psb`` on its own clean checkout
of ``9e65a60``, side by side with route-14. Every step passed but ``check-views`` (release 2.0's
eight arcs): release 1.3's rebuild, lockstep, cross-release, release equivalence, clock report,
abutment, floorplan check, ``check-unchanged`` (the DEF is release 2.0's), the measurements and
the path-class table. Its sign-off command gave SIGNOFF PASS with 29 checks (the timing audit in
50 minutes), and its ``--record`` left ``psb``'s rows of ``runs/signoff.csv`` as run route-12
wrote them. Its release run was started on that build and was stopped after 19 minutes by the
kernel when the machine ran out of memory with three sign-off commands running; it was not made
again.

Run route-14c is ``make signoff CONFIG=psb_compact SIGNOFF_OPTIONS=--record`` on a third clean
checkout of ``9e65a60``, started when run route-14p had ended. It rebuilt release 2.0 and
``psb_compact`` (copying ``psb``'s synthesis), and ``check-unchanged`` found run route-13's DEF.
The lockstep, cross-release, release equivalence, clock report, abutment and floorplan steps
passed; ``measurements`` failed on the loaded power bounds of row ``compact-power``, with run
route-13's figures (``FAIL test=workload draws 22.4856 mW, above 22.32 mW``, quarter 6.7433 mW),
and ``check-views`` on its seven arcs. Its sign-off command gave **SIGNOFF PASS** with 29 checks (frozen 2 of 2
against release 2.0, clocks 10 of 10 after 61 minutes), and its ``--record`` left
``psb_compact``'s rows of ``runs/signoff.csv`` as run route-13 wrote them. Its path-class table
had not ended when this record was written, and its release run was not made.

The release run of ``psb_ram128`` (``signoff run signoff/psb_ram128.toml --release`` on
route-14's build at the record commit) was not made: its timing audit alone takes about 81
minutes on this machine, and it did not fit in the time left for this record. The release run
of each configuration at ``9e65a60`` stays open, and no configuration is signed off, since each
``make signoff`` failed steps that stay listed (``measurements`` and ``check-views``).


Not run
-------

* The seeds 2 and 3 mutant draws were run in a work tree, not in the sign-off runs.
* ``make sim-ob`` was not run on the derivative.
* The path-class table of ``psb`` was made in run route-14p; that of ``psb_compact`` in run
  route-14c, if listed above.
* ``make release-1.1``, ``release-1.2`` and ``release-1.3`` were not run for the derivative;
  run route-14p rebuilt release 1.3 for ``psb``'s frozen check.

.. image:: ../doc/images/psb_ram128_layout.png
   :width: 480

The routed layout of ``psb_ram128``: the crossbar pins on the north edge with the skid band
under them, the two macro pairs with their lanes in the channels, the centre column between the
pairs, and the broadcast pins beside the macros on the west and east edges.
