route-11: release 1.3, payload registers that hold while idle, laid out again
=============================================================================

Run route-11 is ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit
``59f3a43``, beside the project's lock, with ``build`` a link to an empty folder, on 15 cores
shared with other work. It took 60 minutes. The two builds ran side by side and the steps
after them four at a time::

    make signoff: release-1.2 started 20:55:52
    make signoff: final-views started 20:55:52
    make signoff: release-1.2 passed 21:02:33
    make signoff: final-views passed 21:03:06
    make signoff: lockstep passed 21:04:12
    make signoff: cross-release passed 21:04:39
    make signoff: equiv-release passed 21:06:34
    make signoff: clock-report passed 21:07:09
    make signoff: check-abutment passed 21:07:11
    make signoff: check-views FAILED 21:09:57
    make signoff: measurements passed 21:19:06
    make signoff: signoff-command passed 21:49:34
    make signoff: path-class-table passed 21:56:14
    make signoff: failed: check-views (logs in build/signoff-steps)

The sign-off command gave **SIGNOFF PASS**::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 437 s
    PASS  electrical   13 of 13 items passed, 555 s
    PASS  slack        36 of 36 items passed, 570 s
    PASS  frozen       7 of 7 items passed, 580 s
    PASS  lvs          7 of 7 items passed, 830 s
    PASS  routing      6 of 6 items passed, 965 s
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  power        3 of 3 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1461 s
    PASS  clocks       10 of 10 items passed, ...
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +15.3 ps at SS (lane 5's ``stage1_subtract`` into ``stage2_sum[26]``) and +6,462 ps in
shift mode, hold +10.5 ps at FF (``u_ctrl.tile[49]`` into the scan input of ``tile[54]``) and
+35.6 ps at SS, IR drop 1.85% (VDD) and 1.70% (VSS), 0 router violations, opens and shorts, 0 DRC
markers beyond those of a stock block, and LVS passes. The mutant check caught 26 of 30 and 19
of 20.

``make check-views`` failed on seven pessimistic setup arcs of the timing models, which
``signoff/pending`` lets stand (section Views). Every other step passed. The record commit is
``1df69c9``, and the release run route-11r on the same build gave SIGNOFF PASS (section Release
run route-11r).

RTL change and its reason
-------------------------

The lockstep check of run route-10 failed in all twelve bench runs: with the activity gate shut,
fifteen payload registers of ``psb_ctrl`` kept their value where the copy with the gate held open
loaded them from the stale skid head or the records behind it. The specification's rule for the
gate is that it may shut only in cycles in which no register behind it would change. Commit
``3ab18b8`` loads each group of payload registers only under the earliest registered term that
covers its loads, and that ``active`` holds (specification, section Activity gate)::

    assign may_decide = candidate_valid || ob_head_valid || ob_head2_valid || skid_valid;
    assign load_first = may_decide;          // records at age 1
    assign load_landed = skid_valid;         // landed entry and slices
    assign load_records = busy;              // records at ages 2 to 7, late records, arrival tag, operand selects
    assign load_bank = busy || may_decide;   // bank commands

Assertions in the controller check that these terms cover every decision, landing, bank command
and valid record, and that any of them implies ``active``.

The trial of run lockstep-trial loaded the same registers under ``busy || decided ||
skid_moves``. Its global route was run again with the endpoint listing that the route stage now
writes. The trial's condition put the decision's deepest terms on the load enables, and release
1.3's does not:

============================================  =========================  =========================
Endpoints failing setup at global route (SS)  Trial, before / after       Release 1.3's condition on
                                              repair                      release 1.2's floorplan,
                                                                          before / after repair
============================================  =========================  =========================
Controller payload registers                  35 (-42.4 ps) / 0          4 (-11.7 ps) / 0
Root search                                   5 (-41.7 ps) / 0           4 (-23.2 ps) / 0
Other controller registers                    24 (-27.9 ps) / 0          12 (-30.2 ps) / 0
Beat-pipe data                                70 (-25.5 ps) / 0          0 / 0
Ordering buffer                               18 (-20.8 ps) / 0          6 (-33.1 ps) / 0
Scoreboard rows                               0 / 0                      4 (-12.3 ps) / 0
Activity gate enable                          1 (-11.0 ps) / 0           1 (-34.0 ps) / 0
``xbar_in_valid`` into the skid gates         3 (-32.9 ps) / 3 (-29.5)   8 (-47.7 ps) / 9 (-41.0)
Adder lanes                                   0 / 0                      0 / 1 (-2.6 ps)
Other port paths                              1 (-1.7 ps) / 0            0 / 0
Total                                         157 / 3                    39 / 10
============================================  =========================  =========================

At the tree stage, where repair had already run, the trial failed three endpoints, all skid-gate
enables (-29.5 ps, listed again on its database with the stage's own estimate), and the second
build only skid-gate enables (-27.7 ps in its tree-stage report).
Release 1.3's own layout has no failing endpoint at the tree stage or at global route. The
synthesised netlist has 47,048 cells and 12,386.7 um2, against 46,664 cells and
12,341.1 um2 for release 1.2's RTL.

Skid-gate enables
-----------------

The skid gates take their enable from ``xbar_in_valid`` through one AND level, against the port
budget of 470 ps from the reference register. The slack is the period less the uncertainty,
the budget, the gate's lead on the reference register plus its setup time, and the path from the
pin. ``scripts/skid_enable_path.tcl`` splits the worst enable path into those two parts at SS:

==========================================  ===============  ================  ===========  ========
Build and stage                             Lead plus setup  Path from the     Slack (ps)   Gate
                                            (ps)             pin (ps)
==========================================  ===============  ================  ===========  ========
Release 1.2, tree stage                     303.1            161.4             -19.5        ICGx6p67DC
Release 1.2, global route before repair     309.2            140.2             -4.4         ICGx6p67DC
Release 1.2, global route after repair      321.4            114.3             +9.35        ICGx6p67DC
Trial, tree stage                           303.6            170.9             -29.5        ICGx2
Trial, global route before repair           315.6            158.2             -28.8        ICGx2
Trial, global route after repair            319.1            155.4             -29.5        ICGx2
Release 1.3 RTL, release 1.2's floorplan,   278.8            193.9             -27.7        ICGx1
tree stage
Same, global route after repair             309.5            176.5             -41.0        ICGx1
Skid band, tree stage                       304.9            102.4             +37.7        ICGx8DC
Skid band, routed (router's extraction)     309.6            103.2             +32.1        ICGx8DC
Release 1.3, tree stage                     281.1            106.0             +58.0        ICGx8DC
Release 1.3, global route before repair     293.0            116.4             +35.7        ICGx8DC
Release 1.3, routed (router's extraction)   285.4            109.4             +50.2        ICGx8DC
Release 1.3, sign-off                       288.8            133.5             +22.7        ICGx8DC
==========================================  ===============  ================  ===========  ========

Release 1.2's figures after repair and the trial's are those given in run record lockstep-trial;
the others were measured on each build's database. The lead plus setup stayed within 303 to 321
ps in every build, so the tree was not the cause. The path from the pin was: with release 1.3's
RTL on release 1.2's floorplan, synthesis gave ``xbar_in_valid`` an AND gate where release 1.2 had
an inverter, so the port met logic and took a ``BUFx4`` port buffer (49 ps), and the placer drew
the skid registers and their gates towards the ordering buffer and the lanes, medians from *y* =
9 to 106 um, so the enable travelled up to 150 um. The skid registers and their ten gates now lie
in a band of seven rows under the crossbar pins, as the floorplan's north strip plans. The enables
run along the edge, and the path from the pin fell to about 106 ps. The tree was not moved for the
enables, and the crossbar data hold and port skew are in the class table and the clock section
below.

Clock
-----

With the skid under its pins, the old rule for the buffer after the activity gate (the size that
puts the trunk nearest 8 ps early, ``BUFx4`` to ``BUFx12``) kept a ``BUFx12``, which left the
broadcast outputs 35.5 ps from the register mean and the mean at 444.7 ps (SS) and 240.4 ps (FF),
over release 1.2's insertion. No buffer brought the mean to 425.4 and 225.7 ps but left the skid
registers 29.2 ps late. The tree stage now judges each choice by the port register furthest from
the register mean at SS and FF, and of two within 2 ps keeps the smaller insertion::

    activity gate: none after it, port registers up to 27.4 ps from the mean, register mean 413.0 ps
    activity gate: BUFx24 after it, port registers up to 23.0 ps from the mean, register mean 417.4 ps
    activity gate: BUFx16f after it, port registers up to 25.4 ps from the mean, register mean 415.0 ps
    activity gate: BUFx12 after it, port registers up to 24.1 ps from the mean, register mean 424.2 ps
    activity gate: BUFx8 after it, port registers up to 33.9 ps from the mean, register mean 434.0 ps
    activity gate: BUFx6f after it, port registers up to 34.3 ps from the mean, register mean 434.4 ps
    activity gate: BUFx4 after it, port registers up to 64.2 ps from the mean, register mean 464.3 ps
    activity gate: BUFx24 kept, port registers up to 23.0 ps from the mean, register mean 417.4 ps

The ECO stage measured the routed tree again and kept the ``BUFx24`` (23.1 ps).

After routing, one scoreboard leaf of 30 registers reached 89 ps of clock slew at SS, 65.6 ps at
TT against the limit of 60 ps (sign-off clock check of a full run on the same layout before the
fix). The ECO stage now gives such a leaf driver the next larger size::

    eco: clkbuf_leaf_5__011510_ from BUFx8_ASAP7_75t_R to BUFx12_ASAP7_75t_R, 78.2 ps at u_ctrl.u_scoreboard.rows[3].row_pair0[9][0]$_SDFFE_PP0P_/CLK
    eco: clkbuf_leaf_5__011507_ from BUFx8_ASAP7_75t_R to BUFx12_ASAP7_75t_R, 85.1 ps at u_ctrl.u_scoreboard.rows[4].row_done[11]$_SDFF_PP0_/CLK
    eco: 2 cells changed, 4 nets rerouted

The sign-off clock check now reads 54.6 ps at TT at worst, 0 of 10,927 pins over.

============================================  ==================  ==================  ==========
Clock figure                                  Release 1.2         Release 1.3         Limit
============================================  ==================  ==================  ==========
Mean register clock arrival, SS (sign-off)    442.3 ps            413.1 ps            442.3 ps
Mean register clock arrival, FF (sign-off)    230.6 ps            220.3 ps            230.6 ps
Port registers from the mean (sign-off)       24.2 ps             19.8 ps             30 ps
Register spread, whole tree (sign-off)        51.5 ps             59.1 ps             stated
Clock slew at TT, worst (sign-off)            49.4 ps             54.6 ps             60 ps
============================================  ==================  ==================  ==========

``make clock-report`` on the routed tree (router's extraction) gives the port registers of each
interface within 23.2 ps of the mean at SS and 18.5 ps at FF.

Worst path of each class
------------------------

``make path-classes`` on the sign-off run's parasitics, with a hold column at SS beside the one
at FF and a register-to-register class in each mode:

======================================  ==========  ==========  ==========
Class                                   Setup, SS   Hold, SS    Hold, FF
======================================  ==========  ==========  ==========
Crossbar inputs to registers            +68.6       +68.7       +29.1
Crossbar inputs to clock-gate enables   +22.7       +107.8      +50.2
``xbar_in_ready`` output                +219.1      +195.0      +83.7
``epi_out_ready`` input                 +28.8       +72.4       +29.9
Egress outputs                          +199.0      +110.0      +40.2
Broadcast inputs                        +80.3       +35.6       +24.2
Broadcast outputs                       +173.2      +108.6      +48.0
Error report outputs                    +264.6      +123.2      +48.8
Controller, register to register        +22.9       +64.0       +26.0
Clock-gate enables from registers       +28.0       +197.8      +89.6
Activity gate enable                    +28.0       +531.0      +270.3
Macro inputs                            +493.8      +90.5       +21.1
Macro outputs to read registers         +511.6      +124.8      +141.6
Adder lanes                             +15.3       +51.6       +19.6
Register to register, func              +15.3       +36.5       +10.5
Scan shift                              +6,462.4    +36.5       +10.5
Register to register, shift             +9,072.3    +36.5       +10.5
Whole design, func                      +15.3       +35.6       +10.5
Whole design, shift                     +6,462.4    +35.6       +10.5
======================================  ==========  ==========  ==========

The table's own summary::

    Limiting class, setup at SS: Adder lanes, setup at SS slack +15.3 ps
    Limiting class, hold at SS: Broadcast inputs, hold at SS slack +35.6 ps
    Limiting class, hold at FF: Register to register, func, hold at FF slack +10.5 ps
    Register-to-register hold meets the margin of +6.0 ps in both modes at SS and FF.

Against release 1.2 (run route-9), the controller class went from +25.0 to +22.9 ps of setup,
the skid-gate enables from +13.1 to +22.7 ps, and the crossbar and broadcast data inputs from
+4.2 and +11.9 to +29.1 and +24.2 ps of hold at FF. The worst paths of each class are in
``build/psb/path-classes`` of the run.

Hold margin
-----------

The specification now asks for +6.0 ps of hold on every register-to-register path, scan links
included, at SS and FF in both modes (section Timing margins), since flat timing of a block inside
a chip has read hold inside the block 4 to 6 ps worse than the block alone. The tree and
global-route stages repair hold to 10 ps instead of 5 ps, which the ECO stage keeps. The
path-class table fails when a register-to-register class is under the margin, and did so on
release 1.2's sessions run with a margin of 10 ps (``FAIL register-to-register hold under 10
ps``, release 1.2 reads +8.5 ps at FF). Release 1.2's worst hold, +3.1 ps at SS, is
``xbar_in_data[200]`` into a skid register, a port path. In release 1.3 every register-to-register path keeps at least +10.5 ps at FF and +36.5 ps at SS in
both modes (scan links included), and every port path keeps at least +24.2 ps at FF and +35.6 ps
at SS. The hold repair inserted 2,679 buffers at the tree stage and 1,143 at global route, against
1,374 and 1,091 in route-10's build of release 1.2. Of the 3,822 hold buffers of the final layout,
1,554 are chained from the crossbar data inputs and 384 from the broadcast inputs, against 410 and
236 of 2,466 in release 1.2, since the skid registers now sit next to their pins.

Power
-----

The project's measurements with release 1.2's windows, scripts and bench runs, at TT, on the
routed netlist and parasitics:

=========================================  ============  ============  ======
Figure                                     Release 1.2   Release 1.3   Bound
=========================================  ============  ============  ======
Idle (mW)                                  0.509         0.490         0.535
Quarter load (mW)                          5.987         6.020         6.11
Full load (mW)                             19.783        20.174        20.18
Merge-adder operand toggles, idle          0             0             0
Merge-adder operand toggles, quarter       114,080       114,188     
=========================================  ============  ============  ======

Full load is 20.174 mW against its bound of 20.18 mW, 6 uW under it: 2.0% over release 1.2's
19.783 mW. The layout has about 1,360 more hold buffers than release 1.2's, 1,144 of them on the
crossbar data inputs, and a ``BUFx24`` after the activity gate where release 1.2 had a ``BUFx12``;
the increase was not split by group. Idle and quarter load have 44 and 90 uW to spare. The gate is open
in the same cycles as in release 1.2, and idle still lies almost wholly in the trunk of the tree
to the sinks that must run at idle (idle breakdown: 99.0% fixed). The figures repeat those of a
full run of ``make signoff`` on the same layout less the clock-leaf swaps, which read 0.4904,
6.0194 and 20.1732 mW.

Function
--------

``make lockstep`` passes all twelve bench runs: 0 register differences while the gate is shut,
the idle rule with N = 12 and every state assertion. In ``idle`` the gate is open in 5 of 3,028
cycles, all before the internal reset ends, as before. The row ``lockstep`` has left
``signoff/pending``.

``make cross-release`` drives release 1.3's RTL and release 1.2's (commit ``4217261``, by ``git
archive``, its modules renamed) from the same inputs in all twelve bench runs and compares every
output port in every cycle. All twelve agree, while the payload registers differ in up to 23,598
cycles of a run. On a copy with ``err_code`` bit 0 inverted while ``err_valid`` is low, which the
bench does not read, every run fails in cycle 1 (run record cross-release)::

    cross-release error: outputs: err_code differs in cycle 1: 1 (current) / 0 (release 1.2)

``make equiv-release`` holds the four load conditions at 1 in a build copy of the RTL, opens the
activity gate there, and proves that copy against release 1.1's RTL register by register: four
proofs decided, equivalent. With ``load_bank`` left as written the paired proof refuses
(INCONCLUSIVE, unmatched registers), which fails the target. ``make check-unchanged`` belongs to
release 1.2.1 and has left ``make signoff``.

The three mutant draws were run again on the new RTL (``signoff run signoff/psb.toml --only
mutants [--seed N]``): default 26 of 30 and 19 of 20 caught, seed 2 29 of 30 and 16 of 20, seed 3
28 of 30 and 19 of 20. Of their twelve distinct survivors, ``make lockstep-survivors`` catches
eight (6, 9, 10, 11, 13 and 90, 19, 104 of seed 2 and 104 of seed 3); 7, 91 and 92 of seed 2 and
109 of the default draw pass the lockstep check and stay listed with their reasoning (run record
survivors-1.3). No survivor was proved equivalent.

Frozen check
------------

The frozen table starts from release 1.2's final DEF, rebuilt in this run by ``make
release-1.2`` (``build/release-1.2/build/psb/final/psb.def: OK``), and keeps the pins, pin order,
ports and outline and the M8, V8 and M9 mesh, since the block drops into release 1.2's place on
the chip::

    PASS  frozen       7 of 7 items passed, 580 s
      pins : 0 changes          pin_order : 0 changes      ports : 0 changes      outline : 0 changes
      layer/M8 : 0 changes      layer/V8 : 0 changes       layer/M9 : 0 changes

Against release 1.2 the layout adds 10,488 cells, removes 8,819, resizes 29,860 and moves 46,734,
and 63,647 nets are routed anew (the check's figures).

Views
-----

``make check-views`` passes the abstract (42 items), the netlist and both SDCs, and fails seven
setup arcs of the timing models, all pessimistic::

    FAIL xbar_in_valid setup rise                      11.76      7.97   +3.79  u_ingress.entries[0].groups[0].gate.gate/ENA
    FAIL xbar_in_valid setup fall                     -23.87    -29.32   +5.45  u_ingress.entries[0].groups[0].gate.gate/ENA
    FAIL epi_out_ready setup fall                      96.78     93.42   +3.36  u_egress.out_tag[3]$_DFFE_PP_/D
    timing model slow: 98 passed, 3 failed
    FAIL xbar_in_valid setup rise                     -21.87    -22.98   +1.11  u_ingress.entries[0].groups[0].gate.gate/ENA
    FAIL xbar_in_valid setup fall                     -27.26    -29.00   +1.74  u_ingress.entries[0].groups[0].gate.gate/ENA
    FAIL rst_n setup rise                              -7.57     -8.36   +0.79  u_ctrl.err_code[0]$_SDFFE_PP0P_/D
    FAIL rst_n setup fall                              -9.00    -10.29   +1.29  u_ctrl.err_code[0]$_SDFFE_PP0P_/D
    timing model fast: 97 passed, 4 failed

The item had three well-founded attempts in release 1.2.1 (run record route-10) and was not worked
further. Row ``check-views`` of ``signoff/pending`` and the integration notes (section Port
timing, Timing models) list the new arcs.

Release run route-11r
---------------------

``signoff run signoff/psb.toml --release`` on the same build, from a checkout of the record commit
``1df69c9`` beside the lock, took 45 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 553 s
    PASS  frozen       7 of 7 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 1179 s
    PASS  clocks       10 of 10 items passed, 2642 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars passed with the open item of the project's own view check in
``signoff/pending``, which names no check of the sign-off command. The record (the 16 figures of
``runs/signoff.csv`` against this build) passed. Release 1.3 is commit ``59f3a43``, with its
record commit ``1df69c9``.

Not run or not met
------------------

* ``make check-views`` fails on seven pessimistic setup arcs of 0.79 to 5.45 ps (section Views).
* Mutants 7, 91, 92 (seed 2) and 109 (default) are neither caught nor proved equivalent.
* The three draws and the survivors' lockstep runs were run outside ``make signoff``, on commit
  ``3ab18b8``'s RTL (the RTL has not changed since).
* ``make release-1.1`` was not run, nor ``make base``, which is release 1.1's own target and which
  ``make release-1.1`` runs inside release 1.1's rebuild to check release 1.0's DEF. Their inputs
  are their own commits, which have not changed, and they reached their recorded DEF hashes in
  runs eco-1 and route-9. ``make release-1.2`` ran in this run and reached its hash.
* The DRC deck ran on 52 of the die's 260 windows. The macros have a typical-only timing view.
* Below 7 ordering-buffer entries the bench's ``directed`` run fails at 4, 5 and 6 entries, as in
  run record ob-sizes-2; ``make sim-ob`` was not run on release 1.3.
