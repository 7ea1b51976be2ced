# Pinyon-PSB

Pinyon-PSB is the split-K partial-sum reduction buffer of a training accelerator's tensor core. It
takes FP32 partial tiles of 16 x 16 values from two or four partitions over the crossbar, in any
order, adds each beat's partials in the fixed order (s0 + s1) + (s2 + s3) with IEEE round to nearest
even, and sends the root sums to the epilogue. A 512-bit operand-broadcast bus of a neighbour passes
through it in exactly two cycles. It is one flat ASAP7 block of about 55,400 placed cells (46,500 at synthesis) and eight
`fakeram_256x64` macros, clocked at 1.06 GHz (943 ps at SS), with fine-grained clock gating and
operand isolation, and it is instantiated 96 times per chip.

Release 1.2.1 changes no layout. Its routed database, GDS, LEF, SPEF, netlist and timing models
are those of release 1.2, whose final DEF it rebuilds byte for byte (SHA-256
`1a67422d9546b88eca67bb67eca781f31895fa7767c99a058e2b4bd1ca79ecdc`), so every layout, timing and
power figure of release 1.2 stands. It adds checks: a lockstep run of the testbench beside a copy
of the block whose activity gate is held open, the gate's idle rule, directed cases for each term of
the gate's enable, and a proof that release 1.2 with the gate held open equals release 1.1. It traces
the five model arcs that read more setup than the routed timing to the router's model writer, and
lists them with their size in the integration notes. `make signoff` now runs every step and names
those that fail.

Release 1.2 cut the block's idle power to 0.509 mW at TT from 1.78 mW (48.9 mW for 96 instances,
against 171 mW) with an activity gate on the trunk of the clock tree, which stops the controller,
the ordering buffer, the banks' registers, the adder and the egress entries whenever nothing is in
flight. An integrator saw two changes then: the power figures, and a clock insertion delay of
442.3 ps at SS and 230.6 ps at FF, up from 379.2 and 201.2 ps, to which the chip clock tree must
balance the block (integration notes, section Changes in release 1.2). The function at the
ports, the ports and pins, the outline and the M8/M9 power mesh are those of release 1.1.

<img src="doc/images/psb_layout.png" width="480" alt="routed layout of psb">

The routed layout of release 1.2 and 1.2.1 (run route-9; run route-10's DEF is the same file):
crossbar pins on the north edge, epilogue on the south edge, the bus halves on the west and east
edges, and the row of four facing macro pairs with their lane channels in the middle.

## Targets and results

Figures come from run route-10, `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of
commit `b8a0ef7` (sign-off), the project's own measurement scripts that the same run made on the
routed netlist (own), and the bench (bench, run by the sign-off command's bench check). Release
1.2.1 rebuilds release 1.2's layout byte for byte, so its layout, timing and power figures are
those of release 1.2 (run route-9), which run route-10 measured again and found unchanged.

| Target | Limit | Release 1.1 (eco-1) | Release 1.2.1 (route-10) | Source |
| --- | --- | --- | --- | --- |
| Idle standard-cell power at TT | <= 0.89 mW (half of release 1.1) | 1.780 mW | 0.509 mW | own, `scripts/report_power.tcl` |
| Full-load power at TT | <= 20.20 mW (release 1.1 + 2%) | 19.799 mW | 19.783 mW | own |
| Quarter-load power at TT | <= 6.22 mW (release 1.1 + 2%) | 6.101 mW | 5.987 mW | own |
| Idle / full load | <= 15% | 8.99% | 2.57% | own |
| Quarter load / full load | <= 40% | 30.81% | 30.26% | own |
| Merge-adder operand toggles at idle | 0 | 0 (quarter: 114,080) | 0 (quarter: 114,080) | own, `scripts/count_toggles.tcl` |
| Clock, setup at SS with 5% OCV | 943 ps, slack >= 0 | +20.5 ps | +13.1 ps (shift +6,434 ps) | sign-off |
| Hold at FF | slack >= 0 | +8.6 ps | +4.2 ps at FF (+3.1 ps at SS, the worst corner) | sign-off |
| Port registers from the register mean | <= 30 ps (specification) | 26.5 ps | 24.2 ps | sign-off |
| Clock insertion, SS / FF | within 10 ps of release 1.1, or stated | 379.2 / 201.2 ps | 442.3 / 230.6 ps, stated as a change in release 1.2 | sign-off (mean register clock arrival) |
| Sustained four-slice throughput | <= 171 cycles per tile | 150.9 / 170.7 | 150.9 (workload), 170.7 (paced) | bench |
| Latency, last slice to merged beat | <= 14 cycles | 13 | 13 (four slices), 9 (two slices) | bench |
| Static IR drop per rail | <= 3% | 2.09% | 2.13% | sign-off |
| SLVT share of cells | <= 25% | 1.73% | 2.04% | own, `scripts/report_cells.tcl` |
| Flops behind clock gates | >= 90% | 94.42% | 99.73% | own, `scripts/report_cells.tcl` |
| Outline, die area | 3:2 at 53%, 24,910 to 24,920 um2 | 24,914 um2 | 24,914 um2 (192.24 x 129.60 um) | sign-off goals |
| Layout of release 1.2 unchanged | every cell, wire and via | | final DEF SHA-256 equal to release 1.2's; the sign-off frozen check stops on an identical start (open, tool) | own, `make check-unchanged` |
| Drop-in for release 1.1 | pins, pin order, ports, outline, M8/V8/M9 unchanged | | unchanged (release 1.2's frozen check, run route-9) | sign-off frozen check |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | sign-off routing check |
| Scan | full scan, 16 chains | flush passes | 10,927 flops in 16 chains of 682 or 683, flush passes | own, `scripts/scan_flush_tb.sv` |
| Four-state reset check | no unknown control output | passes | passes | own, `scripts/reset_check_tb.sv` |
| Routing, DRC, LVS | clean | clean | 0 router violations, 0 DRC markers beyond a stock block, LVS passes | sign-off |
| Timing models against the routed timing | 0.5 ps or 1% | | 197 of 202 arcs agree; 5 setup arcs 0.55 to 3.77 ps pessimistic (open) | own, `make check-views` |
| Activity gate: outputs and registers with the gate held open | equal in every cycle | | outputs equal in all 12 runs; 15 controller payload registers differ (open; a trial RTL change meets it, run lockstep-trial) | own, `make lockstep` |
| Activity gate: idle rule | shut within 12 cycles | | at most 11 cycles; `idle` open 5 of 3028 cycles, all in reset | own, `make lockstep` |
| Equivalence with release 1.1, gate held open | decided | undecided (route-9) | equivalent (4 proofs) | own, `make equiv-release` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 26 of 30 and 19 of 20 caught (survivors listed below) | sign-off |

The block has 55,560 placed cells (8,428 um2, 60.1% of the core with the macros). At idle it draws
0.509 mW in standard cells at TT, with 0.034 mW of leakage; what remains is the trunk of the clock
tree to the sinks that must run at idle (the port-enabled gates, the port and reset flops and the
eight SRAM clock pins). The macros' timing and power rest on a typical-only view and are estimates.

## Status

Run route-10, `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of commit `b8a0ef7`,
rebuilt release 1.2 to its final DEF (`make release-1.2`), built release 1.2.1 from synthesis to
GDS and views, and ran every step of `make signoff`. The sign-off command gave **SIGNOFF OPEN**
(27 checks passed, the frozen check open; see below), and `make signoff` ended with `failed:
check-views lockstep`, the first two open items below. The project's measurements passed with
release 1.2's bounds, and `make check-abutment`, `make check-unchanged`, `make equiv-release` and
the path-class table passed. The clean checkout lay outside the project's folder, so the sign-off
command did not compare the lock in this run. The release run route-10r, `signoff run
signoff/psb.toml --release` on the same build at the record commit `0df96e0`, gave **SIGNOFF
FAIL**: 29 checks passed, the lock and the record among them, and the frozen check failed, since
the release bars let no item stand open. Release 1.2.1 is therefore not signed off. Its run
record is route-10 in `runs/`.

Closed in release 1.2.1: `make signoff` runs every step and names the failed ones; `make
release-1.2` rebuilds release 1.2 to its DEF's SHA-256, and release 1.2.1's final DEF has that
SHA-256 (`make check-unchanged`); the open items are in `signoff/pending` again; the lockstep
check with its idle rule and the assertions on the states that the specification rules out;
directed cases for each term of the activity gate, the drain timer at every count and NaN against
infinity in every lane; and a decided proof that release 1.2's RTL with the gate held open equals
release 1.1's.

Open:

- `make check-views` fails on 5 of 202 arcs: the Liberty models read 0.55 to 3.77 ps more setup than
  the routed timing on `xbar_in_valid` (SS) and `epi_out_ready` (SS, and fall at FF), over the
  check's tolerance of 0.5 ps or 1%. Every difference is pessimistic, and the integration notes
  (section Timing models) list the five arcs with their size. The difference lies in the router's
  model writer: the same tool's timer agrees with the sign-off timer to 0.05 ps on these paths, and
  neither the parasitics, the derates, the joint-input setting, the index slews, the constraints
  the model is written from, nor the writer's settings remove it (run record route-10). Row
  `check-views` of `signoff/pending`.
- `make lockstep` fails in all twelve runs on 15 payload registers of the controller, which the
  activity gate lets keep their value where the copy with the gate held open loads them from the
  stale skid head or the records behind them. Outputs agree in every cycle, every other register
  behind the gate agrees, and the idle rule and the state assertions hold. Keeping the
  specification's rule for these registers needs an RTL change, which this release does not make.
  A trial change on a copy of the RTL, which loads the controller's payload registers only while
  it is busy, decides or lands a beat, passes the whole lockstep check in all twelve runs with the
  gate opening in the same cycles, for 0.23% more synthesised area (run record lockstep-trial,
  `make lockstep-trial`). Given to the flow unchanged, its layout stopped at global route with
  setup -29.5 ps on the skid gates' enables, whose clock the new tree placed 44 ps earlier against
  the port reference; it needs the closure work of a release that takes the change. Row `lockstep` of `signoff/pending`.
- The sign-off command's frozen check against release 1.2 cannot run, since it stops when the final
  layout equals its start, which is what this release must show (`tool:` row `psb:frozen` of
  `signoff/pending`). `make check-unchanged` stands in for it.
- Mutant survivors: of the thirteen distinct survivors of the three draws, nine (6, 9, 10, 11,
  13/90, 19, 109, and 103 of seeds 2 and 3) fail the lockstep target's idle rule or its check that
  the adder never holds the gate open alone, which the sign-off command's mutant check does not
  run (`make lockstep-survivors`, run record lockstep-survivors). Mutants 91 and 92 drop the adder
  or bank term, which the specification shows is never the only term set, and the lockstep checks
  for those states hold in every run; 7 sets lane 5's infinity flag only for a NaN operand, whose
  NaN flag already decides the sum; 108 clears a timer bit that is never set. Equivalence runs of 7
  and 108 against the RTL ended undecided at 1,800 s.
- The clock insertion delay of release 1.2 (442.3 ps at SS, 230.6 ps at FF) is 63.1 and 29.4 ps over
  release 1.1's, beyond the 10 ps that needs no notice; it is stated as a change for chip
  integration.
- The register spread over the whole tree is 51.5 ps at SS (46.6 ps in release 1.1), wider than the
  30 ps that the port registers keep. It bears only on paths inside the block, which sign-off times
  with it.
- Below the built size of 7 ordering-buffer entries the bench's `directed` run fails: at 4 entries
  a root chained through a reserved entry from the buffer head, and at 4, 5 and 6 entries one
  chained from the second-oldest buffered beat (a case added in release 1.2.1), leave through the
  root-ready search after 19 cycles instead of the 14 that the cases expect, because the
  reservation rule (two free entries besides the skid beat's) gives no entry there (run record
  ob-sizes-2). The other eleven bench runs pass at 4, 5 and 6 entries; the lockstep check and
  netlist runs were not made at these sizes, and the sign-off command's bench runs size 7 only.
- The macros have a typical-only timing view, so paths through them and their power are estimates
  with a 10% derate.
- The DRC deck runs on 52 of the die's 260 windows in each draw.

## Release 1.2

Release 1.2 is commit `4217261`, with its record commit `6987113`, runs route-9 and route-9r
(run record route-9). It gave the activity gate and its idle power of 0.509 mW, setup +13.1 ps at SS,
hold +3.1 ps at the worst corner, port registers within 24.2 ps of the mean, and SIGNOFF PASS in
both runs, with the frozen check against release 1.1's pins, pin order, ports, outline and M8/V8/M9.
`make release-1.2` rebuilds it into `build/release-1.2` from `git archive` of its commit; the build
fails unless its final DEF has the SHA-256 above.

## Release 1.1

Release 1.1 is commit `57a09c0`, with its record commit `7c8ad53`, runs eco-1 and eco-1r
(run record eco-1). It gave every NaN root the sign bit (0xFFC00000), made in metal only on the
routed layout of release 1.0, and kept release 1.0's figures: setup +20.5 ps at SS, hold +8.6 ps at
FF, idle 1.78 mW. `make release-1.1` rebuilds it into `build/release-1.1` from `git archive` of its
commit and of release 1.0's, which needs a clone with history; the build fails unless its final
DEF has eco-1's SHA-256, 2dd06e2d89f4038318a36421ad3e21fabd0902c11ca4dbb15585b6bd0b5b759d.

## Release 1.0

Release 1.0 is commit `396f85e`, with its record commit `ef774e6`, runs route-8 and route-8r
(run record route-8). It gave setup +20.5 ps at SS, hold +8.6 ps at FF, IR drop 2.09%, 55,414
placed cells and 8,392 um2, port registers within 26.5 ps of the mean and an idle share of 8.99%.
Release 1.1's rebuild makes it first, and checks its DEF against release 1.0's.

## Using the repository

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts. Rumur is needed only for the protocol model check.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model self-test, the sign-off command's lock, design, bench, coverage and mutants checks, and the flow through placement with equivalence, the early sign-off run and the floorplan check. It ends with a line `N passed, N failed`. |
| `make test` | The sign-off command's function checks alone. |
| `make place` | Synthesis, floorplan, power grid, scan and placement, in `build/psb`. |
| `make release-1.1` | Release 1.1 rebuilt from its commits to its routed layout, in `build/release-1.1`, checked against eco-1's DEF. |
| `make release-1.2` | Release 1.2 rebuilt from commit `4217261` to its routed layout, in `build/release-1.2`, checked against its final DEF's SHA-256. |
| `make final views` | GDS and the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode). |
| `make cts route eco` | Clock tree, routing and ECO stages alone. |
| `make idle-breakdown` | Idle power split into groups (clock tree, gates, SRAM clocks, ungated flops, leakage), after `make measure-power`. |
| `make signoff` | Everything from a clean checkout: release 1.2 for the frozen check and the design from synthesis to GDS and views, side by side; then the sign-off command (`SIGNOFF_OPTIONS=--record` or `--release`), the measurements, the view checks, the lockstep, the release equivalence, the clock report, `check-unchanged`, `check-abutment` and the path-class table, four at a time. Every step runs even when another fails; the last line names the failed steps, and the exit is non-zero if any failed. Logs are in `build/signoff-steps`. |
| `make lockstep` | The twelve bench runs in the four-state simulator beside a copy of the block whose activity gate is held open: outputs and the registers behind the gate compared, the idle rule and the gate's assertions checked. |
| `make equiv-release` | Release 1.2's RTL with its activity gate held open proved equal to release 1.1's, in four decided proofs. |
| `make check-unchanged` | The final DEF's SHA-256 against release 1.2's. |
| `make check-views` | The LEF abstract, the Liberty models at SS and FF, the netlist and both SDCs against the routed design. |
| `make clock-report` | Clock latency of the routed tree and of the port registers of each interface. |
| `make path-classes` | Worst setup and hold path of each class of path, from a sign-off run's parasitics. |
| `make lockstep-trial` | The lockstep check and synthesis on a build-folder copy of the RTL with the trial change of run record lockstep-trial applied (outside CI). |
| `make sim-ob` | Every bench run at ordering-buffer sizes 4 to 6 in the four-state simulator (outside CI). |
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
