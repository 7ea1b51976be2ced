# Pinyon-PSB

Pinyon-PSB is the split-K partial-sum reduction buffer of a training accelerator's tensor core. It
takes FP32 partial tiles of 16 x 16 values from two or four partitions over the crossbar, in any
order, adds each beat's partials in the fixed order (s0 + s1) + (s2 + s3) with IEEE round to nearest
even, and sends the root sums to the epilogue. A 512-bit operand-broadcast bus of a neighbour passes
through it in exactly two cycles. It is one flat ASAP7 block of about 56,700 placed cells (47,373 at
synthesis) and eight `fakeram_256x64` macros, clocked at 1.15 GHz (869 ps at SS), with fine-grained
clock gating and operand isolation, and it is instantiated 96 times per chip.

Release 2.0 is the 1.15 GHz speed grade. It closes the block at 869 ps at SS, against 943 ps in
release 1.x, and so serves both grades. Its ports behave exactly as release 1.3's, cycle for cycle,
and its RTL is release 1.3's: every class of path closed at netlist level. Timing repair may now
take registers and clock gates to LVT, leakage recovery keeps a wider margin, and hold repair pads
port paths to their budget and paths between registers to the block's margin. The block keeps
release 1.3's outline, pins and M8/M9 mesh, so it drops into release 1.3's place on the chip. The
clock insertion delay falls to 372.5 ps at SS and 198.7 ps at FF, which the chip clock tree must
balance to (integration notes, section Changes in release 2.0).

<img src="doc/images/psb_layout.png" width="480" alt="routed layout of psb">

The routed layout of release 2.0 (run route-12): crossbar pins on the north edge with the skid in
a band under them, epilogue on the south edge, the bus halves on the west and east edges, and the
row of four facing macro pairs with their lane channels in the middle.

## Targets and results

Figures come from run route-12, `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of
commit `24a5f53` (sign-off), the project's own measurement scripts that the same run made on the
routed netlist (own), and the bench (bench, run by the sign-off command's bench check at 0.869 ns).
Release 1.3's figures are those of run route-11 at 943 ps.

| Target | Limit | Release 1.3 (route-11, 943 ps) | Release 2.0 (route-12, 869 ps) | Source |
| --- | --- | --- | --- | --- |
| Setup at SS with 5% OCV, func and shift | 869 ps, slack >= 0 | +15.3 ps at 943 ps | +13.7 ps (shift +6,505 ps) | sign-off |
| Hold, every path | slack >= 0 at SS and FF | +10.5 ps at FF, +35.6 ps at SS | +7.0 ps at FF, +5.1 ps at SS (scan inputs) | sign-off |
| Hold, register to register | >= +6.0 ps at SS and FF, both modes | +10.5 ps at FF, +36.5 ps at SS | +10.1 ps at FF, +29.7 ps at SS (func and shift) | own, `make path-classes` |
| Idle standard-cell power at TT | <= 0.58 mW, of it <= 0.09 mW leakage | 0.490 mW (0.040 leakage) | 0.546 mW (0.047 leakage) | own, `scripts/report_power.tcl` |
| Full-load power at TT | <= 22.55 mW | 20.174 mW | 21.878 mW | own |
| Quarter-load power at TT | <= 6.73 mW | 6.020 mW | 6.555 mW | own |
| Idle / full load | <= 15% | 2.43% | 2.50% | own |
| Quarter load / full load | <= 40% | 29.84% | 29.96% | own |
| Merge-adder operand toggles at idle | 0 | 0 (quarter: 114,188) | 0 (quarter: 114,082) | own, `scripts/count_toggles.tcl` |
| Port registers from the register mean | <= 30 ps at SS and FF | 19.8 ps | 21.6 ps (SS), 14.0 ps (FF) | sign-off |
| Clock insertion, SS / FF | at most release 1.3's | 413.1 / 220.3 ps | 372.5 / 198.7 ps | sign-off (mean register clock arrival) |
| Clock slew at TT | <= 60 ps | 54.6 ps | 53.6 ps | sign-off |
| Register spread over the whole tree | stated | 59.1 ps | 52.3 ps | sign-off |
| Sustained four-slice throughput | <= 171 cycles per tile | 150.9 (workload), 170.7 (paced) | 150.9 (131.1 ns), 170.7 (148.3 ns) | bench |
| Latency, last slice to merged beat | <= 14 cycles | 13 (four slices), 9 (two slices) | 13 (11.30 ns), 9 (7.82 ns) | bench |
| Static IR drop per rail | <= 3% | 1.85% (VDD), 1.70% (VSS) | 1.94% (VDD), 1.68% (VSS) | sign-off |
| SLVT share of cells | <= 25% | 2.65% | 3.40% (1,929 cells); LVT 11.15% | own, `scripts/report_cells.tcl` |
| Flops behind clock gates | >= 90% | 99.73% | 99.73% | own, `scripts/report_cells.tcl` |
| Outline, die area | 3:2 at 53%, 24,910 to 24,920 um2 | 24,914 um2 | 24,914 um2 (192.24 x 129.60 um) | sign-off goals |
| Drop-in for release 1.3 | pins, pin order, ports, outline, M8/V8/M9 unchanged | | unchanged (frozen 7 of 7 against release 1.3's rebuilt DEF) | sign-off frozen check |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | sign-off routing check |
| Scan | full scan, 16 chains | flush passes | 10,927 flops in 16 chains of 682 or 683, flush passes | own, `scripts/scan_flush_tb.sv` |
| Four-state reset check | no unknown control output | passes | passes | own, `scripts/reset_check_tb.sv` |
| Routing, DRC, LVS | clean | clean | 0 router violations, 0 opens and shorts, 0 DRC markers beyond a stock block, LVS passes | sign-off |
| Activity gate: registers and outputs with the gate held open | equal in every cycle | equal in all 12 runs | equal in all 12 runs at 0.869 ns | own, `make lockstep` |
| Activity gate: idle rule | shut within 12 cycles | at most 11 cycles | at most 11 cycles | own, `make lockstep` |
| Outputs against release 1.3's RTL | equal in every cycle | | equal in all 12 runs | own, `make cross-release` |
| Equivalence with release 1.3's RTL, registers paired | decided | | equivalent (3 proofs, 11,002 registers paired) | own, `make equiv-release` |
| Timing models against the routed timing | 0.5 ps or 1% | 7 setup arcs 0.79 to 5.45 ps pessimistic | 8 setup arcs 2.02 to 10.11 ps pessimistic (open) | own, `make check-views` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 26 of 30 and 19 of 20 caught (survivors listed below) | sign-off |

The block has 56,749 placed cells (8,564 um2, 60.7% of the core with the macros), 2,651 of them
hold buffers (3,822 in release 1.3). At idle it draws 0.546 mW in standard cells at TT, with
0.047 mW of leakage; the idle breakdown puts 95.7% of it in the part that must run at idle. The
macros' timing and power rest on a typical-only view and are estimates.

## Status

Run route-12, `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of commit `24a5f53`
beside the project's lock, rebuilt release 1.3 to its final DEF (`make release-1.3`, which
reached the SHA-256 of route-11's own DEF), built release 2.0 from synthesis to GDS and views,
and ran every step of `make signoff`. The sign-off command gave **SIGNOFF PASS** (29 checks
passed, the lock and the frozen check against release 1.3 among them), and `make signoff` ended
with `failed: check-views`, the one open item below. The lockstep, cross-release,
release-equivalence, clock-report, abutment, measurement and path-class steps passed. The
release run route-12r, `signoff run signoff/psb.toml --release` on the same build at the record
commit `9cc8f4c`, gave **SIGNOFF PASS** (30 checks passed, the lock and the record among them).
Release 2.0 is signed off. The run record is route-12 in `runs/`.

Closed in release 2.0: every class of path meets 869 ps at SS with no RTL change and no new
cycle; hold repair is sized by class, with port paths padded to their budget (2,651 hold
buffers against 3,822); insertion, port skew and clock slew stay within release 1.3's; the power
bounds at the new clock hold; the cross-release check and the release equivalence are restated
against release 1.3 and decided.

Open:

- `make check-views` fails on 8 of 202 arcs: the Liberty models read 2.02 to 10.11 ps more setup
  than the routed timing on `xbar_in_valid` and `epi_out_ready` at SS and FF, over the check's
  tolerance of 0.5 ps or 1%. Every difference is pessimistic, and the integration notes (section
  Timing models) list the arcs. Three attempts in release 1.2.1 traced it to the router's model
  writer (run record route-10); it was not worked further. Row `check-views` of `tb/pending`.
- Mutant survivors: the three draws on release 2.0 leave the survivors of release 1.3, by number
  and change. Of the twelve distinct survivors eight fail the lockstep target (run record
  survivors-1.3). Mutants 91 and 92 of seed 2 drop the adder or bank term of the activity gate's
  enable, which is never the only term set; 7 of seed 2 sets lane 5's infinity flag only for a
  NaN operand, whose NaN flag already decides the sum; 109 of the default draw clears a timer bit
  that is never set. None was proved equivalent: each equivalence attempt ran out of its budget.
- The register spread over the whole tree is 52.3 ps at SS, wider than the 30 ps that the port
  registers keep. It bears only on paths inside the block, which sign-off times with it. No
  register is given skew on purpose; the SRAM clock lead and the delay buffer after the activity
  gate are the tree's only offsets by design.
- Below the built size of 7 ordering-buffer entries the bench's `directed` run fails at 4, 5 and 6
  entries, where roots chained through a reserved entry leave through the root-ready search after
  19 cycles instead of 14, as the reservation rule allows (run record ob-sizes-2). It was not run
  again on release 2.0.
- The macros have a typical-only timing view, so paths through them and their power are estimates
  with a 10% derate.
- The DRC deck runs on 52 of the die's 260 windows in each draw.

## Release 1.3

Release 1.3 is commit `59f3a43`, with its record commit `1df69c9`, runs route-11 and route-11r
(run record route-11), at 943 ps. It made the controller's payload registers hold while the
activity gate is shut, laid the block out again in release 1.2's outline, pins and mesh, and gave
setup +15.3 ps at SS, hold +10.5 ps at FF, insertion 413.1 / 220.3 ps and SIGNOFF PASS in both
runs. `make release-1.3` rebuilds it into `build/release-1.3` from `git archive` of its commit; the
build fails unless its final DEF has route-11's SHA-256,
78aa291142f12261ef1b1ee6b86382d12b5157005c7841536c3de644b4ea1cd0.

## Release 1.2.1

Release 1.2.1 is commit `b8a0ef7`, with its record commit `0df96e0`, runs route-10 and route-10r
(run record route-10). It changed no layout: its final DEF is release 1.2's byte for byte, which
`make check-unchanged` still checks on a build of it. It added the lockstep check, the directed
cases for the activity gate, `make signoff` with every step, and the proof against release 1.1.
Run route-10 gave SIGNOFF OPEN and route-10r SIGNOFF FAIL, both on the frozen check alone. That
check compares a changed layout with its start, and release 1.2.1's frozen table asked it to
compare a layout with itself; the DEF hash showed the layout unchanged, and the `tool:` reason
that its pending row gave was untrue. Its lockstep check failed on 15 payload registers, which
release 1.3 mends.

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
| `make release-1.3` | Release 1.3 rebuilt from commit `59f3a43` to its routed layout, in `build/release-1.3`, checked against route-11's final DEF's SHA-256. |
| `make final views` | GDS and the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode). |
| `make cts route eco` | Clock tree, routing and ECO stages alone. |
| `make idle-breakdown` | Idle power split into groups (clock tree, gates, SRAM clocks, ungated flops, leakage), after `make measure-power`. |
| `make signoff` | Everything from a clean checkout: release 1.3 for the frozen check and the design from synthesis to GDS and views, side by side; then the sign-off command (`SIGNOFF_OPTIONS=--record` or `--release`), the measurements, the view checks, the lockstep, the cross-release check, the release equivalence, the clock report, `check-abutment` and the path-class table, four at a time. Every step runs even when another fails; the last line names the failed steps, and the exit is non-zero if any failed. Logs are in `build/signoff-steps`. |
| `make lockstep` | The twelve bench runs in the four-state simulator beside a copy of the block whose activity gate is held open: outputs and the registers behind the gate compared, the idle rule and the gate's assertions checked. |
| `make cross-release` | The twelve bench runs driving the RTL and release 1.3's RTL (commit `59f3a43`) with the same inputs, every output compared in every cycle; `make cross-release-fault` runs it on a copy with one output changed and must fail. |
| `make equiv-release` | The RTL proved equal to release 1.3's RTL: each against its own netlist, and the two netlists with their registers paired by name, in three decided proofs. |
| `make check-unchanged` | Release 1.2.1's check: the final DEF's SHA-256 against release 1.2's. A new layout fails it. |
| `make check-views` | The LEF abstract, the Liberty models at SS and FF, the netlist and both SDCs against the routed design. |
| `make clock-report` | Clock latency of the routed tree and of the port registers of each interface. |
| `make path-classes` | Worst setup path at SS and hold path at SS and FF of each class of path, from a sign-off run's parasitics; fails when register-to-register hold is under 6 ps. |
| `make lockstep-survivors` | The lockstep check on a copy of the RTL for each survivor of the three mutant draws (outside CI). |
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
| `signoff/` | Sign-off configuration and the specification's limits; the open items are in `tb/pending` |
| `runs/` | Run table and records |
