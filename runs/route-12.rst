route-12: release 2.0, the 1.15 GHz speed grade at release 1.3's outline, pins and mesh
========================================================================================

Run route-12 is ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit
``24a5f53``, beside the project's lock, with ``build`` a link to an empty folder, on 15 cores
shared with other work. The two builds ran side by side and the steps after them four at a
time. It took 60 minutes::

    make signoff: release-1.3 started 00:38:36
    make signoff: final-views started 00:38:36
    make signoff: release-1.3 passed 00:45:29
    make signoff: final-views passed 00:45:43
    make signoff: signoff-command started 00:45:43
    make signoff: measurements started 00:45:43
    make signoff: lockstep started 00:45:43
    make signoff: check-views started 00:45:43
    make signoff: lockstep passed 00:47:17
    make signoff: cross-release started 00:47:17
    make signoff: cross-release passed 00:47:57
    make signoff: equiv-release started 00:47:57
    make signoff: equiv-release passed 00:49:32
    make signoff: clock-report started 00:49:32
    make signoff: clock-report passed 00:49:59
    make signoff: check-abutment started 00:49:59
    make signoff: check-abutment passed 00:50:01
    make signoff: check-views FAILED 00:52:13
    make signoff: measurements passed 00:58:48
    make signoff: signoff-command passed 01:32:02
    make signoff: path-class-table started 01:32:02
    make signoff: path-class-table passed 01:38:43
    make signoff: failed: check-views (logs in build/signoff-steps)

The sign-off command gave **SIGNOFF PASS**::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  electrical   13 of 13 items passed, 514 s
    PASS  slack        36 of 36 items passed, 522 s
    PASS  frozen       7 of 7 items passed, 550 s
    PASS  lvs          7 of 7 items passed, 740 s
    PASS  routing      6 of 6 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  drc          3 of 3 items passed, 1049 s
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  power        3 of 3 items passed, 1106 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  clocks       10 of 10 items passed, 2757 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +13.7 ps at SS in the functional mode at 869 ps and +6,505 ps in shift, hold
+7.0 ps at FF and +5.1 ps at SS, both on scan inputs, which are port paths. IR drop is
1.94% (VDD) and 1.68% (VSS), with 0 router violations, opens and shorts, 0 DRC markers beyond those of a stock
block, and LVS passes. The mutant check caught 26 of 30 and 19 of 20.

``make check-views`` failed on eight pessimistic setup arcs of the timing models, which
``tb/pending`` lets stand (section Views). Every other step passed. The record commit is
``9cc8f4c``, and the release run route-12r on the same build gave SIGNOFF PASS (section Release
run route-12r).

Every bench run of this release takes its period from ``design.json``, 0.869 ns: the sign-off
command passes it to its bench, gate-level, coverage, mutant and power runs, and the Makefile
reads the same file for ``make measure``, ``make lockstep``, ``make cross-release`` and
``make sim``. Every bench and power log of the run that prints the period gives 869 ps.

Baseline and plan against the result
------------------------------------

The baseline is release 1.3's RTL and scripts with the period alone changed, built with 8
threads to global route in a work tree of its own. Its failing endpoints by class are in the
specification, section Speed grade. Release 2.0 changes no RTL. The netlist-level fixes were
made in this order, each judged at the tree stage and global route:

==============================================================  ==========================  ==================
Step                                                            Global route after repair   Sign-off, SS
==============================================================  ==========================  ==================
Baseline (release 1.3's scripts at 869 ps)                      -24.1 ps, 7 skid enables    not routed
LVT registers and clock gates open to repair                    +17.2 ps, none failing      +7.8 ps
Hold repair by class (ports to 3 ps)                            +8.9 ps, none failing       +11.7 ps
Leakage recovery kept above 30 ps (this run)                    +8.9 ps, none failing       +13.7 ps
==============================================================  ==========================  ==================

In the first step synthesis and placement were those of the baseline, so the gain is the
repair's use of LVT registers and gates. The second step moved the placement and the repair's
choices, which moved the global-route figure by 8 ps either way between classes while the
sign-off figure rose. The tree stage in this run failed 349 endpoints before repair (worst
-68.1 ps, controller) and none after it, and global route 3 before repair (-14.6 ps, a broadcast
input) and none after it.

The plan's expected gain beside the measured one. The baseline column is route-11's sign-off
slack less 74 ps, which the plan estimated from; the measured column is this run's sign-off
slack, from the path-class table:

=========================================  ==============  =======================  ==========  ========
Class                                      Route-11 less   Plan's fix and           Sign-off,   Gain
                                           74 ps           expected gain            route-12    (ps)
=========================================  ==============  =======================  ==========  ========
Adder lanes                                -58.7           LVT registers, +38,      +13.7       +72.4
                                                           and LVT logic
Controller, register to register           -51.1           as above                 +29.3       +80.4
Clock-gate enables from registers          -46.0           LVT gate and source,     +30.0       +76.0
                                                           +56
Activity gate enable                       -46.0           as above                 +30.5       +76.5
Crossbar inputs to the skid-gate enables   -51.3           LVT skid gates, +30      +30.0       +81.3
``epi_out_ready`` input                    -45.2           repair's buffers         +34.0       +79.2
Broadcast inputs                           +6.3            LVT capture, +12         +33.9       +27.6
Crossbar inputs to registers               -5.4            none                     +42.2       +47.6
=========================================  ==============  =======================  ==========  ========

The measured gains exceed the plan's because the estimate left out synthesis and repair working
to the new period. The baseline showed as much: with no LVT register or gate, repair at the tree
stage closed every class and global route left only the skid-gate enables, at -24.1 ps. The LVT
registers and gates then closed those. Several classes end at about +30 ps, which is where leakage
recovery stops: it takes a cell back to a slower flavour only while its paths keep 30 ps at the
router.

The skid-gate enables, split by ``scripts/skid_enable_path.tcl`` into the gate's lead on the
reference register plus its setup time and the path from the pin (router's timer; the path-class
table reads the routed enable at +30.0 ps):

==========================================  ===============  ================  ===========  ==================
Build and stage                             Lead plus setup  Path from the     Slack (ps)   Gate
                                            (ps)             pin (ps)
==========================================  ===============  ================  ===========  ==================
Release 1.3, sign-off at 943 ps             288.8            133.5             +22.7        ``ICGx8DC`` RVT
Baseline at 869 ps, global route            307.7            87.4              -24.1        ``ICGx8DC`` RVT
after repair
Release 2.0, global route before repair     210.3            111.3             +49.5        ``ICGx8DC`` LVT
Release 2.0, routed, sign-off parasitics    204.4            131.7             +34.9        ``ICGx8DC`` LVT
==========================================  ===============  ================  ===========  ==================

The LVT gate's setup time is 93 ps against 117 ps in RVT at these slews, and the gate's lead fell
from 191 to 111 ps, because the register mean fell with the smaller buffer after the activity
gate (``BUFx12`` against ``BUFx24``) while the skid gates stay on the trunk. No gate needed SLVT.

Threshold voltage
-----------------

Cells of each flavour on the routed layout (``make measure``, cell report):

============  ========  ======  ======
Kind          RVT       LVT     SLVT
============  ========  ======  ======
Registers     10,720    233     0
Clock gates   20        68      0
Logic         37,755    6,024   1,929
All cells     48,495    6,325   1,929
============  ========  ======  ======

SLVT is 3.40% of the 56,749 cells (release 1.3: 2.65%), LVT 11.15% (9.64%). Repair took 807
registers and 68 of the 88 clock gates to LVT at the tree stage, 356 registers were LVT after
global route, and leakage recovery took 123 of them back to RVT. The ten skid gates are LVT, none of the gates is SLVT, and the skid-gate
enables closed in LVT, so no gate needed SLVT. Recovery moved 3,816 of 3,827 SLVT cells to LVT
and 4,483 of 5,410 LVT cells to RVT::

    eco: 3816 of 3827 cells from SL to L, setup 9.5 ps
    eco: 4483 of 5410 cells from L to R, setup 9.8 ps

Worst path of each class
------------------------

``make path-classes`` on the sign-off run's parasitics, setup at SS and hold at SS and FF:

.. list-table:: Worst path of each class of path, setup at SS and hold at SS and FF
   :header-rows: 1
   :widths: 15 8 26 8 8 26 9

   * - Class
     - Setup slack at SS (ps)
     - Worst setup path
     - Hold slack at SS (ps)
     - Hold slack at FF (ps)
     - Worst hold path at FF
     - Logic levels (cells), setup / hold at FF
   * - Crossbar inputs to registers
     - +42.2
     - ``xbar_in_valid`` to ``u_ingress.in_ready$_SDFF_PP0_/D``
     - +60.2
     - +21.6
     - ``xbar_in_tag[0]`` to ``u_ingress.entries[1].stored[256]$_DFF_P_/D``
     - 4 (6) / 0 (4)
   * - Crossbar inputs to clock-gate enables
     - +30.0
     - ``xbar_in_valid`` to ``u_ingress.entries[0].groups[3].gate.gate/ENA``
     - +113.1
     - +51.9
     - ``xbar_in_valid`` to ``u_ingress.entries[1].groups[4].gate.gate/ENA``
     - 2 (3) / 2 (3)
   * - ``xbar_in_ready`` output
     - +191.4
     - ``u_ingress.in_ready$_SDFF_PP0_`` to ``xbar_in_ready``
     - +157.2
     - +69.3
     - ``u_ingress.in_ready$_SDFF_PP0_`` to ``xbar_in_ready``
     - 0 (2) / 0 (2)
   * - ``epi_out_ready`` input
     - +34.0
     - ``epi_out_ready`` to ``u_egress.valid[2]$_SDFF_PP0_/D``
     - +75.9
     - +35.3
     - ``epi_out_ready`` to ``u_egress.out_data[22]$_DFFE_PP_/D``
     - 4 (7) / 3 (8)
   * - Egress outputs
     - +232.0
     - ``u_egress.out_data[236]$_DFFE_PP_`` to ``epi_out_data[236]``
     - +123.4
     - +53.8
     - ``u_egress.out_data[159]$_DFFE_PP_`` to ``epi_out_data[159]``
     - 0 (2) / 0 (2)
   * - Broadcast inputs
     - +33.9
     - ``bcast_in_data[210]`` to ``u_bcast.low.groups[3].stage1_data[18]$_DFF_P_/D``
     - +25.7
     - +11.4
     - ``bcast_in_data[312]`` to ``u_bcast.high.groups[0].stage1_data[56]$_DFF_P_/D``
     - 0 (4) / 0 (2)
   * - Broadcast outputs
     - +95.0
     - ``u_bcast.high.groups[3].stage2_data[12]$_DFF_P_`` to ``bcast_out_data[460]``
     - +106.9
     - +45.4
     - ``u_bcast.low.groups[3].stage2_data[1]$_DFF_P_`` to ``bcast_out_data[193]``
     - 0 (3) / 0 (1)
   * - Error report outputs
     - +151.9
     - ``u_ctrl.err_code[0]$_SDFFE_PP0P_`` to ``err_code[0]``
     - +118.4
     - +50.7
     - ``u_ctrl.err_valid$_SDFF_PP0_`` to ``err_valid``
     - 0 (2) / 0 (1)
   * - Controller, register to register
     - +29.3
     - ``u_ingress.read_pointer$_SDFF_PP0_`` to ``u_ctrl.record_root2[1]$_SDFF_PP0_/D``
     - +44.3
     - +21.7
     - ``u_ctrl.record_reserve[3]$_SDFF_PP0_`` to ``u_ctrl.record_reserve[10]$_SDFF_PP0_/D``
     - 18 (24) / 1 (1)
   * - Clock-gate enables from registers
     - +30.0
     - ``u_ctrl.ob_sum_write[4]$_SDFF_PP0_`` to ``u_ob.entries[4].gate.gate/ENA``
     - +162.1
     - +72.8
     - ``u_bcast.low.stage1_valid$_SDFF_PP0_`` to ``u_bcast.low.groups[0].stage2_gate.gate/ENA``
     - 1 (6) / 0 (1)
   * - Activity gate enable
     - +30.5
     - ``u_reset.reset$_DFF_P_`` to ``activity_gate.gate/ENA``
     - +497.3
     - +260.2
     - ``u_ob.holds_beat[4]$_SDFF_PP0_`` to ``activity_gate.gate/ENA``
     - 5 (10) / 3 (5)
   * - Macro inputs
     - +399.8
     - ``u_bank0.channel[3].stored_data[21]$_DFF_P_`` to ``u_bank0.u_ram3.macro/wd_in[21]``
     - +108.9
     - +23.0
     - ``u_bank0.channel[2].stored_address[4]$_DFF_P_`` to ``u_bank0.u_ram2.macro/addr_in[4]``
     - 0 (1) / 0 (1)
   * - Macro outputs to read registers
     - +507.4
     - ``u_bank0.u_ram0.macro`` to ``u_adder.lane_pair[0].stored_a[36]$_DFF_P_/D``
     - +91.0
     - +132.1
     - ``u_bank0.u_ram0.macro`` to ``u_adder.lane_pair[0].stored_a[8]$_DFF_P_/D``
     - 1 (2) / 1 (1)
   * - Adder lanes
     - +13.7
     - ``u_adder.u_lane5.stage1_aligned[2]$_DFF_P_`` to ``u_adder.u_lane5.stage2_infinite$_DFF_P_/D``
     - +36.5
     - +15.4
     - ``u_adder.u_lane0.stage1_nan$_DFF_P_`` to ``u_adder.u_lane0.stage2_nan$_DFF_P_/D``
     - 25 (27) / 0 (1)
   * - Register to register, func
     - +13.7
     - ``u_adder.u_lane5.stage1_aligned[2]$_DFF_P_`` to ``u_adder.u_lane5.stage2_infinite$_DFF_P_/D``
     - +29.7
     - +10.1
     - ``u_egress.entries[4].stored_data[117]$_DFF_P_`` to ``u_egress.entries[3].stored_data[117]$_DFF_P_/SI``
     - 25 (27) / 0 (0)
   * - Scan shift
     - +6543.4
     - ``u_bank1.channel[3].stored_data[8]$_DFF_P_`` to ``scan_out[7]``
     - +5.1
     - +7.0
     - ``scan_in[11]`` to ``u_ctrl.u_scoreboard.rows[4].row_present[3][0]$_SDFF_PP0_/SI``
     - 1 (6) / 0 (4)
   * - Register to register, shift
     - +9144.7
     - ``u_adder.u_lane5.stage1_aligned[2]$_DFF_P_`` to ``u_adder.u_lane5.stage2_infinite$_DFF_P_/D``
     - +29.7
     - +10.1
     - ``u_egress.entries[4].stored_data[117]$_DFF_P_`` to ``u_egress.entries[3].stored_data[117]$_DFF_P_/SI``
     - 25 (27) / 0 (0)
   * - Whole design, func
     - +13.7
     - ``u_adder.u_lane5.stage1_aligned[2]$_DFF_P_`` to ``u_adder.u_lane5.stage2_infinite$_DFF_P_/D``
     - +5.1
     - +7.0
     - ``scan_in[11]`` to ``u_ctrl.u_scoreboard.rows[4].row_present[3][0]$_SDFF_PP0_/SI``
     - 25 (27) / 0 (4)
   * - Whole design, shift
     - +6504.9
     - ``bcast_in_data[210]`` to ``u_bcast.low.groups[3].stage1_data[18]$_DFF_P_/D``
     - +5.1
     - +7.0
     - ``scan_in[11]`` to ``u_ctrl.u_scoreboard.rows[4].row_present[3][0]$_SDFF_PP0_/SI``
     - 0 (4) / 0 (4)

The table's summary lines::

    Limiting class, setup at SS: Adder lanes, setup at SS slack +13.7 ps, 0.0 ps below the next, Register to register, func (setup at SS slack +13.7 ps).
    
    Limiting class, hold at SS: Scan shift, hold at SS slack +5.1 ps, 20.6 ps below the next, Broadcast inputs (hold at SS slack +25.7 ps).
    
    Limiting class, hold at FF: Scan shift, hold at FF slack +7.0 ps, 3.1 ps below the next, Register to register, func (hold at FF slack +10.1 ps).
    
    Limiting class, any check: Scan shift, hold at SS slack +5.1 ps, 5.0 ps below the next, Register to register, func (hold at FF slack +10.1 ps).
    
    Register-to-register hold meets the margin of +6.0 ps in both modes at SS and FF.


Hold margin and hold buffers
----------------------------

Register-to-register paths keep +10.1 ps at FF and +29.7 ps at SS in both modes, against the
margin of 6.0 ps, and every port path at least +5.1 ps at SS and +7.0 ps at FF (scan inputs). The repair pads paths between
registers to 10 ps and port paths to 3 ps. Hold buffers of the final layout by class
(``make measure``, ``scripts/hold_buffers.tcl``, which follows each chain back to its driver and
on to what it feeds):

==================================  ===========  ===========
Class                               Release 1.3  Release 2.0
==================================  ===========  ===========
From ``xbar_in_data``               1,554        1,445
From ``bcast_in_data``              384          356
From ``xbar_in_tag``                58           48
From ``scan_in``                    18           21
Outputs                             194          137
Macro inputs                        582          32
Registers in the lanes              316          70
Registers in the broadcast bus      300          128
Registers in the beat pipe          228          177
Registers in egress                 10           108
Registers in the banks              72           0
Registers elsewhere                 12           52
Scan links                          94           77
Total                               3,822        2,651
==================================  ===========  ===========

The release 1.3 column is the same script on route-11's final DEF. Port paths took 1,765 hold
buffers from the crossbar data inputs in the first trial, which padded them to 10 ps.

Clock
-----

============================================  ==================  ==================  ==========
Clock figure                                  Release 1.3         Release 2.0         Limit
============================================  ==================  ==================  ==========
Mean register clock arrival, SS (sign-off)    413.1 ps            372.5 ps            413.1 ps
Mean register clock arrival, FF (sign-off)    220.3 ps            198.7 ps            220.3 ps
Port registers from the mean, SS (sign-off)   19.8 ps             21.6 ps             30 ps
Port registers from the mean, FF (sign-off)   17.3 ps             14.0 ps             30 ps
Register spread, whole tree (sign-off)        59.1 ps             52.3 ps             stated
Clock slew at TT, worst (sign-off)            54.6 ps             53.6 ps             60 ps
============================================  ==================  ==================  ==========

The tree is built as in release 1.3 and no register is given skew on purpose. Its two offsets by
design are the SRAM clock lead, 71 to 86 ps at SS (``make clock-report``), which helps the
macro inputs' hold without covering it alone, and the delay buffer after the activity gate, which the tree stage
chose as a ``BUFx12`` (port registers within the smallest distance of the mean) and the ECO stage
kept::

    eco: BUFx12_ASAP7_75t_R kept after the activity gate (BUFx12_ASAP7_75t_R at the tree stage)

The furthest port register is ``u_bcast.high.groups[1].stage2_data[54]``, 21.6 ps early at SS.
The insertion fell by 40.6 ps at SS against release 1.3, mostly from that smaller buffer and the
LVT clock gates (68 of 88), whose clock-to-output is about 6 ps shorter. The leaf slew fix of
the ECO stage had nothing to do in this run.

Power
-----

The project's measurements with release 1.3's windows and scripts, at TT, on the routed netlist
and parasitics, with the bench at 0.869 ns. The bounds are release 1.3's figures scaled by the
clock ratio 943/869, plus 3% for the loaded runs, and for idle release 1.3's figure less its
leakage, scaled, plus at most 0.09 mW of leakage:

=========================================  ============  ============  ======
Figure                                     Release 1.3   Release 2.0   Bound
=========================================  ============  ============  ======
Idle (mW)                                  0.490         0.546         0.58
Idle leakage (mW)                          0.040         0.047         0.09
Quarter load (mW)                          6.020         6.555         6.73
Full load (mW)                             20.174        21.878        22.55
Full-load leakage (mW)                     0.030         0.038
Idle / full load                           2.43%         2.50%         15%
Quarter / full load                        29.84%        29.96%        40%
Merge-adder operand toggles, idle          0             0             0
Merge-adder operand toggles, quarter       114,188       114,082
=========================================  ============  ============  ======

``scripts/power_ratios.tcl`` holds these bounds and the leakage bound, and failed on a copy of
route-11's figures with idle raised to 0.5801 mW and its leakage to 0.0901 mW (``FAIL test=idle
draws 0.5801 mW, above 0.58 mW`` and ``FAIL test=idle leaks 0.0901 mW, above 0.09 mW``).

Full load rose by 8.4%, close to the clock ratio (8.5%), and keeps 0.67 mW under its bound.
Idle rose by 0.056 mW: 0.038 mW is the clock ratio on release 1.3's dynamic idle power of
0.450 mW, 0.007 mW is leakage, and 0.011 mW is dynamic power beyond the ratio, most of it in the
ungated trunk (0.305 mW against 0.300 mW scaled) and the port-enabled gates, which are LVT now
(0.014 against 0.011 mW scaled). The idle breakdown gives 95.7% of
idle to the part that must run at idle (99.0% in release 1.3); the rest is two buffers of the
ungated trunk that the tree stage placed outside the kept groups (0.017 mW) and the gates
clocked from registers (0.006 mW).

Latency and throughput
----------------------

The bench's figures are those of release 1.3 in cycles. At 869 ps:

==========================================  ===========  ==========
Figure                                      Cycles       ns
==========================================  ===========  ==========
Four-slice latency, last slice to root      13           11.30
Two-slice latency                           9            7.82
Tile interval, workload                     150.9        131.1
Tile interval, paced                        170.7        148.3
==========================================  ===========  ==========

Function
--------

The RTL is release 1.3's (``git diff 59f3a43 -- rtl`` is empty), so the checks against release
1.3 pass by construction and their fault runs show that they can fail.

``make lockstep`` passes all twelve bench runs at 0.869 ns with 0 register differences while the
gate is shut and the idle rule with N = 12; the gate stayed open at most 11 cycles after the last
transfer and decision.

``make cross-release`` now drives release 1.3's RTL (commit ``59f3a43``) beside the RTL and
compares every output port in every cycle: all twelve runs agree. On a copy with ``err_code``
bit 0 inverted while ``err_valid`` is low, every run fails in cycle 1::

    CROSS-RELEASE FAIL: workload: err_code differs first in cycle 1: 1 (current) / 0 (release 1.3)

``make equiv-release`` now proves each release's RTL against its own netlist and the two
netlists against each other with the registers paired: three proofs decided, equivalent, with
11,002 registers paired by name and no module left unpaired. Run on scratch copies, an operator
changed in ``psb_egress`` gave NOT-EQUIVALENT, and a copied register in ``psb_bcast_half`` gave
INCONCLUSIVE with ``u_bcast`` named, each failing the target.

The three mutant draws on the final RTL with the bench at 0.869 ns (``signoff run
signoff/psb.toml --only mutants [--seed N]``, outside ``make signoff``): default 26 of 30 and 19
of 20 caught, seed 2 29 of 30 and 16 of 20, seed 3 28 of 30 and 19 of 20, with the survivors of
release 1.3, each by number and change. ``make lockstep-survivors`` catches 8 of the 12 distinct
survivors; 7, 91 and 92 of seed 2 and 109 of the default draw pass it and stay listed with the
reasoning of run record survivors-1.3. Each of the four was tried in the equivalence checker
with a budget of 900 s, and two again with the setting that its message suggests; every run
ended undecided, so none counts as proved. No new survivor needs a bench test.

Frozen check
------------

The frozen table starts from release 1.3's final DEF, rebuilt in this run by ``make
release-1.3`` and checked against the SHA-256 of run route-11's own final DEF, taken from that
run's build (``78aa2911...``)::

    build/release-1.3/build/psb/final/psb.def: OK
    PASS  frozen       7 of 7 items passed, 550 s

Against release 1.3 the layout adds 7,757 cells, removes 8,237, resizes 31,915 and moves 48,971,
and 63,829 nets are routed anew (the check's figures).

Views
-----

``make check-views`` passes the abstract (42 items), the netlist and both SDCs, and fails eight
setup arcs of the timing models, all pessimistic::

    FAIL xbar_in_valid setup rise                     -23.01    -30.54   +7.53  u_ingress.entries[0].groups[3].gate.gate/ENA
    FAIL xbar_in_valid setup fall                     -34.07    -41.31   +7.24  u_ingress.in_ready$_SDFF_PP0_/D
    FAIL epi_out_ready setup rise                      71.60     62.67   +8.93  u_egress.valid[2]$_SDFF_PP0_/D
    FAIL epi_out_ready setup fall                      49.89     39.78  +10.11  u_ctrl.credits[2]$_SDFF_PP1_/D
    timing model slow: 97 passed, 4 failed
    FAIL xbar_in_valid setup rise                     -31.34    -33.36   +2.02  u_ingress.in_ready$_SDFF_PP0_/D
    FAIL xbar_in_valid setup fall                     -29.92    -33.71   +3.79  u_ingress.in_ready$_SDFF_PP0_/D
    FAIL epi_out_ready setup rise                      34.89     30.60   +4.29  u_egress.out_data[239]$_DFFE_PP_/D
    FAIL epi_out_ready setup fall                      22.46     18.30   +4.16  u_egress.out_data[239]$_DFFE_PP_/D
    timing model fast: 97 passed, 4 failed

The arcs are the two high-fanout inputs again, and larger than in release 1.3 (0.79 to
5.45 ps). The item had three well-founded attempts in release 1.2.1 (run record route-10) and
was not worked further. Row ``check-views`` of ``tb/pending`` and the integration notes
(section Timing models) list the new arcs.


Final DEF
---------

The SHA-256 of this run's final DEF, ``build/psb/final/psb.def``, read from the run's own build
after the release run::

    8a94abfa9e02a8ca6550d5529107c1f2ed4329de607c52acbb31f74fc83a8333  psb/final/psb.def

It is release 2.0's DEF hash. ``make release-2.0`` rebuilds commit ``24a5f53`` with 8 threads and
checks its final DEF against it.

Release run route-12r
---------------------

``signoff run signoff/psb.toml --release`` on the same build, from a checkout of the record commit
``9cc8f4c`` beside the lock, took 50 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 567 s
    PASS  frozen       7 of 7 items passed, 580 s
    PASS  mutants      2 of 2 items passed, 1208 s
    PASS  clocks       10 of 10 items passed, 2954 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars passed with the project's own open item of the view check in ``tb/pending``,
which names no check of the sign-off command. The record (the 16 figures of ``runs/signoff.csv``
against this build) passed. Release 2.0 is commit ``24a5f53``, with its record commit
``9cc8f4c``.

Not run or not met
------------------

* ``make check-views`` fails on eight pessimistic setup arcs of 2.02 to 10.11 ps (section Views).
* Mutants 7, 91, 92 (seed 2) and 109 (default) are neither caught nor proved equivalent.
* The three draws, the survivors' lockstep runs and their equivalence attempts were run outside
  ``make signoff``, on the same RTL, with 4 simulator threads and 2 for synthesis and the
  equivalence checker.
* The baseline and the three steps before this run were built in work trees of their own and are
  recorded here by their figures; their builds are not kept.
* ``make release-1.1``, ``make release-1.2`` and ``make base`` were not run. Their inputs are
  their own commits, which have not changed, and they reached their recorded DEF hashes in runs
  eco-1, route-9 and route-11.
* The DRC deck ran on 52 of the die's 260 windows. The macros have a typical-only timing view.
* ``make sim-ob`` (ordering-buffer sizes 4 to 6) was not run on release 2.0; ``directed`` failed
  at those sizes in run record ob-sizes-2.
