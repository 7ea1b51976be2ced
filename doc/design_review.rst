=========================
Pinyon-PSB design review
=========================

The plan was read against the requirements from three sides before design work
started: ordinary operation, then limits, errors and mode changes, then the budgets.
Concrete cases were worked through it step by step and only faults with a failing case
were kept, and a second reading of the revised plan, in which nothing was run, added R1
and R2. The rows from F1 to C1 were found later, by the model check, the layout flow
and the project's reset check, and are kept in the same form. V1 to V6 come from a
review of the changed plan, which read only the requirements and the documents and
tried to break the changes against the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The first partial of slot 0, beat 2 loses bank 0 to a pair-sum write-back and
       waits in the ordering buffer. Its sibling arrives a cycle later, finds the first
       partial neither at ingress nor in the write pipeline, and reads bank 0 ahead of
       the buffered write. The pair add uses a stale word and the root is wrong, with no
       error.
     - Serious
     - A beat in the ordering buffer has not been decided, so its pair is still empty.
       The sibling becomes the first partial and the waiting beat later reads it. Its
       read is decided after the first partial's write and falls in a later slot, so
       a read cannot pass a write to the same address (see V3).
     - Bench ``directed``. The model check does not reach this case at its sizes.
   * - D2
     - Egress is held not ready and the ordering buffer fills with two-slice second
       partials waiting for credits. A four-slice pair sum then leaves the adder while
       the other pair is still in it, finds no free entry, and the adder cannot stall.
       The sum is lost and the slot never becomes idle.
     - Serious
     - A pair add that may have to wait for its partner reserves an ordering-buffer
       entry when it issues, and only while two entries are free. Otherwise its sum is
       written back in a bank slot claimed at issue. Root-ready entries are found from
       the scoreboard, so there is no queue to overflow.
     - Bench ``stall`` (``OB_ENTRIES`` 7), and the model check with egress stalled
       (3 entries). Sizes 4 to 6 not run (V5).
   * - D3
     - A single egress register gives one credit, held for about six cycles by each
       root. At most 0.167 roots per cycle leave against the 0.1875 needed, and a tile
       takes about 192 cycles instead of 171.
     - Serious
     - An egress FIFO ahead of the port register gives credits, taken at root issue
       and returned at transfer. Four were planned. Six are built, with a five-entry
       FIFO, because four with H alone gave 175.7 cycles per tile against 170.2 under
       the offered load, in a trial bench whose figures are not comparable with the
       limit (V4).
     - Bench ``workload`` and ``paced``, ``FIGURE tile_cycles`` at most 171
   * - D4
     - The port-facing flops were reset by the registered copy of ``rst_n``. A
       broadcast beat in the first cycle after release was cleared one cycle late and
       never left. On entry to reset ``xbar_in_ready`` stayed high for a cycle, and a
       beat was accepted into a register that the same edge cleared.
     - Serious
     - The port-facing flops are reset by ``rst_n`` itself and the rest by the
       registered copy. A transfer at an edge where ``rst_n`` is low counts on neither
       side, and ``xbar_in_ready`` rises only after the internal logic is out of reset.
     - Bench ``reset``
   * - D5
     - In a tile sent in random slice order the root adds crowd into its last fifth,
       where they need more than one adder operation per cycle. With tiles back to back
       at 0.75 beats per cycle the ordering buffer filled and the port stalled about
       eight cycles per tile, giving 0.715 beats per cycle.
     - Serious
     - A last partial whose adder slot is taken waits. A root that cannot chain at once
       (no credit, the partner read at *d* + 6 taken, or no reservation) has its pair sum
       written back, becomes root-ready and runs in the head of the next tile. In steady
       state ingress is not held back for a root (see V2). The bank of each pair is
       chosen per entry, so orders that would crowd one bank keep up as well (B1).
     - Bench ``workload`` and ``paced``, ``FIGURE tile_cycles`` at most 171 in both, and
       the arrival-order bench
   * - D6
     - Clock-gate enables decided in I1 and used in the same cycle need about 17 logic
       levels and 100 um of wire against 609 ps at SS, after the gate's earlier clock,
       its setup and OCV. Slack is -46 to -131 ps in RVT.
     - Moderate
     - A G stage holds the decision in ungated flops, and the bank and ordering-buffer
       gates are enabled from there. Latency grows by one cycle, within the limit.
     - Placed timing at SS with scan flops, gates, OCV and uncertainty, enable
       endpoints reported apart
   * - D7
     - With a gate per scoreboard entry, 256 gate clock pins toggle at idle (about
       350 fJ per cycle), which puts idle power near 14% of full load against the 15%
       limit.
     - Moderate
     - One gate per slot row, eight in all. Gates are kept few, and idle power is
       tracked from the first placed netlist.
     - Power figures from bench ``idle`` and ``workload``, from the first placed run on
   * - M1
     - A pair sum leaves the adder in the cycle in which the other pair's last
       partial is decided. If both sides act on the old scoreboard state the root
       issues twice or not at all.
     - Serious
     - The decision reads the partner's record. At age 7 it chains through the bank,
       at age 1 to 6 with a reservation it chains through the ordering buffer and
       replaces the partner's update, and otherwise its pair sum is written back and
       the root issues from the root-ready search. In each case one side acts.
     - Bench ``directed`` with the partner at each age, and the pipeline model check
   * - R1
     - All four slices of beat 0 of slot 2 arrive and its root leaves, while the other
       31 beats are delayed. The slot then holds no partial and looks idle, so a
       configuration packet for tile 9 is applied and the rest of tile 5 leaves tagged
       9. A repeated slice 1 of beat 0 is accepted and summed into the next tile.
     - Serious
     - Each (slot, beat) has a done bit, set when its root issues and cleared with the
       whole slot once all 32 are done and the slot has drained. A slot with any done
       bit is busy, and a beat for a done entry is a duplicate.
     - Bench ``errors``
   * - R2
     - A one-cycle reset lets a root from before the reset out on egress. The egress
       valids are reset by ``rst_n``, but the adder valids and credits only by its
       registered copy one cycle later, so a root leaving the adder in between reaches
       the port.
     - Serious
     - The egress valids and ``err_valid`` are held in reset while ``rst_n`` or its
       registered copy is low.
     - Bench ``reset``
   * - F1
     - An entry is decided as R in cycle *d*, and its clear is written at the end of
       *d* + 1. The search in *d* + 1 still sees it root-ready and registers it again,
       so the root issues twice with one tag and takes two credits, with no error.
     - Serious
     - Found by the pipeline model. The search leaves out the entry of an R held in G.
     - Bench ``directed`` (a root-ready entry released from full credits), and the
       pipeline model check
   * - F2
     - A configuration packet for slot 2 is classified in the cycle after the slot's
       first beat is decided. The beat's present bit is still in G, so the registered
       scoreboard shows the slot idle and the packet is applied to a busy slot.
     - Serious
     - Found by the pipeline model. The idle check sees the G write by bypass, as data
       beat classification does.
     - Bench ``directed``, and the pipeline model check
   * - P1
     - With one clock gate for each 267-flop skid entry, the gate enable from
       ``xbar_in_valid`` missed setup by 28 ps at global route, because a gate that
       large sits early in the clock tree.
     - Moderate
     - Each skid entry is gated in groups of at most 64 flops, whose gates are clocked
       later.
     - Timing of the flow at global route and at sign-off
   * - C1
     - After reset with ``scan_en`` low, ``scan_out`` was unknown, because the last
       flop of a chain is a datapath flop without reset.
     - Moderate
     - Found by the four-state reset check. Each ``scan_out`` bit is the AND of the
       last flop with ``scan_en``, added when the chains are stitched.
     - The four-state reset check
   * - V1
     - Slot 0 has two slices and the other slots four, every credit is held, and the
       epilogue takes one root in 20 cycles. The search always has a candidate and R
       takes each returned credit, so the two-slice root waiting as H never issues and
       the beats behind it stall with it.
     - Moderate
     - Fixed in the RTL. While a two-slice root waits as H or H2, R is not eligible
       if the last credit taken went to R, so the search takes at most every other
       credit.
     - Bench ``stall``, case with a slow but live epilogue
   * - V2
     - Egress is stalled for about one tile time under the paced load, which leaves
       about 32 deferred roots. R then takes every second decision, the skid fills
       after about 36 cycles and ``xbar_in_ready`` falls, although the specification
       said that ingress is not held back for a root.
     - Minor
     - The sentence is qualified. Ready can fall while the roots queued by a long
       stall drain, and the offered-load throughput still holds in steady state.
     - Bench ``paced`` for steady state, bench ``stall`` for the drain
   * - V3
     - An ADD_WB decided at cycle 10 writes back to bank 0 in slot 18, while a WRITE to
       bank 0 decided at 11 takes slot 13. Accesses are therefore not issued in
       decision order, which was the stated reason that no read passes a write.
     - Minor
     - The argument is replaced. No read of a pair's address is decided while the
       pair is BUSY, and the first read of its sum falls at *d* + 11 or later, after
       the write-back at *d* + 8. The design is unchanged.
     - The RTL assertion on ``impossible``
   * - V4
     - The trial figure of 170.2 cycles per tile was given as the offered rate, but it
       is below the committed bench's floor of 170.67, so the trial measured something
       else and its comparison could not be set against the limit of 171.
     - Minor
     - The specification now says that the trial bench lies outside the repository
       and counted over a different window, and that the committed bench's paced run
       gives 170.7. The trial figures are compared only with one another.
     - Bench ``paced``, ``FIGURE tile_cycles`` at most 171
   * - V5
     - ``OB_ENTRIES`` is 7 and the trial shows that throughput hardly depends on the
       size, so the seventh entry looked like logic added to reach the planned cell
       count, and the stall case ran at one size only.
     - Moderate
     - None in the design. The requirements accept 4 to 7 entries after trial
       synthesis and plan the block at about 50,000 cells. Seven is the accepted size
       nearest that count. The extra entry is a full entry that gives depth to beats waiting
       for banks, credits and two-slice roots. At idle it costs one clock gate's clock
       pin, because the gate's enable is low.
     - Bench ``stall`` at 7 entries. The ``stall`` run at 4 to 6 entries was not made,
       because the bench cannot override the parameter.
   * - V6
     - The specification said that the SRAM clock lead covers the 50 ps hold time of
       the macro inputs. With a lead of 29 ps and a B0 register clocked 15 ps ahead of
       the mean, the hold needs 36 ps of clock-to-output and wire, which the lead does
       not give.
     - Minor
     - No change to the design. The statement is reworded, and hold at the macro
       inputs rests on the sign-off hold check at FF.
     - Sign-off hold check at FF, which passed on every macro input. Hold slack of the
       whole design at FF +5.7 ps in run route-2.

The review found the following sound: the bank mapping, bit-exactness in every
arrival order, the average bank and adder occupancy of 0.56, the uncontended latency,
the outline arithmetic, the pins per edge, the bus share of the strip tracks, the
timing of the macro read and the adder stages, and the port budgets. The review of
the changed plan found sound the meetings of H and H2 on one pair and on one entry,
the bank and adder slot arithmetic, the credits against the room in egress, the order
of roots across tiles, the uncontended latency, the drain, the done bits, the search
mask, the reset and the scan chains.


Release 1.2: activity gate
--------------------------

The plan for release 1.2, which halves idle power with an activity gate on the trunk
of the clock tree (specification, section Power), was first read against the
requirements and the release 1.1 records for faults at the budgets, at mode changes
and against the rules (P1 to P5). The changed plan, with a draft of its RTL and the
reports of its first placed tree, was then reviewed by a reader with no part in it,
who worked a wake at each interface, a reset during a wake, scan, the state behind the
closed gate, the enable budget and the power figures through it (R1 to R7). The
reader ran nothing and read the tree-stage reports and power logs that existed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A second-level gate over the skid or broadcast stage-1 gates. Their enables come
       from ``xbar_in_valid`` and ``bcast_in_valid`` with +24.0 and +62.7 ps at SS, and
       a single gate over 267 skid flops missed by 28.3 ps in an early run. A
       registered wake would see the valid one edge late, lose the beat of cycle 0 and
       break the bus's two-cycle latency.
     - Serious
     - The port-enabled gates and the flops that sample a port or ``rst_n`` stay on
       the trunk. The activity gate takes only registered terms, each set an edge
       before the logic behind it needs a clock. The broadcast flops keep their own
       gates.
     - Bench ``idle``, ``latency``, ``bcast`` and ``reset`` on the RTL and the routed
       netlist; the activity gate's enable in the path-class table at SS
   * - P2
     - Part of idle power cannot be recovered: the eight SRAM clock pins and their
       buffers, the port-enabled gates, the port and reset flops, leakage and the
       trunk that reaches them.
     - Moderate
     - The idle table of release 1.1 splits the fixed part (0.68 mW) from the pool
       (1.10 mW) before the RTL changed, and the plan's estimate adds up to the target.
     - Run route-9, idle breakdown before and after
   * - P3
     - A build at 1.78 mW idle and 4% more full-load power passes every check: the
       ratios pass, no bound exists, and the record compares only with itself. The
       measurement chain was not held either.
     - Serious
     - The project's power check bounds idle at 0.89 mW, full load at 20.20 mW and
       quarter load at 6.22 mW and fails on release 1.1's idle figure. The power
       script, activity reader, macro model and bench are locked, and the window and
       the bench section of ``design.json`` are unchanged.
     - ``make signoff`` measurement step; ``signoff lock``; run route-9
   * - P4
     - A change judged at placement leaves out the clock tree and its wires, which
       make up most of idle power.
     - Moderate
     - The tree stage writes its netlist and estimated parasitics, and idle power is
       judged there and on the routed layout.
     - Run route-9 lists the stage of each figure
   * - P5
     - Moving a north pin one track passes every named check, and a rebuilt tree can
       move insertion delay at FF by more than the bus inputs' hold slack.
     - Moderate
     - The sign-off's frozen table compares release 1.2 with release 1.1's rebuilt
       DEF (pins, pin order, ports, outline, M8, V8 and M9). The new insertion delay
       is stated in the integration notes as a change.
     - Sign-off frozen check; ``make clock-report`` at SS and FF
   * - R1
     - Insertion delay at the first placed tree was 433.2 ps at SS and 223.9 ps at FF,
       54 and 23 ps over release 1.1, where 10 ps is allowed without notice. A chip
       that keeps release 1.1's balancing would lose about 17 to 23 ps of hold at the
       bus inputs.
     - Serious
     - The activity gate and its subtree lie on every gated path, so the registers
       stand later. The new figures and the hold slack at the bus inputs at FF are
       given in the integration notes as a change that chip integration must act on.
     - ``make clock-report`` on run route-9; integration notes, section Changes in
       release 1.2
   * - R2
     - Port skew at the first placed tree: the port registers on the trunk stood 14 to
       22 ps after the register mean, 28.9 ps at worst against 30, and routing added
       about 5 ps (34.3 ps on the first routed layout).
     - Serious
     - The tree stage measures how late the trunk's registers stand after the
       balancing step and puts a buffer after the activity gate, which moves the
       registers behind it later (19.9 to 1.6 ps at the tree stage).
     - ``make clock-report`` at SS and FF; sign-off clock check on run route-9
   * - R3
     - Full and quarter load showed no margin: at the first placed tree the gate is
       open in 99.6% and 82% of cycles, the tree under it added 67 buffers, and
       quarter load read 6.16 mW against 6.22 mW with no like-for-like baseline.
     - Serious
     - A baseline of release 1.1's RTL through the same flow to the tree stage read
       19.44 and 6.01 mW against 20.03 and 6.16 mW. The routed layout, which the bound
       judges, gave 19.93 and 5.98 mW. A tree that lets the builder copy gates was
       tried and dropped, since it raised all three figures at the tree stage.
     - Project power check with its bounds on run route-9
   * - R4
     - The enable budget of 585 ps in the plan left out that the worst start register,
       a skid valid on the trunk, is clocked late, which leaves 533.6 ps, and the
       five-level OR breaks the plan's own two-level rule for gate enables.
     - Moderate
     - The derivation is corrected, and the activity gate is named as the exception
       to the two-level rule, since its terms are gathered from the whole block.
     - Path-class table at SS, activity gate enable as its own row
   * - R5
     - ``rows_written`` is never the only term: in every case worked, another term is
       high in the cycle after a scoreboard write, so the stated reason was wrong and
       a mutant that removes it survives.
     - Minor
     - The flop stays, with its reason restated: it keeps the root search from
       resting on the write-back's chip enable, which only the present decision rules
       put in that cycle.
     - Assertion ``quiet_is_idle`` in all twelve bench runs
   * - R6
     - That the port behaviour of release 1.1 is unchanged rests only on the
       assertion ``quiet_is_idle`` under the bench's traffic.
     - Minor
     - Open. The placed netlist of release 1.2 was compared with release 1.1's RTL by
       the equivalence checker from reset, which ended undecided after 1,420 s (no
       relation between the registers found, no difference at a port found). The
       claim rests on the assertion, the twelve bench runs on the RTL and the routed
       netlist, and the RTL check of each netlist against release 1.2's own RTL. No
       k-induction proof of the assertion was run.
     - Run route-9, section Function
   * - R7
     - The bounds are rounded: 19.80 x 1.02 is 20.196 mW, and 19.80, 6.10 and 1.78
       are rounded figures.
     - Minor
     - None. The bounds are those of the specification. Against the unrounded
       release 1.1 figures (19.7994 and 6.1008 mW) +2% is 20.195 and 6.223 mW, and
       run route-9 meets both.
     - Run route-9

Release 1.3: payload load conditions
------------------------------------

The plan for release 1.3, which makes the controller's payload registers hold while the
activity gate is shut and lays the block out again inside release 1.2's outline, pins
and mesh (specification, section Activity gate), was read against the requirements and
the records of runs route-9, route-10 and lockstep-trial for faults at the budgets and
against the steps (L1 to L4). No fault could be shown in the load condition's behaviour
in ordinary traffic, in each reset, in a reset during traffic, in the first cycle after
reset or in scan shift, in the frozen table's configuration, in the cross-release
comparison or in the power bounds. The rows from T1 on were found by the layout flow of
this release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The trial's load condition ``busy || decided || skid_moves`` puts the decision's
       deepest terms on the load enables of 214 payload bits, 147 of which had a plain
       register-to-register input in release 1.2, on a controller class that had +25.0 ps
       at SS. The trial failed at global route.
     - Serious
     - Every failing endpoint was listed and classed. Before repair at global route the
       trial failed 157 endpoints (35 payload registers at -42.4 ps at worst, 70 beat-pipe
       data, 24 other controller registers, 18 ordering-buffer, 5 root-search, 3 skid-gate
       enables, one activity-gate enable, one port path); after repair three remained, all
       ``xbar_in_valid`` into the skid gates, at -29.5 ps. Each group now loads under the
       earliest registered term that covers its loads (``may_decide``, ``skid_valid`` or
       ``busy``). On release 1.2's floorplan this left 4 payload endpoints failing before
       repair (-11.7 ps) and none after it, and at the tree stage none.
     - Run route-11, section RTL change; ``route/global_failing_before.tsv`` and
       ``route/global_failing.tsv`` of each run; path-class table at SS
   * - L2
     - ``make check-unchanged`` (release 1.2's DEF hash) and ``make equiv-release``
       (release 1.1's netlist against the current RTL's netlist with the gate open, which
       now differs in the payload registers) fail by construction on a new layout with the
       load condition.
     - Serious
     - ``check-unchanged`` leaves ``make signoff``. ``equiv-release`` holds the four load
       conditions at 1 in a build copy of the RTL, and stops if any is not found exactly
       once. The load condition itself rests on the lockstep and cross-release checks.
     - ``make equiv-release``: four proofs decided, and the paired proof refuses when one
       condition is left as written; run route-11's step list
   * - L3
     - The plan put the skid-gate loss on the tree. Lead plus gate setup was 319.1 ps in the
       trial against 321.4 ps in release 1.2, and the path from the pin was 41.1 ps longer
       (155.4 against 114.3 ps). Restoring release 1.2's gates alone would give -31.8 ps,
       and clocking the gates 29.5 ps later would cost the crossbar data hold (+4.2 ps at
       FF) and move the crossbar registers' mean from -5.7 to about +23.8 ps.
     - Moderate
     - The pin path was recovered first. The skid registers and their gates lie in a band
       under the crossbar pins, as the floorplan plans (section Floorplan), which shortened
       the path from the pin from 176.5 ps at global route to 109.4 ps on the routed layout
       (router's extraction). The tree was not moved for it. Sign-off reads +22.7 ps on the
       enables, with 288.8 ps of lead plus setup and 133.5 ps from the pin, crossbar data
       hold +29.1 ps at FF and port registers within 19.8 ps of the mean.
     - Run route-11, section Skid-gate enables, both parts for each attempt; crossbar hold
       and port skew at SS and FF
   * - L4
     - The +6 ps hold margin is meant for paths inside the block, but the only class below
       +6 ps at FF is a port path (crossbar data, +4.2 ps), and the worst hold of release
       1.2 (+3.1 ps at SS) lies in no class, because the table reports hold at FF only.
     - Minor
     - Register-to-register hold of at least +6.0 ps at SS and FF in both modes, port paths
       on the locked budgets. The path-class table gains a hold column at SS and a
       register-to-register class for each mode, and fails under the margin. Release 1.2's
       +3.1 ps at SS is ``xbar_in_data[200]`` into a skid register, a port path.
     - Run route-11 path-class table, SS and FF hold columns: register to register
       +36.5 ps at SS and +10.5 ps at FF in both modes
   * - T1
     - The skid registers, which sample the crossbar data pins on the north edge, were
       placed as far down as the south strip (medians at *y* = 9 to 106 um), and the ten
       skid gates with them, so the enable from ``xbar_in_valid`` travelled up to 150 um.
       The floorplan puts the skid in the north strip, but nothing held it there.
     - Serious
     - A band of seven rows under the crossbar pins holds the skid registers and their
       gates (section Floorplan). The crossbar data inputs then need hold buffers, which
       the hold repair inserts.
     - Run route-11, sections Skid-gate enables and Worst path of each class
   * - T2
     - With the skid under its pins, the rule that sized the buffer after the activity
       gate for a trunk 8 ps early kept a ``BUFx12``. That left the broadcast outputs
       35.5 ps from the register mean and the insertion at 444.7 ps (SS) and 240.4 ps
       (FF), over release 1.2's 442.3 and 230.6 ps.
     - Serious
     - The buffer is chosen among none and ``BUFx4`` to ``BUFx24`` by the port register
       furthest from the mean, and by the smaller insertion between two within 2 ps.
     - ``make clock-report``; sign-off clock check on run route-11
   * - T3
     - After routing, one scoreboard leaf of 30 registers had 65.6 ps of clock slew at TT,
       over the limit of 60 ps, though the tree was built for 75 ps at SS.
     - Serious
     - The ECO stage upsizes a leaf driver whose registers see more than 78 ps at SS and
       routes its nets again.
     - Sign-off clock check on run route-11
   * - T4
     - Holding the broadcast stage 1 at the west edge, as the floorplan describes, made the
       input wires short, and the global routes missed hold by up to 112 ps on 1,068
       endpoints, more than the rows near the edge could take in hold buffers.
     - Moderate
     - Not taken. The bus flops stay where the placer puts them, and the specification
       now says so. The inverters that an input alone drives are placed next to their
       pin instead, which cleared the six slew violations that the placer's choice had
       caused on broadcast inputs.
     - Sign-off electrical check on run route-11

Release 2.0: speed grade
------------------------

The plan for release 2.0, which closes the block at 869 ps with release 1.3's cycles,
outline, pins and mesh (specification, section Speed grade), was read against the
requirements, the specification and the records of run route-11, looking for faults at
the budgets, at mode changes and in the checks against older releases (S1 to S5). No
fault could be shown in the port budgets at 869 ps (371, 461 and 501 ps), in the
baseline estimates from route-11 less 74 ps, in the power bounds (0.488 mW plus 0.09 mW
of leakage at idle, 22.55 mW and 6.73 mW), in the threshold-voltage figures and the
idle bound binding before the SLVT cap, in IR drop, in the latency (13 cycles,
11.30 ns), in the throughput in cycles, in scan shift, in the hold margin or in the
outline. The rows from V1 on were found in the plan's own steps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The locked bench checks exact cycles (``CHAIN_LATENCY = 13``, ``ROOT2_LATENCY = 9``,
       chained roots at 13 or 14 cycles, the credit wait at 9, the drain probes at 11). A
       register added ahead of the egress port register, to take ``epi_out_ready`` off
       the 269-flop select, makes a four-slice root take 14 cycles, which the
       specification allows but ``directed`` fails. The cross-release check would break
       too, since release 1.3's copy is driven from the same pins and takes a held beat
       twice when the two ``xbar_in_ready`` differ.
     - Serious
     - Release 2.0 keeps release 1.3's cycles at every port and in the activity gate.
       Every class closed without a new cycle (run route-12: the locked bench passes all twelve runs at 0.869 ns, and ``make cross-release`` against release 1.3 agrees in every output in every cycle of the twelve runs and fails all twelve on its faulty copy).
     - Locked bench, 12 runs at 0.869 ns; ``make cross-release`` against release 1.3,
       cycle-exact
   * - S2
     - The idle rule N = 12 comes from the chained root, which is on egress at *d* + 12.
       A stage after the decision would leave the root in the new register in *d* + 12
       with the ports quiet, so the gate must stay open where the rule says it is shut,
       and ``make lockstep`` would fail in ``latency``, ``two_slice``, ``errors`` and
       ``directed``.
     - Moderate
     - No stage is added (S1), so N = 12 stands (run route-12: ``make lockstep`` passes all twelve runs with 0 register differences while the gate is shut, the gate open at most 11 cycles after the last transfer and decision).
     - ``make lockstep``, 12 runs
   * - S3
     - The default draw caught 26 of 30 in route-11, which is the bar itself, and only
       the sign-off bench counts toward it. RTL changes to the controller, the lanes and
       egress would change the draw, and one new survivor fails ``mutants`` and
       ``--release`` while the locked bench cannot gain a test.
     - Moderate
     - Netlist-level fixes first. None of the RTL changed, so the draws are those of
       release 1.3's RTL with the bench at 0.869 ns (default 26 of 30 and 19 of 20, seed 2 29 of 30 and 16 of 20, seed 3 28 of 30 and 19 of 20, the survivors of release 1.3 by number and change, and no new one).
     - Three draws on the final RTL
   * - S4
     - The lock adds ``tb/pending`` while release 1.3 keeps ``signoff/pending``. With both,
       the sign-off command stops with "there are two lists of open items".
     - Minor
     - The first commit of the release moves the ``check-views`` row into
       ``tb/pending`` and deletes ``signoff/pending`` (the sign-off runs of the release read one list, and ``signoff lock`` passes).
     - First ``signoff run`` of the release
   * - S5
     - The Makefile holds DEF hashes for releases 1.1 and 1.2 only. A hash taken from a
       new rebuild of release 1.3 shows only that the rebuild repeats itself.
     - Minor
     - The hash of ``make release-1.3`` is that of run route-11's own final DEF, taken
       from its build (78aa2911..., which ``make release-1.3`` reached in run route-12).
     - ``make release-1.3`` in run route-12
   * - V1
     - LVT registers have a shorter clock-to-output at FF as well, so a short path from one
       loses hold slack that the RVT register had.
     - Moderate
     - The repair's hold margin between registers stays 10 ps, so such paths are padded
       again after the swap (run route-12: every register-to-register path keeps +10.1 ps at FF and +29.7 ps at SS in both modes).
     - Path-class table, hold at SS and FF, run route-12
   * - V2
     - Repair takes clock gates to LVT after the tree is balanced. An LVT ``ICGx8DC`` is
       about 6 ps faster from clock to gated clock at SS, so the registers behind it move
       earlier, and a port-facing group can leave the 30 ps window.
     - Moderate
     - The ECO stage sizes the buffer after the activity gate again on the routed
       parasitics, and the sign-off clock check measures every port register at SS and
       FF (run route-12: port registers within 21.6 ps of the mean at SS and 14.0 ps at FF, insertion 372.5 and 198.7 ps).
     - Sign-off clock check and ``make clock-report``, run route-12
   * - V3
     - With the LVT and SLVT sequential libraries in the list, synthesis would be free to
       map registers and clock gates to them, which changes the netlist and the draw.
     - Moderate
     - Synthesis keeps every LVT and SLVT register and gate on its do-not-use list. Its
       netlist of the RTL at 869 ps had the same SHA-256 with and without the libraries
       (4ffb3f84...).
     - Trial runs of the flow, synthesized netlists compared
   * - V4
     - Port paths padded to 3 ps rest on the router's estimate, and the extracted layout
       can read a port path below its budget.
     - Minor
     - The ECO stage repairs every hold failure that remains on the routed database
       (run route-12: every port path keeps at least +5.1 ps of hold at SS and +7.0 ps at FF).
     - Sign-off slack check at SS and FF, run route-12
   * - V5
     - Repair at the tree stage put an inverter pair into the enable of the scan-output
       hold gates, and the project's scan-chain trace, which followed buffers only,
       failed a correct netlist.
     - Minor
     - The trace follows pairs of inverters too. A netlist whose gate takes the enable
       after one inverter of the pair fails it.
     - ``make measure``, scan step, run route-12
   * - V6
     - In the first trial the sign-off timer read 11 ps less setup slack than the router
       after leakage recovery (+7.8 against +18.9 ps), so recovery to a 20 ps margin
       left less than half of it at sign-off.
     - Minor
     - Recovery tries cells with 40 ps and keeps them above 30 ps (run route-12: setup +13.7 ps at sign-off against +9.8 ps at the router).
     - Sign-off slack check, run route-12


Release 2.1: compact derivative
-------------------------------

The plan for release 2.1, which adds the configuration ``psb_compact`` on an outline about
11% smaller with release 2.0's RTL, ports and cycles (specification, section Compact
derivative), was read against the requirements, the specification, the floorplan scripts
and the records of run route-12, looking for faults at the budgets and in the checks
against release 2.0 (C1 to C7). No fault could be shown in the outline's arithmetic, the
locked limits, the power bounds, the record file, the pins against their tracks, the bus
tracks or CI's time. The rows from D1 on were found in the plan's own steps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The north and south control pins sit in a window of fixed width about the centre
       while the data pins spread over the core, so on a shorter edge they interleave
       differently (``clk`` and ``xbar_in_data[121]``, ``xbar_in_valid`` and
       ``xbar_in_data[123]``, ``epi_out_tag[0]`` and ``epi_out_data[124]``), and the
       frozen ``pin_order`` item fails.
     - Serious
     - Each edge's order is taken from release 2.0's DEF into a generated pin plan and
       spread over the compact edge, a pin that meets its neighbour's track taking the
       next one; the floorplan check compares every edge with the plan, and fails on a
       copy of the placed DEF with ``clk`` and ``xbar_in_data[121]`` swapped ("first
       difference at place 129"). Run route-13: frozen ``pin_order`` and ``ports``, 0 changes against release 2.0's rebuilt DEF; ``make check-floorplan`` passes in CI and in the run.
     - Frozen check in run route-13; floorplan check in CI
   * - C2
     - No SHA-256 of release 2.0's final DEF was recorded, so a hash taken from a rebuild
       compares the rebuild with itself.
     - Serious
     - The hash was read from run route-12's own build (8a94abfa...) and committed first,
       with ``make release-2.0``, which rebuilt commit ``24a5f53`` to it in 6 minutes.
       Run route-13 rebuilt it to that hash again, and ``psb``'s final DEF in run route-13p had it (``make check-unchanged``).
     - ``make release-2.0``; ``make check-unchanged`` on ``psb`` in run route-13p
   * - C3
     - The room for standard cells is about 13,790 um\ :sup:`2`, not 14,300: 62% local
       density at release 2.0's cell area, 63% at the area bound, above the placer's
       0.62; the north strip loses 19% of its height.
     - Serious
     - The floorplan reports each strip's room (13,950.8 um\ :sup:`2` in all, rows less
       taps), and the specification gives the density of each strip before the trial
       (north 63.3%, south 67.0%); the placer's density is 0.70 and the macro row stays
       centred, which leaves the denser strip at its lowest. The trial's placement and
       global route gave the broadcast bands (specification, section Compact
       derivative).
     - Trial at placement and global route, densities and overflow by layer
   * - C4
     - The mesh at release 2.0's offset loses a VDD M8 stripe and the east M9 column: 40
       VDD feeds instead of 54, none above the skid band, about 2.6% IR drop by feed
       count alone.
     - Moderate
     - Width and pitch kept, offsets chosen to centre the mesh on the core (nine VDD and
       eight VSS columns, six rows of each; 54 VDD and 48 VSS feed points, generated
       again from the layout); IR estimated before routing at 2.48% and 2.70%, and read
       2.49% and 2.90% by the sign-off check on the trial. The floorplan check holds the
       width and pitch and fails on a copy with one M9 stripe moved by 1 um. Run route-13: 2.20% (VDD) and 2.54% (VSS) at sign-off; the floorplan check passes on the mesh.
     - Sign-off IR check in run route-13; floorplan check on pitch and width
   * - C5
     - The requirements' outline is 3:2 at 53%; the derivative in the same row would
       read as a failed target.
     - Moderate
     - The derivative's outline target is its own locked goal, in its own row of the
       README's target table.
     - README target table
   * - C6
     - The macro-row argument holds only with the side halos, and on the 2.16 um grid
       the east halo leaves the core by 0.42 um.
     - Minor
     - The argument counts the halos (175.92 um in 176.58 um); the row is centred on a
       grid of 0.432 um across, with end gaps of 1.296 and 1.524 um, the halos inside
       the core, and the row pieces beside them removed. The floorplan check holds the
       halos inside the core and states the gaps.
     - Floorplan check
   * - C7
     - ``build/signoff-steps``, ``build/measure/final``, ``build/views-check`` and the
       path-class parasitics are shared between configurations.
     - Minor
     - Every folder is per configuration: the steps, measurements, view checks, lockstep,
       cross-release and release-equivalence folders under ``build/CONFIG``, and the
       path-class parasitics under ``build/signoff/CONFIG``. Runs route-13 and route-13p ran side by side with no folder shared; the first attempt of route-13p lost its sign-off command to the machine's memory (run record route-13, section Run route-13p), and it was run again.
     - Runs route-13 and route-13p side by side
   * - D1
     - Left to itself, the placer drew both broadcast halves to the west pins in the
       trial, so the bus inputs met their first stage after a few micrometres of wire:
       2,373 hold buffers on ``bcast_in_data`` (4,414 in all, against at most 2,651) and
       8,796 um\ :sup:`2` of cells, against at most 8,735.
     - Serious
     - Each half is held in a band at the east end of its strip, sized to its cells at
       60%, where ``psb``'s placer had put them unasked. Run route-13: 1,580 hold buffers, none from the bus inputs, and 8,544.8 um\ :sup:`2` of cells.
     - Hold buffers by class and cell area, run route-13
   * - D2
     - A placement region that holds cells is closed to all other cells, so a band of
       half the strip for each bus half left the rest of the design 283 um\ :sup:`2`
       short of room and stopped placement (GPL-0301).
     - Minor
     - The bands are sized to their cells (10.2 x 32.8 um and 16.7 x 20.0 um) and keep
       clear of the skid band and the lanes.
     - Placement of every run
   * - D3
     - At the 21.6 um pitch only eight VSS columns fit beside nine VDD columns, and the
       VSS drop is the one nearest its limit (2.90% in the trial).
     - Moderate
     - None within the kept pitch and width; the figure is stated with each run.
       Run route-13: VSS 2.54%, VDD 2.20%.
     - Sign-off IR check, run route-13


Release 2.2: wide-memory derivative
-----------------------------------

The plan for release 2.2, which adds the configuration ``psb_ram128`` with two
``fakeram_256x128`` in each bank on ``psb``'s outline, pins and mesh (specification, section
Wide-memory derivative), was read against the requirements, the specification, the
floorplan and clock scripts, the bench, the Makefile, the kit's views of both macros and the
records of runs route-12 and route-13 (W1 to W5). No fault could be shown in the macro sizes,
pin ranges and counts, the heights and track counts, the Liberty comparison, the power bounds,
the frozen keep list, the released configurations' hashes, the 6 mW per macro of the IR check,
or the read path's timing. The rows from E1 on were found in the plan's own steps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The lanes stay under their macro pair as in ``psb``: with the 84 um macros centred,
       the strips are 19.44 and 17.52 um high, four lanes need about 33 um under a pair,
       and neither strip can hold its ``psb`` cells even at 100%.
     - Serious
     - Each pair's lanes and B0 registers in the channel between its macros, 22 um wide.
       With the pairs back to back (a block of 110.88 um and columns of about 38 um) the
       placer split the controller and the ordering buffer across the macros, -143.3 ps at
       placement; the pairs stand 38.88 um apart instead, with the controller in the centre
       column between them (-39.1 ps at placement, met from the tree stage on). Channel
       densities 56%, centre column 57% (specification, section Wide-memory derivative).
       Run route-14: setup +11.5 ps at SS, SIGNOFF PASS.
     - Specification section; trial at placement and global route
   * - W2
     - About 245 of each side edge's 513 bus pins lie beside the 84 um macros; the flow
       spreads the west and east pins over each configuration's own strips, so the frozen
       ``pins`` item fails; the abstract check is given ``fakeram_256x64`` and skips its rule.
     - Serious
     - Every pin on all four edges takes its place in the pin plan from release 2.0's DEF
       (``pin_plan_exact``); the bus tracks are counted by band and layer in the
       specification; the abstract check takes each configuration's macro and now fails
       when that macro is not in the routed DEF (seen failing on the derivative's views
       given ``fakeram_256x64``: "macro row: no fakeram_256x64"), and where the pins come
       from the plan it holds each pin at the plan's place; ``make check-abstract-psb``
       holds the derivative's LEF to ``psb``'s outline and 1,607 pins, and fails on a copy
       with one pin moved by 0.432 um. Global-route overflow 176 tracks (``psb``: 1,228),
       by layer in the specification. Run route-14: frozen 7 of 7 against release 2.0 (from a database of its DEF, E5), ``check-abutment`` and ``check-abstract-psb`` passed.
     - Frozen check and ``check-abutment`` in run route-14; abstract checks seen failing
   * - W3
     - The locked bench expects eight macros enrolled in the 256x64 model's pin package,
       four per bank enabled together, and 64-bit words per lane pair.
     - Serious
     - ``sim/fakeram_256x128.sv`` enrols each macro as two 64-bit halves; the
       configuration's ``[[macro]]`` names both model files. The first bench run showed "8
       of 8 macros placed"; ``make model-halves-fault`` runs a copy enrolling one half per
       macro, and all twelve runs fail ("4 macro models enrolled, the block has 8").
       Run route-14: bench 15 of 15 and gate check 24 of 24.
     - Sign-off bench and gate checks in run route-14
   * - W4
     - ``make signoff``'s cross-release, lockstep and release-equivalence steps are built
       for ``psb`` against other RTL, so the derivative's run cannot pass every step.
     - Serious
     - Its own step list: ``make side-by-side`` with ``psb``'s renamed RTL (twelve runs,
       outputs, macro pins, read data and ``busy`` equal in every cycle; eleven of twelve
       fail on a copy with lanes 0 and 1 swapped in macro 0's writes, and the idle run,
       which enables no macro, passes), ``make lockstep`` with the derivative's own
       generated list, and ``make equiv-psb``, two decided proofs against ``psb``'s RTL with
       the bank a black box (NOT-EQUIVALENT on a copy with one operator changed).
       Run route-14: ``side-by-side``, ``lockstep`` and ``equiv-psb`` passed (EQUIVALENT in 28 s and 23 s).
     - Run route-14's ``make signoff``
   * - W5
     - There is no single-cycle path from a read pin through a lane back to a write pin,
       so a class for it would be empty and stop the path-class step.
     - Serious
     - The macro-output and macro-input classes stay, a class from the result register to
       the B0 write-data register is added, and the SRAM clock lead is reported beside
       them. Run route-14: result registers to B0 write data +210.6 ps setup at SS, +64.3 and +27.2 ps hold
       at SS and FF; SRAM clock lead +66.1 to +67.4 ps at SS (run record route-14).
     - Path-class table in run route-14
   * - E1
     - The constraints gave the macros' doubled derate by the name ``fakeram_256x64`` alone,
       so the derivative's macros would have taken the plain 5% and the constraint would
       have named nothing.
     - Moderate
     - The derate names ``fakeram_256x*``; ``psb`` and ``psb_compact`` rebuilt to their
       released DEFs with it.
     - ``make check-unchanged``
   * - E2
     - With the tree of ``psb`` the derivative's gated registers spread over the tall
       channels and the centre column, and the tree builder put one more level under most
       gates: routed register mean 397.6 ps at SS and 209.3 ps at FF, port registers up to
       32.2 ps from it, against 372.5 and 198.7 ps and 30 ps.
     - Serious
     - The tree builder copies gates for clusters of their registers, for the derivative
       only (100 copies): 369.8 and 192.6 ps, port registers within 26.7 ps. Bands for the
       egress and for the bus halves in the east column were tried and made it worse (420.6 ps
       at the tree stage). Run route-14: 369.7 and 193.5 ps, port registers within 27.9 ps (sign-off); the copies cost idle power on the trunk, and the power bounds stay open (row ``ram128-power``).
     - Clock check and clock report in run route-14
   * - E3
     - Three broadcast inputs that hold repair left bare reach a register with no buffer,
       which the sign-off electrical check fails (``port_buffers``), since placement buffers
       only a port that meets logic.
     - Serious
     - The ECO stage gives any input port that meets a register or logic with no buffer a
       buffer of its own; it found none in ``psb`` and ``psb_compact``, whose DEFs keep
       their hashes. Run route-14: electrical 13 of 13.
     - Sign-off electrical check in run route-14
   * - E4
     - The locked power script reads the Liberty of ``fakeram_256x64`` alone, so the
       derivative's macros are linked without a view, and the loads of their pins are left
       out of its standard-cell power.
     - Minor
     - None in the project, since the script is locked. The power figures are given as the
       locked script measures them, and beside them with the macro's Liberty read as well
       (0.636 against 0.579 mW at idle, 23.002 against 22.700 mW at full load), in the
       README and row ``ram128-power``.
     - Power measurements in run route-14
   * - E5
     - The frozen check reads its start DEF with the configuration's views, and release 2.0's
       DEF names ``fakeram_256x64``, which the derivative's views lack, so the check stopped
       (ODB-0421) in a first sign-off run of the work tree.
     - Serious
     - ``make release-2.0-db`` reads release 2.0's rebuilt DEF with its own views into a
       database (``scripts/def_to_db.tcl``), and the derivative's frozen check starts there;
       the keep list and layers are unchanged.
     - Frozen check in run route-14 (7 of 7)
   * - E6
     - The sign-off command's timing audit of the derivative ran past its stock time-out of an
       hour in the same first run, on a loaded machine, and the sdc, clock, constraint and
       exception checks failed for it.
     - Moderate
     - ``patience = 3`` in the derivative's configuration triples every tool's time-out. In run
       route-14 those checks passed after 81 minutes.
     - Run route-14


Release 2.3: bank chosen per entry
----------------------------------

Release 2.3 changes the bank mapping and the decision that uses it (specification,
sections Bank mapping and The decision). B1 is the failing case that the bench showed on
release 2.2. The changed plan was then read by a reviewer with no part in it, who had
only the requirements and the specification, worked the two pairs of one entry through
every interleaving, slot claim and bypass, and counted bank accesses and decisions for
arrival orders of their own (B2 to B4). No fault could be shown in the words that a write
may take, the reads against their writes, the bank slots that the records claim, the
``flip`` bypass, two-slice slots, the drain or the reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - With pair *p* of beat *j* fixed in bank *p* XOR *j*\ [0], tiles sent in four waves
       that complete the pairs of bank 0 first give bank 0 96 accesses for the first 64
       beats and bank 1 none. The ``paced`` run took 189.0 cycles per tile, and orders
       that send one bank's partials first 171.2 to 174.1.
     - Serious
     - Each entry has a bit ``flip``, and pair *p* uses bank *p* XOR ``flip``. While the
       other pair is EMPTY a first partial takes the preferred bank and a pair sum goes
       into the entry's other word. ``paced`` 170.9, arrival-order bench 149.1 to 170.8.
     - Bench ``paced`` and the arrival-order bench, extra bench of each sign-off file,
       in run route-16
   * - B2
     - An entry whose root is deferred makes six accesses in the bank of its first
       partial and two in the other, while the plan said that a deferred root costs each
       bank one access more.
     - Moderate
     - The specification gives the counts per entry (four and two with a chained root,
       six and two deferred) and names the decision, 160 per tile with every root
       deferred, as the tightest resource.
     - Specification, section Throughput and latency
   * - B3
     - First partials do not alternate exactly. A WRITE whose bank ``flip`` fixes also
       sets the write preference, and three entries can split two to one, so a tile can
       split about 21 to 11 between the banks. The plan said that the accesses split
       evenly in every order.
     - Minor
     - The rule was changed for P1; the split is random where the pair adds keep to one
       pair and may be uneven where they alternate (P1, P2, P4).
     - Bench ``directed`` and ``paced``
   * - B4
     - The plan's bank load row gave the mean in every order, while an uneven split gives
       up to about 0.62 accesses per cycle in one bank, 0.87 with every root deferred.
     - Minor
     - The row gives the fuller bank's load as a function of the split (P1).
     - Specification, section Throughput and latency


Release 2.3: write preference
-----------------------------

The write preference of release 2.3 is set by every WRITE to the bank that the write did
not take, and a WRITE whose bank ``flip`` fixes set it back to the bank of its own
entry's first partial. P1 is the failing case that the arrival-order bench showed. Three
rules were then tried in turn, each with the arrival-order bench, ``psb_tb`` and
``make lockstep``, and the second and the third were each read by a reviewer with no part
in the rule, who had the requirements, the specification and the RTL and worked arrival
orders built from partition streams through it in a bench of their own:

* commit ``49813be``: from the eighth WRITE of a run, a fixed-bank WRITE inverts the
  preference when an LFSR bit is 1 (rows P2 to P6 came from its review);
* commit ``8a6cda4``: the inversion waits until the pair adds since the block last went
  quiet lean 24 to one bank (rows P7 to P10 came from its review);
* commit ``143f801``, the present rule (specification, section Bank mapping): the
  inversion follows the balance of the pair adds between pair 0 and pair 1, which a
  step back towards zero moves twice as fast, and holds for 127 pair adds after the
  balance reaches 8 either way.

The rows give the figures of the rule that was read and of the present rule. The second
review ran 484 runs on ``8a6cda4`` and 402 on ``49813be``. No fault could be shown in the
LFSR's period and reset, the gated clock of the new registers, the busy-bank override,
two-slice slots, interleaved slots, egress stalls, or the orders of the arrival-order
bench at further seeds. Every root was correct in every run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Slice 0 and slice 2 of each beat sent back to back: each fixed-bank WRITE sets the
       preference back, 28 to 32 of a tile's first pairs go to one bank, and the slice-1
       beats then read and write back in that bank alone. Orders ``pair_lock`` and
       ``parity`` took 178.7 to 179.8 cycles per tile.
     - Serious
     - The slice-1 beats make the pair adds keep to pair 0, so the present rule inverts
       the preference at random from then on. ``pair_lock`` and ``parity`` 161.3 and
       162.0 (every cycle), 170.8 and 170.7 (three in four).
     - Arrival-order bench, extra bench of each sign-off file
   * - P2
     - Four partition streams in beat order, slices 0 and 2 together, slice 3 one beat
       and slice 1 two beats behind, passed as slice 0, 2, 1, 3. At full load every root
       is deferred, and each round of four beats holds a pair add of each pair. With the
       first pairs in random banks the two pair adds of a round fall into one bank in half
       of the rounds, and reads and write-backs meet: 174.5 cycles per tile with a beat
       offered in every cycle and 173.6 at 90% on ``49813be``, against 168.5 and 142.3
       before.
     - Serious
     - Fixed from ``8a6cda4``: while the pair adds alternate between the pairs the
       preference alternates plainly, every first pair of a stretch goes to one bank and
       each pair keeps to its bank. 168.5 and 142.3 on ``143f801``.
     - Arrival-order bench (``skew`` at a beat in every cycle), ``make orders-streams``
   * - P3
     - Partitions in step, served in the order 0, 1, 2, 3: 160.0 cycles per tile on
       ``49813be`` against 128.0 before, since every root is deferred from the first
       deferred one on.
     - Moderate
     - Fixed from ``8a6cda4`` (128.0), for the reason of P2.
     - ``make orders-streams``
   * - P4
     - The split of a tile's first pairs is not bounded in every order. Partitions in step
       served 0, 2, 1, 3 at three in four put all 32 first pairs of every tile in one
       bank. Beside four-slice slots, a two-slice slot's busy-bank override decides the
       bank, and the four-slice tiles split 32 to 0.
     - Moderate
     - The specification claims no split in every order. These orders keep up, because
       their roots chain through the ordering buffer or each round's accesses stay even.
     - ``make orders-streams``; specification, section Bank mapping
   * - P5
     - At three in four a run's figure moves by up to 0.4 cycles with the seed:
       ``bank0_first`` gave 171.1 on seeds 18 and 30 on ``49813be`` and with the rule
       before, with a source queue of at most two beats that empties at every tile's end.
     - Moderate
     - None in the design. The sign-off runs keep their seeds; a figure of 171.1 with an
       emptying queue is the tiles' end-time jitter and not a lost rate. Not run again on
       ``143f801``.
     - Arrival-order bench
   * - P6
     - From its reset value the LFSR gives the fixed-bank WRITEs of the first inverting
       stretch after a reset mostly 0, so that tile splits unevenly (23 to 9 in
       ``pair_lock`` at three in four on ``49813be``).
     - Minor
     - None. Only the first tile after a reset is affected, and the bench's runs keep up.
     - Arrival-order bench
   * - P7
     - Skewed streams as in P2 that follow other traffic with no quiet cycle between:
       one tile of ``pair_lock`` or ``parity``, eight of ``partitions``, or stretches of
       other stream orders. The lean of ``8a6cda4`` stays set until the block goes quiet,
       and the streams then run with random banks: 175.0 cycles per tile at a beat in
       every cycle and at three in four (the same on ``49813be``, 168.5 with the plain
       alternation), also on ``psb_ram128`` and with egress stalls. A pause of 200 cycles
       cleared it, one of 20 did not.
     - Serious
     - Fixed on ``143f801``: the balance of pair adds between the pairs does not depend on
       the banks, settles near zero under alternating pairs whatever came before, and
       the inversion ends 127 pair adds later. 168.5 to 171.0 in the six runs of
       ``make orders-mix`` that follow other traffic, the last with bursts averaging 0.75
       (175.0 on ``8a6cda4``).
     - ``make orders-mix``
   * - P8
     - First partials as in ``pair_lock``, then the second partials in turns of *G*
       slice-1 beats and *G* slice-3 beats. On ``8a6cda4`` the bank balance swings by *G*
       and never reaches 24 for *G* up to 24, so the preference alternates as in P1, and
       each group of slice-1 beats reads and writes back in one bank: with
       ``OB_ENTRIES`` of 4, 171.6 to 177.4 cycles per tile for *G* of 16 to 23; at the
       built size of 7, 171.1 to 171.4 for *G* of 25.
     - Serious
     - Fixed on ``143f801``: a swing of 8 in the pair balance starts the inversion, and
       the step back towards zero keeps a larger swing from settling. *G* of 4 to 32
       with ``OB_ENTRIES`` of 4 and 7: 159.6 to 170.8.
     - ``make orders-mix`` (*G* of 16, 20, 23 and 25)
   * - P9
     - ``pair_lock`` and ``parity`` in bursts at a beat per cycle averaging 0.75, which let
       the block go quiet between bursts: each restart cleared the lean of ``8a6cda4``,
       and the next tile began with its first pairs in one bank. 171.1 to 171.7 cycles per
       tile in four of 18 runs of 64 tiles (170.4 to 170.7 on ``49813be``).
     - Minor
     - Fixed on ``143f801``, whose balance is kept while the block is quiet: 170.4 and
       170.6 in the two runs of ``make orders-mix``, 169.2 to 171.0 in the review's
       burst runs that offer 0.75 beats per cycle or more.
     - ``make orders-mix``
   * - P10
     - The RTL of ``8a6cda4`` read for hazards: the lean's clear term is one that keeps
       the activity gate open, so the gated registers cannot change while it is shut; a
       pair read decided in the clearing cycle was not counted; two-slice roots drift the
       balance; after a scan shift without reset the balance could wrap from -32 to 31.
     - Minor
     - On ``143f801`` no term clears the balance, two-slice roots are not counted, and
       the saturating step cannot wrap from any start value. ``make lockstep`` passes.
     - ``make lockstep``

Not tried in the second review: the bank-aware orders, Verilator and gate-level runs,
seeds beyond those listed, most mixes with 4 to 6 ordering-buffer entries, two-slice
histories ahead of the skewed streams, and reset in mid-traffic. On ``143f801`` the
review's 396 cases were run again: every run keeps up, apart from runs whose offered
rate is below 0.75 beats per cycle (bursts of 64 beats with 22 idle cycles, 172.0 at
the source's own rate) and runs at 90% offered or after a 200-cycle pause, which trip
the queue rule with figures of 168.5 while keeping up. Orders whose pair adds alternate
between the pairs while their first partials alternate between the banks in step with
them were not built.
