route-17: write preference with random inversion, and the configurations laid out again
========================================================================================

Run route-16's RTL (``4ebe103``) set the write preference on every WRITE to the bank that the
write did not take. A WRITE whose bank ``flip`` fixes, because the entry's other pair already
holds a partial, therefore set the preference back to the bank of that entry's first partial.
Orders that send slice 0 and slice 2 of each beat back to back (``pair_lock``, ``parity``) then
put 28 to 32 of a tile's first pairs into one bank, each slice-1 beat read that bank and wrote
its pair sum back into it, and the tile took about 179 cycles. Commit ``49813be`` lets such a
WRITE, from the eighth WRITE of a run, set the preference to the bank it took when bit 0 of a
16-bit LFSR is 1 (specification, section Bank mapping). A run ends after two cycles without a
decided beat, and its first seven WRITEs keep the plain alternation.

Bench figures
-------------

Four-state simulator, default ``OB_ENTRIES`` of 7, cycles per tile, a beat in every cycle /
three beats in four (``make sim``, ``make orders-bench``, ``make orders-streams``):

=============================================  ===============  ===============
Run                                            ``3f6e8c3``      ``49813be``
=============================================  ===============  ===============
``workload``                                   147.3            147.5
``paced``, random slice order / waves          170.3 / 170.9    170.3 / 170.9
``bank0_first``                                149.1 / 170.8    149.1 / 170.8
``partitions``                                 151.2 / 170.8    151.0 / 170.8
``last_run``                                   159.3 / 170.8    159.5 / 170.5
``slices``                                     159.7 / 170.7    159.7 / 170.7
``pair_lock``                                  179.8 / 179.7    161.7 / 170.6
``parity``                                     178.7 / 178.7    162.1 / 170.9
``crossed``                                    160.8 / 170.6    161.6 / 170.6
``skew``, lags 0201, service 0213              168.5 / 170.7    **174.5** / 170.7
``skew`` at 90% offered                        142.3            **173.6**
``skew``, lags 0102 and 0220, service 2031     168.5, 168.5     **174.5, 174.5**
``instep`` / ``instep_lock``                   128.0 / 128.0    160.0 / 128.0
``latency``                                    13               13
=============================================  ===============  ===============

Every run of ``psb_tb``, ``make lockstep`` (with the list of gated registers generated again)
and the arrival-order bench passes at ``49813be``, and ``pair_lock`` and ``parity`` failed
before it. The ``skew`` orders came from the review of the changed rule (design review, rows P2
to P4): at full load every root is deferred, the decision needs 160 slots a tile, and the random
banks make reads and write-backs meet. They miss the limit with more than 0.75 beats per cycle
offered (row ``orders-streams``). With ``OB_ENTRIES`` of 4, one-off runs of seeds 1 to 3 gave
170.4 to 171.0 at three in four for ``pair_lock``, ``parity``, ``crossed``, ``partitions`` and
``bank0_first``. The order computed from the bank choices (``make orders-bank-aware``) takes
182.7 to 183.5.

Three rules were tried on copies of the RTL before this one:

* The preference from the LFSR on every WRITE, as the trial that found the fault suggested:
  ``directed`` failed six chain-from-buffer cases (``root of slot 3 beat 24 took 13 cycles from
  the buffer head, partner 2 cycles ahead``), whose 14 cycles depend on the banks that a short
  burst of first partials takes.
* The inversion on every WRITE of a run from its fourth WRITE: ``directed`` failed one case
  (``took 15 cycles, chained from the second buffered beat``); from the fifth to the eighth it
  passed.
* The inversion on every WRITE of a run from its eighth: ``partitions`` at three in four gave
  171.1 on one seed of ten (170.4 to 171.1). Inverting only after fixed-bank WRITEs gave 170.3 to
  171.0 over 70 runs (seven orders, ten seeds), and was kept.

The pipeline model now lets a free first partial take either bank in any cycle, which covers
this rule and any other (murphi/README.rst).

The layouts
-----------

Setup and hold in ps at SS and FF with the router's extraction:

=============  ==============  ==============
Stage          ``psb``         ``psb_ram128``
=============  ==============  ==============
placement      -142.1 / -6.1   -102.6 / -6.4
tree           +12.0 / +2.7    +1.0 / +6.2
global route   +2.1 / +8.8     +1.5 / +7.5
routed         +1.1 / +8.0     +2.3 / +6.8
ECO            +0.1 / +7.8     +1.1 / +8.9
=============  ==============  ==============

Global routing was 2,778 tracks short in ``psb`` and 829 in ``psb_ram128``. Three flow changes
came with these layouts:

* ``psb_ram128``'s first layout at ``49813be`` missed the route gate by far (-278.6 ps setup,
  -119.3 ps hold, 9,733 tracks short). Its skid registers lay a mean 65.7 um from their data
  pins (3.1 in ``psb``), so each skid gate clocked registers along the whole edge, and the gates
  took their clock high in the tree (the enable path from ``xbar_in_valid`` missed by 52.7 ps at
  the tree stage). The skid band is now cut into four sections halfway between the pins of
  neighbouring gate groups (``skid_sections``, ``afc5e9e``), and the registers lie 3.7 um from
  their pins.
* With the stock buffer list the tree builder took BUFx4 for most leaves, 5 to 11 registers
  each: 1,266 buffers in ``psb`` with a mean register arrival of 429.1 ps at SS, over release
  1.3's 413.1 ps, and in ``psb_ram128`` a layout whose ordering-buffer registers were clocked
  up to 160 ps after the credit registers once routed (-32.4 ps at global route). Without BUFx4
  the trees have 954 and 732 buffers and means of 359.1 and 332.0 ps (``b0e1eb8``). Explicit
  clustering limits of 40 and 64 sinks gave 1,001 and 937 buffers with 70 to 76 ps of skew, and
  gates held at ICGx8DC 974 buffers with a mean of 443 ps; none was kept.
* Leakage recovery tries a cell in the next slower flavour from 25 ps of setup slack and keeps
  it above 15 ps (40 and 30 before, ``bcaa5e3``). It took 9,044 SLVT cells of ``psb`` to LVT and
  7,758 LVT cells to RVT, and idle leakage fell from 0.0915 to 0.0710 mW.

``psb_compact`` did not reach detailed routing. At 0.6166 starting utilisation global routing
runs short over the north strip above the west channel through the macro row, where the
scoreboard's read logic sits:

=============================================  ==========  ===========  ==========
Layout at ``49813be``                          Overflow    Setup (ps)   Hold (ps)
=============================================  ==========  ===========  ==========
stock flow                                     4,286       -83.7        -19.7
routability-driven placement                   5,685       -67.3        not read
tree without BUFx4                             2,666       -74.1        -77.8
=============================================  ==========  ===========  ==========

A partial placement blockage of 55% over the crowded area put the strip's tap cells under it
(``DPL-0033`` at the tree stage) and left placement at -424 ps, so it was taken out again
(``3665847``). The first of these layouts copied ``psb``'s synthesis while another make was
writing it; the two later ones used a settled netlist. Row ``compact-layout``.

Area, power and clock
---------------------

The project's measurements on the routed netlists at TT, from the sign-off runs below:

==================================  ==========================  ============================
Figure                              ``psb`` (route-17p)         ``psb_ram128`` (route-17)
==================================  ==========================  ============================
Power idle / quarter / full (mW)    0.547 / 6.880 / 23.680      0.563 / 7.184 / 24.169
Idle leakage (mW)                   0.0710                      0.0663
Bounds idle / quarter / full (mW)   0.58 / 6.73 / 22.55         0.557 / 6.69 / 22.32
Cell area (um2)                     9,097                       9,048 (bound 8,735)
SLVT / LVT share                    4.53% / 14.64%              4.65% / 13.46%
Hold buffers                        2,521                       3,390 (bound 2,651)
Register mean SS / FF (ps)          359.1 / 190.7               332.0 / 175.5
Port registers, furthest (ps)       19.6 SS, 18.2 FF            26.1 SS, 23.3 FF
Register spread at SS (ps)          67.5                        63.7
Flops behind clock gates            99.74%                      99.74%
==================================  ==========================  ============================

Full-load power rose by about 1 mW against run route-16p's layout of the earlier RTL (22.720
mW), and 0.55 mW of that is clock power (3.92 against 3.37 mW): route-16p's tree had 641
buffers. The RTL's switching did not move: the workload run's toggles on both RTLs differ by
0.2%, and no gate enable's duty by more than 0.7 points. A ``psb`` layout at ``49813be`` with
the stock buffer list and the new recovery drew 23.775 mW at full load and 0.600 mW at idle.

Sign-off runs
-------------

Runs route-17p (``psb``) and route-17 (``psb_ram128``) are ``make signoff THREADS=4
SIGNOFF_OPTIONS='--record -j 2'`` on clean checkouts of ``72fb105`` side by side, each with
``build`` a link to an empty folder, on 15 cores; both started at 23:48. Their final DEFs equal
the work tree's byte for byte (``psb`` ``bf516299...``, ``psb_ram128`` ``3ec647b7...``).
``.ci/run`` with an empty ``HOME`` on a clean clone of ``86cbd35`` gave 7 passed, 0 failed in
16 minutes, beside the two runs.

``make signoff`` steps that ended::

    psb:        release-1.3, final-views, lockstep, clock-report, check-abutment,
                check-floorplan, orders-bench passed; check-views FAILED 00:10:31,
                measurements FAILED 00:18:43
    psb_ram128: release-2.0-db, final-views, psb-views, lockstep, clock-report,
                check-abutment, check-floorplan, orders-bench, side-by-side, equiv-psb,
                check-abstract-psb passed; check-views FAILED 00:19:35,
                measurements FAILED 00:27:51

``measurements`` failed on the power bounds (``psb``: ``FAIL test=workload draws 23.6798 mW,
above 22.55 mW``, ``FAIL test=quarter draws 6.8803 mW, above 6.73 mW``; ``psb_ram128``:
``FAIL test=idle draws 0.5627 mW, above 0.557 mW``, ``FAIL test=workload draws 24.1685 mW,
above 22.32 mW``, ``FAIL test=quarter draws 7.1837 mW, above 6.69 mW``), and ``check-views``
on four setup arcs of ``xbar_in_valid`` in each (rows ``psb-power``, ``ram128-power`` and
``check-views``). The reset check, scan flush, toggle count, cell report and hold-buffer count
passed in both.

Sign-off command, checks that had ended (excerpt)::

    psb:        PASS frozen 7 of 7, lvs 7 of 7, electrical 13 of 13, slack 36 of 36,
                ir 2 of 2, bench 15 of 15, routing 6 of 6, coverage 3 of 3, drc 3 of 3,
                gatesim 24 of 24, mutants 2 of 2 (8360 s), and the other checks before them
    psb_ram128: PASS frozen 7 of 7, lvs 7 of 7, electrical 13 of 13, slack 36 of 36,
                ir 2 of 2, bench 15 of 15, routing 6 of 6, coverage 3 of 3, drc 3 of 3,
                gatesim 24 of 24, mutants 2 of 2 (8277 s), and the other checks before them

``psb_ram128``'s electrical check passes with the port buffer of ``bcast_in_valid`` that the
ECO stage adds (``25ec377``). Sign-off timing from the slack check's reports:

==================================  ==========================  ============================
Figure                              ``psb`` (route-17p)         ``psb_ram128`` (route-17)
==================================  ==========================  ============================
Setup, func SS / shift SS (ps)      +4.5 / +6,481.9             +7.1 / +6,395.5
Setup, func FF (ps)                 +168.5                      +171.2
Hold, FF / SS (ps)                  +10.5 / +25.8               +8.7 / +21.6
IR drop VDD / VSS                   1.98% / 2.06%               1.82% / 1.77%
==================================  ==========================  ============================

Sign-off command, ``psb``, after the timing audit (excerpt)::

    PASS  exceptions   3 of 3 items passed, 11565 s
    PASS  clocks       10 of 10 items passed, 11567 s
    PASS  constrained  19 of 19 items passed, 11567 s
    PASS  sdc          20 of 20 items passed, 11570 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS psb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its clock check gave a clock slew of 51.3 ps at TT and port registers within 20.1 ps of the
mean at SS, and ``--record`` wrote ``psb``'s rows of ``runs/signoff.csv``. ``make signoff`` for
``psb`` therefore fails only on ``measurements`` and ``check-views``; its path-class table had
not ended when this record was written. ``psb_ram128``'s sign-off command ended the same way, ``SIGNOFF PASS psb_ram128: 29 passed``,
its timing audit after 12,319 s, with a clock slew of 49.6 ps and port registers within 26.9 ps
of the mean at SS; its rows of ``runs/signoff.csv`` come from this run too.

Not run, or failed for a reason outside the design
--------------------------------------------------

* ``psb_compact`` has no sign-off run: its layout does not reach detailed routing (row
  ``compact-layout``).
* ``make cross-release``, ``make equiv-release``, ``make check-unchanged`` and ``make
  throughput-trials`` compare with release 1.3 or apply at ``d644b87`` only, and were not run.
* Mutant survivors, not answered with new tests: ``psb`` 6, 10, 13 and 19 of the default draw
  and 107 of the control draw, ``psb_ram128`` 9, 13, 19 and 107. Survivor 107 inverts the select
  of ``beat_bank_free`` between the second buffered beat and the skid, which changes only whether
  the preference is inverted, and no output.
* The layout pictures of ``doc/images`` for ``psb`` and ``psb_ram128`` come from these runs'
  final DEFs (the work tree's, equal byte for byte).
