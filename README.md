# Pinyon-PSB

Pinyon-PSB is the split-K partial-sum reduction buffer of a training accelerator's tensor core. It
takes FP32 partial tiles of 16 x 16 values from two or four partitions over the crossbar, in any
order, adds each beat's partials in the fixed order (s0 + s1) + (s2 + s3) with IEEE round to nearest
even, and sends the root sums to the epilogue. A 512-bit operand-broadcast bus of a neighbour passes
through it in exactly two cycles. It is one flat ASAP7 block of about 58,000 placed cells and eight
`fakeram_256x64` macros, clocked at 1.06 GHz (943 ps at SS), with fine-grained clock gating and
operand isolation, and it is instantiated 96 times per chip.

<img src="doc/images/psb_layout.png" width="480" alt="routed layout of psb">

The routed layout (run route-4): crossbar pins on the north edge, epilogue on the south edge, the
bus halves on the west and east edges, and the row of four facing macro pairs with their lane
channels in the middle.

## Status

**Not signed off.** The design is routed to GDS and the last full run of the sign-off command is
recorded in `runs/`. What it and the project's own checks left open is listed in `signoff/pending`
and below. RTL freeze applies from commit `85c18f5`; the outline is fixed from commit `3c985c4`.

## Targets and results

Figures come from the full sign-off run route-4 on commit `RUNCOMMIT` (sign-off), the project's own
measurement scripts on the same routed netlist (own), and the bench (bench, run by the sign-off
command's bench check).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | SETUP | sign-off, route-4 |
| Hold at FF | slack >= 0 | HOLD | sign-off, route-4 |
| Sustained four-slice throughput | <= 171 cycles per tile | 150.9 (workload), 170.7 (paced) | bench |
| Latency, last slice to merged beat | <= 14 cycles | 13 (four slices), 9 (two slices) | bench |
| Static IR drop per rail | <= 3% | IRDROP | sign-off, route-4 |
| SLVT share of cells | <= 25% | SLVT | own, `scripts/report_cells.tcl` |
| Flops behind clock gates | >= 90% | GATED | own, `scripts/report_cells.tcl` |
| Idle standard-cell power / full load | <= 15% | IDLE | own, `scripts/report_power.tcl` |
| Quarter-load power / full load | <= 40% | QUARTER | own, `scripts/report_power.tcl` |
| Merge-adder operand toggles at idle | 0 | IDLETOG (quarter load: QTOG) | own, `scripts/count_toggles.tcl` |
| Outline | 3:2 at 53% | 187.92 x 125.28 um core, 52.8% | flow, at RTL freeze |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7, M8 and M9 power | sign-off routing check |
| Scan | full scan, 16 chains | 16 chains of 682 or 683 flops, flush passes | own, `scripts/scan_flush_tb.sv` |
| Four-state reset check | no unknown control output | passes | own, `scripts/reset_check_tb.sv` |
| Routing, DRC, LVS | clean | DRCFIG | sign-off, route-4 |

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
