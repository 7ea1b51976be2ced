lockstep-survivors: the mutant survivors in the lockstep check, from committed files
====================================================================================

Run route-10 put each survivor of the sign-off command's three mutant draws into a copy of the
RTL and through ``make lockstep`` by hand, on commit ``cb3aa33``, before the lockstep top's check
that the adder term never holds the gate open alone was added. This run makes the same from
committed files: ``scripts/survivor_copies.py`` writes one copy of the RTL for each survivor, from
the change that the draw's report describes, and ``make lockstep-survivors`` runs the lockstep
check on each copy and on the unchanged RTL and prints what each copy fails beyond the unchanged
RTL's failures. It ran on commit ``aab4a95`` in 6 minutes, three copies at a time::

    make lockstep-survivors

Two copies differ from those of run route-10. Mutants 6 and 9 change ``u_bank1.busy`` only, and
mutant 7 lane 5 of the adder only; the copies now make the change in a renamed copy of the module
that only that instance uses, where route-10's copies of 6 and 9 changed both banks and mutant 7
was not run.

The unchanged RTL fails the register check alone, in all twelve runs (run record route-10,
section Lockstep and idle rule). The other checks that the table names are the lockstep top's:
``idle`` (the gate open more than 12 cycles after the last port transfer and the last decision),
``access`` and ``adder`` (an SRAM access, or an operation in the adder, alone holds the gate open,
which the specification rules out), ``setup`` (the gate never shut, so no register was compared),
and the design's assertion ``one_adder_issue``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Survivor (draw)
     - Change
     - Fails beyond the unchanged RTL
   * - 6 (default)
     - ``u_bank1.busy``: ``chip_enable[0] || chip_enable[1] || chip_enable[2]`` stuck at 1
     - access, idle and setup in 12 runs
   * - 9 (seed 3)
     - ``u_bank1.busy``: ``chip_enable[0]`` stuck at 1
     - access, idle and setup in 12 runs
   * - 10 (default)
     - ``u_ctrl.active``: ``u_ob.busy`` inverted
     - idle and setup in 12 runs
   * - 13 (default), 90 (seed 2)
     - ``u_adder.busy``: ``a1_valid || a2_valid`` inverted
     - adder, idle and setup in 12 runs
   * - 11 (seed 3)
     - ``u_adder.busy``: ``a2_valid`` inverted
     - adder, idle and setup in 12 runs
   * - 19 (default)
     - ``u_ctrl.row_write``: ``clearing_next[6]`` stuck at 1
     - idle in 10 runs (not ``idle`` and ``reset``)
   * - 103 (seed 2)
     - ``u_adder.a3_valid``: reset value inverted
     - adder in 12 runs
   * - 103 (seed 3)
     - ``u_ctrl.first_pass``: ``record_add[2]`` stuck at 1
     - assertion ``one_adder_issue`` in 11 runs, idle in 10 runs
   * - 109 (seed 3)
     - ``u_ctrl.busy``: ``late_valid != '0`` stuck at 1
     - idle and setup in 12 runs
   * - 7 (seed 2)
     - ``u_adder.u_lane5.b_infinite``: ``b[21]`` stuck at 0 in ``b[22:0] == 23'd0``
     - nothing
   * - 91 (seed 2)
     - ``u_ctrl.active``: ``u_adder.busy`` stuck at 0
     - nothing
   * - 92 (seed 2)
     - ``u_ctrl.active``: ``bank_busy != 2'b00`` stuck at 0
     - nothing
   * - 108 (default)
     - ``u_ctrl.drain_count``: bit 3 of ``drain_count[slot] - 4'd1`` stuck at 0
     - nothing

The script's last line::

    lockstep-survivors: 9 of 13 survivor copies caught beyond the unchanged RTL

So nine of the thirteen distinct survivors are caught: those of run route-10, and 103 of seed 2,
which the adder check now catches. With its reset value inverted, ``a3_valid`` is set in the
first cycle after the internal reset with nothing else in flight, and the check reports it in every
run::

    lockstep error: an operation in the adder alone holds the activity gate open in cycle 6

Route-10's summary counted its caught survivors as nine; the list that it gave (6, 9, 10, 11,
13/90, 19, 109 and 103 of seed 3) holds eight distinct survivors, nine draws' mutants.

Mutants 7, 91, 92 and 108 are not caught, for the reasons that run record route-10 gives (section
Mutant draws): 91 and 92 drop a term of the gate's enable that the specification shows is never
the only one set, and the lockstep top's ``access`` and ``adder`` checks, which fail when that
state is reached, hold in every run of the unchanged RTL; 7 changes the infinity flag of lane 5
only for a NaN operand, whose NaN flag decides the sum; 108 clears a bit of the drain timer's
decrement that is never set, since the timer counts down from 8. The lockstep check compares two
copies of the same mutated RTL, so a change that the gate does not see, such as 7, cannot show
in it. None of the four was proved equivalent to the RTL (run route-10's equivalence runs of 7 and
108 ended undecided).

Not run
-------

The sign-off command's mutant check runs the bench alone, so its figures (run route-10) do not
change with this target. The copies were not synthesised, and no equivalence run was made here.
