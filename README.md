# Pinyon-PSB

Pinyon-PSB is the split-K partial-sum reduction buffer of a training accelerator's tensor core. It
takes FP32 partial tiles of 16 x 16 values from two or four partitions over the crossbar, in any
order, adds each beat's partials in the fixed order (s0 + s1) + (s2 + s3) with IEEE round to nearest
even, and sends the root sums to the epilogue. A 512-bit operand-broadcast bus of a neighbour passes
through it in exactly two cycles. It is one flat ASAP7 block of about 55,400 placed cells (46,500 at synthesis) and eight
`fakeram_256x64` macros, clocked at 1.06 GHz (943 ps at SS), with fine-grained clock gating and
operand isolation, and it is instantiated 96 times per chip.

Release 1.1 gives every NaN root the sign bit (0xFFC00000 in place of 0x7FC00000), so that roots
match a host reference whose default NaN has that encoding. It is made in metal only on the routed
layout of release 1.0: eight spare `NAND2x1` cells and one spare inverter take over the sign bit of
the eight adder lanes' result registers, and the new wiring lies on M2 to M4 and V1 to V3. Cells,
fill, taps, pins, outline, clock tree and every layer from V4 up are those of release 1.0.

<img src="doc/images/psb_layout.png" width="480" alt="routed layout of psb">

The routed layout of release 1.1 (run eco-1): crossbar pins on the north edge, epilogue on the
south edge, the bus halves on the west and east edges, and the row of four facing macro pairs with
their lane channels in the middle. `doc/images/psb_eco_south.png` marks the nets of the change.

## Targets and results

Figures come from run eco-1, `make signoff` on a clean checkout of commit `57a09c0` (sign-off),
the project's own measurement scripts that the same run made on the routed netlist (own), and the
bench (bench, run by the sign-off command's bench check). The release run eco-1r on the same build,
after the record commit `7c8ad53`, repeated the sign-off with the release bars.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | +20.5 ps (shift mode +6,460 ps) | sign-off, eco-1 |
| Hold at FF | slack >= 0 | +8.6 ps | sign-off, eco-1 |
| Port registers from the register mean | <= 30 ps (specification) | 26.5 ps (whole tree spread 46.6 ps) | sign-off, eco-1 |
| Sustained four-slice throughput | <= 171 cycles per tile | 150.9 (workload), 170.7 (paced) | bench |
| Latency, last slice to merged beat | <= 14 cycles | 13 (four slices), 9 (two slices) | bench |
| Static IR drop per rail | <= 3% | 2.09% on the worst rail | sign-off, eco-1 |
| SLVT share of cells | <= 25% | 1.73% | own, `scripts/report_cells.tcl` |
| Flops behind clock gates | >= 90% | 94.42% | own, `scripts/report_cells.tcl` |
| Idle standard-cell power / full load | <= 15% | 8.99% (1.78 of 19.80 mW) | own, `scripts/report_power.tcl` |
| Quarter-load power / full load | <= 40% | 30.81% (6.10 mW) | own, `scripts/report_power.tcl` |
| Merge-adder operand toggles at idle | 0 | 0 (quarter load: 114,080) | own, `scripts/count_toggles.tcl` |
| Outline, die area | 3:2 at 53%, 24,910 to 24,920 um2 | 187.92 x 125.28 um core at 52.8%, die 192.24 x 129.60 um (24,914 um2) | sign-off goals, eco-1 |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7, M8 and M9 power | sign-off routing check |
| Metal-only change | new wiring on M1 to M4 and their vias | 0 changes to cells, pins, outline, clock tree and V4 to M9; 37 nets rerouted on M2 to M4 | sign-off frozen check, eco-1 |
| Scan | full scan, 16 chains | 10,924 flops in 16 chains of 682 or 683, flush passes | own, `scripts/scan_flush_tb.sv` |
| Four-state reset check | no unknown control output | passes | own, `scripts/reset_check_tb.sv` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers beyond a stock block in three draws, LVS passes | sign-off, eco-1 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught (one more in each draw proved equivalent) | sign-off, eco-1 |

The block has 55,414 placed cells (8,392 um2, 60.0% of the core with the macros) and 2,245 hold
buffers, as in release 1.0. At idle it draws 1.78 mW in standard cells at TT, 171 mW for 96
instances, with 0.029 mW of leakage. The macros' timing and power rest on a typical-only view and
are estimates.

## Status

Run eco-1, `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of commit `57a09c0`,
rebuilt release 1.0 from commit `396f85e` to the DEF that it gave then, made the change, ran the
project's scripts (all passed) and gave **SIGNOFF PASS** (29 checks passed, the frozen check
among them, 5 not applicable), and wrote `runs/signoff.csv`. The release run,
`signoff run signoff/psb.toml --release` on the same build after the record was committed (commit
`7c8ad53`), also gave **SIGNOFF PASS** (30 checks passed, the record among them), run
eco-1r. Nothing is pending in `signoff/`. RTL freeze applies from commit `85c18f5`, with the one
change of release 1.1 in commit `37fea93`, and the die outline is fixed from commit `3c985c4`.
The worst path of each class of path is tabled in `runs/eco-1.rst`.

Closed in release 1.1: the NaN encoding in the specification, the reference model, the vectors
and the bench, whose `fp_edge` and `directed` runs fail on release 1.0's adder (`runs/bench-1.1.rst`);
the change in metal only on the rebuilt release 1.0 layout, with M5 to M9 and their vias held;
sign-off with the frozen check; and the sampled checks drawn again with two other seeds.

Open:

- Three mutants of the review draws with seeds 2 and 3 survive (run record bench-1.1). Mutant 7
  changes lane 5's infinity flag only where the operand is already a NaN. Mutants 99 and 103 make
  the adder's registers load in cycles where no add was issued; hand-made copies of both passed
  `idle`, `quarter` and `workload` from zero and random starts, so neither shows at the ports or
  the macro pins, and a bench check of the adder's registers would reach inside the design, which
  the sign-off command's design check refuses. None of the three is proved equivalent. The default
  draw of the sign-off run has no survivor.
- The register spread over the whole tree is 46.6 ps, wider than the 30 ps that the port
  registers keep, because the branches behind some clock gates land up to 25 ps either side of the
  mean. Two further attempts made it wider (run route-7b and the trial in `runs/route-7.rst`). It
  bears only on paths inside the block, which sign-off times with it.
- At `OB_ENTRIES` 4 the bench's `directed` run fails one case: a chained root that needs a reserved
  ordering-buffer entry leaves through the root-ready search after 19 cycles instead of the 14 that
  the case expects, because the reservation rule gives no entry at that size (`runs/ob-sizes.rst`).
  Sizes 5 and 6 pass `stall`, `errors`, `directed` and `workload`; the other bench runs and any
  netlist run were not made at sizes 4 to 6, and the sign-off command's bench runs size 7 only.
- The macros have a typical-only timing view, so paths through them and their power are estimates
  with a 10% derate.
- The DRC deck runs on 52 of the die's 260 windows in each draw; three draws were made on release
  1.1.

## Release 1.1

Release 1.1 is commit `57a09c0`, with its record commit `7c8ad53`. An integrator sees one change: every NaN root on
`epi_out_data` is 0xFFC00000. Ports, handshakes, latency, throughput, error reports, the broadcast
bus, the outline and the pins are unchanged, and the hand-off views have the form of release 1.0's
(`doc/integration.rst`, section Changes in release 1.1). `make signoff` builds release 1.0 from its
commit, makes the change (`flow/psb/metal_eco.tcl`, `make metal-eco`) and writes the views of
release 1.1: the GDS, LEF abstract, Liberty models at SS and FF, netlist, SPEF and an SDC per mode,
checked by `make check-views` and `make check-abutment`. The views are built, not committed.

## Release 1.0

Release 1.0 is commit `396f85e`, with its record commit `ef774e6`, runs route-8 and route-8r
(`runs/route-8.rst`). It gave setup +20.5 ps at SS, hold +8.6 ps at FF, IR drop 2.09%, 55,414
placed cells and 8,392 um2, port registers within 26.5 ps of the mean and an idle share of 8.99%.
Its layout is rebuilt by `make base` into `build/release-1.0`, from `git archive` of that commit,
which needs a clone with history; the build fails if its DEF is not release 1.0's.

## Using the repository

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts. Rumur is needed only for the protocol model check.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model self-test, the sign-off command's lock, design, bench, coverage and mutants checks, and the flow through placement with equivalence, the early sign-off run and the floorplan check. It ends with a line `N passed, N failed`. |
| `make test` | The sign-off command's function checks alone. |
| `make place` | Synthesis, floorplan, power grid, scan and placement, in `build/psb`. |
| `make base` | Release 1.0 rebuilt from commit `396f85e` to its routed layout, in `build/release-1.0`. |
| `make metal-eco` | The metal-only change of release 1.1 on that layout. |
| `make final views` | GDS and the hand-off views of release 1.1 (LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode). |
| `make cts route eco` | Clock tree, routing and ECO of the current RTL from its own placement, which release 1.1 does not use. |
| `make eco-picture` | The nets of the metal-only change over the routed layout. |
| `make signoff` | Everything from a clean checkout: release 1.0, the change, GDS and views, the project's measurements, the view checks, a full run of the sign-off command (`SIGNOFF_OPTIONS=--record` or `--release`) and the path-class table. |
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
| `flow/psb/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO, metal-only change and finishing scripts |
| `scripts/` | The project's own checks and measurements |
| `tools/` | Everything that names a tool: make includes, synthesis and equivalence scripts, versions |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `runs/` | Run table and records |
