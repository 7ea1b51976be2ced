route-9: release 1.2, idle power recovered by an activity gate
==============================================================

Run route-9 is ``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit
``4217261``, with ``build`` a link to an empty folder, on 15 cores shared with other work.
``make release-1.1`` and ``make synth final views`` were started first, side by side in the
same checkout (13 minutes), and ``make signoff`` then found them built and went on to the
routed clock report, the project's measurements with the idle breakdown and the view checks.
Release 1.1 rebuilt to eco-1's DEF (``build/release-1.1/build/psb/final/psb.def: OK``), the
start of the frozen check. ``make signoff`` stopped at ``make check-views``, whose
timing-model check failed on five arcs (section Not run or not met), so ``make
check-abutment`` (passed), the sign-off command with ``--record`` and ``make -j4
path-classes`` were run by hand in the same checkout, as ``make signoff`` runs them. The
sign-off command took 58 minutes::

    PASS  equiv        6 of 6 items passed, 573 s
    PASS  mutants      2 of 2 items passed, 657 s
    PASS  electrical   13 of 13 items passed, 744 s
    PASS  slack        36 of 36 items passed, 781 s
    PASS  frozen       7 of 7 items passed, 827 s
    PASS  drc          3 of 3 items passed, 1597 s
    PASS  power        3 of 3 items passed, 1718 s
    PASS  ir           2 of 2 items passed, 2004 s
    PASS  clocks       10 of 10 items passed, 3516 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record commit is ``6987113``. A first release run stopped at once because that
commit had the open item in ``signoff/pending`` beside the locked ``tb/pending``::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

The item was moved into ``tb/pending``, narrowed from the lock's row ``*`` (``e791bce``), and
the release run route-9r was made on that commit::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 808 s
    PASS  clocks       10 of 10 items passed, 3256 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars passed with the open item of the project's own view check in
``tb/pending``, which names no check of the sign-off command.

Cause and change
----------------

Release 1.1 clocked about 610 ungated control flops, the clock pins of all 74 gates and the
whole upper tree in every cycle, so idle power was 1.78 mW, nearly all of it clock. The plan
(specification, section Power) put one activity gate on the trunk, above every gate whose
enable comes from a register and above every ungated flop that samples neither a port nor
``rst_n``, with an enable made only of registered work-in-flight terms. The RTL change is in
``psb``, ``psb_ctrl``, ``psb_ob``, ``psb_bank``, ``psb_adder`` and ``psb_egress``
(``7d376e0``).

The idle figure was judged at the tree stage, whose netlist and estimated parasitics the
flow now writes, against release 1.1's RTL taken through the same flow to the same stage:

=====================  ================  ================  ================
Tree stage, TT         Release 1.1 RTL   First draft       Draft, gates copied by the tree builder
=====================  ================  ================  ================
idle                   1.810 mW          0.690 mW          0.783 mW
quarter load           6.012 mW          6.162 mW          6.378 mW
full load              19.437 mW         20.032 mW         20.197 mW
=====================  ================  ================  ================

Letting the tree builder copy clock gates put the activity gate in two places and copied 132
other gates, which cut the buffers from 1,106 to 790 and the insertion delay by 36 ps but
raised every power figure, so it was dropped. The first routed draft gave 0.509, 5.984 and
19.931 mW, within all three bounds, but stood a broadcast output register 34.3 ps from the
register mean at SS. After the tree builder's balancing step the trunk's registers stood
19.9 ps after the mean of the registers behind the activity gate, so a buffer after the gate
now moves those later. Its size is chosen at the tree stage and again at the ECO stage on
the routed parasitics, because routing moved the port registers against the mean by up to
15 ps in either direction between runs::

    eco: BUFx4_ASAP7_75t_R after the activity gate, port registers up to 52.9 ps from the mean
    eco: BUFx6f_ASAP7_75t_R after the activity gate, port registers up to 26.8 ps from the mean
    eco: BUFx8_ASAP7_75t_R after the activity gate, port registers up to 29.0 ps from the mean
    eco: BUFx12_ASAP7_75t_R after the activity gate, port registers up to 21.7 ps from the mean
    eco: BUFx12_ASAP7_75t_R kept after the activity gate (BUFx8_ASAP7_75t_R at the tree stage)
    eco: 19 cells changed, 37 nets rerouted

A sign-off run on an early routed draft (not recorded) also failed the electrical check:
``fail port_buffers: 1 ports meet logic with no buffer or pad between: xbar_in_valid``.
That input met only an inverter at placement, so it got no port buffer, and timing repair
later merged the inverter into two NAND gates on the pin. Inputs that meet only inverters
now keep them, and port nets and port buffers are left untouched by repair (``6195249``).

Idle power by group
-------------------

``make idle-breakdown`` on each routed netlist and its extracted parasitics, with the
``idle`` activity. Release 1.1 is eco-1's layout rebuilt by ``make release-1.1``.

=========================================================  =========  =========
Group, TT                                                  1.1 (mW)   1.2 (mW)
=========================================================  =========  =========
ungated tree reaching a sink that runs at idle             0.483      0.291
other ungated tree                                         0.313      0.012
tree behind the gates                                      0.000      0.000
port-enabled gates (18)                                    0.008      0.008
register-enabled gates                                     0.028      0.003
activity gate                                                         0.001
SRAM clock buffers (8)                                     0.121      0.122
ungated controller, buffer, search, bank and adder flops   0.756
flops that sample a port or ``rst_n``                      0.042      0.038
leakage                                                    0.029      0.034
total                                                      1.780      0.509
96 instances                                               170.9      48.9
=========================================================  =========  =========

The groups add up to the locked script's figure within 0.02% (1.1) and 0.06% (1.2). Of the
0.509 mW, 0.494 mW is what must run at idle: the trunk to the port-enabled gates, the port
and reset flops and the SRAM clocks, those sinks, and leakage. The ungated flops fell from
610 to 29, all of which sample a port or ``rst_n``. The trunk that still runs is 35 buffers
against 37 plus 47 in release 1.1. Leakage rose by 0.005 mW with 146 more cells.

Power and toggles
-----------------

=============================  ============  ============  ==========
Figure, standard cells at TT   eco-1         route-9       Bound
=============================  ============  ============  ==========
idle                           1.7803 mW     0.5091 mW     0.89 mW
quarter load                   6.1008 mW     5.9867 mW     6.22 mW
full load                      19.7994 mW    19.7834 mW    20.20 mW
idle / full load               8.99%         2.57%         15%
quarter / full load            30.81%        30.26%        40%
operand toggles, idle          0             0             0
operand toggles, quarter       114,080       114,080
=============================  ============  ============  ==========

The bounds are the specification's. Against eco-1's unrounded figures, +2% is 20.195 and
6.223 mW, which route-9 also meets. Full load fell a little although the activity gate is open
in nearly every cycle there, because the trunk is smaller and the tree below the gate has no
more buffers than the one it replaced. The power check fails on release 1.1's own figures::

    FAIL test=idle draws 1.78 mW, above 0.89 mW

Targets before and after
------------------------

==================================  ==================  ==================  ==========
Figure                              eco-1 (1.1)         route-9 (1.2)       Limit
==================================  ==================  ==================  ==========
setup slack, func, SS               +20.512 ps          +13.100 ps          0
hold slack, FF                      +8.555 ps           +4.166 ps           0
hold slack, worst corner            +8.555 ps           +3.138 ps (SS)      0
setup slack, func, TT / FF          +147.5 / +221.0 ps  +149.9 / +220.7 ps  0
setup slack, shift, SS              +6,460 ps           +6,434 ps           0
clock latency, SS / FF (sign-off)   379.2 / 201.2 ps    442.3 / 230.6 ps    stated
register spread (clock skew)        46.6 ps             51.5 ps
port registers from the mean        26.5 ps             24.2 ps             30 ps
clock slew, TT                      51.8 ps             49.4 ps             60 ps
IR drop, worst rail                 2.09%               2.13%               3%
DRC beyond stock / router           0 / 0               0 / 0               0
mutants, all / control              100% / 100%         86.7% / 95%         26 of 30 / 14 of 20
synthesised cells (files.synth)     46,420              46,656
placed cells, own count             55,414              55,560
standard-cell area                  8,392.1 um2         8,428.5 um2
utilisation                         60.0%               60.1%
die area                            24,914 um2          24,914 um2          goal
power, workload with macros         67.6 mW             67.6 mW
flops behind gates                  94.42%              99.73%              90%
SLVT cells                          1.73%               2.04%               25%
tile cycles, workload / paced       150.9 / 170.7       150.9 / 170.7       171
latency                             13 cycles           13 cycles           14
==================================  ==================  ==================  ==========

Setup at SS lost 7.4 ps and hold 4.4 ps against release 1.1, and both stay positive at every
corner. The frozen check against release 1.1's rebuilt DEF passed on pins, pin order, ports,
outline and the M8, V8 and M9 layers::

    PASS  frozen       7 of 7 items passed, 827 s

Worst path of each class
------------------------

``make -j4 path-classes`` on the sign-off parasitics, one session for each mode and corner:

.. list-table:: Worst path of each class of path, setup at SS and hold at FF
   :header-rows: 1
   :widths: 16 8 29 8 29 10

   * - Class
     - Setup slack at SS (ps)
     - Worst setup path
     - Hold slack at FF (ps)
     - Worst hold path
     - Logic levels (cells), setup / hold
   * - Crossbar inputs to registers
     - +66.8
     - ``xbar_in_valid`` to ``u_ingress.in_ready$_SDFF_PP0_/D``
     - +4.2
     - ``xbar_in_data[130]`` to ``u_ingress.entries[1].stored[130]$_DFF_P_/D``
     - 5 (9) / 0 (3)
   * - Crossbar inputs to clock-gate enables
     - +13.1
     - ``xbar_in_valid`` to ``u_ingress.entries[1].groups[1].gate.gate/ENA``
     - +43.7
     - ``xbar_in_valid`` to ``u_ingress.entries[0].groups[4].gate.gate/ENA``
     - 2 (5) / 2 (4)
   * - ``xbar_in_ready`` output
     - +278.1
     - ``u_ingress.in_ready$_SDFF_PP0_`` to ``xbar_in_ready``
     - +60.6
     - ``u_ingress.in_ready$_SDFF_PP0_`` to ``xbar_in_ready``
     - 0 (1) / 0 (1)
   * - ``epi_out_ready`` input
     - +35.9
     - ``epi_out_ready`` to ``u_egress.out_data[82]$_DFFE_PP_/D``
     - +17.7
     - ``epi_out_ready`` to ``u_egress.out_valid$_SDFF_PP0_/D``
     - 3 (8) / 2 (4)
   * - Egress outputs
     - +326.2
     - ``u_egress.out_data[192]$_DFFE_PP_`` to ``epi_out_data[192]``
     - +42.8
     - ``u_egress.out_data[114]$_DFFE_PP_`` to ``epi_out_data[114]``
     - 0 (2) / 0 (2)
   * - Broadcast inputs
     - +36.7
     - ``bcast_in_valid`` to ``u_bcast.high.groups[1].stage1_gate.gate/ENA``
     - +11.9
     - ``bcast_in_data[209]`` to ``u_bcast.low.groups[3].stage1_data[17]$_DFF_P_/D``
     - 0 (3) / 0 (2)
   * - Broadcast outputs
     - +180.8
     - ``u_bcast.high.groups[3].stage2_data[0]$_DFF_P_`` to ``bcast_out_data[448]``
     - +53.9
     - ``u_bcast.low.groups[0].stage2_data[63]$_DFF_P_`` to ``bcast_out_data[63]``
     - 0 (3) / 0 (1)
   * - Error report outputs
     - +236.3
     - ``u_ctrl.err_valid$_SDFF_PP0_`` to ``err_valid``
     - +62.7
     - ``u_ctrl.err_code[2]$_SDFFE_PP0P_`` to ``err_code[2]``
     - 0 (1) / 0 (2)
   * - Controller, register to register
     - +25.0
     - ``u_ob.entries[5].stored_tag[7]$_DFF_P_`` to ``u_ctrl.record_tile[5]$_DFF_P_/D``
     - +20.9
     - ``u_ctrl.late_tile[13]$_DFF_P_`` to ``u_ctrl.late_tile[21]$_DFF_P_/D``
     - 18 (23) / 0 (1)
   * - Clock-gate enables from registers
     - +19.4
     - ``u_ingress.valid[0]$_SDFF_PP0_`` to ``activity_gate.gate/ENA``
     - +96.8
     - ``u_ingress.write_pointer$_SDFF_PP0_`` to ``u_ingress.entries[0].groups[4].gate.gate/ENA``
     - 4 (7) / 1 (3)
   * - Activity gate enable
     - +19.4
     - ``u_ingress.valid[0]$_SDFF_PP0_`` to ``activity_gate.gate/ENA``
     - +265.6
     - ``u_ctrl.rows_written$_SDFF_PP0_`` to ``activity_gate.gate/ENA``
     - 4 (7) / 3 (4)
   * - Macro inputs
     - +471.9
     - ``u_bank1.channel[2].stored_data[32]$_DFF_P_`` to ``u_bank1.u_ram2.macro/wd_in[32]``
     - +23.4
     - ``u_bank0.channel[2].stored_data[47]$_DFF_P_`` to ``u_bank0.u_ram2.macro/wd_in[47]``
     - 0 (1) / 0 (1)
   * - Macro outputs to read registers
     - +570.9
     - ``u_bank0.u_ram0.macro`` to ``u_adder.lane_pair[0].stored_a[20]$_DFF_P_/D``
     - +124.1
     - ``u_bank0.u_ram1.macro`` to ``u_adder.lane_pair[1].stored_a[34]$_DFF_P_/D``
     - 1 (2) / 1 (1)
   * - Adder lanes
     - +13.4
     - ``u_adder.u_lane4.stage1_aligned[3]$_DFF_P_`` to ``u_adder.u_lane4.stage2_infinite$_DFF_P_/D``
     - +15.0
     - ``u_adder.u_lane7.stage2_sign$_DFF_P_`` to ``u_adder.u_lane7.sum[31]$_DFF_P_/D``
     - 23 (26) / 1 (1)
   * - Scan shift
     - +6567.9
     - ``u_ob.entries[2].stored_data[170]$_DFF_P_`` to ``scan_out[2]``
     - +8.5
     - ``u_adder.u_lane1.stage1_large[15]$_DFF_P_`` to ``u_adder.lane_pair[0].stored_a[20]$_DFF_P_/SI``
     - 1 (4) / 0 (0)
   * - Whole design, func
     - +13.1
     - ``xbar_in_valid`` to ``u_ingress.entries[1].groups[1].gate.gate/ENA``
     - +4.2
     - ``xbar_in_data[130]`` to ``u_ingress.entries[1].stored[130]$_DFF_P_/D``
     - 2 (5) / 0 (3)
   * - Whole design, shift
     - +6433.7
     - ``bcast_in_valid`` to ``u_bcast.high.groups[1].stage1_gate.gate/ENA``
     - +4.2
     - ``xbar_in_data[130]`` to ``u_ingress.entries[1].stored[130]$_DFF_P_/D``
     - 0 (3) / 0 (3)

Limiting class, setup at SS: Crossbar inputs to clock-gate enables, setup slack +13.1 ps, 0.3 ps below the next, Adder lanes (setup slack +13.4 ps).

Limiting class, hold at FF: Crossbar inputs to registers, hold slack +4.2 ps, 4.3 ps below the next, Scan shift (hold slack +8.5 ps).

Limiting class, either check: Crossbar inputs to registers, hold slack +4.2 ps, 4.3 ps below the next, Scan shift (hold slack +8.5 ps).

The activity gate's enable has +19.4 ps at SS, from a skid valid on the trunk, and is the
tightest of the register-driven gate enables; the skid gates' enable from ``xbar_in_valid``
(+13.1 ps) limits the design, as in release 1.1 (+23.7 ps there). Hold at the crossbar data
inputs fell from +12.2 to +4.2 ps at FF, and at the bus data inputs it is +11.9 ps
(+11.5 ps in release 1.1).

Clock
-----

``make clock-report`` on the routed design (router's extraction)::

    slow  registers     10927  min  411.5  mean  437.7  max  465.9  spread  54.4
    slow  clock gates      75  min   89.3  mean  299.1  max  397.4  spread 308.1
    slow  xbar_in         538  ...  mean  -5.7  furthest  22.6 from the register mean
    slow  epi_out         270  ...  mean -13.7  furthest  16.1 from the register mean
    slow  bcast_in        514  ...  mean  +0.2  furthest   5.8 from the register mean
    slow  bcast_out       513  ...  mean  +1.8  furthest  15.3 from the register mean
    slow  sram         u_bank0.u_ram0.macro/clk   373.4  lead  64.2
    slow  sram         u_bank1.u_ram3.macro/clk   343.0  lead  94.7
    fast  registers     10927  min  212.2  mean  227.0  max  241.4  spread  29.2
    fast  xbar_in         538  ...  mean  -5.4  furthest  14.7 from the register mean
    fast  epi_out         270  ...  mean -11.2  furthest  13.1 from the register mean

The sign-off command reads the mean register arrival as 442.3 ps at SS and 230.6 ps at FF,
and the port registers within 24.2 ps of it.

The insertion delay is 63.1 ps longer at SS and 29.4 ps longer at FF than in release 1.1,
because every register behind the activity gate has the gate and its delay buffer on its
path, and the builder delays the trunk to match. It is given to chip integration as a change
(integration notes, section Changes in release 1.2). The whole-tree register spread is
51.5 ps at SS at sign-off (54.4 ps with the router's extraction), against 46.6 ps in release
1.1. The SRAM clocks lead the register mean by 64 to 95 ps at SS, against the 80 ps aimed for,
because they are hung before the buffer after the activity gate.

Function
--------

The locked bench passed all twelve runs on the RTL and on the routed netlist in the sign-off
run, with coverage. The controller's assertion ``quiet_is_idle`` ran in every bench run. It was
seen to fail once, in a copy of the RTL with the assertion's first condition inverted
(``ProcAssertFail ... psb_tb.dut.u_ctrl.quiet_is_idle`` in ``idle``). A copy that dropped the
drain-timer and candidate terms from the enable passed ``latency``, ``workload``,
``two_slice`` and ``stall`` without tripping it, because other terms were high in those cycles
in every case the bench reaches.

The sign-off run's mutant draw caught 26 of 30 (the bar is 26) and 19 of 20 in control logic
(the bar is 14)::

    note: survivor 6 (all): rtl/psb_bank.sv:56: 'chip_enable[0] || chip_enable[1] || chip_enable[2]' stuck at 1 ...
    note: survivor 10 (all): rtl/psb.sv:49: u_ob.busy inverted in 'reset || skid_nonempty || ctrl_busy || ob_busy' ...
    note: survivor 13 (all): rtl/psb_adder.sv:43: 'a1_valid || a2_valid' inverted in 'a1_valid || a2_valid || a3_valid' ...
    note: survivor 19 (all): rtl/psb_ctrl.sv:524: u_ctrl.clearing_next[6] stuck at 1 in 'row_write <= ...' ...
    note: survivor 108 (control): rtl/psb_ctrl.sv:668: bit 3 of 'drain_count[slot] - 4'd1' stuck at 0 ...

Mutants 6, 13 and 19 hold the activity gate open in more cycles, and 19 also writes scoreboard
row 6 with its own contents in every cycle, so each changes power and no port; the bench does
not measure power, and these mutants were not run through the power measurement. Mutant 10
would shut the gate in a cycle where the ordering buffer holds a beat and no other term is
high, which no bench run reaches, since a beat waits only while a bank access, a sibling in the
adder or an egress root keeps another term high. Mutant 108 clears bit 3 of a drain timer's
next value, which is never set because the timer counts down from 8; it was not proved
equivalent. The bench is locked in this release, so none of them gets a new check.

Two more draws were made on release 1.2's RTL (``signoff run signoff/psb.toml --only mutants
--seed N``), and both pass the bars. Seed 2 caught 29 of 30 and 16 of 20, with survivors 7
(lane 5's infinity flag where the operand is already a NaN, as in release 1.1), 90, 91 and 92
(the adder's or a bank's busy term inverted or stuck at 0, which would shut the gate with only
the adder or a bank busy; the records of the same operation are always in flight then) and 103
(``a3_valid`` set instead of cleared by reset, which only opens the gate for a cycle). Seed 3
caught 28 of 30 and 18 of 20, with survivors 9 and 11 (a busy term stuck or inverted, as
above), 103 (``record_add[2]`` stuck at 1 in the first-pass select, seen in release 1.1's draw
too) and 109 (the late records' term stuck at 1, which holds the gate open).

Equivalence of the routed netlist with release 1.2's RTL passed in the sign-off run. An
equivalence run of the placed netlist of release 1.2 against release 1.1's RTL, which would
show that the port behaviour is unchanged from reset, ended undecided after 1,420 s (no
relation between the registers found, and no difference at a port found), so that claim rests
on the bench, the assertion and the checks against release 1.2's own RTL.

Locked files
------------

The bench, vectors, macro model, power script and activity reader are compared with the lock
by ``signoff lock`` in this run. The measurement settings and the bench section of
``design.json`` against release 1.1::

    $ git diff 57a09c0 -- design.json tb tests sim scripts/report_power.tcl scripts/saif_activity.tcl --stat
     tb/pending | 1 +
    $ git diff 57a09c0 -- tools/measure.mk | grep '^[-+]' | grep -v '^[-+][-+]'
    -.PHONY: measure measure-cells measure-power measure-toggles measure-scan measure-reset
    +.PHONY: measure measure-cells measure-power measure-toggles measure-scan measure-reset idle-breakdown
    -measure: measure-cells measure-power measure-toggles measure-scan measure-reset
    +measure: measure-cells measure-power measure-toggles measure-scan measure-reset idle-breakdown
    (and the new idle-breakdown rule)

``tb/pending`` is the lock's list of one row ``*`` in run route-9, and held the narrowed
row of the view check in run route-9r. Release 1.2.1 keeps its open items in
``signoff/pending`` and has no ``tb/pending`` (run route-10). The power window (``POWER_FROM_NS`` 20),
the random start (``-initreg random:1``) and the bus-quiet check are unchanged.

Not run or not met
------------------

- ``make check-views`` failed on the timing models: 97 of 101 arcs at SS and 100 of 101 at FF
  agree with the routed timing, and five differ by 0.55 to 3.77 ps, each with the model
  asking more setup than the routed design (``xbar_in_valid`` into the skid gates,
  ``epi_out_ready`` into the egress port register). A run with the routed timing read from the
  same extraction as the models gave the same figures, so the extraction is not the cause; the
  cause was not found. The LEF abstract (42 of 42), the netlist and both SDCs (5 of 5) passed.
  The item stands in ``tb/pending``.
- The equivalence run of release 1.2's placed netlist against release 1.1's RTL ended undecided
  (exit 2) after 1,420 s, so the unchanged port behaviour is not proved.
- The DRC deck ran on 52 of the die's 260 windows in one draw.
- The power figures rest on the bench's activity without cell delays, and the macros' power on
  their typical-only view.
