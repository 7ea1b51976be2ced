route-15: assertions quiet in scan shift, and the three configurations signed off again
========================================================================================

Commit ``713cd73`` changes the RTL for one fault and adds two benches. Every assertion of the RTL
was disabled only by a reset, while scan shift loads every gated register, so a shift with
beats in flight stopped the simulation. Each module that holds assertions (``psb_ctrl``,
``psb_ob``, ``psb_scoreboard``, ``psb_root_search``, ``psb_egress`` and ``psb_ingress``) now
keeps a flag that ``scan_en`` sets and the internal reset clears, and its assertions are
disabled while ``scan_en`` or the flag is high. The flag drives nothing else, so synthesis
drops it: the final DEF of each configuration is its release's, byte for byte (``make
check-unchanged``, now also for ``psb_ram128``). The list of registers behind the activity gate
(``tb/psb_gated_registers.svh``) gains the three flags that sit behind it.

The locked testbench's ``paced`` run now also sends its tiles in waves that complete every pair
of bank 0 first. The new bench ``psb_scan_tb`` shifts for 300 cycles with roots and buffered
beats in flight, resets and checks a full tile; it is an extra bench of each sign-off file. The
new bench ``psb_orders_tb`` sends two more orders that crowd one bank (``make orders-bench``, a
step of ``make signoff``). The throughput these orders reach, and three trial changes of the
RTL, are in run record throughput-trials.

The fault
---------

On the RTL before the change, both runs of ``psb_scan_tb`` failed in ``psb`` and
``psb_ram128``. Two edges after ``scan_en`` rises, the skid has taken the random tag that the
bench drives on ingress while ``xbar_in_valid`` is low, every ordering-buffer entry has taken
the skid's tag, and the two oldest buffered beats name an entry without their partial. The
sign-off command's coverage check stopped on the first of two assertions that fail at the same
edge::

   [45000] %Error: psb_ctrl.sv:787: Assertion failed in psb_scan_tb.dut.u_ctrl.head_state_possible: 'assert' failed.

and the four-state simulator (``make scan-bench``) reported::

   ERROR: rtl/psb_ctrl.sv:788: [ProcAssertFail] concurrent assertion failed
          Time: 44754  Scope: psb_scan_tb.dut.u_ctrl.head2_state_possible
   scan-bench: failed: +seed=1 +seed=2,+reset_gap=12

On ``713cd73`` both runs pass in both configurations (``make scan-bench``: "scan-bench: all
runs passed"; the sign-off command's coverage check below).

Runs
----

Each run is ``make signoff SIGNOFF_OPTIONS=--record`` for one configuration on its own clean
checkout of ``713cd73``, beside the project's lock, with ``build`` a link to an empty folder, on
15 cores.

Run route-15 (``psb_ram128``) started at 08:45 and took 127 minutes. It rebuilt release 2.0
into a database, the derivative from synthesis to GDS and views, and ``psb``'s views::

    make signoff: lockstep passed 09:24:15
    make signoff: orders-bench FAILED 09:24:49
    make signoff: side-by-side passed 09:25:46
    make signoff: equiv-psb passed 09:27:18
    make signoff: check-abstract-psb passed 09:27:20
    make signoff: check-unchanged passed 09:27:21
    make signoff: check-views FAILED 09:30:58
    make signoff: measurements FAILED 09:36:57
    make signoff: signoff-command passed 10:40:19
    make signoff: path-class-table passed 10:52:12
    make signoff: failed: measurements check-views orders-bench (logs in build/psb_ram128/signoff-steps)

The sign-off command gave **SIGNOFF OPEN**, with the goal row of ``tb/pending`` as the only
open item (excerpt)::

    PASS  coverage     3 of 3 items passed, 820 s
    PASS  bench        15 of 15 items passed, 843 s
    PASS  frozen       7 of 7 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 2380 s
    PASS  clocks       10 of 10 items passed, 5166 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_max_tile_cycles: 189 (at most 171) [open: ...]
    SIGNOFF OPEN psb_ram128 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The coverage and mutant checks include the two runs of ``psb_scan_tb``. ``check-unchanged``
found route-14's DEF (``35d2ed36db1b33c0...``), so every layout figure is route-14's: setup
+11.5 ps, hold +5.0 ps, cell area 8,634.5 um2, and ``--record`` left the derivative's rows of
``runs/signoff.csv`` unchanged. ``measurements`` failed on the power bounds of row
``ram128-power`` with route-14's figures (``FAIL test=idle draws 0.5788 mW, above 0.557 mW``,
quarter 6.8591 mW, full load 22.7000 mW), ``check-views`` on its five arcs, and
``orders-bench`` on its three runs (174.1, 171.2 and 172.2 cycles per tile).

Run route-15p (``psb``) rebuilt release 1.3 and ``psb``. ``check-unchanged`` found release
2.0's DEF, and lockstep (with the new list of gated registers), cross-release, release
equivalence, clock report, abutment, floorplan check, measurements and the path-class table
passed; ``check-views`` failed on its eight arcs and ``orders-bench`` on its three runs. Its
sign-off command was stopped by the kernel when the machine ran out of memory, with run
route-15 beside it::

    make signoff: failed: signoff-command check-views orders-bench (logs in build/psb/signoff-steps)

Its sign-off command was run again on the same build with ``make signoff-command
SIGNOFF_OPTIONS='--record -j 2'`` from 09:59 to 12:05 and gave **SIGNOFF OPEN** with the goal
row as the only open item, and ``--record`` left ``psb``'s rows of ``runs/signoff.csv``
unchanged (excerpt)::

    PASS  frozen       7 of 7 items passed, 403 s
    PASS  coverage     3 of 3 items passed, 4092 s
    PASS  clocks       10 of 10 items passed, 6892 s
    PASS  mutants      2 of 2 items passed, 7500 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN psb (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Run route-15c (``psb_compact``) rebuilt release 2.0 and ``psb_compact`` with
``SIGNOFF_OPTIONS='--record -j 2'``. ``check-unchanged`` found run route-13's DEF;
``measurements`` failed on the loaded power bounds of row ``compact-power`` (``FAIL
test=workload draws 22.4856 mW, above 22.32 mW``, quarter 6.7433 mW) and ``check-views`` on
its seven arcs.

Its sign-off command gave **SIGNOFF OPEN** at 12:41, with the goal row as the only open item,
and ``--record`` left ``psb_compact``'s rows of ``runs/signoff.csv`` unchanged (excerpt)::

    PASS  frozen       2 of 2 items passed, 370 s
    PASS  coverage     3 of 3 items passed, 3784 s
    PASS  mutants      2 of 2 items passed, 7523 s
    PASS  clocks       10 of 10 items passed, 8670 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN psb_compact (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Its path-class table had not ended when this record was written.

Not run, or failed for a reason outside the design
--------------------------------------------------

* The first runs of route-15p and route-15c, on checkouts of ``0118426`` and ``718621e``, failed
  ``make lockstep`` on the old list of gated registers and were stopped; the list was then
  generated again (``713cd73``).
* With three sign-off runs and CI side by side, the kernel stopped the sign-off commands of
  route-15p and route-15c for lack of memory; route-15c was made again from an empty build beside route-15 with two cores for its sign-off command,
  and route-15p's sign-off command was run again on its own build (above). Two sign-off runs
  with the default core count do not fit in this machine's 47 GB beside anything else.
* The release runs (``--release``) were not made: the goal row is open, and a release run
  allows nothing open.
* ``.ci/run`` with an empty ``HOME`` on a clean clone of ``ec0b616``: 7 passed, 0 failed, in
  740 s, with three sign-off builds running beside it (load 30 to 46).
