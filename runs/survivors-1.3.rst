survivors-1.3: the mutant survivors of release 1.3 in the lockstep check
========================================================================

Release 1.3 (``3ab18b8``) changed the conditions under which the controller loads its payload
registers. The sign-off command's mutant check was run again on it with its three draws, each as
``signoff run signoff/psb.toml --only mutants [--seed N] -j 4``. The RTL and bench files that the
three reports list have the content of commit ``9548355``, whose RTL is that of ``3ab18b8``.

==========  =============  ===============  ======================================
Draw        All            Control          Survivors
==========  =============  ===============  ======================================
default     26 of 30       19 of 20         6, 10, 13, 19 (all), 109 (control)
seed 2      29 of 30       16 of 20         7 (all), 90, 91, 92, 104 (control)
seed 3      28 of 30       19 of 20         9, 11 (all), 104 (control)
==========  =============  ===============  ======================================

Two mutants were set aside by the command's rule and redrawn: 90 of the default draw
(``load_records`` held at 1 in the load of ``b_from_bank1``) and 16 of seed 2 (a stage 1 clock
gate enable of the broadcast bus). They are not survivors and have no copy.

Every survivor is the same source change as a survivor of release 1.2.1's draws (run record
lockstep-survivors), under another number in three cases: 109 of the default draw was 108 there,
and 104 of seeds 2 and 3 were 103. Mutant 109 of seed 3 of release 1.2.1 (``late_valid != '0``
held at 1 in the controller's busy term) was not drawn this time, so its copy was dropped.
``scripts/survivor_copies.py`` now writes twelve copies, one per distinct change, with 13 of the
default draw and 90 of seed 2 in one. Each change was checked against the line that the report
names in the current RTL.

Lockstep run
------------

``make lockstep-survivors`` ran on commit ``9548355`` with the copy table above, three copies at a
time, in 6 minutes. The unchanged RTL passes all twelve runs, so a copy is caught exactly when
its own ``make lockstep`` fails, which held for every copy (exit status 2 for the eight caught,
0 for the other four)::

    unchanged RTL: passes
    lockstep idle: registers behind the activity gate compared in 3023 cycles, 0 differences
    lockstep-survivors: 8 of 12 survivor copies caught beyond the unchanged RTL

The checks named below are those of the lockstep top: ``registers`` (a register behind the gate
differs from the ungated copy while the gate is shut), ``access`` and ``adder`` (an SRAM access,
or an operation in the adder, alone holds the gate open), ``idle`` (the gate open 12 cycles after
the last port transfer and the last decision) and ``setup`` (the gate never shut, so no register
was compared). ``one_adder_issue`` is the design's assertion.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 24 22

   * - Survivor (draw)
     - Change
     - Copy
     - Lockstep run
     - Fate
   * - 6 (default)
     - ``psb_bank.sv`` line 56, ``u_bank1.busy``: ``chip_enable[0] || chip_enable[1] || chip_enable[2]`` stuck at 1
     - ``d1_6``
     - fails 12 runs: access, idle, setup
     - caught by the access check
   * - 9 (seed 3)
     - ``psb_bank.sv`` line 56, ``u_bank1.busy``: ``chip_enable[0]`` stuck at 1
     - ``s3_9``
     - fails 12 runs: access, idle, setup
     - caught by the access check
   * - 10 (default)
     - ``psb.sv`` line 49, ``u_ctrl.active``: ``u_ob.busy`` inverted
     - ``d1_10``
     - fails 12 runs: idle, setup
     - caught by the idle rule
   * - 13 (default), 90 (seed 2)
     - ``psb_adder.sv`` line 43, ``u_adder.busy``: ``a1_valid || a2_valid`` inverted
     - ``d1_13``
     - fails 12 runs: adder, idle, setup
     - caught by the adder check
   * - 11 (seed 3)
     - ``psb_adder.sv`` line 43, ``u_adder.busy``: ``a2_valid`` inverted
     - ``s3_11``
     - fails 12 runs: adder, idle, setup
     - caught by the adder check
   * - 19 (default)
     - ``psb_ctrl.sv`` line 550, ``u_ctrl.row_write``: ``clearing_next[6]`` stuck at 1
     - ``d1_19``
     - fails 12 runs: registers in 12, idle in 10
     - caught by a register difference
   * - 104 (seed 3)
     - ``psb_ctrl.sv`` line 482, ``u_ctrl.first_pass``: ``record_add[2]`` stuck at 1
     - ``s3_104``
     - fails 12 runs: registers in 12, ``one_adder_issue`` in 11, idle in 10
     - caught by a register difference and the assertion
   * - 104 (seed 2)
     - ``psb_adder.sv`` line 32, ``u_adder.a3_valid``: reset value inverted
     - ``s2_104``
     - fails 12 runs: adder
     - caught by the adder check
   * - 109 (default)
     - ``psb_ctrl.sv`` line 702, ``u_ctrl.drain_count``: bit 3 of ``drain_count[slot] - 4'd1`` stuck at 0
     - ``d1_109``
     - passes 12 runs
     - listed, reasoned equivalent
   * - 7 (seed 2)
     - ``psb_fp32_add.sv`` line 41, ``u_adder.u_lane5.b_infinite``: ``b[21]`` stuck at 0 in ``b[22:0] == 23'd0``
     - ``s2_7``
     - passes 12 runs
     - listed, reasoned equivalent
   * - 91 (seed 2)
     - ``psb.sv`` line 49, ``u_ctrl.active``: ``u_adder.busy`` stuck at 0
     - ``s2_91``
     - passes 12 runs
     - listed, reasoned equivalent
   * - 92 (seed 2)
     - ``psb.sv`` line 49, ``u_ctrl.active``: ``bank_busy != 2'b00`` stuck at 0
     - ``s2_92``
     - passes 12 runs
     - listed, reasoned equivalent

The first failing lines of the ``idle`` run::

    d1_6:   lockstep error: an SRAM access alone holds the activity gate open in cycle 6
    d1_10:  lockstep error: activity gate open in cycle 17, 12 cycles after the last port transfer (cycle 5) and the last decision (cycle 5)
    d1_13:  lockstep error: an operation in the adder alone holds the activity gate open in cycle 6
    d1_19:  lockstep error: u_ctrl.row_write differs in cycle 7 with the activity gate shut (dut / gate open): 00 / 40
    s2_104: lockstep error: an operation in the adder alone holds the activity gate open in cycle 6
    s3_104: lockstep error: u_ctrl.operand_load differs in cycle 7 with the activity gate shut (dut / gate open): 0 / 1

Against release 1.2.1 (run record lockstep-survivors) the same changes give the same verdicts.
Mutant 19 was caught there by the idle rule alone, and 104 of seed 3 (then 103) by the idle rule
and the assertion, because the unchanged RTL failed the register check in every run. With
release 1.3 passing it, both now also fail it in all twelve runs, from the first cycle in which
the gate shuts after the internal reset.

============================  ================================  ==============================
\                             Release 1.2.1                     Release 1.3
============================  ================================  ==============================
Distinct survivors            13                                12
Caught by the lockstep check  9                                 8
Not caught                    7, 91, 92, 108 (default)          7, 91, 92, 109 (default)
Unchanged RTL                 fails the register check          passes
============================  ================================  ==============================

Survivors not caught
--------------------

No input sequence was found that makes any of the four differ from the RTL at a port, or in a
register behind the gate while it is shut, so no test was added. What follows was reasoned from
the RTL and not proved.

Mutant 109 of the default draw. A drain timer is cleared by reset, loaded only with 8 and
decremented only while it is not zero, so it holds 0 to 8 and its decrement 0 to 7, whose bit 3
is clear. The mutant has the RTL's next state in every state reached from reset. Only a timer
value of 9 to 15 would show it, which a scan load of the netlist could leave, but the RTL has no
scan chains and the mutant check runs on the RTL.

Mutant 7 of seed 2. Lane 5 takes ``b`` as infinite when its exponent is all ones and its only set
fraction bit is bit 21 (``0x7FA00000`` or ``0xFFA00000``). That operand is a NaN, so ``b_nan`` and
``nan`` are set as in the RTL. The infinity flag feeds only ``stage1_infinite`` and
``stage2_infinite``, and the result multiplexer reads them only when ``stage2_nan`` is clear, so
the sum is ``0xFFC00000`` in both. ``stage1_infinite`` does differ from the RTL, but it is not a
port, and the lockstep check compares two copies of the same mutant. The bench's ``fp_edge`` run
adds exactly this operand (a NaN with bit 21 alone against an infinity, in every lane and in
either operand place) and passes on the copy.

Mutant 91 of seed 2. The adder's stage valids are set in cycle *t* only after ``operand_load`` in
cycle *t* - 1 to *t* - 3, which comes from ``first_pass`` (records at age 2) or ``chain_pass``
(records at age 6) one cycle earlier. In cycle *t* those records are at ages 4 to 6, or in the
late records at 8 to 10, and both are in the controller's busy term. The records shift on the
gated clock, and that term keeps the gate open while they do, so from reset on ``adder_busy`` is
never set without ``ctrl_busy``. ``active`` is then the same in every reached state and the
mutant behaves as the RTL. The lockstep top's adder check tests that state in every cycle and held
in all twelve runs of the unchanged RTL.

Mutant 92 of seed 2. A bank's chip enable in cycle *t* follows its ``bank_load`` of cycle *t* - 1,
which comes from a decision access, a write-back or a partner read in cycle *t* - 2. A decision
and a write-back (``sum_next``) each set ``row_write`` in cycle *t* - 1 and ``rows_written`` in
cycle *t*, and a partner read comes from ``record_chain_bank`` at age 4, which is at age 6 in
cycle *t*. Each of these is in the controller's busy term in cycle *t*, so ``bank_busy`` is never
set alone, and the lockstep top's access check held in all twelve runs of the unchanged RTL.

Not run
-------

The equivalence tool was not run on any copy. In run record route-10 the same kind of run on
mutants 7 and 108 of release 1.2.1 ended undecided after 1,800 s, as did a real fault of the same
form, which is longer than could be spent here, so the four stay listed on the reasoning above.
The copies were not synthesised. The sign-off command's mutant check runs the bench alone, so its
figures in the table at the top do not change with this run.
