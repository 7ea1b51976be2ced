# Pinyon-PSB

Pinyon-PSB is the split-K partial-sum reduction buffer of a training accelerator's tensor core. It
takes FP32 partial tiles of 16 x 16 values from two or four partitions over the crossbar, in any
order, adds each beat's partials in the fixed order (s0 + s1) + (s2 + s3) with IEEE round to nearest
even, and sends the root sums to the epilogue. A 512-bit operand-broadcast bus of a neighbour passes
through it in exactly two cycles. It is one flat ASAP7 block of about 55,400 placed cells (46,500 at synthesis) and eight
`fakeram_256x64` macros, clocked at 1.06 GHz (943 ps at SS), with fine-grained clock gating and
operand isolation, and it is instantiated 96 times per chip.

Release 1.2 halves the block's idle power and more: an activity gate on the trunk of the clock
tree stops the controller, the ordering buffer, the banks' registers, the adder and the egress
entries, and the tree that reaches them, whenever nothing is in flight. Idle standard-cell power at
TT falls from 1.78 to 0.509 mW (48.9 mW for 96 instances, against 171 mW). An integrator sees
two changes: the power figures, and a clock insertion delay of 442.3 ps at SS and 230.6 ps at FF, up
from 379.2 and 201.2 ps, to which the chip clock tree must balance the block
(`doc/integration.rst`, section Changes in release 1.2). The function at the ports, the ports and
pins, the outline and the M8/M9 power mesh are those of release 1.1.

<img src="doc/images/psb_layout.png" width="480" alt="routed layout of psb">

The routed layout of release 1.2 (run route-9): crossbar pins on the north edge, epilogue on the
south edge, the bus halves on the west and east edges, and the row of four facing macro pairs with
their lane channels in the middle.

## Targets and results

Figures come from run route-9, `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of
commit `4217261` (sign-off), the project's own measurement scripts that the same run made on the
routed netlist (own), and the bench (bench, run by the sign-off command's bench check). The release
run route-9r on the same build, after the record commit `6987113` and commit `e791bce`, which moved
the open item into the one pending list that the sign-off command takes, repeated the sign-off with
the release bars.

| Target | Limit | Release 1.1 (eco-1) | Release 1.2 (route-9) | Source |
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
| Clock insertion, SS / FF | within 10 ps of release 1.1, or stated | 379.2 / 201.2 ps | 442.3 / 230.6 ps, stated as a change | sign-off (mean register clock arrival) |
| Sustained four-slice throughput | <= 171 cycles per tile | 150.9 / 170.7 | 150.9 (workload), 170.7 (paced) | bench |
| Latency, last slice to merged beat | <= 14 cycles | 13 | 13 (four slices), 9 (two slices) | bench |
| Static IR drop per rail | <= 3% | 2.09% | 2.13% | sign-off |
| SLVT share of cells | <= 25% | 1.73% | 2.04% | own, `scripts/report_cells.tcl` |
| Flops behind clock gates | >= 90% | 94.42% | 99.73% | own, `scripts/report_cells.tcl` |
| Outline, die area | 3:2 at 53%, 24,910 to 24,920 um2 | 24,914 um2 | 24,914 um2 (192.24 x 129.60 um) | sign-off goals |
| Drop-in for release 1.1 | pins, pin order, ports, outline, M8/V8/M9 unchanged | | unchanged | sign-off frozen check |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | sign-off routing check |
| Scan | full scan, 16 chains | flush passes | 10,927 flops in 16 chains of 682 or 683, flush passes | own, `scripts/scan_flush_tb.sv` |
| Four-state reset check | no unknown control output | passes | passes | own, `scripts/reset_check_tb.sv` |
| Routing, DRC, LVS | clean | clean | 0 router violations, 0 DRC markers beyond a stock block, LVS passes | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 26 of 30 and 19 of 20 caught (survivors listed below) | sign-off |

The block has 55,560 placed cells (8,428 um2, 60.1% of the core with the macros). At idle it draws
0.509 mW in standard cells at TT, with 0.034 mW of leakage; what remains is the trunk of the clock
tree to the sinks that must run at idle (the port-enabled gates, the port and reset flops and the
eight SRAM clock pins). The macros' timing and power rest on a typical-only view and are estimates.

## Status

Run route-9, `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of commit `4217261`,
rebuilt release 1.1 from its commits to eco-1's DEF for the frozen check, built release 1.2 from
synthesis to GDS and views, and gave **SIGNOFF PASS** (29 checks passed, the frozen check among them,
5 not applicable). `make signoff` itself stopped at `make check-views` (see Open), so the rest of its
steps were run by hand in the same checkout: `make check-abutment` passed, and the sign-off command and
the path-class table were run as `make signoff` runs them. The project's measurements passed, the
power bounds among them. The record is commit `6987113`. The release run, `signoff run
signoff/psb.toml --release` on the same build at commit `e791bce`, also gave **SIGNOFF PASS** (30
checks passed, the record among them), run route-9r (`runs/route-9.rst`).
The worst path of each class of path is tabled in `runs/route-9.rst`.

Closed in release 1.2: the idle breakdown and the plan in the specification, with its review
(`doc/design_review.rst`, P1 to P5 and R1 to R7); the activity gate in the RTL; the new layout at the
fixed outline, pins and mesh; the bounds in the project's power check; release 1.1 rebuilt by
`make release-1.1`; and the integration notes' new figures.

Open:

- `make check-views` fails on 5 of 202 arcs: the Liberty models read 0.55 to 3.77 ps more setup than
  the routed timing on `xbar_in_valid` and `epi_out_ready` at SS and on `epi_out_ready` at FF, over
  the check's tolerance of 0.5 ps or 1%. Every difference is pessimistic. The cause was not found;
  the row stands in `tb/pending`.
- The clock insertion delay grew by 63.1 ps at SS and 29.4 ps at FF, beyond the 10 ps that needs no
  notice. It is stated as a change for chip integration, which must balance the block's clock pin
  to it.
- Five mutants of the sign-off run's draw survive (26 of 30 and 19 of 20 are caught, the bars are 26
  and 14). Mutants 6, 13 and 19 only hold the activity gate open in more cycles (a bank's or the
  adder's busy term stuck or inverted, a row write stuck on), which costs power and changes no
  port; the bench does not measure power. Mutant 10 inverts the ordering buffer's busy term, which
  would shut the gate with a beat waiting and nothing else in flight, a cycle that the bench never
  reaches. Mutant 108 sticks bit 3 of a drain timer's decrement, which never matters because the
  timer counts down from 8; it was not proved equivalent. The bench is locked for this release, so
  none of them gets a new check.
- That the port behaviour of release 1.1 is unchanged rests on the bench, the assertion
  `quiet_is_idle` and the RTL and equivalence checks against release 1.2's own RTL. An equivalence
  run of release 1.2's netlist against release 1.1's RTL ended undecided after 1,420 s.
- The register spread over the whole tree is 51.5 ps at SS (46.6 ps in release 1.1), wider than the
  30 ps that the port registers keep. It bears only on paths inside the block, which sign-off times
  with it.
- At `OB_ENTRIES` 4 the bench's `directed` run fails one case: a chained root that needs a reserved
  ordering-buffer entry leaves through the root-ready search after 19 cycles instead of the 14 that
  the case expects, because the reservation rule gives no entry at that size (`runs/ob-sizes.rst`).
  Sizes 5 and 6 pass `stall`, `errors`, `directed` and `workload`; the other bench runs and any
  netlist run were not made at sizes 4 to 6, and the sign-off command's bench runs size 7 only.
- The macros have a typical-only timing view, so paths through them and their power are estimates
  with a 10% derate.
- The DRC deck runs on 52 of the die's 260 windows in each draw; one draw was made on release 1.2.
- The draws with seeds 2 and 3 on release 1.2's RTL pass the bars and leave survivors 7, 90, 91,
  92 and 103, and 9, 11, 103 and 109 (`runs/route-9.rst`): busy terms of the activity gate stuck or
  inverted, which change power or cycles that the bench never reaches, lane 5's infinity flag for
  a NaN operand, and a first-pass select that release 1.1's draw also left. None is proved
  equivalent.

## Release 1.1

Release 1.1 is commit `57a09c0`, with its record commit `7c8ad53`, runs eco-1 and eco-1r
(`runs/eco-1.rst`). It gave every NaN root the sign bit (0xFFC00000), made in metal only on the
routed layout of release 1.0, and kept release 1.0's figures: setup +20.5 ps at SS, hold +8.6 ps at
FF, idle 1.78 mW. `make release-1.1` rebuilds it into `build/release-1.1` from `git archive` of its
commit and of release 1.0's, which needs a clone with history; the build fails unless its final
DEF has eco-1's SHA-256, 2dd06e2d89f4038318a36421ad3e21fabd0902c11ca4dbb15585b6bd0b5b759d.

## Release 1.0

Release 1.0 is commit `396f85e`, with its record commit `ef774e6`, runs route-8 and route-8r
(`runs/route-8.rst`). It gave setup +20.5 ps at SS, hold +8.6 ps at FF, IR drop 2.09%, 55,414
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
| `make final views` | GDS and the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode). |
| `make cts route eco` | Clock tree, routing and ECO stages alone. |
| `make idle-breakdown` | Idle power split into groups (clock tree, gates, SRAM clocks, ungated flops, leakage), after `make measure-power`. |
| `make signoff` | Everything from a clean checkout: release 1.1 for the frozen check, the design from synthesis to GDS and views, the project's measurements, the view checks, a full run of the sign-off command (`SIGNOFF_OPTIONS=--record` or `--release`) and the path-class table. |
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
