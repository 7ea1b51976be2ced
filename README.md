# Pinyon-PSB

Pinyon-PSB is the split-K partial-sum reduction buffer of a training accelerator's tensor core. It
takes FP32 partial tiles of 16 x 16 values from two or four partitions over the crossbar, in any
order, adds each beat's partials in the fixed order (s0 + s1) + (s2 + s3) with IEEE round to nearest
even, and sends the root sums to the epilogue. A 512-bit operand-broadcast bus of a neighbour passes
through it in exactly two cycles. It is one flat ASAP7 block of about 55,400 placed cells (46,500 at synthesis) and eight
`fakeram_256x64` macros, clocked at 1.06 GHz (943 ps at SS), with fine-grained clock gating and
operand isolation, and it is instantiated 96 times per chip.

<img src="doc/images/psb_layout.png" width="480" alt="routed layout of psb">

The routed layout (run route-8): crossbar pins on the north edge, epilogue on the south edge, the
bus halves on the west and east edges, and the row of four facing macro pairs with their lane
channels in the middle.

## Targets and results

Figures come from run route-8, `make signoff` on a clean checkout of commit `396f85e` (sign-off),
the project's own measurement scripts that the same run made on the routed netlist (own), and the
bench (bench, run by the sign-off command's bench check). The release run route-8r on the same
build repeated the sign-off with the release bars.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | +20.5 ps (shift mode +6,459 ps) | sign-off, route-8 |
| Hold at FF | slack >= 0 | +8.6 ps | sign-off, route-8 |
| Port registers from the register mean | <= 30 ps (specification) | 26.5 ps (whole tree spread 46.6 ps) | sign-off, route-8 |
| Sustained four-slice throughput | <= 171 cycles per tile | 150.9 (workload), 170.7 (paced) | bench |
| Latency, last slice to merged beat | <= 14 cycles | 13 (four slices), 9 (two slices) | bench |
| Static IR drop per rail | <= 3% | 2.09% on the worst rail | sign-off, route-8 |
| SLVT share of cells | <= 25% | 1.73% | own, `scripts/report_cells.tcl` |
| Flops behind clock gates | >= 90% | 94.42% | own, `scripts/report_cells.tcl` |
| Idle standard-cell power / full load | <= 15% | 8.99% (1.78 of 19.79 mW) | own, `scripts/report_power.tcl` |
| Quarter-load power / full load | <= 40% | 30.81% (6.10 mW) | own, `scripts/report_power.tcl` |
| Merge-adder operand toggles at idle | 0 | 0 (quarter load: 114,074) | own, `scripts/count_toggles.tcl` |
| Outline, die area | 3:2 at 53%, 24,910 to 24,920 um2 | 187.92 x 125.28 um core at 52.8%, die 192.24 x 129.60 um (24,914 um2) | sign-off goals, route-8 |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7, M8 and M9 power | sign-off routing check |
| Scan | full scan, 16 chains | 10,924 flops in 16 chains of 682 or 683, flush passes | own, `scripts/scan_flush_tb.sv` |
| Four-state reset check | no unknown control output | passes | own, `scripts/reset_check_tb.sv` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers beyond a stock block, LVS passes | sign-off, route-8 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught (one more in each draw proved equivalent), none surviving | sign-off, route-8 |

The block has 55,414 placed cells (8,392 um2, 60.0% of the core with the macros) and 2,245 hold
buffers. At idle it draws 1.78 mW in standard cells at TT, 171 mW for 96 instances, with 0.029 mW of
leakage. The macros' timing and power rest on a typical-only view and are estimates.

## Status

Run route-8, `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of commit `396f85e`, rebuilt
the design to GDS, ran the project's scripts (all passed) and gave **SIGNOFF PASS** (28 checks passed, 6 not applicable), and
wrote `runs/signoff.csv`. The release run, `signoff run signoff/psb.toml --release` on the same
build after the record was committed (commit `ef774e6`), also gave **SIGNOFF PASS** (29 checks
passed, the record among them), run route-8r. Nothing is pending in `signoff/`. RTL freeze applies from commit `85c18f5`, and the die
outline is fixed from commit `3c985c4`. Flat timing across a hierarchy does not apply, because the
block is one flat level. The worst path of each class of path is tabled in `runs/route-8.rst`.

Closed in this release: the outline goal, the clock tree built for skew with the port registers
within 30 ps of the mean, scan chains ordered by clock-gate group (6,373 hold buffers down to
2,245), the leakage recovery after routing, the macro-pin and search-order checks of the bench
(no surviving mutant in the last draw), the bench at ordering-buffer sizes 4 to 6, spare cells for
a metal-only change, and hand-off views checked against the routed design (`make check-views`).

Open:

- The register spread over the whole tree is 46.6 ps, wider than the 30 ps that the port registers
  keep, because the branches behind some clock gates land up to 25 ps either side of the mean.
  Two further attempts made it wider (run route-7b and the trial in `runs/route-7.rst`).
  It bears only on paths inside the block, which sign-off times with it.
- At `OB_ENTRIES` 4 the bench's `directed` run fails one case: a chained root that needs a reserved
  ordering-buffer entry leaves through the root-ready search after 19 cycles instead of the 14 that
  the case expects, because the reservation rule gives no entry at that size (`runs/ob-sizes.rst`).
  Sizes 5 and 6 pass `stall`, `errors`, `directed` and `workload`; the other bench runs and any
  netlist run were not made at sizes 4 to 6, and the sign-off command's bench runs size 7 only.
- The macros have a typical-only timing view, so paths through them and their power are estimates
  with a 10% derate.

## Release 1.0

Release 1.0 is tag `v1.0`. Its views are built by `make final views` from the tagged commit's
design, which is that of commit `396f85e`: the GDS, LEF abstract, Liberty models at SS and FF,
netlist, SPEF and an SDC per mode, checked by `make check-views` and `make check-abutment`. The
integration notes (`doc/integration.rst`) give pins, clock, port budgets, power hookup, scan, the
power figures and the spare cells. The hand-off views are built, not committed.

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
| `make signoff` | Everything from a clean checkout to GDS, the project's measurements, the view checks, a full run of the sign-off command (`SIGNOFF_OPTIONS=--record` or `--release`) and the path-class table. |
| `make check-views` | The LEF abstract, the Liberty models at SS and FF, the netlist and both SDCs against the routed design. |
| `make clock-report` | Clock latency of the routed tree and of the port registers of each interface. |
| `make path-classes` | Worst setup and hold path of each class of path, from a sign-off run's parasitics. |
| `make sim-ob` | The bench at ordering-buffer sizes 4 to 6 in the four-state simulator (outside CI). |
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
