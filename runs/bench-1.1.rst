bench-1.1: the canonical NaN 0xFFC00000 in the model and the bench
===================================================================

The specification's canonical quiet NaN changed from 0x7FC00000 to 0xFFC00000, and the adder
lanes give it from commit ``37fea93``. The reference model and its vectors follow in commit
``221a85b``, and the bench in ``031c96a`` and ``efbddac``. The runs below were made on the RTL of
``37fea93``, or on the adder lane of release 1.0 where the text says so, with their outputs in
``build/nanbench``.

Model and vectors
-----------------

The model's canonical NaN is 0xFFC00000. Its tests now hold every NaN result, and every NaN sum
and root in the generated files, to that word, where before they compared with the model's own
constant. ``make check-model`` passed (``10 passed, 0 failed``). The same tests on the model of
release 1.0 gave ``5 passed, 5 failed``, for example::

    FAIL test_hand_cases: ['7f800000 + ff800000 = 7fc00000, expected ffc00000', ...
    FAIL test_vector_nans: 000000007fc000007fc00000

The root vectors gained 36 edge cases. A quiet and a signalling NaN of either sign stand alone at
each slice position, in two beats of either parity, and opposite infinities meet in the second
pass with one of them from overflow and the other from an operand. The random cases that follow
are the same draws as before, 36 fewer.

NaN causes reached
------------------

A copy of the bench in the build folder printed the four partials of every lane of every root,
and a script sorted the NaN lanes by cause. ``fp_edge`` reaches every cause through the vectors.
``directed`` reached most of them through its random partial data, but not the first pass of
pair 1 with -inf + +inf, nor opposite infinities from overflow in the second pass. It now ends
with eight chained meetings whose lanes carry opposite infinities in either pass, for both pairs
and both beat parities, and two two-slice roots with both orders of opposite infinities. The
counts are root lanes of the final bench (``efbddac``). A kind of NaN operand is its slice
position, quiet or signalling, and its sign.

===========================================================  ===========  ===========
Cause of the NaN                                             fp_edge      directed
===========================================================  ===========  ===========
First pass, NaN operand alone, each of 16 kinds              2 to 11      23 to 40
First pass, +inf + -inf and -inf + +inf, pair 0              18, 18       19, 18
First pass, +inf + -inf and -inf + +inf, pair 1              16, 16       13, 8
Second pass, NaN from pair 0, pair 1, both                   64, 54, 12   261, 252, 39
Second pass, +inf + -inf, both infinities from operands      25           15
Second pass, -inf + +inf, both infinities from operands      25           19
Second pass, +inf + -inf, overflow in one pair or both       18           16
Second pass, -inf + +inf, overflow in one pair or both       18           8
Two slices, NaN operand alone, each of 8 kinds               2 to 10      5 to 13
Two slices, +inf + -inf and -inf + +inf                      18, 18       3, 5
===========================================================  ===========  ===========

The root check on egress compares all 256 bits of a root with the bench's own adder, whose NaN is
0xFFC00000, and the pin check compares every pair sum written to a macro in the same way. Before
any traffic each run also checks the bench adder against the model's vectors.

Release 1.0's adder lane
------------------------

``fp_edge`` and ``directed`` were run on release 1.0's adder lane
(``git show 396f85e:rtl/psb_fp32_add.sv`` into ``build/nanbench/rtl-1.0``, with a copy of
``rtl/files.f`` that names it in place of ``rtl/psb_fp32_add.sv``). Both failed, with the same
lines in the four-state simulator and in Verilator on the bench of ``031c96a``, and again in the
four-state simulator on the bench of ``efbddac``::

    fp_edge:  error: macro 1 wrote 7fc000007f800000 at slot 0 beat 19 in cycle 155, which is no
              partial or pair sum of that entry in bank 0 lanes 2 and 3, where the macro was placed
    directed: error: root tile 01 beat 3 data
                got      c4be3d7e c6c88271 01f87a5a 435cd36a 7fc00000 fd2bdf02 fdea1047 3d4b340b
                expected c4be3d7e c6c88271 01f87a5a 435cd36a ffc00000 fd2bdf02 fdea1047 3d4b340b

.. list-table:: First failing case on release 1.0's adder lane
   :header-rows: 1
   :widths: 12 30 30 14 14

   * - Run
     - Slot, beat and lane
     - Operands
     - Expected
     - Got
   * - ``fp_edge``
     - Slot 0, beat 19, lane 3, pair sum s2 + s3 written to macro 1 in cycle 155
     - 7f800000 + ff800000
     - ffc00000
     - 7fc00000
   * - ``directed``
     - Slot 1 (tile 01, two slices), beat 3, lane 3, root on egress
     - 4706a9fb + 7fb1e9c7 (signalling NaN)
     - ffc00000
     - 7fc00000

The check that must be seen to fail is the bench's check of the NaN value of a root on egress,
and it failed in ``directed``. In ``fp_edge`` the pin check failed first, on the NaN pair sums
written back to the banks, and the run stopped after six failures before any NaN root left. A
copy of the bench in the build folder, with the failure limit lifted and each wrong root retired
after its report, ran both runs to the end. In ``fp_edge`` exactly the 292 NaN lanes of the
vectors failed (76 two-slice and 216 four-slice root lanes), each with 7fc00000 for ffc00000, so
every cause in the table above failed. In ``directed`` all eight infinity meetings and both
two-slice infinity roots failed, among others.

Function checks
---------------

``signoff run signoff/psb.toml --only lock,design,bench,coverage,mutants -j 4`` on the bench of
``031c96a`` (``--out build/nanbench/function``) and again on that of ``efbddac``
(``build/nanbench/function2``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  bench        15 of 15 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  mutants      2 of 2 items passed, 458 s
    figures: bench_tile_cycles=150.9 bench_latency_cycles=13

===========================================  ======================  ======================
Check                                        bench ``031c96a``       bench ``efbddac``
===========================================  ======================  ======================
lock, design                                 2 of 2, 14 of 14        2 of 2, 14 of 14
bench runs                                   12 of 12                12 of 12
lines covered                                521 of 521 (100%)       521 of 521 (100%)
branches covered                             216 of 216 (100%)       216 of 216 (100%)
mutants, all                                 30 of 30, 1 equivalent  30 of 30, 1 equivalent
mutants, control                             20 of 20, 1 equivalent  20 of 20, 1 equivalent
``tile_cycles``, workload and paced          150.9, 170.7            150.9, 170.7
``latency_cycles``                           13                      13
bench runs on the RTL, together              2.6 s                   2.6 s
===========================================  ======================  ======================

The bench also passed all twelve runs in the four-state simulator on both versions.

Review draws
------------

``signoff run signoff/psb.toml --only mutants --seed 2`` and ``--seed 3``, each with ``-j 4`` and
its own ``--out``, on both benches. No mutant of these draws was proved equivalent, and one in
each group of seed 2 was set aside by rule and redrawn (mutant 15, a broadcast clock-gate enable,
and 98, ``grant_to_adder`` stuck at 1).

===============  ================================  ================================
Draw             bench ``031c96a``                 bench ``efbddac``
===============  ================================  ================================
seed 2, all      29 of 30, survivor 7              29 of 30, survivor 7
seed 2, control  17 of 20, survivors 90, 99, 106   19 of 20, survivor 99
seed 3, all      29 of 30, survivor 6              30 of 30
seed 3, control  19 of 20, survivor 103            19 of 20, survivor 103
===============  ================================  ================================

Mutants 90 and 106 hold the second-oldest buffered beat (H2) back from a chain when the partner
pair is in the adder, through a reserved buffer entry (90) or through a bank read at age 7 (106).
The root is then written back and found by the search after 19 cycles. Chains decided as H2 did
occur in the runs, but every timed chain of the bench was decided from the skid or the buffer
head. ``directed`` now
places the last partial behind a first partial that write-backs hold in the buffer, so that it
chains as H2 in both ways, and times the root at 14 cycles. Mutant 6 drops entry 254 from the
search above the pointer when it is the only ready entry of its group, which never happened
because beat 31 of slot 7 was always ready as well. The search-order phase now leaves that beat
out. With the bench of ``efbddac``, ``directed`` fails each of the three, run from the draw's
mutated design in the four-state simulator (faults 18 to 20 of the testbench notes, section
Checks seen to fail)::

    error: root of slot 3 beat 30 took 19 cycles, chained from the second buffered beat
    error: root of slot 0 beat 6 took 19 cycles, chained from the second buffered beat
    error: root of slot 1 beat 0 left from the root-ready search after slot 7 beat 29, where the
    rotating order gives slot 7 beat 30

The remaining survivors change nothing that a port can show, as read from the RTL, although the
sign-off command's proof did not settle them. Mutant 7 sets ``b_infinite`` of lane 5 for a NaN
operand b whose only fraction bit is bit 21, where the NaN flag already decides the result.
Mutant 99 sets ``a3_valid`` in reset, so that the result register loads during reset, and
mutant 103 loads the adder operands in every cycle. In both the result register changes only in
cycles in which nothing reads it, and only power and the idle operand toggles could differ.

A second attempt sought checks for mutants 99 and 103 and found none that the bench may make.
Copies of ``rtl/`` with each mutation put in by hand ran ``idle``, ``quarter`` and ``workload``
in Verilator from zero and from random starts, and every run gave ``BENCH PASS``: neither mutant
shows at the ports or the macro pins. A check of the adder's registers would have to reach inside
the design, which the sign-off command's design check refuses (tried on a copy of the repository,
``fail bench/inside: 1 places where the bench reaches inside the design: tb/psb_tb.sv:50
dut.u_adder``, and the same for a ``bind``). A scratch probe inside the design, not kept, counted
the cycles in which a lane pair's operand registers or the adder's ``sum`` changed value after
reset:

========================  ==============  ==============  ==================================
Run, operand / ``sum``    RTL             Mutant 99       Mutant 103, assertions off
========================  ==============  ==============  ==================================
``idle``, random start    0 / 0           0 / 0           1 per pair / 1
``quarter``               480 / 480       480 / 480       953 to 1133 per pair / 954 to 1134
``workload``              2688 / 2688     2688 / 2688     about 4154 to 4264
========================  ==============  ==============  ==================================

Mutant 99 changes no register value at all, since the load in reset stores what the stage
registers already give, and only the result clock gate pulses once more. Mutant 103 trips the
RTL's own assertion ``one_adder_issue`` in ``psb_ctrl`` (``Assertion failed in
psb_tb.dut.u_ctrl.one_adder_issue`` in ``quarter`` on the hand-made copy), but the draw simulates
the design as synthesis reads it, whose mutated netlist holds no assertions, so the draw's run ends
normally. Both stay listed as survivors. The review draws repeated on the final bench gave the
same survivors: 7 and 99 with seed 2, 103 with seed 3.

Not run
-------

The gate-level bench runs (``gatesim``) were not made, and no netlist of release 1.1 was
simulated. The survivors 7, 99 and 103 rest on reading the RTL and the runs above and were not
proved, and the project's operand toggle measurement, which reads a netlist, was not run on a
netlist of mutant 103.
