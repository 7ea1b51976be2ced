# Pinyon-PSB

Pinyon-PSB is the split-K partial-sum reduction buffer of a training accelerator's tensor core. It
takes FP32 partial tiles of 16 x 16 values from two or four partitions over the crossbar, in any
order, adds each beat's partials in the fixed order (s0 + s1) + (s2 + s3) with IEEE round to nearest
even, and sends the root sums to the epilogue. A 512-bit operand-broadcast bus of a neighbour passes
through it in exactly two cycles. It is one flat ASAP7 block of about 59,000 placed cells (46,500 at synthesis) and eight
`fakeram_256x64` macros, clocked at 1.06 GHz (943 ps at SS), with fine-grained clock gating and
operand isolation, and it is instantiated 96 times per chip.

<img src="doc/images/psb_layout.png" width="480" alt="routed layout of psb">

The routed layout (run route-5): crossbar pins on the north edge, epilogue on the south edge, the
bus halves on the west and east edges, and the row of four facing macro pairs with their lane
channels in the middle.

## Targets and results

Figures come from the full sign-off run route-5 on commit `a250d0a` (sign-off), the project's own
measurement scripts on the same routed netlist (own), and the bench (bench, run by the sign-off
command's bench check).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | +11.4 ps (shift mode +6,481 ps) | sign-off, route-5 |
| Hold at FF | slack >= 0 | +4.0 ps | sign-off, route-5 |
| Sustained four-slice throughput | <= 171 cycles per tile | 150.9 (workload), 170.7 (paced) | bench |
| Latency, last slice to merged beat | <= 14 cycles | 13 (four slices), 9 (two slices) | bench |
| Static IR drop per rail | <= 3% | 2.24% on the worst rail | sign-off, route-5 |
| SLVT share of cells | <= 25% | 7.30% | own, `scripts/report_cells.tcl` |
| Flops behind clock gates | >= 90% | 94.42% | own, `scripts/report_cells.tcl` |
| Idle standard-cell power / full load | <= 15% | 8.88% (1.81 of 20.44 mW) | own, `scripts/report_power.tcl` |
| Quarter-load power / full load | <= 40% | 30.64% (6.26 mW) | own, `scripts/report_power.tcl` |
| Merge-adder operand toggles at idle | 0 | 0 (quarter load: 114,075) | own, `scripts/count_toggles.tcl` |
| Outline | 3:2 at 53% | 187.92 x 125.28 um core, 52.8% | flow, at RTL freeze |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7, M8 and M9 power | sign-off routing check |
| Scan | full scan, 16 chains | 16 chains of 682 or 683 flops, flush passes | own, `scripts/scan_flush_tb.sv` |
| Four-state reset check | no unknown control output | passes | own, `scripts/reset_check_tb.sv` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers beyond a stock block, LVS passes | sign-off, route-5 |

## Status

`make signoff` on a clean checkout of commit `a9ba279` rebuilt the design to GDS, ran the
project's own scripts (all passed, with the same figures) and gave **SIGNOFF PASS** (29 checks
passed, 5 not applicable) in 39 minutes, run route-6. The figures in the table above are from run route-5 on
commit `a250d0a`, whose design and flow are the same, and which wrote `runs/signoff.csv`; route-6
matched it within the record check's 2% in every recorded figure. Nothing is pending in `signoff/`. RTL freeze applies from
commit `85c18f5`, and the die outline is fixed from commit `3c985c4`. Flat timing across a
hierarchy does not apply, because the block is one flat level.

Open, and not covered by any check:

- The `stall` bench run was made at `OB_ENTRIES` 7 only. The bench cannot override the parameter,
  so sizes 4 to 6 are untested in the repository.
- Three mutants survive the last draw and are not visible at the ports: two change only the order
  of the root-ready search (the order of roots on egress is free), one holds a macro's chip enable
  high (the project's macro model then rereads the same word).
- The macros have a typical-only timing view, so paths through them and their power are estimates
  with a 10% derate.
- About 57% of the hold buffers sit on scan links between clock-gate groups. Ordering each chain by
  gate group would remove most of them; it was not tried.

## Using the repository

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts. Rumur is needed only for the protocol model check.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model self-test, the sign-off command's lock, design, bench, coverage and mutants checks, and the flow through placement with equivalence, the early sign-off run and the floorplan check. It ends with a line `N passed, N failed`. |
| `make test` | The sign-off command's function checks alone. |
| `make place` | Synthesis, floorplan, power grid, scan and placement, in `build/psb`. |
| `make final views` | Clock tree, routing, ECO, GDS and the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode). |
| `make signoff` | Everything from a clean checkout to GDS, the project's measurements and a full run of the sign-off command. |
| `make model` | The Murphi models of the arrival protocol (outside CI). |
| `make sim SIM_TEST=workload` | One bench run in the four-state simulator. |

Each flow stage saves its database in `build/psb/STAGE/` and is redone only when the content of its
inputs changes. `build` is best made a link to a folder outside the checkout.

## Where things are

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface reference, integration notes, design-review table |
| `rtl/` | SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `tb/` | Self-checking top-level testbench (twelve runs) and the lane's unit bench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `murphi/` | Protocol model check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/psb/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing scripts |
| `scripts/` | The project's own checks and measurements |
| `tools/` | Everything that names a tool: make includes, synthesis and equivalence scripts, versions |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `runs/` | Run table and records |
