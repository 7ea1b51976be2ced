eco-1: release 1.1, the NaN sign change in metal only on the release 1.0 layout
================================================================================

Run eco-1 is ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit ``57a09c0``,
with ``build`` a link to an empty folder, on 15 cores shared with other work, in 52 minutes. It
rebuilt release 1.0 from commit ``396f85e`` to its routed layout, made the metal-only change on
it, wrote the final views, the clock report, the project's measurements and view checks, ran the
sign-off command with ``--record`` and made the path-class table. Run eco-1r is
``signoff run signoff/psb.toml --release`` on the same build after the record was committed
(``7c8ad53``).

The change gives every NaN result the sign bit (0xFFC00000 for 0x7FC00000), as the
specification's arithmetic section now states. The RTL change is one constant in the adder lane
(``37fea93``). On the layout it is one spare ``NAND2x1`` per lane, and on lane 1 a spare inverter
too (specification, section Spare cells).

Release 1.0 rebuilt
-------------------

``make base`` extracts commit ``396f85e`` with ``git archive`` into ``build/release-1.0`` and runs
its own ``make final`` with 8 threads. Its final DEF matched release 1.0's::

    build/release-1.0/build/psb/final/psb.def: OK
    8ee1cbe07c194e5acf905e106a40f08091c44d287be2829af3effae519f67da6

The GDS carries the date of its writing and was not compared. The same DEF, built earlier in this
session in the working copy, was timed by the sign-off command with release 1.0's own
configuration (``--only timing,placement``): setup +20.532 ps at SS, hold +8.562 ps at FF, cell area
8,392.1 um2, die 24,914 um2, as in run route-8. Its placed cells were not counted on their own;
the DEF is byte for byte route-8's, and the cell count of release 1.1, whose cells the frozen
check finds unchanged, is route-8's 55,414.

The change
----------

``flow/psb/metal_eco.tcl`` finds each lane's ``sum[31]``, ``stage2_nan`` and ``stage2_sign``
registers by name, checks that the two stage-2 registers bring out QN alone, and takes the
nearest free spare ``NAND2x1`` whose cluster tie net stays below V4::

    metal eco: _010840_ uses M5, V4, u_adder.u_lane1.stage2_nan$_DFF_P_ is taken from _023136_
    metal eco: spare_channel_0_3 passed over, its tie net spare_channel_0_low uses M5, M6, V4, V5
    metal eco: spare_channel_3_3 passed over, its tie net spare_channel_3_low uses M5, M6, M7, V4, V5, V6
    metal eco: 8 lanes changed, 37 nets cleared, 173 spare cells left

======  ==========================================  ================  ===============================
Lane    Spare cells                                 Distance (um)     Inputs
======  ==========================================  ================  ===============================
0       ``spare_south_0_3``                         16.6              nan QN, sign QN
1       ``spare_south_0_4``, ``spare_south_0_2``    7.8, 0.6          inverted nan, sign QN
2       ``spare_south_1_3``                         7.7               nan QN, sign QN
3       ``spare_south_1_4``                         21.1              nan QN, sign QN
4       ``spare_south_2_3``                         11.0              nan QN, sign QN
5       ``spare_south_2_4``                         34.5              nan QN, sign QN
6       ``spare_south_3_3``                         12.8              nan QN, sign QN
7       ``spare_south_3_4``                         32.0              nan QN, sign QN
======  ==========================================  ================  ===============================

Each ``sum[31]`` D pin moved from its ``NOR2`` to the new NAND2's net, and the eight ``NOR2``
cells stay in place driving nothing. 37 nets were routed again: eight new sign-bit nets, lane 1's
inverter net, 15 stage-2 QN nets and lane 1's nan inverter net, which each gained a load, four
tie nets, which each lost inputs, and the eight old sign-bit nets, which lost their load and keep
only their driver. The scratch session held the other 56,736 nets as 1,309,901 fixed shapes and
routed the 37 on M2 to M4 in 14 s a round: 515 um of wire (M2 16, M3 208, M4 290 um) and 646
vias (V1 167, V2 180, V3 299), none on V4 or above.

The first round's splice left end-of-line markers on M4 that the router had not reported,
because the held wires are loose rectangles to it. Sign-off's routing check failed on the first
of them in a trial run::

    FAIL  routing      5 of 7 items passed, 718 s
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: _010846_ and _028889_ at 84.901 26.880 um

The stage now checks the spliced layout around each routed net and routes again with a keep-out
at each marker. Eco-1 took four rounds::

    metal eco check: Lef58EolKeepOut on M4 at 84.8890 26.8800
    metal eco check: 3 markers on routed nets
    metal eco check: Lef58EolKeepOut on M4 at 82.5850 26.4000
    metal eco check: 3 markers on routed nets
    metal eco check: Lef58EolKeepOut on M4 at 74.2330 27.4560
    metal eco check: 3 markers on routed nets
    metal eco check: 0 markers on routed nets

An earlier trial, before lane 1 took its inverter, failed the frozen check because rerouting lane
1's nan QN net dropped its via to M5::

    FAIL  frozen       16 of 18 items passed, 385 s
            fail layer/V4: 1 changes: _010840_ (VIA45 gone from 30.684 30.012)

The router's own timing after the change, on the spliced layout: the eight changed paths have
+569 to +686 ps of setup slack at SS and +33.5 to +79.3 ps of hold slack at FF, so no hold
repair and no spare buffer was needed. Its worst slack for the whole design, +6.8 ps setup and
+6.7 ps hold, is the same on release 1.0's DEF read the same way; sign-off reads +20.5 and +8.6.

Sign-off
--------

The record run passed every check that applies, frozen among them::

    PASS  frozen       18 of 18 items passed, 498 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  rtl          6 of 6 items passed, 582 s
    PASS  routing      6 of 6 items passed, 660 s
    PASS  lvs          7 of 7 items passed, 660 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  slack        36 of 36 items passed, 435 s
    PASS  clocks       10 of 10 items passed, 1671 s
    SIGNOFF PASS psb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen against the rebuilt release 1.0 DEF: 0 changes to cells, fill and taps, pins, pin order,
ports, outline and clock tree, and 0 changes on V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and
Pad (``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 37). The change therefore costs the masks of M1 to M4 and V1 to V3 alone.
Equivalence proved the
changed layout against the resynthesised RTL of release 1.1 (10,924 registers), and rtl proved
it against the RTL.

The release run eco-1r applied the release bars, under which nothing may be open, and compared
every recorded figure with ``runs/signoff.csv``, in 30 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Review draws
------------

The sampled checks were run again on the release 1.1 layout with two other seeds, each with its
own folder (``signoff run signoff/psb.toml --only drc --seed N --out build/drc-seedN``), on a build
whose final DEF is eco-1's byte for byte (SHA-256 ``2dd06e2d...``):

==========  =========  =============================  ===================
Draw        Windows    Markers beyond a stock block   Stock markers
==========  =========  =============================  ===================
eco-1       52 of 260  0                              32,473
seed 2      52 of 260  0                              30,709
seed 3      52 of 260  0                              33,253
==========  =========  =============================  ===================

Which windows the three draws share, and whether each changed net lies in one of them, was not
determined. The mutant draws with seeds 2 and 3 are in run record bench-1.1: after the bench
answered survivors 90, 106 and 6, the draws catch 29 of 30 and 19 of 20 (seed 2) and 30 of 30 and
19 of 20 (seed 3). Survivors 7, 99 and 103 remain. From reading the RTL, mutant 7 changes the
infinity flag only where the operand is already a NaN, and mutants 99 and 103 make the adder's
result register load in cycles where nothing reads it, so none of them shows at the ports. That
reasoning is not proved, and they stay listed.

Figures
-------

Sign-off figures from ``runs/signoff.csv`` and the run's reports, and the project's own
measurements in the same run, standard cells alone at TT:

==================================  ==================  ==================  ==========
Figure                              route-8 (1.0)       eco-1 (1.1)         Limit
==================================  ==================  ==================  ==========
setup slack, func, SS               +20.532 ps          +20.512 ps          0
hold slack, FF                      +8.562 ps           +8.555 ps           0
setup slack, func, TT / FF          +144.5 / +220.5 ps  +147.5 / +221.0 ps  0
setup slack, shift, SS              +6,459 ps           +6,460 ps           0
clock latency, SS / FF              379.2 / 201.2 ps    379.2 / 201.2 ps
register spread (clock skew)        46.6 ps             46.6 ps
port registers from the mean        26.5 ps             26.5 ps             30 ps
clock slew, TT                      51.8 ps             51.8 ps             60 ps
IR drop, worst rail                 2.09%               2.09%               3%
DRC beyond stock / router           0 / 0               0 / 0               0
mutants, all / control              100% / 100%         100% / 100%         85% / 70%
synthesised cells (files.synth)     46,530              46,420
placed cells, own count             55,414              55,414
standard-cell area                  8,392.1 um2         8,392.1 um2
die area                            24,914 um2          24,914 um2          goal
wire length (sign-off)              617,736 um          618,156 um
power (workload, TT, sign-off)      67.55 mW            67.56 mW
power, test=workload                19.79 mW            19.80 mW
power, test=idle                    1.78 mW             1.78 mW
idle / workload                     8.99%               8.99%               15%
power, test=quarter                 6.10 mW             6.10 mW
quarter / workload                  30.81%              30.81%              40%
operand toggles, idle / quarter     0 / 114,074         0 / 114,080         0 at idle
flops behind clock gates            94.42%              94.42%              90%
SLVT cells                          1.73%               1.73%               25%
spare logic cells free              182                 173
scan flush, 16 chains               pass                pass
four-state reset check              pass                pass
bench tile cycles / latency         150.9 / 13          150.9 / 13          171 / 14
==================================  ==================  ==================  ==========

The resynthesised netlist of release 1.1 has 110 fewer cells than release 1.0's. It is the
reference for equivalence, not the layout, whose cells are release 1.0's. The view checks passed on the new views: the LEF abstract 42 of 42, each timing model 101
of 101, the netlist and both SDCs 5 of 5, and the broadcast pins in line.

The router's clock report (``make clock-report``) reads 382.8 ps mean register latency at SS and
a 46.5 ps register spread, against 376.7 and 44.2 ps in route-8. The same report on release 1.0's
DEF, read into a database the same way, gives 382.8 and 46.5 ps too, so the difference comes from
reading the layout from DEF for extraction, not from the change.

Worst paths by class
--------------------

``make path-classes`` on the sign-off parasitics of eco-1. Each class is within 0.5 ps of route-8.
The three tightest setup classes lie within 0.2 ps of each other, so the order among them moved:
the controller's register-to-register paths (+23.8 ps, as in route-8) now come first, ahead of
``epi_out_ready`` (+23.9 ps, +23.6 in route-8) and the crossbar inputs to the skid clock gates
(+24.0 ps, +23.7). Hold is limited by the same scan link at +8.6 ps.

.. list-table:: Worst path of each class of path, setup at SS and hold at FF
   :header-rows: 1
   :widths: 16 8 29 8 29 10

   * - Class
     - Setup slack at SS (ps)
     - Worst setup path
     - Hold slack at FF (ps)
     - Worst hold path
     - Logic levels (cells), setup / hold
   * - Crossbar inputs to registers
     - +51.6
     - ``xbar_in_data[223]`` to ``u_ingress.entries[0].stored[223]$_DFF_P_/D``
     - +12.6
     - ``xbar_in_data[3]`` to ``u_ingress.entries[1].stored[3]$_DFF_P_/D``
     - 0 (9) / 0 (2)
   * - Crossbar inputs to clock-gate enables
     - +24.0
     - ``xbar_in_valid`` to ``u_ingress.entries[1].groups[0].gate.gate/ENA``
     - +44.6
     - ``xbar_in_valid`` to ``u_ingress.entries[0].groups[4].gate.gate/ENA``
     - 1 (5) / 1 (3)
   * - ``xbar_in_ready`` output
     - +248.7
     - ``u_ingress.in_ready$_SDFF_PP0_`` to ``xbar_in_ready``
     - +78.5
     - ``u_ingress.in_ready$_SDFF_PP0_`` to ``xbar_in_ready``
     - 0 (2) / 0 (2)
   * - ``epi_out_ready`` input
     - +23.9
     - ``epi_out_ready`` to ``u_egress.out_data[175]$_DFFE_PP_/D``
     - +35.1
     - ``epi_out_ready`` to ``u_egress.out_valid$_SDFF_PP0_/D``
     - 3 (11) / 2 (6)
   * - Egress outputs
     - +284.2
     - ``u_egress.out_tag[7]$_DFFE_PP_`` to ``epi_out_tag[7]``
     - +47.8
     - ``u_egress.out_data[113]$_DFFE_PP_`` to ``epi_out_data[113]``
     - 0 (1) / 0 (1)
   * - Broadcast inputs
     - +62.7
     - ``bcast_in_valid`` to ``u_bcast.high.groups[0].stage1_gate.gate/ENA``
     - +12.0
     - ``bcast_in_data[477]`` to ``u_bcast.high.groups[3].stage1_data[29]$_DFF_P_/D``
     - 0 (3) / 0 (2)
   * - Broadcast outputs
     - +169.2
     - ``u_bcast.high.groups[3].stage2_data[39]$_DFF_P_`` to ``bcast_out_data[487]``
     - +39.6
     - ``u_bcast.high.groups[0].stage2_data[7]$_DFF_P_`` to ``bcast_out_data[263]``
     - 0 (3) / 0 (1)
   * - Error report outputs
     - +190.2
     - ``u_ctrl.err_valid$_SDFF_PP0_`` to ``err_valid``
     - +77.2
     - ``u_ctrl.err_code[1]$_SDFFE_PP0P_`` to ``err_code[1]``
     - 0 (1) / 0 (1)
   * - Controller, register to register
     - +23.8
     - ``u_ctrl.four_slices[6]$_SDFFE_PP1P_`` to ``u_ctrl.u_root_search.candidate_entry[0]$_SDFF_PP0_/D``
     - +14.4
     - ``u_ctrl.late_beat[2]$_DFF_P_`` to ``u_ctrl.late_beat[7]$_DFF_P_/D``
     - 16 (18) / 0 (2)
   * - Clock-gate enables from registers
     - +42.8
     - ``u_ctrl.ob_sum_write[1]$_SDFF_PP0_`` to ``u_ob.entries[1].gate.gate/ENA``
     - +89.5
     - ``u_bcast.low.stage1_valid$_SDFF_PP0_`` to ``u_bcast.low.groups[1].stage2_gate.gate/ENA``
     - 1 (5) / 0 (1)
   * - Macro inputs
     - +489.0
     - ``u_bank0.channel[2].stored_data[24]$_DFF_P_`` to ``u_bank0.u_ram2.macro/wd_in[24]``
     - +13.9
     - ``u_bank1.channel[3].stored_data[18]$_DFF_P_`` to ``u_bank1.u_ram3.macro/wd_in[18]``
     - 0 (1) / 0 (1)
   * - Macro outputs to read registers
     - +537.5
     - ``u_bank0.u_ram3.macro`` to ``u_adder.lane_pair[3].stored_a[1]$_DFF_P_/D``
     - +126.6
     - ``u_bank0.u_ram2.macro`` to ``u_adder.lane_pair[2].stored_a[41]$_DFF_P_/D``
     - 1 (2) / 1 (1)
   * - Adder lanes
     - +24.3
     - ``u_adder.lane_pair[2].stored_a[29]$_DFF_P_`` to ``u_adder.u_lane4.stage1_aligned[15]$_DFF_P_/D``
     - +12.8
     - ``u_adder.u_lane3.stage1_aligned[0]$_DFF_P_`` to ``u_adder.u_lane3.stage2_sum[0]$_DFF_P_/D``
     - 14 (19) / 0 (1)
   * - Scan shift
     - +6580.9
     - ``u_ctrl.u_scoreboard.rows[6].row_present[29][3]$_SDFF_PP0_`` to ``scan_out[7]``
     - +8.6
     - ``u_egress.entries[2].stored_data[63]$_DFF_P_`` to ``u_ctrl.record_tile[11]$_DFF_P_/SI``
     - 1 (4) / 0 (0)
   * - Whole design, func
     - +20.5
     - ``u_ob.entries[3].stored_tag[8]$_DFF_P_`` to ``u_beat_pipe.grant_data[224]$_DFF_P_/D``
     - +8.6
     - ``u_egress.entries[2].stored_data[63]$_DFF_P_`` to ``u_ctrl.record_tile[11]$_DFF_P_/SI``
     - 14 (22) / 0 (0)
   * - Whole design, shift
     - +6459.7
     - ``bcast_in_valid`` to ``u_bcast.high.groups[0].stage1_gate.gate/ENA``
     - +8.6
     - ``u_egress.entries[2].stored_data[63]$_DFF_P_`` to ``u_ctrl.record_tile[11]$_DFF_P_/SI``
     - 0 (3) / 0 (0)

Limiting class, setup at SS: Controller, register to register, setup slack +23.8 ps, 0.0 ps below the next, ``epi_out_ready`` input (setup slack +23.9 ps).

Limiting class, hold at FF: Scan shift, hold slack +8.6 ps, 3.4 ps below the next, Broadcast inputs (hold slack +12.0 ps).

Limiting class, either check: Scan shift, hold slack +8.6 ps, 3.4 ps below the next, Broadcast inputs (hold slack +12.0 ps).

The worst setup path of Whole design, func, +20.5 ps from ``u_ob.entries[3].stored_tag[8]$_DFF_P_`` to ``u_beat_pipe.grant_data[224]$_DFF_P_/D``, lies in no class.

Layout
------

.. image:: ../doc/images/psb_eco_south.png
   :width: 100%

The south strip with the routed nets of the change (``make eco-picture``): the new sign-bit nets
in one colour, the stage-2 and tie nets that were routed again in another, and the reconnected
spare cells in a third, in the four south clusters between the lane pairs.

Checks seen to fail
-------------------

The project's own checks of the change were each seen to fail once:

- ``make base`` with a wrong ``BASE_DEF_SHA256`` on the command line stops after the rebuild::

      build/release-1.0/build/psb/final/psb.def: FAILED
      release 1.0 rebuilt to another DEF than 0000000000000000000000000000000000000000000000000000000000000000

- ``scripts/splice_def.py`` on a router report edited so that one marker names a routed net
  exits 1 with ``1 router markers on routed nets, the first: Corner Spacing srcs: net:_010837_ ...``.
- The check step of the change found the markers of rounds 1 to 3 above, and with three rounds
  allowed, as first written, the stage stopped with ``metal eco: markers left after three rounds``.

Not done
--------

No gate-level simulation of the bench on the release 1.1 netlist beyond the sign-off command's
gatesim check. The DRC windows are sampled, 52 of 260 in each of the three draws.
