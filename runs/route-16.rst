route-16: bank chosen per entry, and the configurations laid out again
=======================================================================

Release 2.2 placed pair *p* of beat *j* in bank *p* XOR *j*\ [0]. Tiles sent in the locked
bench's waves, which complete the pairs of one bank first, then made 96 accesses of bank 0 in
their first 64 beats and none of bank 1, and the ``paced`` run took 189.0 cycles per tile
against the limit of 171. The three trials of run record throughput-trials all kept that
mapping. Commit ``4ebe103`` chooses the bank per entry instead: a scoreboard bit ``flip`` per
entry puts pair *p* in bank *p* XOR ``flip``; while the other pair is EMPTY a first partial
takes the bank that the write-preference register names (or the other, if that one is taken
in slot *d* + 2), and a pair add writes its sum into the entry's other word (specification,
section Bank mapping). The locked bench package of ``50f37a4`` accepts a word of either pair
in either bank.

Bench figures
-------------

Four-state simulator, default ``OB_ENTRIES`` of 7, cycles per tile (``make sim``, ``make
orders-bench``); the sign-off command's bench check gave the same ``workload``, ``paced`` and
``latency`` figures in Verilator:

======================================  ===============  ============
Run                                     ``d644b87``      ``4ebe103``
======================================  ===============  ============
``workload``                            150.9            147.3
``paced``, random slice order           170.7            170.3
``paced``, waves (printed figure)       189.0            170.9
``bank0_first``                         174.1            149.1
``bank0_first +offered=75``             174.2            170.8
``partitions``                          171.2            151.2
``partitions +offered=75``              172.2            170.8
``last_run``                            162.0            159.3
``last_run +offered=75``                170.5            170.8
``slices``                              162.0            159.7
``slices +offered=75``                  170.7            170.7
``latency``                             13               13
======================================  ===============  ============

The last four orders were added with the change. They pass on the old RTL too, so only the
first four orders and the waves fail before the change. ``paced`` and ``workload`` at 4, 5 and
6 ordering-buffer entries gave 170.6 to 170.8 and 147.7 to 148.0, and every order at three
beats in four cycles 170.6 to 170.9. Every bench run, ``make lockstep`` (with the list of
gated registers generated again), ``make scan-bench`` and the sign-off command's lock, design,
bench, coverage and mutant checks passed for ``psb`` and ``psb_ram128`` (``make test``).

Two further changes were tried and taken back:

* A write preference that only the WRITEs that choose their bank set (the review's row B3).
  ``workload`` gave 148.8 and ``paced`` 170.9, and ``directed`` failed: its chain-from-buffer
  cases count on a write-back holding the skid beat and saw ``root of slot 3 beat 17 took 13
  cycles from the buffer head, partner 1 cycles ahead`` where 14 are expected.
* The slot checks of the pair's own bank selected by ``flip`` last (``a24c443``, the same
  function). The placed design's setup TNS went from -10,043 to -3,655 ps, but ``psb`` then
  missed the global-route gate by 40.5 ps, routed to -12.1 ps of setup at sign-off (worst
  ``xbar_in_valid`` to a skid gate, 6 endpoints), and ``psb_compact`` stopped at the gate with
  -29.9 ps of setup and -23.2 ps of hold. ``bd725db`` restores ``4ebe103``'s beat check.

Area and utilisation
--------------------

Synthesis gives 7,164.1 um2 of standard cells against 6,916.0 um2 at ``d644b87`` (49,482
cells against 47,381): 264 more flops, the write and three read ports of the new scoreboard
bit, the write-back bank in the records and the preference. The outlines stay, so the
starting utilisation at the floorplan moves above the specification's targets (rows
``psb-utilisation``, ``psb_ram128-utilisation`` and ``psb_compact-utilisation``, which the
floorplan check now reports as open; without the rows it fails, ``FAIL utilisation at the
floorplan 0.5429, target 0.53 within 0.01``):

=================  ==============  ==========  =====================
Configuration      Before          Now         Target
=================  ==============  ==========  =====================
``psb``            0.5324          0.5429      0.53 within 0.01
``psb_ram128``     not rebuilt     0.5408      0.53 within 0.01
``psb_compact``    0.6030          0.6149      0.60 within 0.01
=================  ==============  ==========  =====================

The layout stages
-----------------

Setup and hold in ps at SS and FF with the router's extraction, or failing endpoints:

=============  ==============  ==============  ===============
Stage          ``psb``         ``psb_ram128``  ``psb_compact``
=============  ==============  ==============  ===============
placement      -84.7 / -6.1    -55.8 / -6.4    +7.6 / -6.1
tree, before   531 failing     398 failing     190 failing
global route   0.0 / +10.4     +8.8 / +9.0     -72.0 / -68.7
routed         +6.2 / +6.5     +8.3 / +3.0     not reached
ECO            +2.8 / +7.1     +9.5 / +9.2     not reached
=============  ==============  ==============  ===============

Global-route overflow was 3,665 tracks in ``psb`` (1,228 in release 2.0) and 531 in
``psb_ram128`` (176 in run route-14). Leakage recovery took 5,968 of 5,984 SLVT cells of
``psb`` to LVT and 5,638 of 7,198 LVT cells to RVT, against 3,816 and 4,483 in run route-12.
The tree stage of ``psb`` failed 531 endpoints before repair, worst ``rst_n`` to
``err_code`` (-128.9 ps) and the scoreboard to ``grant_to_adder`` (-127.5 ps), against 349
(worst -68.1 ps) in run route-12; its repair closed every one.

``psb_compact`` closed the tree stage (+6.6 ps, hold +5.9 ps), but after global routing with
1,412 tracks of overflow its repair left 434 endpoints failing, the ingress read pointer to the
ordering buffer's landing select at -72.0 ps and ``xbar_in_data`` into the skid at -68.7 ps of
hold, and the flow stopped at its gate before detailed routing (``Error: route.tcl, 67 global
routes miss timing (setup -71.97 ps, hold -68.66 ps)``). The derivative is therefore not laid
out at this RTL (row ``compact-layout``). This was one run to global route in the work tree,
with 6 threads; no change to its floorplan was tried.

Sign-off runs
-------------

Runs route-16p (``psb``) and route-16 (``psb_ram128``) are ``make signoff
SIGNOFF_OPTIONS='--record -j 2'`` on clean checkouts of ``658a03e`` side by side, beside the
project's lock, each with ``build`` a link to an empty folder, on 15 cores. Both started at
17:55. Each final DEF equals the one that the work tree's flow gave for the same RTL with other
thread counts (``psb`` ``d3c5e8ae...``, ``psb_ram128`` ``cce930c0...``), and synthesis and
placement gave the same netlist and DEF at 4, 5 and 8 threads.

``make signoff`` steps, ``psb``::

    make signoff: release-1.3 passed 18:11:08
    make signoff: final-views passed 18:13:30
    make signoff: lockstep passed 18:15:08
    make signoff: clock-report passed 18:15:28
    make signoff: check-abutment passed 18:15:30
    make signoff: check-floorplan passed 18:15:35
    make signoff: orders-bench passed 18:15:48
    make signoff: check-views FAILED 18:20:33
    make signoff: measurements FAILED 18:30:34
    make signoff: signoff-command FAILED 21:13:44
    make signoff: path-class-table started 21:13:44

``make signoff`` steps, ``psb_ram128``::

    make signoff: release-2.0-db passed 18:11:10
    make signoff: final-views passed 18:14:16
    make signoff: psb-views passed 18:23:11
    make signoff: lockstep passed 18:24:43
    make signoff: clock-report passed 18:25:04
    make signoff: check-abutment passed 18:25:07
    make signoff: check-floorplan passed 18:25:12
    make signoff: orders-bench passed 18:25:27
    make signoff: side-by-side passed 18:26:02
    make signoff: equiv-psb passed 18:27:17
    make signoff: check-abstract-psb passed 18:27:18
    make signoff: check-views FAILED 18:31:43
    make signoff: measurements FAILED 18:41:02
    make signoff: signoff-command FAILED 21:05

``check-floorplan`` passed with the utilisation row open (``OPEN  utilisation at the floorplan
0.5429, target 0.53 within 0.01, listed under psb-utilisation``). ``measurements`` failed on the
power bounds (``psb``: ``FAIL test=idle draws 0.6130 mW, above 0.58 mW``, ``FAIL test=idle leaks
0.0915 mW, above 0.09 mW``, ``FAIL test=workload draws 22.7198 mW, above 22.55 mW``;
``psb_ram128``: ``FAIL test=workload draws 23.0150 mW, above 22.32 mW``, ``FAIL test=quarter
draws 6.7539 mW, above 6.69 mW``), and ``check-views`` on seven and six setup arcs (rows
``psb-power``, ``ram128-power`` and ``check-views``).

==================================  ==========================  ============================
Figure                              ``psb`` (route-16p)         ``psb_ram128`` (route-16)
==================================  ==========================  ============================
Setup, func SS / shift SS (ps)      +8.1 / +6,497.1             +14.6 / +6,426.1
Hold, FF / SS (ps)                  +8.3 / +14.9                +9.1 / +16.3
IR drop VDD / VSS                   1.98% / 1.86%               1.97% / 1.90%
Register mean SS / FF (ps)          384.9 / 208.7               364.9 / 192.6
Port registers, furthest (ps)       24.7 SS, 23.8 FF            32.9 SS, 23.6 FF
Power idle / quarter / full (mW)    0.613 / 6.660 / 22.720      0.544 / 6.754 / 23.015
Cell area (um2), placed cells       8,999, 60,739               8,898, 59,833
Hold buffers                        2,994                       3,619
SLVT / LVT share                    7.19% / 13.03%              4.46% / 12.55%
==================================  ==========================  ============================

Sign-off command, ``psb`` (excerpt)::

    PASS  frozen       7 of 7 items passed, 515 s
    PASS  slack        36 of 36 items passed, 3423 s
    PASS  ir           2 of 2 items passed, 4202 s
    PASS  drc          3 of 3 items passed, 7840 s
    PASS  mutants      2 of 2 items passed, 8804 s
    ERROR clocks       0 of 1 items passed, 10786 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL psb (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

Sign-off command, ``psb_ram128`` (excerpt)::

    PASS  frozen       7 of 7 items passed, 511 s
    FAIL  electrical   12 of 13 items passed, 3168 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: bcast_in_valid
    PASS  slack        36 of 36 items passed, 3174 s
    PASS  mutants      2 of 2 items passed, 9092 s
    PASS  clocks       10 of 10 items passed, 9702 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL psb_ram128 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The electrical check of ``psb_ram128`` failed on ``fail port_buffers: 1 ports meet logic with no
buffer or pad between: bcast_in_valid``. Placement had held that net because it met only an
inverter besides two broadcast clock gates, and the ECO stage buffered only ports that meet a
register. ``25ec377`` gives such a port its buffer in the ECO stage. On a copy of route-16's
database the stage buffered ``bcast_in_valid`` alone (``eco: 1 input ports meet a register or
clock gate with no buffer: bcast_in_valid``), and ``signoff run --only electrical,slack`` on the
result gave ``PASS electrical 13 of 13`` and ``PASS slack 36 of 36`` (setup +6.2 ps, hold
+6.2 ps); on route-16p's database it left ``psb``'s final DEF unchanged. No ``make signoff`` run
was made with it.


Not run, or failed for a reason outside the design
--------------------------------------------------

* ``make signoff`` no longer runs ``cross-release``, ``equiv-release`` and ``check-unchanged``:
  they hold the design to release 1.3's outputs cycle by cycle and to the released layouts,
  which the per-entry bank choice changes. They pass at ``d644b87``.
* ``make throughput-trials`` applies its patches to the RTL of ``d644b87`` only.
* A first pair of sign-off runs on ``a24c443`` was stopped once ``psb`` failed its route gate.
* ``psb_compact`` has no sign-off run at this RTL, since its layout did not reach detailed
  routing.
* ``psb``'s timing audit (clocks, sdc, constrained, exceptions) ran past its time-out with two
  sign-off runs side by side, and was not run again. The path-class tables of both runs had not
  ended when this record was written, so register-to-register hold is not given.
* ``--record`` wrote ``psb_ram128``'s rows of ``runs/signoff.csv``; ``psb``'s rows are still run
  route-12's. Mutant survivors: ``psb`` 6, 10, 13 and 19 of the default draw, ``psb_ram128`` 9,
  13, 19 and 111, each in an activity-gate busy term, a row-write enable or a payload-load
  condition; no new test answers them yet.
* ``.ci/run`` with an empty ``HOME`` on a clean clone of ``658a03e``: 7 passed, 0 failed, in
  19 minutes with ``CI_JOBS=4`` beside the two sign-off builds. Later commits change the ECO
  stage, the pending rows and documents.
* The layout pictures of ``doc/images`` come from these two runs' final DEFs.
