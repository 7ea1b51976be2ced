throughput-trials: three changes tried against arrival orders that crowd one bank
===================================================================================

The requirements ask for 0.75 beats per cycle with four slices, one finished tile every 171
cycles, whatever the order in which the partitions send their beats. The block meets this in
random slice order (170.7 cycles per tile in the bench's paced run) but not in orders that send
the partials of one bank first. Three changes of the RTL were tried on copies of it. None meets
every order within the block's other limits, so the RTL is unchanged and the figures stay open
(rows ``bench_max_tile_cycles`` and ``orders-bench`` of the pending list).

Orders and figures of the present RTL
-------------------------------------

Pair *p* of beat *j* lives in bank *p* XOR *j*\ [0] (specification, section Bank mapping). The
bench's paced run sends each tile in four waves, each in random order: the first partials of
the 32 pairs of bank 0, then their second partials, then the same for bank 1. The
arrival-order bench (``make orders-bench``) sends every partial of bank 0 before any of bank 1,
and four partition streams of which slices 0 and 1 send their even beats first and slices 2 and
3 their odd beats, so that the first half of every stream lies in bank 0.

=====================================  ================  =====
Run                                    Cycles per tile   Limit
=====================================  ================  =====
paced, random slice order              170.7             171
paced, waves, bank 0 first             189.0             171
bank 0 first, a beat in every cycle    174.1             171
partition streams, every cycle         171.2             171
partition streams, three in four       172.2             171
=====================================  ================  =====

Cause
-----

The address of a word fixes its bank, and the bench's macro monitor checks that a bank holds
only partials and sums of its own pairs, so no word can move to the idle bank. In the wave
order, bank 0 makes 96 accesses for the first 64 beats of a tile (32 first-partial writes, then
32 pair-add reads and 32 write-backs), so these take at least 96 cycles. The last 32 beats each
complete a root by a chain, two adder operations, so they take at least 64 cycles. With the 32
first partials of bank 1 in between, the phases add up to 192 cycles, and 21 cycles of them must
overlap to reach 171.

Overlap needs a beat of the next phase to be decided while the present one waits for its bank
or the adder. The decision sees only the two oldest buffered beats and the skid head, and the
seven buffer entries fill with beats of the waiting phase, so the next phase is reached only for
its last few beats. A run of chains at the full rate of one in two cycles also blocks the other
bank: every cycle between its chains falls on the partner read of an earlier chain, so the
first partials of the next tile, which all go to that bank, cannot fill them.

In the orders of the arrival-order bench the same crowding is shorter. A trace of the decision
in the bank-0-first order showed that the chains there also run short of credits: a chained root holds its credit for 13
cycles, six credits carry at most 0.46 chained roots per cycle, and a last partial without a
credit has its pair sum written back and its root issued later from the root-ready search, which
costs each bank another access in the next tile's first half.

Trials
------

``make throughput-trials`` applies each patch to a copy of ``rtl/`` in
``build/throughput-trials``, makes the twelve runs of the bench and the three runs of the
arrival-order bench in the four-state simulator, and synthesises the copy as ``make synth``
does. The RTL itself is not changed.

1. ``runs/throughput-trial-1.patch``: a last partial whose partner sum is in the other bank
   waits for that bank's read slot at *d* + 6 instead of having its pair sum written back, so a
   root that could chain one cycle later does not cost a write-back, a search and two reads.
2. ``runs/throughput-trial-2.patch``: the first change with one more egress entry and a seventh
   credit, so that chained roots are not held back by credits.
3. ``runs/throughput-trial-3.patch``: the first change with 14 ordering-buffer entries instead
   of 7, to see how deep the buffer must be for the phases to overlap.

The figures are from ``make throughput-trials`` on commit ``0118426``. Synthesis area includes
the eight macros; the unchanged RTL gives 12,419.7 um2 and 47,381 cells there.

================================  =========  =========  =========  =========  =========
Figure                            Present    Trial 1    Trial 2    Trial 3    Limit
================================  =========  =========  =========  =========  =========
paced, random slice order         170.7      170.6      170.5      170.1      171
paced, waves, bank 0 first        189.0      189.0      187.0      176.0      171
bank 0 first                      174.1      173.7      171.4      167.7      171
partition streams                 171.2      170.5      169.1      167.7      171
partition streams, three in four  172.2      171.4      170.7      170.7      171
workload                          150.9      150.2      149.8      150.2      171
latency (cycles)                  13         13         13         13         14
bench runs passed                 12 of 12   12 of 12   11 of 12   12 of 12
synthesis area (um2)              12,419.7   12,426.0   12,499.9   13,671.8
synthesis cells                   47,381     47,631     47,323     54,099
================================  =========  =========  =========  =========  =========

Trial 2 fails the bench's ``directed`` run, whose cases check that a root waits for a credit as
six credits give it (for example "root of slot 5 beat 28 valid in cycle 12227, waiting 0 cycles
for a credit that returned in cycle 12219"), so the interface's six credits cannot grow. Trial 3
meets the arrival-order bench but still takes 176.0 cycles per tile in the wave order, with
1,252 um2 more at synthesis, about 15% of the placed cell area and several times the room left
under the derivatives' bound of 8,735 um2, with ``OB_ENTRIES`` outside the accepted range of 4
to 7.

Not tried
---------

Each phase of the wave order is bound by one resource, so meeting it needs more than the
decision window: more than one adder operation per cycle, or a partner read that does not block
the other bank between chains (a read together with the sibling's, held in a register until the
root add). Neither was tried, since each adds a 256-bit datapath to the controller's critical
paths and its area to a block at its bound. Trial 1 alone passes every bench run and meets the
partition streams at one beat per cycle, but misses the other three orders, and was not laid
out.
