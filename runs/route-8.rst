route-8: sign-off of the closure at the fixed outline, and the release run
==========================================================================

Run route-8 is ``make signoff SIGNOFF_OPTIONS=--record THREADS=8`` on a clean checkout of commit
``396f85e``, with ``build`` a link to an empty folder. It rebuilt the design from synthesis to
GDS and the hand-off views, wrote the routed clock report, ran the project's measurements and view
checks, the sign-off command with ``--record``, and the path-class table, in 65 minutes on 15
cores shared with other work. The design is that of route-7 with the leakage recovery of the ECO
stage. Run route-8r is ``signoff run signoff/psb.toml --release`` on the same build after the
record was committed (``ef774e6``)::

    PASS  slack        36 of 36 items passed, 574 s
    PASS  drc          3 of 3 items passed, 1116 s
            note: the deck ran on 52 of the die's 260 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1620 s
    PASS  clocks       10 of 10 items passed, 2255 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS psb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run route-8r applied the release bars, under which nothing may be open, and compared
every recorded figure with ``runs/signoff.csv``, in 34 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS psb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

===============================  ==============  ==============
Figure                           route-5         route-8
===============================  ==============  ==============
setup slack, func, SS            +11.4 ps        +20.5 ps
setup slack, func, TT / FF                       +144.5 / +220.5 ps
hold slack, FF                   +4.0 ps         +8.6 ps
setup slack, shift, SS           +6,481 ps       +6,459 ps
clock latency, SS                376 ps          379 ps
register spread (clock skew)     74.9 ps         46.6 ps
port registers from the mean     42.8 ps         26.5 ps
clock slew, TT                   51.5 ps         51.8 ps
IR drop, worst rail              2.24%           2.09%
DRC beyond stock / router        0 / 0           0 / 0
placed cells                     59,117          55,414
hold buffers                     6,373           2,245
standard-cell area               8,676 um2       8,392 um2
utilisation                      61.2%           60.0%
die area                         24,914 um2      24,914 um2
mutants, all / control           93% / 95%       100% / 100%
power (workload, TT, sign-off)   68.2 mW         67.6 mW
===============================  ==============  ==============

The project's own measurements in the same run, with standard cells alone at TT:

==================================  ==============  ==============  ==========
Figure                              route-5         route-8         Limit
==================================  ==============  ==============  ==========
power, test=workload                20.44 mW        19.79 mW
power, test=idle                    1.81 mW         1.78 mW
  of which leakage                  0.070 mW        0.029 mW
idle / workload                     8.88%           8.99%           15%
power, test=quarter                 6.26 mW         6.10 mW
quarter / workload                  30.64%          30.81%          40%
operand toggles, idle / quarter     0 / 114,075     0 / 114,074     0 at idle
flops behind clock gates            94.42%          94.42%          90%
SLVT cells                          7.30%           1.73%           25%
spare cells                                         195, 26.2 um2
scan flush, 16 chains               pass            pass
four-state reset check              pass            pass
==================================  ==============  ==============  ==========

The idle share rose by 0.11 points although idle power fell, because the full-load figure fell
further. The view checks passed on the built views: the LEF abstract 42 of 42 items, each timing
model 101 of 101, the netlist and both SDCs 5 of 5, and the broadcast pins 513 of 513 in line.

Clock
-----

``make clock-report`` on the routed design, with the router's extraction::

    slow  registers     10924  min  352.0  mean  376.7  max  396.2  spread  44.2
    slow  xbar_in         538  ...  furthest  24.6 from the register mean
    slow  bcast_in        514  ...  furthest  20.7 from the register mean
    slow  bcast_out       513  ...  furthest  20.6 from the register mean
    slow  epi_out_ready   288  ...  furthest  12.7 from the register mean
    fast  xbar_in         538  ...  furthest  21.5 from the register mean

Every port register is within 30 ps of the mean at SS and FF, which is the specification's
target. The whole tree spreads over 46.6 ps at sign-off, which the specification states as the
figure held.

Worst path by class
-------------------

``make path-classes`` on route-8's sign-off parasitics, one session for each mode and corner.
The worst setup path of the whole design (+20.5 ps, from the ordering buffer's tag to the beat
pipe's grant register) lies in no named class. Of the named classes, setup is limited by
``epi_out_ready`` and by ``xbar_in_valid`` into the skid clock gates (+23.6 and +23.7 ps), both
port paths. Hold is limited by one scan link at +8.6 ps, 3.0 ps below the next class, the
broadcast inputs at +11.5 ps.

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
     - +51.3
     - ``xbar_in_data[223]`` to ``u_ingress.entries[0].stored[223]$_DFF_P_/D``
     - +12.2
     - ``xbar_in_data[3]`` to ``u_ingress.entries[1].stored[3]$_DFF_P_/D``
     - 0 (9) / 0 (2)
   * - Crossbar inputs to clock-gate enables
     - +23.7
     - ``xbar_in_valid`` to ``u_ingress.entries[1].groups[0].gate.gate/ENA``
     - +44.1
     - ``xbar_in_valid`` to ``u_ingress.entries[0].groups[4].gate.gate/ENA``
     - 1 (5) / 1 (3)
   * - ``xbar_in_ready`` output
     - +249.0
     - ``u_ingress.in_ready$_SDFF_PP0_`` to ``xbar_in_ready``
     - +78.9
     - ``u_ingress.in_ready$_SDFF_PP0_`` to ``xbar_in_ready``
     - 0 (2) / 0 (2)
   * - ``epi_out_ready`` input
     - +23.6
     - ``epi_out_ready`` to ``u_egress.out_data[175]$_DFFE_PP_/D``
     - +34.7
     - ``epi_out_ready`` to ``u_egress.out_valid$_SDFF_PP0_/D``
     - 3 (11) / 2 (6)
   * - Egress outputs
     - +284.5
     - ``u_egress.out_tag[7]$_DFFE_PP_`` to ``epi_out_tag[7]``
     - +48.3
     - ``u_egress.out_data[113]$_DFFE_PP_`` to ``epi_out_data[113]``
     - 0 (1) / 0 (1)
   * - Broadcast inputs
     - +62.4
     - ``bcast_in_valid`` to ``u_bcast.high.groups[0].stage1_gate.gate/ENA``
     - +11.5
     - ``bcast_in_data[477]`` to ``u_bcast.high.groups[3].stage1_data[29]$_DFF_P_/D``
     - 0 (3) / 0 (2)
   * - Broadcast outputs
     - +176.8
     - ``u_bcast.high.groups[3].stage2_data[39]$_DFF_P_`` to ``bcast_out_data[487]``
     - +40.1
     - ``u_bcast.high.groups[0].stage2_data[7]$_DFF_P_`` to ``bcast_out_data[263]``
     - 0 (3) / 0 (1)
   * - Error report outputs
     - +190.5
     - ``u_ctrl.err_valid$_SDFF_PP0_`` to ``err_valid``
     - +77.6
     - ``u_ctrl.err_code[1]$_SDFFE_PP0P_`` to ``err_code[1]``
     - 0 (1) / 0 (1)
   * - Controller, register to register
     - +23.8
     - ``u_ctrl.four_slices[6]$_SDFFE_PP1P_`` to ``u_ctrl.u_root_search.candidate_entry[0]$_SDFF_PP0_/D``
     - +14.4
     - ``u_ctrl.late_beat[2]$_DFF_P_`` to ``u_ctrl.late_beat[7]$_DFF_P_/D``
     - 16 (18) / 0 (2)
   * - Clock-gate enables from registers
     - +43.1
     - ``u_ctrl.ob_sum_write[1]$_SDFF_PP0_`` to ``u_ob.entries[1].gate.gate/ENA``
     - +89.5
     - ``u_bcast.low.stage1_valid$_SDFF_PP0_`` to ``u_bcast.low.groups[1].stage2_gate.gate/ENA``
     - 1 (5) / 0 (1)
   * - Macro inputs
     - +489.0
     - ``u_bank0.channel[2].stored_data[24]$_DFF_P_`` to ``u_bank0.u_ram2.macro/wd_in[24]``
     - +13.9
     - ``u_bank1.channel[3].stored_data[18]$_DFF_P_`` to ``u_bank1.u_ram3.macro/wd_in[18]``
     - 0 (1) / 0 (1)
   * - Macro outputs to read registers
     - +537.5
     - ``u_bank0.u_ram3.macro`` to ``u_adder.lane_pair[3].stored_a[1]$_DFF_P_/D``
     - +126.7
     - ``u_bank0.u_ram2.macro`` to ``u_adder.lane_pair[2].stored_a[41]$_DFF_P_/D``
     - 1 (2) / 1 (1)
   * - Adder lanes
     - +24.4
     - ``u_adder.lane_pair[2].stored_a[29]$_DFF_P_`` to ``u_adder.u_lane4.stage1_aligned[15]$_DFF_P_/D``
     - +12.9
     - ``u_adder.u_lane3.stage1_aligned[0]$_DFF_P_`` to ``u_adder.u_lane3.stage2_sum[0]$_DFF_P_/D``
     - 14 (19) / 0 (1)
   * - Scan shift
     - +6581.2
     - ``u_ctrl.u_scoreboard.rows[6].row_present[29][3]$_SDFF_PP0_`` to ``scan_out[7]``
     - +8.6
     - ``u_egress.entries[2].stored_data[63]$_DFF_P_`` to ``u_ctrl.record_tile[11]$_DFF_P_/SI``
     - 1 (4) / 0 (0)
   * - Whole design, func
     - +20.5
     - ``u_ob.entries[3].stored_tag[8]$_DFF_P_`` to ``u_beat_pipe.grant_data[224]$_DFF_P_/D``
     - +8.6
     - ``u_egress.entries[2].stored_data[63]$_DFF_P_`` to ``u_ctrl.record_tile[11]$_DFF_P_/SI``
     - 14 (22) / 0 (0)
   * - Whole design, shift
     - +6459.4
     - ``bcast_in_valid`` to ``u_bcast.high.groups[0].stage1_gate.gate/ENA``
     - +8.6
     - ``u_egress.entries[2].stored_data[63]$_DFF_P_`` to ``u_ctrl.record_tile[11]$_DFF_P_/SI``
     - 0 (3) / 0 (0)

Limiting class, setup at SS: ``epi_out_ready`` input, setup slack +23.6 ps, 0.1 ps below the next, Crossbar inputs to clock-gate enables (setup slack +23.7 ps).

Limiting class, hold at FF: Scan shift, hold slack +8.6 ps, 3.0 ps below the next, Broadcast inputs (hold slack +11.5 ps).

Limiting class, either check: Scan shift, hold slack +8.6 ps, 3.0 ps below the next, Broadcast inputs (hold slack +11.5 ps).

The worst setup path of Whole design, func, +20.5 ps from ``u_ob.entries[3].stored_tag[8]$_DFF_P_`` to ``u_beat_pipe.grant_data[224]$_DFF_P_/D``, lies in no class.

Not checked by this run: the bench at ordering-buffer sizes 4 to 6 (run record ob-sizes), DRC
outside the 52 windows that the deck sampled, and macro timing and power beyond the typical-only
view, whose figures are estimates.
