route-18: write preference by pair balance, and the configurations laid out again
==================================================================================

The write preference of commit ``49813be`` (run record route-17) inverted a fixed-bank WRITE's
setting at random from the eighth WRITE of any run. Skewed partition streams in beat order, at
a beat in every cycle, then took 174.5 cycles per tile (``make orders-streams``, design review
row P2). At full load every root is deferred and each round of four beats holds one pair add of
each pair; with the first pairs in random banks the two pair adds of a round fall into one
bank in half of the rounds. The plain alternation of release 2.2, which puts every first pair
of such a stream into one bank and each pair into its own bank, gave 168.5.

Two rules followed:

* ``8a6cda4`` kept the plain alternation until the pair adds since the block last went quiet
  leaned 24 to one bank. The skewed streams took 168.5 from quiet, but the review of the rule
  (design review, rows P7 to P10) showed that after one tile of ``pair_lock`` or any other
  traffic that set the lean they ran at 175.0, that second partials in groups of 16 to 25 beats
  never set it (171.1 to 177.4), and that bursts cleared it. The lean was measured on the
  banks, which the rule itself chose, so under random banks it could not tell the streams from
  the orders that need them.
* ``143f801`` measures the balance of the pair adds between pair 0 and pair 1 instead, which
  does not depend on the banks. A step back towards zero counts two, so alternating pairs bring
  the balance to zero whatever came before; a balance of 8 holds the inversion for 127 pair
  adds, and nothing clears it while the block is quiet.

Bench figures
-------------

Cycles per tile, a beat in every cycle / three beats in four, ``OB_ENTRIES`` of 7 unless named
(``make sim``, ``make orders-bench``, ``make orders-streams``, ``make orders-mix``):

=================================================  ===============  ===============  ===============
Run                                                ``49813be``      ``8a6cda4``      ``143f801``
=================================================  ===============  ===============  ===============
``workload``, ``paced``                            147.5 / 170.9    147.4 / 170.9    148.4 / 170.9
``pair_lock``                                      161.7 / 170.6    161.3 / 170.8    161.3 / 170.8
``parity``                                         162.1 / 170.9    162.0 / 170.7    162.0 / 170.7
``skew`` 0201 / 0213                               174.5 / 170.7    168.5 / 170.7    168.5 / 170.7
``skew`` 0201 / 0213 at 90%                        173.6            142.3            142.3
``instep``                                         160.0 / 170.7    128.0 / 170.7    128.0 / 170.7
``pair_lock`` one tile, then ``skew``              175.0 / 175.0    175.0 / 175.0    168.5 / 169.0
``pair_group`` 20 / 25                             161.6 / 170.7    168.2 / 171.4    161.9 / 170.6
``pair_group`` 23 / 16, ``OB_ENTRIES`` 4           163.1 / 170.7    177.0 / 172.5    163.2 / 170.7
``pair_lock`` in bursts of 96 and 32 idle cycles   170.4            171.7            170.4
=================================================  ===============  ===============  ===============

In the ``pair_group`` rows the two figures are for different group sizes. At ``143f801`` every run of ``psb_tb``, ``make lockstep`` (both configurations, with
the gated-register list generated again), the arrival-order bench, the stream orders, the
mixed-order bench, ``make orders-bank-aware`` (182.7 to 183.5) and the 396 cases of the
review's bench keeps up, apart from runs that offer less than 0.75 beats per cycle or trip the
queue rule at 90% offered while keeping up. One-off runs with ``OB_ENTRIES`` of 4 and 7 and on
``psb_ram128`` (152 runs, seeds 1 to 4) all pass.

Layouts at ``8a6cda4``
----------------------

``make signoff`` for ``psb`` and ``psb_ram128`` at ``e5a7ec0`` (RTL of ``8a6cda4``) stopped at
the flow's gate before detailed routing, and both runs were stopped:

* ``psb`` (run route-18a): setup -20.26 ps on the global routes, 0.26 ps past the gate of -20.
  The worst path runs from ``xbar_in_valid`` to the enable of a skid group's clock gate. The
  tree had 1,130 buffers and nine levels, with a register mean of 411.1 ps at SS at the tree
  stage, against 954 buffers, eight levels and 359.4 ps at ``49813be``, for three more
  registers. The same layout routed past a gate of -30 came out at -2.0 ps, and -2.2 ps after
  the repair round.
* ``psb_ram128`` (run route-18b): hold -92.7 ps on the global routes. Its port registers stood
  up to 39.5 ps from the register mean at the tree stage, and hold repair ran out of room for
  buffers by the skid band (``No room was found in the rows for more hold cells``, 2,413 hold
  buffers, hold -77.6 ps at the tree stage). The tree stage sizes a buffer after the activity
  gate to bring the registers behind it to the port registers, but the tree builder copies that
  gate for ``psb_ram128`` (six copies), and the buffer went after the original alone: no size
  moved the port registers by more than 2.4 ps.

The fixes: the delay buffer now goes after every gate that shares the activity gate's enable
(``58d43ba``), which on the same placement put the port registers 28.9 ps from the mean and
hold at +9.8 ps at the tree stage; and the gate before detailed routing moved to -30 ps of setup
(``11dbc42``, ``4fb4a0f``).

Probes of the tree stage alone on the two placements (``psb`` at ``49813be`` and ``8a6cda4``)
showed how far the tree builder's result moves with small changes: a distance between buffers
of 120 um gave 646 buffers and a register mean of 371.4 ps on one placement and 974 buffers and
422.7 ps on the other, and clusters of 32 sinks within 50 um gave 712 and 939 buffers. Neither
was kept.

Layouts at ``143f801``
----------------------

============================  ================  ================  ================
Figure                        ``psb``, no gate  ``psb``, gate     ``psb_ram128``
                              copies            copies
============================  ================  ================  ================
Tree buffers, levels          631, 7            759, 7            999, 9
Activity delay buffer         BUFx8             none              none
Register mean at SS, tree     389.4 ps          343.5 ps          375.5 ps
Port registers from the mean  23.3 ps           20.1 ps           19.8 ps
Setup, global routes          -22.7 ps          -3.9 ps           +1.4 ps
Setup / hold, routed          -14.4 / +6.3 ps   +11.2 / +10.6 ps  -4.9 / +9.7 ps
Setup / hold, repair round    not run           +7.9 / +10.8 ps   +4.2 / +7.4 ps
Global-route overflow         n/a               6,139             688
============================  ================  ================  ================

``psb`` without copies of the clock gates needed a delay buffer after the activity gate to
bring its port registers to the register mean, and the deeper tree cost the port paths into
the skid's clock gates their margin. With copies, as ``psb_ram128`` already had, the tree kept
seven levels and needed no delay buffer, so ``psb`` now copies gates too (``b6aa5cb``).
Detailed routing left no violations in either kept layout.

Power
-----

The project's measurements on the routed netlists at TT (``make signoff``'s measurements step):

==================================  ==========================  ============================
Figure                              ``psb`` (route-18p)         ``psb_ram128`` (route-18)
==================================  ==========================  ============================
Power idle / quarter / full (mW)    0.709 / 7.473 / 24.462      0.644 / 7.577 / 25.012
Bounds idle / quarter / full (mW)   0.58 / 6.73 / 22.55         0.557 / 6.69 / 22.32
Clock power idle / full (mW)        0.602 / 4.541               0.541 / 4.928
Cell area (um2)                     9,192                       9,184 (bound 8,735)
SLVT / LVT share                    4.00% / 16.80%              3.93% / 14.27%
Hold buffers                        2,122                       3,365 (bound 2,651)
Register mean SS / FF (ps)          338.9 / 180.4               385.5 / 200.7 (bound 372.5 / 198.7)
Port registers, furthest (ps)       25.2 SS, 17.2 FF            21.7 SS, 15.5 FF
==================================  ==========================  ============================

``psb``'s idle power rose from 0.547 mW in run route-17p to 0.709 mW. The idle breakdown puts
0.423 mW on the 35 buffers of the ungated trunk, against 0.282 mW on 21, because the trunk now
reaches 50 copies of the port gates where it reached 18. The copies were what closed the
layout's timing (previous section). Two tree stages were tried on route-18p's placement with
the gates on the ungated trunk kept from copying: with the activity gate kept as well, the tree
took eleven levels and a register mean of 480.2 ps; with the activity gate free, 824 buffers,
port registers 31.9 ps from the mean and -37.4 ps of setup at the tree stage. Neither was
routed. Rows ``psb-power``, ``ram128-power``, ``ram128-insertion``.

psb_compact
-----------

``psb_compact`` is not laid out. Its flow at ``4fb4a0f`` (run route-18c) stopped at global route
with -61.7 ps of setup, on paths from the ordering buffer's tags to the controller's records
and in the adder lanes. With copies of the clock gates, which closed ``psb``, the tree had 645
buffers and a register mean of 366.3 ps at SS, and global route still missed by -60.3 ps. At the RTL of ``8a6cda4`` the global-route overflow was traced to the
north strip's horizontal tracks: about 1,900 nets lie in the strip and cross its middle,
among them 730 from scoreboard flops, 513 from the logic of the scoreboard and the root search
and 255 inputs of the broadcast bus's low half, with M4 and M6 at 56% and 54% against 31% and
34% on M5 and M7. Trials there:

=========================================================  =========================  ==============
Trial at ``8a6cda4``                                       Overflow (tracks)          Setup (ps)
=========================================================  =========================  ==============
stock flow, global route and repair                        3,960, 4,561 after repair  -8.2
broadcast low half moved to the south strip                1,943, 3,018               -99.0
low half in two bands at the south strip's ends            551, 749                   -74.8
the same with a tree-stage setup margin of 30 ps           828, 1,713                 -62.2
=========================================================  =========================  ==============

The stock layout met the flow's gate but was not routed, since detailed routing starts only
without overflow; at ``143f801`` the same flow misses the gate. The clock tree slowed by 20 to
48 ps between the tree estimate and the global routes, most in the north strip. Row
``compact-layout``.

Sign-off runs
-------------

Runs route-18p (``psb``) and route-18 (``psb_ram128``) are ``make signoff
SIGNOFF_OPTIONS='--record -j 2'`` on clean checkouts of ``4fb4a0f`` side by side, each with
``build`` a link to an empty folder, on 15 cores; both started at 05:08. ``psb``'s final DEF
equals the work tree's layout of the same flow byte for byte. ``.ci/run`` with an empty
``HOME`` on a clean clone of ``9be2f5a`` gave 7 passed, 0 failed, beside the two runs.

Sign-off command, last lines::

    psb:        PASS slack 36 of 36, electrical 13 of 13, ir 2 of 2, routing 6 of 6,
                drc 3 of 3, lvs 7 of 7, frozen 7 of 7, gatesim 24 of 24, mutants 2 of 2,
                clocks 10 of 10 (12068 s), sdc 20 of 20
                SIGNOFF PASS psb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    psb_ram128: PASS slack 36 of 36, electrical 13 of 13, ir 2 of 2, routing 6 of 6,
                drc 3 of 3, lvs 7 of 7, frozen 7 of 7, gatesim 24 of 24, mutants 2 of 2,
                clocks 10 of 10 (11761 s), sdc 20 of 20
                SIGNOFF PASS psb_ram128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================  ============================
Figure                              ``psb`` (route-18p)         ``psb_ram128`` (route-18)
==================================  ==========================  ============================
Setup, func SS / FF (ps)            +9.8 / +181.7               +7.4 / +178.5
Setup, shift SS (ps)                +6,493.6                    +6,455.6
Hold, FF / SS (ps)                  +10.1 / +21.3               +9.7 / +17.0
IR drop VDD / VSS                   2.21% / 1.99%               2.52% / 1.93%
Clock slew at TT, port skew at SS   49.3 ps, 28.2 ps            49.5 ps, 25.1 ps
Mutants, all / control              26 of 30, 19 of 20          27 of 30, 19 of 20
Power check, block / macros (mW)    74.1 / 50.1                 62.1 / 37.2
==================================  ==========================  ============================

``make signoff`` failed in both on ``measurements`` (``FAIL test=idle draws 0.7092 mW, above
0.58 mW``, ``FAIL test=workload draws 24.4615 mW, above 22.55 mW``, ``FAIL test=quarter draws
7.4728 mW, above 6.73 mW`` for ``psb``; 0.6438, 25.0117 and 7.5772 mW for ``psb_ram128``) and
``check-views`` (four and six arcs). Every other step passed, the path-class tables among them:
register-to-register hold meets its margin of 6 ps in both modes at SS and FF, and the
limiting class is the controller's register-to-register setup at +9.8 ps in ``psb`` and
register-to-register hold at FF at +9.7 ps in ``psb_ram128``. The reset check, scan flush,
toggle count, cell report and hold-buffer count passed in both.

Not run, or failed for a reason outside the design
--------------------------------------------------

* ``psb_compact`` has no sign-off run: its layout does not reach detailed routing.
* ``make cross-release``, ``make equiv-release``, ``make check-unchanged`` and ``make
  throughput-trials`` compare with release 1.3 or apply at ``d644b87`` only, and were not run.
* Mutant survivors 6, 10, 13 and 19 of ``psb`` (9, 13 and 19 of ``psb_ram128``) fail the
  lockstep check (``make lockstep-survivors`` at ``143f801``: 8 of 12 survivor copies caught);
  107 of the control draw is not answered.
