lockstep-trial: a trial change that meets the lockstep register rule
=====================================================================

Release 1.2.1 fails the lockstep check's register rule (run record route-10, section Lockstep and
idle rule): with the activity gate shut, fifteen payload registers of the controller keep their
value, where the copy whose gate is held open loads them from the stale skid head or from the
records behind it. The specification's rule for the gate (section Activity gate) is that it may
shut only in cycles in which no register behind it would change. Meeting it needs an RTL change,
which release 1.2.1 does not make, since its RTL is frozen. This run tried one such change on a
copy of the RTL in the build folder, to show what a later release would need.

The change
----------

``runs/lockstep-trial.patch`` changes ``psb_ctrl`` only. The controller's payload registers (the
landed beat's entry and slices, the records' entry, pair, bank and tile, the late records, the bank
commands' write flags, sum selects and addresses, and the adder's operand selects and arrival tag)
load only while ``payload_load`` is set::

    assign payload_load = busy || decided || skid_moves;

``busy`` is the controller's term of the activity gate's enable, ``decided`` is a decision in this
cycle and ``skid_moves`` a beat landing in the ordering buffer. In every other cycle these
registers hold, so they hold in both copies of the lockstep top. Their valid bits, the gate's
enable and every other register are unchanged. ``a_from_bank0`` and ``bank_use_sum`` sit in the
same blocks and load under the same condition; they did not differ in release 1.2.1.

Run
---

``make lockstep-trial`` on commit ``5375dcc`` applies the patch to a copy of ``rtl/`` in
``build/psb/lockstep-trial``, runs ``make lockstep`` on the copy (the twelve bench runs, each
beside a second copy whose gate is held open), and synthesises the copy as ``make synth`` does. It
took 2 minutes. ``make lockstep`` on the unchanged RTL was run beside it for the first column.

======================  ============================  ======================  ====================
Bench run               Cycles with the gate shut     Register differences    Register differences
                        (compared)                    (release 1.2.1)         (trial)
======================  ============================  ======================  ====================
``workload``            22                            8                       0
``paced``               23                            10                      0
``idle``                3,023                         6,044                   0
``quarter``             898                           4,754                   0
``latency``             2,630                         1,931                   0
``two_slice``           30                            14                      0
``errors``              1,606                         5,279                   0
``stall``               70                            8                       0
``reset``               585                           1,222                   0
``bcast``               96                            8                       0
``directed``            8,657                         13,355                  0
``fp_edge``             29                            8                       0
======================  ============================  ======================  ====================

With the trial every run passes the whole lockstep check (``lockstep: all runs passed``): every
output agrees in every cycle, every register behind the gate agrees in every cycle in which it is
shut, the idle rule holds, and no assertion fails. The bench passes in each run. The gate opens in
the same cycles as with the unchanged RTL in every run (in ``idle``, 5 of 3,028 cycles, none
after the internal reset), since its enable is not changed. The first difference of the unchanged
RTL in ``idle``::

    lockstep error: u_ctrl.landed_entry differs in cycle 7 with the activity gate shut (dut / gate open): 00 / xx

Synthesis of the trial gives 46,616 cells and 12,369.4 um2, against 46,664 cells and 12,341.1
um2 for the unchanged RTL (``make synth BUILD=build/psb/synth-base`` on the same commit): 0.23%
more area, the same 10,927 flip-flops and 75 clock gates. The synthesis tool implements the new
enables as hold paths in logic and adds no clock gate.

Through the flow
----------------

The trial was then given to the flow unchanged, in its own build folder, with 8 threads::

    make final views THREADS=8 RTL_LIST=build/psb/lockstep-trial/files.f BUILD=build/psb/lockstep-trial/psb

Floorplan, placement and the clock tree ran (utilisation 59.9% after the tree, against 59.0% in
release 1.2's build), and the route stage stopped at its own check after global routing, as it
does when the global routes miss setup: 65 endpoints at -29.5 ps at worst, against +9.35 ps for
release 1.2 at the same stage. The worst paths run from ``xbar_in_valid`` to the enables of the
skid entries' clock gates in ``u_ingress``, which the trial does not change. The data reach the
enable at almost the same time in both builds (1,108.4 ps in the trial, 1,110.3 ps in release
1.2): the port reference register's clock, from which the port's budget counts, arrives 43 ps
earlier in the trial (483.1 against 526.0 ps), and the path from the port is 41 ps longer (155.4
against 114.3 ps). The capture side differs more. The skid gates' clock arrives at 241.5 ps in the trial against 327.8 ps in
release 1.2, so 242 ps before the reference register's instead of 198 ps, and the smaller gate
that the trial's repair left there (ICGx2 against ICGx6p67DC, 77.5 against 123.1 ps of setup)
makes up only part of it::

    trial:       483.05  clock network delay (propagated)     (launch, port reference)
                 241.46  clock network delay (propagated)     (capture, u_ingress.entries[0].groups[3].gate.gate)
                 -29.50  slack (VIOLATED)
    release 1.2: 526.03  clock network delay (propagated)
                 327.76  clock network delay (propagated)     (u_ingress.entries[0].groups[0].gate.gate)
                   9.35  slack (MET)

So the trial's netlist needs the clock-tree and port-budget closure that release 1.2's layout got
before its timing, power and idle power can be known. That is layout work for a release that
takes the change; it was not done here.

Not run
-------

The trial was not routed, so its timing, power, idle power and the sign-off checks are not known;
nor were the sign-off command's bench and mutant checks, the Verilator bench or an equivalence run
against the RTL made on it. The release's RTL and layout are unchanged.
