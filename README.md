# Pinyon-PSB

Pinyon-PSB is the split-K partial-sum reduction buffer of a training accelerator's tensor core. It
takes FP32 partial tiles of 16 x 16 values from two or four partitions over the crossbar, in any
order, adds each beat's partials in the fixed order (s0 + s1) + (s2 + s3) with IEEE round to nearest
even, and sends the root sums to the epilogue. A 512-bit operand-broadcast bus of a neighbour passes
through it in exactly two cycles. It is one flat ASAP7 block of about 56,700 placed cells (47,373 at
synthesis) and eight `fakeram_256x64` macros (four `fakeram_256x128` in the wide-memory derivative), clocked at 1.15 GHz (869 ps at SS), with fine-grained
clock gating and operand isolation, and it is instantiated 96 times per chip.

The block comes in three configurations with the same ports, cycles and constraints, all at
869 ps: `psb`, on the outline of release 2.0 (24,914 um2); the compact derivative `psb_compact`,
added in release 2.1 on an outline 11% smaller (22,077 um2, about 0.27 mm2 less over 96
instances); and the wide-memory derivative `psb_ram128`, added in release 2.2, whose banks hold
two `fakeram_256x128` each in place of four `fakeram_256x64`, on `psb`'s outline, pins and mesh
(384 macros over 96 instances instead of 768). `psb` and `psb_compact` share the RTL; the
derivative's differs only in the banks. `psb` is release 2.0's layout and `psb_compact` release
2.1's, byte for byte.

<img src="doc/images/psb_layout.png" width="320" alt="routed layout of psb"> <img src="doc/images/psb_compact_layout.png" width="301" alt="routed layout of psb_compact"> <img src="doc/images/psb_ram128_layout.png" width="320" alt="routed layout of psb_ram128">

The routed layouts of `psb` (left, release 2.0, run route-12), `psb_compact` (middle, run
route-13) and `psb_ram128` (right, run route-14), at one scale: crossbar pins on the north edge
with the skid in a band under them, epilogue on the south edge, the bus halves on the west and
east edges. `psb` and `psb_compact` have a row of four facing macro pairs with their lane
channels in the middle; `psb_ram128` has two pairs of taller macros with the lanes in their
channels and the controller in a column between the pairs.

## Targets and results

Release 2.2 is commit `9e65a60`. Figures of `psb_ram128` come from run route-14, `make signoff
CONFIG=psb_ram128 SIGNOFF_OPTIONS=--record` on a clean checkout of `9e65a60`; figures of
`psb_compact` from run route-13 on `ad35699` (release 2.1) and of `psb` from run route-12 on
`24a5f53` (release 2.0), whose final DEFs runs route-14c and route-14p rebuilt at `9e65a60` byte
for byte. Runs route-15, route-15p and route-15c rebuilt all three DEFs byte for byte at
`713cd73`, and the bench figures below are theirs. Sources: the sign-off command (sign-off), the project's own measurement scripts on the
routed netlist in the same run (own), and the bench (bench, run by the sign-off command's bench
check at 0.869 ns).

| Target | Limit | `psb` (route-12) | `psb_compact` (route-13) | `psb_ram128` (route-14) | Source |
| --- | --- | --- | --- | --- | --- |
| Setup at SS with 5% OCV, func and shift | 869 ps, slack >= 0 | +13.7 ps (shift +6,505 ps) | +12.2 ps (shift +6,479 ps) | +11.5 ps (shift +6,506 ps) | sign-off |
| Hold, every path | slack >= 0 at SS and FF | +7.0 ps at FF, +5.1 ps at SS (scan inputs) | +3.1 ps at FF, +13.8 ps at SS (scan inputs) | +5.0 ps at FF, +15.7 ps at SS | sign-off |
| Hold, register to register | >= +6.0 ps at SS and FF, both modes | +10.1 ps at FF, +29.7 ps at SS | +8.5 ps at FF, +25.7 ps at SS | +9.9 ps at FF, +17.5 ps at SS | own, `make path-classes` |
| Idle standard-cell power at TT | `psb` <= 0.58 mW, the derivatives <= 0.557 mW; <= 0.09 mW leakage | 0.546 mW (0.047 leakage) | 0.542 mW (0.058 leakage) | **0.579 mW (0.049 leakage; missed, open)** | own, `scripts/report_power.tcl` |
| Full-load power at TT | `psb` <= 22.55 mW, the derivatives <= 22.32 mW | 21.878 mW | **22.486 mW (missed, open)** | **22.700 mW (missed, open)** | own |
| Quarter-load power at TT | `psb` <= 6.73 mW, the derivatives <= 6.69 mW | 6.555 mW | **6.743 mW (missed, open)** | **6.859 mW (missed, open)** | own |
| Idle / full load | <= 15% | 2.50% | 2.41% | 2.55% | own |
| Quarter load / full load | <= 40% | 29.96% | 29.99% | 30.22% | own |
| Merge-adder operand toggles at idle | 0 | 0 (quarter: 114,082) | 0 (quarter: 114,080) | 0 (quarter: 114,079) | own, `scripts/count_toggles.tcl` |
| Port registers from the register mean | <= 30 ps at SS and FF | 21.6 ps (SS), 14.0 ps (FF) | 22.8 ps (SS), 12.5 ps (FF) | 27.9 ps (SS), 14.3 ps (FF) | sign-off |
| Clock insertion, SS / FF | `psb`: at most release 1.3's; the derivatives: at most release 2.0's | 372.5 / 198.7 ps | **394.2 / 208.9 ps (missed, open)** | 369.7 / 193.5 ps | sign-off (mean register clock arrival) |
| Clock slew at TT | <= 60 ps | 53.6 ps | 53.3 ps | 48.4 ps | sign-off |
| Register spread over the whole tree | stated | 52.3 ps | 53.8 ps | 63.8 ps | sign-off |
| Sustained four-slice throughput | <= 171 cycles per tile, for every arrival order that the interface allows, with consecutive tiles in different slots | 150.9 (131.1 ns) at one beat per cycle and 170.7 (148.3 ns) at 0.75 in random slice order; **189.0 in waves with bank 0 first, and 174.1, 171.2 and 172.2 in the arrival-order bench (missed, open)** | as `psb` | as `psb` | bench, own `make orders-bench` |
| Latency, last slice to merged beat | <= 14 cycles | 13 (11.30 ns), 9 (7.82 ns) | 13, 9 | 13, 9 | bench |
| Static IR drop per rail | <= 3% | 1.94% (VDD), 1.68% (VSS) | 2.20% (VDD), 2.54% (VSS) | 1.95% (VDD), 2.02% (VSS) | sign-off |
| SLVT share of cells | <= 25% | 3.40%; LVT 11.15% | 4.41%; LVT 12.36% | 3.47%; LVT 12.29% | own, `scripts/report_cells.tcl` |
| Flops behind clock gates | >= 90% | 99.73% | 99.73% | 99.73% | own |
| Placed standard-cell area | the derivatives: at most release 2.0's plus 2% (8,735 um2) | 8,564 um2 (60.7% of the core with the macros) | 8,545 um2 (68.5%) | 8,634 um2 (61.1%) | sign-off, own |
| Hold buffers | the derivatives: at most release 2.0's 2,651 | 2,651 | 1,580 | **3,182 (missed, open)** | own, `scripts/hold_buffers.tcl` |
| Outline of `psb` and `psb_ram128`, die area | 3:2 at 53%, 24,910 to 24,920 um2 | 24,914 um2 (192.24 x 129.60 um) | | 24,914 um2 (`psb`'s outline) | sign-off goals |
| Outline of `psb_compact`, die area | 3:2 at 60%, 22,070 to 22,085 um2 | | 22,077 um2 (180.90 x 122.04 um) | | sign-off goals |
| Drop-in | `psb`: release 1.3's pins, pin order, ports, outline, M8/V8/M9; `psb_compact`: release 2.0's ports and pin order; `psb_ram128`: release 2.0's pins, pin order, ports, outline, M8/V8/M9 | unchanged (frozen 7 of 7 against release 1.3) | unchanged (frozen 2 of 2 against release 2.0) | unchanged (frozen 7 of 7 against release 2.0) | sign-off frozen check |
| Released layouts unchanged | final DEF SHA-256: `psb` release 2.0's (8a94abfa...), `psb_compact` route-13's (27e13d2b...) | equal (route-14p) | equal (route-14c) | | own, `make check-unchanged` |
| SRAM macros | | 8 `fakeram_256x64` | 8 `fakeram_256x64` | 4 `fakeram_256x128` | design |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | M2 to M7 | sign-off routing check |
| Scan | full scan, 16 chains | 16 chains of 682 or 683, flush passes | 16 chains of 682 or 683, flush passes | 16 chains of at most 681, flush passes | own, `scripts/scan_flush_tb.sv` |
| Four-state reset check | no unknown control output | passes | passes | passes | own, `scripts/reset_check_tb.sv` |
| Routing, DRC, LVS | clean | clean | 0 router violations, opens and shorts, 0 DRC markers beyond a stock block, LVS passes | 0 router violations, opens and shorts, 0 DRC markers beyond a stock block, LVS passes | sign-off |
| Activity gate with the gate held open; idle rule | equal in every cycle; shut within 12 cycles | 12 runs; at most 11 cycles | 12 runs; at most 11 cycles | 12 runs; at most 11 cycles | own, `make lockstep` (same RTL) |
| Outputs against release 1.3's RTL; equivalence, registers paired | equal every cycle; decided | equal; equivalent (11,002 paired) | equal; equivalent (11,002 paired) |  | own, `make cross-release`, `make equiv-release` |
| Outputs against `psb`'s RTL side by side; proof outside the banks | equal every cycle; decided | | | equal in 12 runs; equivalent (28 s and 23 s) | own, `make side-by-side`, `make equiv-psb` |
| Timing models against the routed timing | 0.5 ps or 1% | 8 setup arcs 2.02 to 10.11 ps pessimistic (open) | 7 setup arcs 0.99 to 7.12 ps pessimistic (open) | 5 setup arcs 2.93 to 11.21 ps pessimistic (open) | own, `make check-views` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 | 26 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | sign-off |

`psb_compact` has 56,623 placed cells (47,373 at synthesis) and 1,580 hold buffers. Its strips
stand at about 63% (north) and 67% (south) local density; the specification's section Compact
derivative gives the room of each strip, the trial and the changes.
`psb_ram128` has 57,790 placed cells (47,286 at synthesis), 3,182 hold buffers and 4 macros;
its channels stand at 56%, its centre column at 57% and its strips at 48% (north) and 51% (south)
local density, and the specification's section Wide-memory derivative gives the macro block, the
room of each region, the trial and the changes. The sign-off power check gives its four macros
37.2 mW at full load against `psb`'s 50.1 mW (run route-14p); both come from the same energy
tables, so that figure is the model's count of macros, not a measured saving.

## Status

No configuration is signed off. A configuration is signed off when one `make signoff` run
gives **SIGNOFF PASS** and every other step of that run passes. The RTL at commit `713cd73`
differs from release 2.2 (`9e65a60`) only in assertion flags that synthesis drops, and each
configuration builds to its released final DEF there (`make check-unchanged`).

| Configuration | Run at `713cd73` | Sign-off command | Failed steps of `make signoff` |
| --- | --- | --- | --- |
| `psb_ram128` | route-15 (`SIGNOFF_OPTIONS=--record`) | SIGNOFF OPEN, 28 passed, open: goals (`bench_max_tile_cycles`) | `measurements` (power bounds), `check-views`, `orders-bench` |
| `psb` | route-15p | SIGNOFF OPEN, 28 passed, open: goals (run again on the same build after the machine's memory stopped the first) | `check-views`, `orders-bench` |
| `psb_compact` | route-15c | SIGNOFF OPEN, 28 passed, open: goals | `measurements` (loaded power bounds of release 2.1), `check-views`, `orders-bench` |

Every other step of these runs passed, among them lockstep, the frozen checks and `make
check-unchanged`; route-15c's path-class table had not ended when the runs were recorded. No release run was made, since the goal row is
open. The run record is route-15 in `runs/`; the layout figures are those of runs route-12,
route-13 and route-14, whose DEFs these runs rebuilt.

Closed in release 2.2: the derivative's RTL, model and function checks, its floorplan on
`psb`'s outline with every pin at release 2.0's place and `psb`'s mesh, timing at 869 ps in
both modes, the hold margin, clock insertion within release 2.0's, port skew, clock slew, IR
drop, cell area, scan, reset and latency; `psb` and `psb_compact` build to their
released DEFs at the same commit.

Open:

- Throughput in orders that send the partials of one bank first: the bench's `paced` run
  takes 189.0 cycles per tile in waves that complete every pair of bank 0 first (goal
  `bench_max_tile_cycles`), and `make orders-bench` gives 174.1 with every partial of bank 0
  first and 171.2 and 172.2 with partition streams that send bank 0's beats first, against the
  limit of 171. Bank 0 and then the adder are each the only resource in use for long, and the
  decision's window of three beats overlaps them too little. Three trial changes missed
  (best 176.0 in the waves, with 14 ordering-buffer entries); run record throughput-trials,
  rows `*:goals:bench_max_tile_cycles` and `orders-bench` of `tb/pending`.
- `psb_ram128` draws 22.700 mW at full load, 6.859 mW at quarter load and 0.579 mW at idle
  (0.049 mW leakage), above the bounds of 22.32, 6.69 and 0.557 mW. The tree builder's gate
  copies, which bring the insertion within release 2.0's, put 171 gate clock pins on the ungated
  trunk against 71, and the trunk takes 0.431 mW of idle. Without the copies the same layout met
  all three bounds (22.140, 6.383 and 0.364 mW) but put port registers 32.2 ps from the mean, over
  the target of 30 ps (the sign-off clock check allows 43.45 ps), and the insertion at 397.6 and
  209.3 ps. The locked power
  script reads `fakeram_256x64`'s Liberty alone, so the derivative's macros are linked without a
  view and their pins' loads are left out (with the macro's Liberty: 23.002, 6.967 and
  0.636 mW). Row `ram128-power` of `tb/pending`.
- `psb_ram128` has 3,182 hold buffers, above release 2.0's 2,651; its tree spreads the registers
  over 63.8 ps at SS against `psb`'s 52.3 ps, and the lanes, beat pipe and scan links take most
  of the difference. Row `ram128-hold-buffers`.
- `psb_compact`'s clock insertion (394.2 / 208.9 ps) and loaded power (22.486 / 6.743 mW) stay
  open from release 2.1, rows `compact-insertion` and `compact-power` (section Release 2.1).
- `make check-views` fails on pessimistic setup arcs of the Liberty models of all three
  configurations, on `xbar_in_valid` and `epi_out_ready` (`psb` 8 arcs of 2.02 to 10.11 ps,
  `psb_compact` 7 of 0.99 to 7.12 ps, `psb_ram128` 5 of 2.93 to 11.21 ps), over the check's
  tolerance of 0.5 ps or 1%. Three attempts in release 1.2.1 traced it to the router's model
  writer (run record route-10); it was not worked further. Row `check-views` of `tb/pending`.
- Mutant survivors: the three draws on `psb` and `psb_compact` leave the survivors of release
  1.3 (7, 91, 92 of seed 2 and 109 of the default draw; none was proved equivalent). On
  `psb_ram128` the draws leave 9, 13, 19 and 109 of the default draw, and in a work tree 7, 90, 91, 92 and 104 of seed 2 and 7, 11 and 104 of seed 3; the one in its bank (mutant 7 of seed 3, `busy`
  held high) only holds the activity gate open and fails the side-by-side runs and the lockstep
  check, which the sign-off command does not run.
- The register spread over the whole tree is 52.3 ps (`psb`), 53.8 ps (`psb_compact`) and
  63.8 ps (`psb_ram128`) at SS, wider than the 30 ps that the port registers keep;
  sign-off times the paths inside the block with it. The SRAM clock lead and the buffer after
  the activity gate are the only offsets by design.
- Below the built size of 7 ordering-buffer entries the bench's `directed` run fails at 4, 5 and
  6 entries (run record ob-sizes-2); it was not run again on release 2.x.
- The macros have a typical-only timing view, so paths through them and their power are
  estimates with a 10% derate. The sign-off power check's macro power for `psb_ram128` comes from
  the same energy tables as `fakeram_256x64`'s with half the macros, so its halving is a model
  figure, not a measured saving. The DRC deck runs on about a fifth of the die's windows in
  each draw.

## Release 2.1

Release 2.1 is commit `ad35699`, runs route-13 (`psb_compact`) and route-13p (`psb` rebuilt to
release 2.0's DEF), with the release runs route-13r and route-13pr, all SIGNOFF PASS (run record
route-13). It added `psb_compact` on an outline 11% smaller with release 2.0's RTL, ports and pin
order, the pin plan from release 2.0's DEF, the mesh centred on the smaller core, and per
configuration build folders. Its clock insertion (394.2 / 208.9 ps against 372.5 / 198.7 ps) and
loaded power (22.486 / 6.743 mW against 22.32 / 6.69 mW) stayed open after four attempts each.

## Release 2.0

Release 2.0 is commit `24a5f53`, with its record commit `9cc8f4c`, runs route-12 and route-12r
(run record route-12): the 1.15 GHz speed grade, with release 1.3's RTL, outline, pins and mesh,
every class closed at netlist level, and SIGNOFF PASS in both runs. `make release-2.0` rebuilds
it into `build/release-2.0` from `git archive` of its commit; the build fails unless its final
DEF has route-12's SHA-256,
8a94abfa9e02a8ca6550d5529107c1f2ed4329de607c52acbb31f74fc83a8333.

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
its own `make check-unchanged` checks (from release 2.1 that target checks `psb` against release 2.0). It added the lockstep check, the directed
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
| `make ci` | The test command. It runs the model self-test and the sign-off command's lock, design, bench, coverage and mutants checks for `psb` and `psb_ram128`, and takes each of the three configurations through placement, with the equivalence of the placed netlist to the RTL, the early sign-off run and the floorplan check. `psb_compact` has no function checks of its own, because its RTL and bench are `psb`'s. The steps run side by side (at most `CI_JOBS`, 8 by default), and the log of each, kept in `build/ci`, is printed when it ends. The last line is `N passed, N failed`. |
| `make test` | The sign-off command's function checks alone, for the configuration that `CONFIG` names (below), with its `signoff/CONFIG.toml`. |
| `CONFIG=psb_compact`, `CONFIG=psb_ram128` | Given to any target below, builds and checks the compact or the wide-memory derivative in `build/CONFIG` with `signoff/CONFIG.toml`; the default is `CONFIG=psb`. |
| `make place` | Synthesis, floorplan, power grid, scan and placement, in `build/CONFIG`. |
| `make release-1.1` | Release 1.1 rebuilt from its commits to its routed layout, in `build/release-1.1`, checked against eco-1's DEF. |
| `make release-1.2` | Release 1.2 rebuilt from commit `4217261` to its routed layout, in `build/release-1.2`, checked against its final DEF's SHA-256. |
| `make release-1.3` | Release 1.3 rebuilt from commit `59f3a43` to its routed layout, in `build/release-1.3`, checked against route-11's final DEF's SHA-256. |
| `make release-2.0` | Release 2.0 rebuilt from commit `24a5f53` to its routed layout, in `build/release-2.0`, checked against route-12's final DEF's SHA-256. |
| `make pin-plan` | Writes `flow/psb/pin_plan_2.0.txt`, the pins of release 2.0's rebuilt DEF by edge in their order, which the derivative's floorplan follows and the floorplan check compares with. |
| `make final views` | GDS and the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode). |
| `make cts route eco` | Clock tree, routing and ECO stages alone. |
| `make idle-breakdown` | Idle power split into groups (clock tree, gates, SRAM clocks, ungated flops, leakage), after `make measure-power`. |
| `make signoff` | Everything from a clean checkout, for one configuration: the release that the frozen check starts from (release 1.3 for `psb`, release 2.0 for the derivatives, read into a database for `psb_ram128`) and the design from synthesis to GDS and views, side by side; then the sign-off command (`SIGNOFF_OPTIONS=--record` or `--release`), the measurements, the view checks, the lockstep, the clock report, `check-abutment`, `check-floorplan`, the path-class table and the arrival-order bench, with the side-by-side runs, the proof against `psb`'s RTL and the abstract against `psb`'s for `psb_ram128`, four at a time. Every step runs even when another fails; the last line names the failed steps, and the exit is non-zero if any failed. Logs are in `build/CONFIG/signoff-steps`. |
| `make lockstep` | The twelve bench runs in the four-state simulator beside a copy of the block whose activity gate is held open: outputs and the registers behind the gate compared, the idle rule and the gate's assertions checked. |
| `make cross-release` | The twelve bench runs driving the RTL and release 1.3's RTL (commit `59f3a43`) with the same inputs, every output compared in every cycle; `make cross-release-fault` runs it on a copy with one output changed and must fail. It passes up to commit `d644b87`; the per-entry bank choice of release 2.3 moves roots to other cycles, so it is no step of `make signoff`. |
| `make equiv-release` | The RTL proved equal to release 1.3's RTL: each against its own netlist, and the two netlists with their registers paired by name, in three decided proofs. It passes up to commit `d644b87` and is no step of `make signoff` from release 2.3 on. |
| `make check-unchanged` | The final DEF's SHA-256 against the released one: `psb`'s against release 2.0's, `psb_compact`'s against run route-13's, `psb_ram128`'s against run route-14's. It passes up to commit `d644b87` and is no step of `make signoff` from release 2.3 on, whose layouts are new. |
| `make side-by-side` | With `CONFIG=psb_ram128`: the twelve bench runs on the derivative beside `psb`'s renamed RTL, outputs, macro pins, read data and `busy` compared in every cycle; `make side-by-side-fault` runs it on a copy with two lanes swapped in one macro's writes and must fail. |
| `make equiv-psb` | With `CONFIG=psb_ram128`: the derivative's RTL proved equal to `psb`'s with the bank a black box, in two decided proofs. |
| `make model-halves-fault` | With `CONFIG=psb_ram128`: the bench on a copy of the 128-bit model that enrols one half per macro; passes only when every run fails. |
| `make check-abstract-psb` | With `CONFIG=psb_ram128`: the derivative's LEF abstract against `psb`'s, outline and every pin. |
| `make check-views` | The LEF abstract, the Liberty models at SS and FF, the netlist and both SDCs against the routed design. |
| `make clock-report` | Clock latency of the routed tree and of the port registers of each interface. |
| `make path-classes` | Worst setup path at SS and hold path at SS and FF of each class of path, from a sign-off run's parasitics; fails when register-to-register hold is under 6 ps. |
| `make lockstep-survivors` | The lockstep check on a copy of the RTL for each survivor of the three mutant draws (outside CI). |
| `make lockstep-trial` | The lockstep check and synthesis on a build-folder copy of the RTL with the trial change of run record lockstep-trial applied (outside CI). |
| `make sim-ob` | Every bench run at ordering-buffer sizes 4 to 6 in the four-state simulator (outside CI). |
| `make model` | The Murphi models of the arrival protocol (outside CI). |
| `make sim SIM_TEST=workload` | One bench run in the four-state simulator. |
| `make orders-bench` | The arrival-order bench `psb_orders_tb` in the four-state simulator, a step of `make signoff`: four orders that would crowd one bank under a mapping fixed by the address, or end a tile with a run of last partials, each at one beat per cycle and at three in four cycles. A run fails above 171 cycles per tile or on a source queue that grows without bound. Five of the eight runs are an extra bench of each sign-off file. |
| `make throughput-trials` | The three trial patches of run record throughput-trials, each on a copy of the RTL, with every bench run, the arrival-order bench and synthesis (outside CI). The patches apply to the RTL up to commit `d644b87`. |

Each flow stage saves its database in `build/CONFIG/STAGE/` and is redone only when the content of its
inputs changes; `psb_compact` copies `psb`'s synthesis, and `psb_ram128` has its own. `build` is best made a link to a folder outside the checkout.

## Where things are

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface reference, integration notes, design-review table |
| `rtl/` | SystemVerilog RTL, one module per file, listed in `rtl/files.f`; the wide-memory derivative's bank in `rtl/ram128/`, listed with the rest in `rtl/files_ram128.f` |
| `tb/` | Self-checking top-level testbench (twelve runs), the arrival-order bench and the lane's unit bench |
| `sim/` | Simulation models of the SRAM macros |
| `model/` | Reference model and the generator of `tests/cases/` |
| `murphi/` | Protocol model check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/psb/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing scripts; `psb_compact.tcl`, `psb_ram128.tcl` and `psb_ram128_layout.tcl` hold the derivatives' settings and `pin_plan_2.0.txt` their pin plan |
| `scripts/` | The project's own checks and measurements |
| `tools/` | Everything that names a tool: make includes, synthesis and equivalence scripts, versions |
| `signoff/` | Sign-off configurations and the specification's limits of the three configurations; the open items are in `tb/pending` |
| `runs/` | Run table and records |
