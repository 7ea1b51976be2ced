# Pinyon-PSB

Pinyon-PSB is the split-K partial-sum reduction buffer of a training accelerator's tensor core. It
takes FP32 partial tiles of 16 x 16 values from two or four partitions over the crossbar, in any
order, adds each beat's partials in the fixed order (s0 + s1) + (s2 + s3) with IEEE round to nearest
even, and sends the root sums to the epilogue. A 512-bit operand-broadcast bus of a neighbour passes
through it in exactly two cycles. It is one flat ASAP7 block of about 61,000 placed cells (49,534 at
synthesis) and eight `fakeram_256x64` macros (four `fakeram_256x128` in the wide-memory derivative),
clocked at 1.15 GHz (869 ps at SS), with fine-grained clock gating and operand isolation, and it is
instantiated 96 times per chip.

The block comes in three configurations with the same ports, cycles and constraints, all at
869 ps: `psb`, on the outline of release 2.0 (24,914 um2); the compact derivative `psb_compact`,
added in release 2.1 on an outline 11% smaller (22,077 um2, about 0.27 mm2 less over 96
instances); and the wide-memory derivative `psb_ram128`, added in release 2.2, whose banks hold
two `fakeram_256x128` each in place of four `fakeram_256x64`, on `psb`'s outline, pins and mesh
(384 macros over 96 instances instead of 768). `psb` and `psb_compact` share the RTL; the
derivative's differs only in the banks. The present RTL chooses the bank of each pair per entry,
with a write preference that alternates while the pair adds alternate between the two pairs,
and that a first partial whose bank its entry already fixes inverts at random where they keep
to one pair, so that the block keeps 0.75 beats per cycle in every arrival order tested that is
chosen without knowledge of its bank choices. `psb` and `psb_ram128` are laid out again at
`4fb4a0f`, and `psb_compact` does not reach detailed routing (Status).

<img src="doc/images/psb_layout.png" width="320" alt="routed layout of psb"> <img src="doc/images/psb_compact_layout.png" width="301" alt="routed layout of psb_compact"> <img src="doc/images/psb_ram128_layout.png" width="320" alt="routed layout of psb_ram128">

The routed layouts of `psb` (left, run route-18p), `psb_compact` (middle, run route-13, at release
2.1's RTL) and `psb_ram128` (right, run route-18), at one scale: crossbar pins on the north edge
with the skid in a band under them, epilogue on the south edge, the bus halves on the west and
east edges. `psb` and `psb_compact` have a row of four facing macro pairs with their lane
channels in the middle; `psb_ram128` has two pairs of taller macros with the lanes in their
channels and the controller in a column between the pairs.

## Targets and results

Figures of `psb` come from run route-18p and of `psb_ram128` from run route-18, each `make signoff
SIGNOFF_OPTIONS='--record -j 2'` on a clean checkout of `4fb4a0f` (run record route-18); later
commits change documents and the pending list, not the RTL, the benches or the flow of these two. Sources:
the sign-off command (sign-off), the project's own measurement scripts on the routed netlist in
the same run (own), and the bench (bench, run by the sign-off command's bench check at 0.869 ns).
`psb_compact` has no layout at the present RTL: its flow stops at global route (row
`compact-layout`), and its layout figures of release 2.1 (run route-13) are in section Release 2.1.

| Target | Limit | `psb` (route-18p) | `psb_ram128` (route-18) | Source |
| --- | --- | --- | --- | --- |
| Setup at SS with 5% OCV, func and shift | 869 ps, slack >= 0 | +9.8 ps (shift +6,493.6 ps) | +7.4 ps (shift +6,455.6 ps) | sign-off |
| Hold, every path | slack >= 0 at SS and FF | +10.1 ps at FF, +21.3 ps at SS | +9.7 ps at FF, +17.0 ps at SS | sign-off |
| Hold, register to register | >= +6.0 ps at SS and FF, both modes | meets +6.0 ps in both modes | meets +6.0 ps in both modes | own, `make path-classes` |
| Idle standard-cell power at TT | `psb` <= 0.58 mW, the derivatives <= 0.557 mW; <= 0.09 mW leakage | **0.709 mW (0.066 leakage; missed, open)** | **0.644 mW (0.061 leakage; missed, open)** | own, `scripts/report_power.tcl` |
| Full-load power at TT | `psb` <= 22.55 mW, the derivatives <= 22.32 mW | **24.462 mW (missed, open)** | **25.012 mW (missed, open)** | own |
| Quarter-load power at TT | `psb` <= 6.73 mW, the derivatives <= 6.69 mW | **7.473 mW (missed, open)** | **7.577 mW (missed, open)** | own |
| Idle / full load | <= 15% | 2.90% | 2.57% | own |
| Quarter load / full load | <= 40% | 30.55% | 30.29% | own |
| Merge-adder operand toggles at idle | 0 | 0 (quarter: 114,068) | 0 (quarter: 114,065) | own, `scripts/count_toggles.tcl` |
| Port registers from the register mean | <= 30 ps at SS and FF | 25.2 ps (SS), 17.2 ps (FF) | 21.7 ps (SS), 15.5 ps (FF) | own, `make clock-report` |
| Clock insertion, SS / FF | `psb`: at most release 1.3's (413.1 / 220.3 ps); the derivatives: at most release 2.0's (372.5 / 198.7 ps) | 338.9 / 180.4 ps | **385.5 / 200.7 ps (missed, open)** | own, `make clock-report` (mean register clock arrival) |
| Clock slew at TT | <= 60 ps | 49.3 ps (sign-off port skew 28.2 ps at SS) | 49.5 ps (sign-off port skew 25.1 ps at SS) | sign-off |
| Register spread over the whole tree | stated | 59.0 ps | 50.2 ps | own, `make clock-report` (SS) |
| Sustained four-slice throughput | <= 171 cycles per tile, for every arrival order chosen without knowledge of the block's bank choices, with consecutive tiles in different slots | 148.4 (129.0 ns) at one beat per cycle; at 0.75, 170.4 in random slice order and 170.9 in waves; arrival-order bench, eight orders, 149.1 to 168.5 at one beat per cycle and 170.6 to 170.9 at 0.75; stream orders 128.0 to 168.5 at one beat per cycle, 142.3 at 0.9 and 170.7 at 0.75; mixed orders 161.9 to 171.0; an order computed from the bank choices 182.7 to 183.5 (no limit); RTL of `143f801` | as `psb` | bench, own `make orders-bench`, `make orders-streams`, `make orders-mix`, `make orders-bank-aware` |
| Latency, last slice to merged beat | <= 14 cycles | 13 (11.30 ns), 9 (7.82 ns) | 13, 9 | bench |
| Static IR drop per rail | <= 3% | 2.21% (VDD), 1.99% (VSS) | 2.52% (VDD), 1.93% (VSS) | sign-off |
| SLVT share of cells | <= 25% | 4.00%; LVT 16.80% | 3.93%; LVT 14.27% | own, `scripts/report_cells.tcl` |
| Flops behind clock gates | >= 90% | 99.74% | 99.74% | own |
| Placed standard-cell area | the derivatives: at most release 2.0's plus 2% (8,735 um2) | 9,192 um2 | **9,184 um2 (missed, open)** | own |
| Hold buffers | the derivatives: at most release 2.0's 2,651 | 2,122 | **3,365 (missed, open)** | own, `scripts/hold_buffers.tcl` |
| Starting utilisation at the floorplan | `psb` and `psb_ram128` 53%, `psb_compact` 60%, within 1% | **54.46% (missed, open)** | **54.47% (missed, open)** | own, `make check-floorplan`; `psb_compact` **61.7% (missed, open)** |
| Outline of `psb` and `psb_ram128`, die area | 3:2, 24,910 to 24,920 um2 | 24,914 um2 (192.24 x 129.60 um) | 24,914 um2 (`psb`'s outline) | sign-off goals |
| Drop-in | `psb`: release 1.3's pins, pin order, ports, outline, M8/V8/M9; `psb_ram128`: release 2.0's | unchanged (frozen 7 of 7 against release 1.3) | unchanged (frozen 7 of 7 against release 2.0) | sign-off frozen check |
| SRAM macros | | 8 `fakeram_256x64` | 4 `fakeram_256x128` | design |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 (routing 6 of 6) | M2 to M7 (routing 6 of 6) | sign-off routing check |
| Scan | full scan, 16 chains | 16 chains of 701 or 702, flush passes | 16 chains of 698 or 699, flush passes | own, `scripts/scan_flush_tb.sv` |
| Four-state reset check | no unknown control output | passes | passes | own, `scripts/reset_check_tb.sv` |
| Routing, DRC, LVS | clean | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 | sign-off |
| Activity gate with the gate held open; idle rule | equal in every cycle; shut within 12 cycles | 12 runs pass | 12 runs pass | own, `make lockstep` (same RTL) |
| Outputs against `psb`'s RTL side by side; proof outside the banks | equal every cycle; decided | | equal in 12 runs; equivalent | own, `make side-by-side`, `make equiv-psb` |
| Timing models against the routed timing | 0.5 ps or 1% | **4 setup arcs 0.59 to 7.70 ps pessimistic (open)** | **6 setup arcs 4.40 to 27.92 ps pessimistic (open)** | own, `make check-views` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | sign-off |

## Status

No configuration is signed off. A configuration is signed off when one `make signoff` run gives
**SIGNOFF PASS** and every other step of that run passes.

| Configuration | Run at `4fb4a0f` | Sign-off command | Failed steps of `make signoff` |
| --- | --- | --- | --- |
| `psb` | route-18p | **SIGNOFF PASS**, 29 passed (timing audit after 12,068 s) | `measurements` (power at all three loads), `check-views` |
| `psb_ram128` | route-18 | **SIGNOFF PASS**, 29 passed (timing audit after 11,774 s) | `measurements` (power at all three loads), `check-views` |
| `psb_compact` | route-18c, stopped at global route (run record route-18) | not run | the flow stops before detailed routing (row `compact-layout`) |

Closed in this release: the first pairs of a tile sent pair by pair divide between the banks
(`pair_lock` and `parity`, 179.8 and 178.7 cycles per tile before, now 161.3 and 162.0 at one
beat per cycle and 170.8 and 170.7 at 0.75), while partition streams in beat order keep their
full rate, also after other traffic and in bursts (168.5; they took 174.5 and 175.0 under the
earlier rules of this release), with the design review and model check of the rule;
`psb_ram128`'s port registers (21.7 ps); register-to-register hold in both layouts; `psb`'s
clock insertion; and the new layouts of `psb` and `psb_ram128` at the present RTL with their
frozen pins, outline and mesh, whose sign-off checks of timing, IR drop, DRC, LVS, function and
mutants pass; the sign-off command gives both SIGNOFF PASS.

Open (each a row of `tb/pending`, or named here):

- Power: `psb` draws 0.709, 7.473 and 24.462 mW at idle, quarter and full load and
  `psb_ram128` 0.644, 7.577 and 25.012 mW, all above their bounds; `psb`'s idle power met its
  bound in run route-17p (0.547 mW) and no longer does. The excess is clock power. The tree
  builder now copies clock gates, which closed `psb`'s timing (routed setup -14.4 ps without the
  copies), and the ungated trunk that reaches the copies of the port gates draws 0.423 mW at
  idle against 0.282 mW. Rows `psb-power`, `ram128-power`.
- `psb_ram128`: clock insertion 385.5 / 200.7 ps above release 2.0's 372.5 / 198.7 ps, 9,184 um2
  of cells and 3,365 hold buffers, above 8,735 um2 and 2,651. Rows `ram128-insertion`,
  `ram128-area`, `ram128-hold-buffers`.
- `psb_compact` does not reach detailed routing: at the present RTL its flow stops at global
  route with -61.7 ps of setup (-60.3 ps with gate copies), on the controller's deep paths, and
  global routing runs short of horizontal tracks over the north strip (run record route-18).
  Row `compact-layout`; its insertion and power rows stand on release 2.1's layout only.
- The per-entry bank choice adds about 280 um2 of cells at synthesis, so the starting
  utilisation at the kept outlines is 54.46% (`psb`), 54.47% (`psb_ram128`) and 61.7%
  (`psb_compact`), above the targets of 53% and 60% within 1%. Rows `psb-utilisation`,
  `psb_ram128-utilisation`, `psb_compact-utilisation`.
- `make check-views` fails on pessimistic setup arcs of the Liberty models (four on
  `xbar_in_valid` in `psb`, six on `xbar_in_valid` and `epi_out_ready` in `psb_ram128`), over the
  check's tolerance of 0.5 ps or 1%; traced to the router's model writer in release 1.2.1 (run
  record route-10). Row `check-views`.
- Mutant survivors: `psb` leaves 6, 10, 13 and 19 of the default draw and 107 of the control
  draw, `psb_ram128` 9, 13, 19 and 107. The first four change only what a clock gate lets
  through, which no port shows, and `make lockstep-survivors` fails the lockstep check on each
  (run at `143f801`). Survivor 107 inverts the select of the decided beat's free-bank flag
  between the second buffered beat and the skid; it changes only which bank later first
  partials take while the preference is inverted, and so only the cycles in which roots leave,
  which no bench fixes. It is not answered with a test.
- Below the built size of 7 ordering-buffer entries the bench's `directed` run fails at 4, 5 and
  6 entries (run record ob-sizes-2); it was not run again here.
- The macros have a typical-only timing view, so paths through them and their power are
  estimates with a 10% derate. The sign-off power check's macro power for `psb_ram128` comes from
  the same energy tables as `fakeram_256x64`'s with half the macros, so its halving is a model
  figure, not a measured saving. The DRC deck runs on about a fifth of the die's windows in
  each draw.
- `make cross-release`, `make equiv-release`, `make check-unchanged` and `make throughput-trials`
  compare with release 1.3's outputs, the released layouts and the RTL before the per-entry
  bank choice; they pass or apply at commit `d644b87` and are not run on the present design.

## Release 2.2

Release 2.2 is commit `9e65a60`, runs route-14 (`psb_ram128`), route-14p and route-14c (run
record route-14). It added `psb_ram128` on `psb`'s outline, pins and mesh, with `psb` and
`psb_compact` rebuilt to their released DEFs. Runs route-15, route-15p and route-15c at `713cd73`
rebuilt all three byte for byte and gave SIGNOFF OPEN on the throughput goal alone (189.0 cycles
per tile in the `paced` run's waves), which the present RTL mends.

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
| `make orders-bench` | The arrival-order bench `psb_orders_tb` in the four-state simulator, a step of `make signoff`: seven orders that would crowd one bank under a mapping fixed by the address or when a write into a bank fixed by its entry always sets the write preference back, or end a tile with a run of last partials, each at one beat per cycle and at three in four cycles, and skewed partition streams in beat order at one beat per cycle. A run fails above 171 cycles per tile or on a source queue that grows without bound. Twelve of the fifteen runs are an extra bench of each sign-off file. |
| `make orders-bank-aware` | The two orders of the arrival-order bench that read the bank of each pair from the scoreboard and send the second partials of the pairs in one bank together, at both offered rates and seeds 1 to 4 (outside CI). A measurement: it prints the cycles per tile and their range and fails only on a wrong root, a crash or a missing figure. |
| `make orders-streams` | The stream orders of the arrival-order bench (one stream per slice in beat order, some starting a beat or two late, served in a fixed order each round), nine runs at the bench's own limit and queue rule (outside CI and `make signoff`). |
| `make orders-mix` | The mixed-order bench `psb_orders_mix_tb`, a step of `make signoff`: twelve runs of orders that change within one busy stretch (skewed streams after `pair_lock`, `parity` or `partitions`), second partials in groups with 7 and 4 ordering-buffer entries, and bursts, at the limit and queue rule of `make orders-bench`. |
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
