Runs
====

Each row is one run of the flow on the full design, in the order they were made. Setup and hold
slack are at SS and FF with the router's own extraction, unless the row says sign-off. Area is the
standard-cell area without taps and fill. A record of each run that decided something is listed
below the table.

==========  ========================  =================  =========  ========  =========  ========  ===  ==========
Run         Source                    Stage reached      WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
==========  ========================  =================  =========  ========  =========  ========  ===  ==========
place-1     first RTL, OB_ENTRIES 6   placement          -2.7       -3.3      n/a        n/a       n/a  7,279
route-1     first RTL, OB_ENTRIES 6   routed, GDS        +23.2 (s)  0         +6.6 (s)   0         0    7,937
route-2a    ``ea6d78e``               global route       -28.3      -28.3     +5.1       0         n/a  n/a
route-2     ``27f6494``               sign-off run       +37.7 (s)  0         +5.7 (s)   0         0    8,499
route-4     ``9ef7aef``               sign-off, stopped  +11.5      0         +5.1       0         0    8,651
route-5     ``a250d0a``               SIGNOFF PASS       +11.4 (s)  0         +4.0 (s)   0         0    8,676
route-6     ``a9ba279``               SIGNOFF PASS       +11.4 (s)  0         +4.0 (s)   0         0    8,676
route-7a    ``a42cc5f`` + tree        sign-off, partial  +15.5 (s)  0         +9.1 (s)   0         n/a  n/a
route-7b    route-7a + repair         routed             +30.8      0         +7.1       0         n/a  8,402
route-7     ``ee0d084``               sign-off, partial  +24.6 (s)  0         +8.6 (s)   0         0    8,392
route-8     ``396f85e``               SIGNOFF PASS       +20.5 (s)  0         +8.6 (s)   0         0    8,392
route-8r    ``ef774e6``, release      SIGNOFF PASS       +20.5 (s)  0         +8.6 (s)   0         0    8,392
eco-1       ``57a09c0``, metal only   SIGNOFF PASS       +20.5 (s)  0         +8.6 (s)   0         0    8,392
eco-1r      ``7c8ad53``, release      SIGNOFF PASS       +20.5 (s)  0         +8.6 (s)   0         0    8,392
route-9a    first gated RTL           routed             +9.9       0         +4.9       0         0    n/a
route-9     ``4217261``               SIGNOFF PASS       +13.1 (s)  0         +3.1 (s)   0         0    8,428
route-9r    ``e791bce``, release      SIGNOFF PASS       +13.1 (s)  0         +3.1 (s)   0         0    8,428
route-10    ``b8a0ef7``               SIGNOFF OPEN       +13.1 (s)  0         +3.1 (s)   0         0    8,428
route-10r   ``0df96e0``, release      SIGNOFF FAIL       +13.1 (s)  0         +3.1 (s)   0         0    8,428
route-11a   ``3ab18b8``, 1.2 flow     global route       -41.0      -237.3    +9.6       0         n/a  n/a
route-11b   route-11a + skid band     routed             +14.9      0         +5.0       0         0    n/a
route-11    ``59f3a43``               SIGNOFF PASS       +15.3 (s)  0         +10.5 (s)  0         0    8,627
route-11r   ``1df69c9``, release      SIGNOFF PASS       +15.3 (s)  0         +10.5 (s)  0         0    8,627
route-12    ``24a5f53``               SIGNOFF PASS       +13.7 (s)  0         +5.1 (s)   1,228     0    8,564
route-12r   ``9cc8f4c``, release      SIGNOFF PASS       +13.7 (s)  0         +5.1 (s)   1,228     0    8,564
route-13    ``ad35699``, psb_compact  SIGNOFF PASS       +12.2 (s)  0         +3.1 (s)   2,408     0    8,545
route-13r   ``3446005``, release      SIGNOFF PASS       +12.2 (s)  0         +3.1 (s)   2,408     0    8,545
route-13p   ``ad35699``               SIGNOFF PASS       +13.7 (s)  0         +5.1 (s)   1,228     0    8,564
route-13pr  ``bc38999``, release      SIGNOFF PASS       +13.7 (s)  0         +5.1 (s)   1,228     0    8,564
route-14    ``9e65a60``, psb_ram128   SIGNOFF PASS       +11.5 (s)  0         +5.0 (s)   176       0    8,634
route-14p   ``9e65a60``               SIGNOFF PASS       +13.7 (s)  0         +5.1 (s)   1,228     0    8,564
route-14c   ``9e65a60``, psb_compact  SIGNOFF PASS       +12.2 (s)  0         +3.1 (s)   2,408     0    8,545
route-15    ``713cd73``, psb_ram128   SIGNOFF OPEN       +11.5 (s)  0         +5.0 (s)   176       0    8,634
route-15p   ``713cd73``               SIGNOFF OPEN       +13.7 (s)  0         +5.1 (s)   1,228     0    8,564
route-15c   ``713cd73``, psb_compact  SIGNOFF OPEN       +12.2 (s)  0         +3.1 (s)   2,408     0    8,545
route-16a   ``a24c443``               global route       -40.5      -1,472.1  +9.0       n/a       n/a  n/a
route-16b   route-16a, gate at -50    routed, slack      -12.1 (s)  -50.9     +3.1 (s)   n/a       n/a  n/a
route-16ac  ``a24c443``, psb_compact  global route       -29.9      -1,033.3  -23.2      2,314     n/a  n/a
route-16c   ``4ebe103``, psb_compact  global route       -72.0      -11,947   -68.7      1,412     n/a  n/a
route-16p   ``658a03e``               SIGNOFF FAIL       +8.1 (s)   0         +8.3 (s)   3,665     0    8,999
route-16    ``658a03e``, psb_ram128   SIGNOFF FAIL       +14.6 (s)  0         +9.1 (s)   531       0    8,898
route-17p   ``72fb105``               SIGNOFF PASS       +4.5 (s)   0         +10.5 (s)  2,778     0    9,097
route-17    ``72fb105``, psb_ram128   SIGNOFF PASS       +7.1 (s)   0         +8.7 (s)   n/a       0    9,048
route-18a   ``e5a7ec0``               global route       -20.3      -166.5    +4.5       2,649     n/a  n/a
route-18b   ``e5a7ec0``, psb_ram128   global route       +5.8       0         -92.7      1,215     n/a  n/a
route-18c   ``4fb4a0f``, psb_compact  global route       -61.7      -10,441   +10.2      7,676     n/a  n/a
route-18p   ``4fb4a0f``               SIGNOFF PASS       +9.8 (s)   0         +10.1 (s)  6,139     0    9,192
route-18    ``4fb4a0f``, psb_ram128   SIGNOFF PASS       +7.4 (s)   0         +9.7 (s)   688       0    9,184
==========  ========================  =================  =========  ========  =========  ========  ===  ==========

(s) from a sign-off run. "First RTL" is the working copy that was committed, with small changes, as
``845c62a``. A row that names no configuration is ``psb``. From route-12 on, Overflow is the global
router's overflow in tracks, and detailed routing finished without violations in each of these runs.
Runs route-13p, route-14p and route-15p rebuilt route-12's final DEF, route-14c and route-15c
rebuilt route-13's and route-15 rebuilt route-14's, so their figures are those of the runs they
rebuilt. Runs route-16a to route-16c stopped at the flow's gate before detailed routing, which
asks for -20 ps of setup and -10 ps of hold at most after repair on the global routes, except
route-16b, the work tree's copy of route-16a with the gate at -50 ps, whose TNS is the sign-off
command's total over 6 endpoints. Route-16c and route-16ac ran in the work tree with 6 and 8
threads. The release runs of route-14, route-14p and route-14c were
not made. That of route-14p was started and stopped after 19 minutes when the machine ran out of
memory.

Records
-------

- ``place-1.rst``: first placement on the data-flow floorplan.
- ``route-1.rst``: first routed database and the sign-off layout and timing groups on it.
- ``route-2.rst``: a skid clock gate missed its port-driven enable at global route; the full
  sign-off run after the fix.
- ``route-4.rst``: the run after RTL freeze, which lost one port buffer in repair.
- ``route-5.rst``: the first run that passed the whole sign-off. Run route-6 is ``make signoff``
  on a clean checkout of ``a9ba279``, which repeated it (29 passed, record included) in 39 minutes.
- ``route-7.rst``: the clock tree built for skew (route-7a), a second tree repair on the global
  routes that was dropped (route-7b), scan chains by clock-gate group, spare cells (route-7), and
  the leakage recovery that followed.
- ``route-8.rst``: ``make signoff`` on a clean checkout of ``396f85e``, which closed the changes of
  route-7 and wrote ``signoff.csv``, the release run route-8r on the same build, and the worst path
  of each class of path.
- ``ob-sizes.rst``: the bench's ``stall``, ``errors``, ``directed`` and ``workload`` runs at
  ordering-buffer sizes 4 to 6. All pass but ``directed`` at 4 entries, where a chained root that
  needs a reserved buffer entry is found later by the root-ready search, as the reservation rule
  allows.
- ``ob-sizes-2.rst``: all twelve bench runs at sizes 4 to 7 with release 1.2.1's bench. All pass
  but ``directed`` at 4, 5 and 6 entries, where chained roots that need a reserved buffer entry
  are found later by the root-ready search, as the reservation rule allows.
- ``lockstep-trial.rst``: a trial change on a copy of the RTL, whose controller payload registers
  load only while it is busy, decides or lands a beat; the lockstep check then passes all twelve
  runs, for 0.23% more synthesised area.
- ``lockstep-survivors.rst``: the mutant survivors of the three draws through the lockstep check
  from committed files; nine of thirteen are caught, 103 of seed 2 newly by the adder check.
- ``cross-release.rst``: release 1.3's RTL beside release 1.2's in all twelve bench runs, every
  output port compared in every cycle; all agree, and a copy with one output changed fails.
- ``survivors-1.3.rst``: the survivors of the three mutant draws on release 1.3 through the
  lockstep check; eight of twelve are caught, 19 and 104 of seed 3 now also by register
  differences, and 7, 91, 92 and 109 stay listed with their reasoning.

- ``bench-1.1.rst``: the canonical NaN 0xFFC00000 in the model, the vectors and the bench, the
  first failing cases on release 1.0's adder, the function checks and the mutant draws with seeds
  2 and 3.
- ``eco-1.rst``: release 1.1, the NaN sign change in metal only on the rebuilt release 1.0 layout,
  signed off with the frozen check on a clean checkout of ``57a09c0``, the release run eco-1r, and
  the DRC draws with seeds 2 and 3.
- ``route-9.rst``: release 1.2, an activity gate on the trunk of the clock tree. Idle power by
  group before and after, the tree-stage comparison that judged it, the buffer that centres the
  port registers, the port-buffer fix, ``make signoff`` on a clean checkout of ``4217261`` and
  the release run route-9r. Route-9a is the first routed layout of the RTL, whose port register
  stood 34.3 ps from the mean.
- ``route-10.rst``: release 1.2.1, the same layout rebuilt byte for byte. The cause of the five
  model arcs that read more setup than the routed timing, sought side by side on the worst arc,
  every step of ``make signoff`` on a clean checkout of ``b8a0ef7`` (SIGNOFF OPEN on the frozen
  check's tool row; the view check and the lockstep failed) and its release run route-10r (SIGNOFF
  FAIL on the frozen check alone), the lockstep and idle checks, the
  equivalence with release 1.1, and the three mutant draws with the survivors run through the
  lockstep.

- ``route-11.rst``: release 1.3, the controller's payload registers held while the activity gate
  is shut. The endpoints that failed at global route with the trial's load condition and with
  release 1.3's, the skid-gate enables split into lead plus setup and path from the pin for each
  attempt (route-11a on release 1.2's floorplan, route-11b with the skid band), the choice of the
  buffer after the activity gate, the clock-leaf slew repair, the worst path of each class with
  hold at SS and FF, the power against release 1.2, ``make signoff`` on a clean checkout of
  ``59f3a43`` (SIGNOFF PASS; the view check failed) and its release run route-11r.

- ``route-12.rst``: release 2.0, the 1.15 GHz speed grade at 869 ps with release 1.3's RTL,
  outline, pins and mesh. The baseline at the new period, the netlist-level steps and their
  figures at global route and sign-off, the plan's expected gain beside the measured one for each
  class, the cells of each threshold-voltage flavour, the skid-gate enables, the worst path of
  each class, the hold buffers by class, the clock and the power against release 1.3, latency in
  nanoseconds, the function checks against release 1.3, ``make signoff`` on a clean checkout of
  ``24a5f53`` (SIGNOFF PASS; the view check failed) and its release run route-12r (SIGNOFF PASS).

- ``route-13.rst``: release 2.1, the compact derivative ``psb_compact``: ``make signoff
  CONFIG=psb_compact`` on a clean checkout of ``ad35699`` (SIGNOFF PASS; the measurements failed
  the loaded power bounds and the view check failed), the outline and room of each strip, the
  trial and the layouts tried, the cells of each flavour, the worst path of each class
  (``route-13-classes.rst``, generated by ``make path-classes``), hold buffers, clock and power
  against release 2.0, the frozen and view checks, the release run route-13r, and run route-13p,
  ``make signoff`` for ``psb`` at the same commit, whose final DEF is release 2.0's.

- ``route-14.rst``: release 2.2, the wide-memory derivative ``psb_ram128`` with two
  ``fakeram_256x128`` in each bank on ``psb``'s outline, pins and mesh: the memory, the macro
  block and the density of each region, the trial with the pairs abutting and apart, the tree
  with and without gate copies, the cells of each flavour, hold buffers by class, the worst path
  of each class, clock and power against release 2.0 with the layout without gate copies beside
  them, the function checks against ``psb``'s RTL, ``make signoff CONFIG=psb_ram128`` on a clean
  checkout of ``9e65a60``, and runs route-14p and route-14c, ``make signoff`` for ``psb`` and
  ``psb_compact`` at the same commit, whose final DEFs are their releases'. Their release runs
  were not made.

- ``throughput-trials.rst``: arrival orders that send the partials of one bank first, the cause
  of their long tile periods, and three changes tried on copies of the RTL (patches
  ``throughput-trial-1.patch`` to ``-3.patch``, ``make throughput-trials``), none of which meets
  every order within the block's limits.

- ``route-15.rst``: the RTL's assertions quiet in scan shift (``713cd73``), the scan-shift
  bench's failure before the change, and ``make signoff`` for the three configurations at
  ``713cd73`` on their released layouts, with the throughput goal open.

- ``route-16.rst``: the bank of each pair chosen per entry (``4ebe103``), the bench figures
  before and after, two changes tried and taken back, the cells and utilisation that the change
  adds, the layout stages of the three configurations, and ``make signoff`` for ``psb`` and
  ``psb_ram128`` at ``658a03e``; ``psb_compact`` stops at global route.

- ``route-17.rst``: the write preference inverted at random after fixed-bank writes
  (``49813be``), the bench figures before and after with the stream orders that the review
  found failing, the rules tried and taken back, the skid band in sections, the tree without
  BUFx4 and the leakage recovery from 25 ps, the layout stages of ``psb`` and ``psb_ram128``
  and the four layouts of ``psb_compact`` that stop at global route, and ``make signoff`` for
  ``psb`` (route-17p) and ``psb_ram128`` (route-17) at ``72fb105``.

- ``route-18.rst``: the write preference by the balance of pair adds between the pairs
  (``143f801``) and the rule of ``8a6cda4`` before it, the bench figures at three RTL versions
  with the mixed-order bench, the layouts at ``8a6cda4`` that stopped at global route, the delay
  buffer after every copy of the activity gate, gate copies for ``psb``, the global-route gate at
  -30 ps, power and the tree stages tried for it, ``psb_compact``'s layouts and trials, and
  ``make signoff`` for ``psb`` (route-18p) and ``psb_ram128`` (route-18) at ``4fb4a0f``.

``signoff.csv`` holds the figures of runs route-18p (``psb``), route-13 (``psb_compact``, at
release 2.1's RTL) and route-18 (``psb_ram128``), written by the sign-off
command's ``--record``.
