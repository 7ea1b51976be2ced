route-10: release 1.2.1, views, sign-off steps and checks of the activity gate
==============================================================================

Run route-10 is ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit
``b8a0ef7``, with ``build`` a link to an empty folder, on 15 cores shared with other work. It took
57 minutes. The two builds ran side by side and the steps after them four at a time::

    make signoff: final-views started 15:37:49
    make signoff: release-1.2 started 15:37:49
    make signoff: release-1.2 passed 15:46:50
    make signoff: final-views passed 15:47:16
    make signoff: lockstep FAILED 15:48:56
    make signoff: equiv-release passed 15:50:57
    make signoff: clock-report passed 15:51:26
    make signoff: check-unchanged passed 15:51:27
    make signoff: check-abutment passed 15:51:28
    make signoff: check-views FAILED 15:55:15
    make signoff: measurements passed 16:06:02
    make signoff: signoff-command passed 16:28:00
    make signoff: path-class-table passed 16:34:44
    make signoff: failed: check-views lockstep (logs in build/signoff-steps)

The sign-off command gave **SIGNOFF OPEN**: every check that it ran passed but the frozen check,
which stops on a start equal to the final layout and stands in ``signoff/pending`` as a tool row::

    OPEN  frozen       0 of 1 items passed, 33 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  equiv        6 of 6 items passed, 344 s
    PASS  slack        36 of 36 items passed, 666 s
    PASS  lvs          7 of 7 items passed, 772 s
    PASS  routing      6 of 6 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1263 s
    PASS  mutants      2 of 2 items passed, 1288 s
    PASS  ir           2 of 2 items passed, 1395 s
    PASS  clocks       10 of 10 items passed, 2423 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN psb (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

The clean checkout lay outside the project's folder, so the lock was not compared in this run
(``N/A lock``, with no lock beside the checkout). Every figure is
release 1.2's: setup +13.1 ps at SS (``xbar_in_valid`` into a skid gate's enable), hold +3.1 ps at
SS and +4.2 ps at FF, shift setup +6,434 ps, port registers within 24.2 ps of the register mean at
SS, IR drop 1.96% (VDD) and 2.13% (VSS), 0 router violations, opens and shorts, LVS clean, and
the same power, cells and scan figures from the project's measurements (idle 0.509 mW, full
load 19.78 mW, quarter load 5.99 mW). ``--record`` wrote the same 14 figures as run route-9, so
``runs/signoff.csv`` did not change. The layout picture is that of run route-9, whose DEF this is.

Timing models against the routed timing
---------------------------------------

``make check-views`` on release 1.2's views (run route-9's build, and again on its rebuild by
``make release-1.2``) passes the abstract, the netlist and both SDCs, and fails five arcs of the
timing models, all setup and all pessimistic::

    FAIL xbar_in_valid setup rise                     -11.43    -12.51   +1.08  u_ingress.entries[1].groups[1].gate.gate/ENA
    FAIL xbar_in_valid setup fall                     -30.87    -31.42   +0.55  u_ingress.entries[0].groups[2].gate.gate/ENA
    FAIL epi_out_ready setup rise                      63.15     59.38   +3.77  u_egress.out_data[83]$_DFFE_PP_/D
    FAIL epi_out_ready setup fall                      56.69     54.77   +1.92  u_egress.out_data[83]$_DFFE_PP_/D
    timing model slow: 97 passed, 4 failed
    FAIL epi_out_ready setup fall                      27.02     25.95   +1.07  u_egress.out_data[235]$_DFFE_PP_/D
    timing model fast: 100 passed, 1 failed

The worst arc, ``epi_out_ready`` setup rise at SS, was taken apart. The check's routed side
is the sign-off timer (OpenROAD's) on the final DEF and the hand-off SPEF, with the kept
functional constraints, zero slew at every input and at ``clk``, and a propagated clock. Its
path ends at a register setup check of ``u_egress.out_data[83]`` (an SDFHx1, library setup
31.38 ps), whose clock passes the activity gate and the egress port gate, with no common-path
pessimism on a path from a port::

       0.767   26.803   72.878  377.275 ^ _058070_/Y (AO332x1_ASAP7_75t_R)
              26.804    0.072  377.347 ^ u_egress.out_data[83]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                               377.347   data arrival time
              33.430    0.216 1292.350 ^ u_egress.out_data[83]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                        0.000 1292.350   clock reconvergence pessimism
                      -31.382 1260.968   library setup time

    377.347 - 349.350 + 31.382 = 59.379 ps

The model's side is its table at its first index point, which is zero related-pin
(``clk``) and zero constrained-pin slew: 63.15 ps. The same comparison was then made with
each condition of the two sides made alike in turn:

.. list-table:: Worst arc, ``epi_out_ready`` setup rise at SS (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Condition
     - Model
     - Timer
     - Difference
   * - As the views are made (sign-off timer on the SPEF)
     - 63.15
     - 59.38
     - 3.77
   * - The router's own timer on the same DEF, SPEF and constraints
     - 63.15
     - 59.43
     - 3.72
   * - Both with the router's joint-input timing on (the default)
     - 68.60
     - 65.14
     - 3.46
   * - Model from the hand-off SPEF instead of its own extraction
     - 63.15
     - 59.43
     - 3.72
   * - Both without the on-chip variation derates
     - 26.79
     - 23.07
     - 3.72
   * - Index point 40 ps / 40 ps (clock / data slew)
     - 65.13
     - 61.55
     - 3.58
   * - Index point 160 ps / 160 ps
     - 73.34
     - 69.76
     - 3.58
   * - Model written under the router's timing aims (tables only, no stacking)
     - 63.15
     -
     -

None of these removes the difference, and it hardly changes with the slews, so it is neither
a table lookup between index points nor the parasitics, the derates or the joint-input
setting. The capture clock is not the cause either: the same egress port registers are the
endpoints of ``scan_in[0]``, whose arcs agree to 0.09 ps. The check types agree (a library
setup arc of the flop here, and of the ICG at the skid gates' enables for ``xbar_in_valid``),
and both sides have no common-path pessimism on a port path. The path is the one place where
the port reaches one gate by two inputs on one net and a third by another branch (``A1``
and ``B1`` of the AO332 on ``net6702``, and ``C1``); the joint-input setting moves both
sides by the same 5.4 ps there. What remains lies in how the router's model writer times the
port's paths, against its own timer, and no setting of the writer was found that removes it.
The constraints that the models are written from are not the cause either. The model session
reads the functional SDC without its driving cells; written again without the clock uncertainty,
without the output load, or with the port budgets counted from the clock edge instead of a
reference register, the model changes only in its minimum period (937.65 ps against 909.65 ps
without the 28 ps of uncertainty), and the five arcs keep their values. Without the case analysis
on ``scan_en`` the model's two ``epi_out_ready`` setup arcs stay at 63.15 and 56.69 ps, and the
timer's at 59.43 and 54.79 ps. With a false path from
``epi_out_ready`` to each of its 287 other endpoints, so that only ``u_egress.out_data[83]``
remains, the writer still gives 63.15 ps against the timer's 59.43 ps in the same session, so
the difference lies on that one register's path. With a false path to all 288 endpoints the timer
finds no path at all, while the writer still writes the same two setup arcs: the writer does not
read the false paths, and so times the port's paths with a search of its own. The functional SDC
holds no false path or multicycle path, so this does not change the models of this design::

    model (psb_slow.lib, epi_out_ready setup_rising, first index point)    63.15 ps
    timer, same session, endpoint u_egress.out_data[83]$_DFFE_PP_/D:
      timer rise 59.430 u_egress.out_data[83]$_DFFE_PP_/D arr 377.389 clk 349.311 lib 31.352
    false path to every endpoint: model 63.15 ps; timer: no path

OpenROAD's model writer was tried as a stand-in on the same DEF and SPEF. It leaves the
derates out of the check arcs (23.02 ps, the timer's figure without derates), writes scalar
tables, and writes an ``area`` line without a semicolon, which the view check rejects, so it
cannot replace the router's.

The models therefore stay as written, the five arcs are listed with their size in
``signoff/pending`` and in the integration notes (section Port timing), and the check keeps
its tolerance of 0.5 ps or 1%. The check fails on an optimistic model, on a wrong arc and on a
cut file (copies of ``psb_slow.lib`` against the routed table of the same run)::

    xbar_in_data[0] setup rise lowered by 5 ps:
    FAIL xbar_in_data[0] setup rise                  -204.63   -199.73   -4.90  u_ingress.entries[0].stored[0]$_DFF_P_/D
    epi_out_ready's setup arc related to rst_n:
    FAIL slow: line 19368: an arc related to rst_n
    the file cut in half:
    FAIL slow: the file ends inside a group or attribute

A first copy lowered by 2 ps passed, as it should: 1% of 199.7 ps is 2.0 ps. The cut file
made the check stop with a Python traceback (exit 1) before this release; it now fails with a
message.

Release 1.2 rebuilt, and the layout unchanged
---------------------------------------------

``make release-1.2`` extracts commit ``4217261`` with ``git archive`` into
``build/release-1.2`` and builds it to its final layout with 8 threads, as run route-9 did.
The first build of the target (17 minutes) gave run route-9's DEF byte for byte, and its
SHA-256 is now in the Makefile, where the target fails on any other::

    1a67422d9546b88eca67bb67eca781f31895fa7767c99a058e2b4bd1ca79ecdc  build/release-1.2/build/psb/final/psb.def
    1a67422d9546b88eca67bb67eca781f31895fa7767c99a058e2b4bd1ca79ecdc  (run route-9's build)/psb/final/psb.def

The flow of this release is release 1.2's (no flow, constraint or RTL file differs from
``4217261``; ``tools/tools.mk`` gained the release equivalence, which reruns the tree stage
and gives the same result). ``make check-unchanged`` compares the final DEF with that SHA-256.

The sign-off configuration starts its frozen check from that DEF and keeps the netlist,
placement, base layers, clock tree, pins, pin order, ports, outline and every layer from V0 to
Pad. The sign-off command stops the check when the final layout equals its start::

    OPEN  frozen       0 of 1 items passed, 31 s
            error run: frozen.start is the final layout itself [open: tool: ...]

which is the case that this release must meet, so the check stands in ``signoff/pending`` with
a reason that starts with ``tool:``, and ``make check-unchanged`` stands in for it. A check of
the same DEF against release 1.1's pins, pin order, ports, outline and M8, V8 and M9 was not
repeated: release 1.2 passed it in runs route-9 and route-9r (frozen 7 of 7), and its layout is
unchanged.

That reading was wrong. The sign-off command's frozen check is meant for a fix or an ECO and
compares a changed layout with its start (its help on logic checks, section frozen). Release
1.2.1 changed no layout, so its frozen table asked the check to compare a layout with itself,
and the ``tool:`` reason of the row ``psb:frozen`` was untrue: the fault lay in the table, not in
the command. The DEF hash of ``make check-unchanged`` showed the layout unchanged, and was the
right check for this release. The verdicts below are left as recorded. Release 1.3, which lays
the block out again, takes the row out of ``signoff/pending`` and keeps release 1.2's pins, pin
order, ports, outline and mesh in its frozen table (run record route-11).

The open items are in ``signoff/pending`` again. ``tb/pending`` held the lock's row ``*`` in
run route-9 and the narrowed row of the view check in run route-9r; it is removed.

Every step of make signoff
--------------------------

``make signoff`` builds release 1.2 and the design side by side, then runs the sign-off command,
the measurements, the view checks, the lockstep, the release equivalence, the clock report,
``check-unchanged``, ``check-abutment`` and, after the sign-off command, the path-class table,
four at a time, each into ``build/signoff-steps/STEP.log``. A step runs whether or not another
has failed, and the last line names the failed steps. On release 1.2's views, with the
builds left out::

    $ make signoff SIGNOFF_BUILDS= SIGNOFF_STEPS="check-views check-abutment" VIEWS_DIR=(route-9's views) ...
    make signoff: check-views started 12:45:26
    make signoff: check-abutment started 12:45:26
    make signoff: check-abutment passed 12:45:27
    make signoff: check-views FAILED 12:53:22
    make signoff: failed: check-views (logs in build/signoff-steps)

A first clean run on commit ``cb3aa33`` built the design's views but not its GDS, because the
design's build step was ``views`` alone, and the sign-off command then failed its DRC and LVS
checks with ``error run: files.gds: there is no file build/psb/final/psb.gds`` (SIGNOFF FAIL, 25
checks passed). Commit ``b8a0ef7`` makes the step ``final-views`` (``make final views`` in one
make), and run route-10 is the clean run on that commit.

Lockstep and idle rule
----------------------

``make lockstep`` ran the twelve bench runs in the four-state simulator with the lockstep top,
``copy`` beside ``dut`` with its ``active`` forced high (1 minute 40 seconds in this run). The
generated list of what lies behind the activity gate, made afresh and compared with the committed
one::

    behind activity_gate: 228 registers (7029 bits), 34 arrays (1032 elements), 48 clock gates
    outside: 32 registers (1587 bits), 0 arrays, 26 clock gates, 8 macros

Every run's bench passed, the two copies agreed at every output port in every cycle, and the
checks on ``dut``'s clock-gate enables and on the states that the specification rules out held,
the adder's among them (added in ``f6a7125``). Every run failed the register check, on the
controller's payload registers that the specification names (section Activity gate): with the
gate shut, ``dut`` keeps them while ``copy`` loads them from the stale skid head or from the
records behind it::

    workload FAIL
      lockstep error: u_ctrl.landed_entry differs in cycle 7 with the activity gate shut (dut / gate open): 00 / xx
      lockstep error: u_ctrl.landed_present differs in cycle 7 with the activity gate shut (dut / gate open): 0 / x
      BENCH PASS
    directed FAIL
      lockstep error: u_ctrl.late_beat differs in cycle 409 with the activity gate shut (dut / gate open): 2008 / 0108
      lockstep directed: registers behind the activity gate compared in 8657 cycles, 13355 differences
      lockstep directed: check registers, 12 failures
    lockstep: failed: workload paced idle quarter latency two_slice errors stall reset bcast directed fp_edge

Fifteen registers differ over the twelve runs: ``landed_entry``, ``landed_present``,
``record_entry``, ``record_tile``, ``record_pair``, ``record_bank``, ``late_beat``, ``late_tile``,
``bank0_address``, ``bank1_address``, ``bank_write``, ``arrive_tag``, ``a_from_sum``,
``b_from_bank1`` and ``b_from_ob``, all in ``u_ctrl``. No other register or array behind the gate
differs in any cycle in which the gate is shut. The rule that the specification gives the gate,
that it shuts only in cycles in which no register behind it would change, is therefore not kept by
the RTL of release 1.2: keeping it needs the controller to load these registers only when their
valid is set, or the gate's enable to include their loads, which is an RTL change that release
1.2.1 does not make. The item stands in ``signoff/pending`` (row ``lockstep``), and ``make
signoff`` names the step as failed.

The idle rule held in every run. The gate shut within the specification's N = 12 cycles after the
later of the last port transfer and the last internal decision, at most 11 cycles after, and stayed
shut while the ports were quiet. The ``idle`` run had the gate open in 5 of its 3028 cycles, all
before the internal reset ended::

    lockstep idle: activity gate open in 5 of 3028 cycles, 0 of them after the internal reset ended
    lockstep idle: gate open at most 0 cycles after the later of the last port transfer and the last decision (N = 12), 0 after the last port transfer
    lockstep latency: gate open at most 11 cycles after the later of the last port transfer and the last decision (N = 12), 12 after the last port transfer

The faults that the lockstep top was seen to fail on, each on a copy of ``rtl/`` in a build folder
(an enable term dropped, the idle limit lowered to 11, and others), are tabled in the bench's
README, section Lockstep.

Equivalence with release 1.1
----------------------------

``make equiv-release`` (2 minutes 1 second) split the claim into four proofs, all decided::

    registers: 1289 before, 1290 after, added: u_ctrl.rows_written, removed:
    gate: Verdict: EQUIVALENT (exit 0): ... mode settled, ... assuming inputs held at constants: scan_en=0 ...
    release-1.1: Verdict: EQUIVALENT (exit 0): ... mode replace ... the run starts from a reset, 2 ticks of clk: rst_n=0 ...
    release-1.2: Verdict: EQUIVALENT (exit 0): ... mode replace ... the run starts from a reset, 2 ticks of clk: rst_n=0 ...
    paired: Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...

The gate's cell with its enable held at 1 is a wire (gate); release 1.1's RTL equals its own
netlist (release-1.1), release 1.2's RTL with the activity gate held open equals its own netlist
(release-1.2), and the two netlists are equal register by register (paired). Release 1.2's RTL
with the gate held open is therefore equal to release 1.1's RTL, from reset. The one register
that release 1.2 adds, ``u_ctrl.rows_written``, feeds only the gate's enable, and synthesis removes
it from the gate-open netlist, which is byte for byte the netlist of release 1.1. That the gate may be shut where release 1.2 shuts it is the lockstep
check's part, and it is not met (section Lockstep and idle rule): every port agrees in every cycle
of the twelve runs, but fifteen payload registers do not.

Mutant draws
------------

The sign-off command's own draw ran in this run's sign-off (below); the draws with ``--seed 2`` and
``--seed 3`` were run with ``signoff run signoff/psb.toml --only mutants --seed N`` on the same
commit, each into its own folder (730 s and 711 s):

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control (bar 70%)
     - Survivors
   * - Default
     - 26 of 30
     - 19 of 20
     - 6, 10, 13, 19, 108
   * - Seed 2
     - 29 of 30
     - 16 of 20
     - 7, 90, 91, 92, 103
   * - Seed 3
     - 28 of 30
     - 18 of 20
     - 9, 11, 103, 109

The survivors are those of run route-9's draws: the bench's new cases catch none of them, since
none changes a port in any run (the bench's README, section Activity gate terms). Each was then put alone into a copy of ``rtl/`` in a build
folder and run through ``make lockstep`` (``LOCKSTEP_RTL`` naming the copy), and its failures were
compared with those of the unchanged RTL, which fails the register check alone. These runs were
made on commit ``cb3aa33``, before the adder check was added to the lockstep top. Mutants
6 and 9 act on ``u_bank1.busy`` only; the copies set ``busy`` in both banks, which feed only the
bank term of ``active``, so the gate sees the same. Mutant 90 is the same change as 13 and was run
once.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Lockstep beyond the unchanged RTL
   * - 6 (default), 9 (seed 3)
     - bank busy held at 1
     - idle rule and the check that an SRAM access never holds the gate open alone, in all 12 runs
   * - 10 (default)
     - ordering-buffer term inverted in ``active``
     - idle rule in all 12 runs
   * - 13 (default), 90 (seed 2)
     - ``a1_valid || a2_valid`` inverted in the adder's busy
     - idle rule in all 12 runs
   * - 11 (seed 3)
     - ``a2_valid`` inverted in the adder's busy
     - idle rule in all 12 runs
   * - 19 (default)
     - ``clearing_next[6]`` held at 1 in ``row_write``
     - idle rule in 10 runs (not ``idle`` and ``reset``)
   * - 109 (seed 3)
     - late-valid term held at 1 in the controller's busy
     - idle rule in all 12 runs
   * - 103 (seed 3)
     - ``first_pass`` held at 1
     - idle rule in 10 runs; the design's assertion ``one_adder_issue`` in 11 runs
   * - 103 (seed 2)
     - ``a3_valid`` reset to 1
     - none: the gate is open one more cycle after the internal reset (6 of 3028 in ``idle``), within N
   * - 91 (seed 2)
     - adder term left out of ``active``
     - none
   * - 92 (seed 2)
     - bank term left out of ``active``
     - none
   * - 108 (default)
     - bit 3 of the drain timer's decrement held at 0
     - none
   * - 7 (seed 2)
     - bit 21 of ``b`` read as 0 in lane 5's infinity test
     - not run: no register behind the gate or port can differ (see below)

So nine of the draws' mutants, eight of the thirteen distinct survivors (13 and 90 being one), are
caught by the lockstep target's idle rule, which the unchanged RTL meets; this record first said
nine distinct survivors. Run record lockstep-survivors repeats these runs from committed files.
The sign-off command's mutant check runs only the bench, which does not read inside the design,
so its figures stay as above. Mutants 91 and 92 drop a term that the
specification shows is never the only one set (section Activity gate), and the lockstep
assertions that the SRAM and adder terms never stand alone held in every run of the unchanged RTL;
103 of seed 2 keeps the gate open for one cycle after each reset, which the idle rule allows.

Mutants 7 and 108 were also given to the equivalence checker, each as its mutated RTL's netlist
(synthesised as ``make equiv-release`` synthesises, registers kept) against the unchanged RTL, from
reset, with a budget of 1,800 s, and neither was decided::

    mutant 7:   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1687 s; no-proof no relation between the registers was found ...
    mutant 108: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1607 s; no-proof no relation between the registers was found ...

The same run on fault 24 of the bench's README (bit 21 left out of lane 5's NaN test, a real
fault) also ended undecided at 1,711 s, so the setting cannot tell the two apart. Register by
register, mutant 7 differs from the RTL at ``u_adder.u_lane5.stage1_infinite`` and fault 24 at
``u_adder.u_lane5.stage1_nan`` (both NOT-EQUIVALENT in strict pairing, as they must be, since
each changes what a register loads). Mutant 7 sets the infinity flag of a NaN operand whose only
set fraction bit is bit 21; its NaN flag is set as well, and a NaN flag gives the canonical NaN
whatever the infinity flags are, so it changes no sum. Mutant 108 clears bit 3 of a decrement
that never has it set, since the timer counts down from 8. Both stay listed with this reasoning,
which no decided run supports.

Release run route-10r
---------------------

``signoff run signoff/psb.toml --release`` on the same build, from a checkout of the record commit
``0df96e0`` with the lock beside it, took 46 minutes. Every check passed but the frozen check, which
the release bars do not let stand open::

    PASS  lock         2 of 2 items passed, 0 s
    ERROR frozen       0 of 1 items passed, 32 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  slack        36 of 36 items passed, ...
    PASS  clocks       10 of 10 items passed, 2717 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL psb (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

So release 1.2.1 is not signed off by the release bars: its one failing check is the frozen check
that cannot run on an unchanged layout. The lock and the record (the 16 figures of
``runs/signoff.csv`` against this build) passed. That SIGNOFF FAIL came from release 1.2.1's frozen
table, which compared the layout with itself (section Release 1.2 rebuilt, and the layout
unchanged), not from a fault of the sign-off command.

Not run or not met
------------------

* ``make check-views``: five setup arcs of the timing models are 0.55 to 3.77 ps pessimistic
  against the routed timing, over the tolerance of 0.5 ps or 1% (section Timing models). The
  difference lies in the router's model writer and was not removed. Row ``check-views`` of
  ``signoff/pending``.
* ``make lockstep``: fifteen payload registers of the controller differ with the gate shut, in all
  twelve runs. Meeting the rule needs an RTL change. Row ``lockstep`` of ``signoff/pending``.
* The frozen check against release 1.2 does not run on an unchanged layout (``tool:`` row
  ``psb:frozen``); ``make check-unchanged`` compares the DEFs' SHA-256 instead. With signoff 1.6d
  it stops in the same way, also when its start is another file with the same content. The row's
  ``tool:`` reason was untrue: the check compares a changed layout with its start, and release
  1.2.1's table asked it to compare a layout with itself (section Release 1.2 rebuilt, and the
  layout unchanged).
* The lock was not compared in run route-10, since the checkout had no lock beside it; the
  release run route-10r compared it.
* The release run route-10r fails on the frozen check alone.
* Mutants 7, 91, 92, 108 and 103 of seed 2 are neither caught nor proved equivalent (section Mutant
  draws).
* The draws with seeds 2 and 3, the survivors' lockstep runs and their equivalence runs were run
  outside ``make signoff``, by hand, on commit ``cb3aa33``.
