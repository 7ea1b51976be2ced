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

Not run
-------

The trial was not taken through layout, so its timing, power, idle power and the sign-off checks
are not known; nor were the sign-off command's bench and mutant checks, the Verilator bench or an
equivalence run against the RTL made on it. The release's RTL and layout are unchanged.
