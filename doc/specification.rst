=========================
Pinyon-PSB specification
=========================

Pinyon-PSB is the split-K partial-sum reduction buffer of one tensor core. A GEMM
split along K runs on two or four tensor-core partitions, and each partition sends
its FP32 partial tiles of 16 x 16 values over the crossbar as 32 beats of eight
values, in any order. The block adds the partials of each beat in a fixed order and
sends the resulting root sums to the epilogue. It is one flat block in ASAP7, clocked
at 1.15 GHz (869 ps at SS; release 1.x ran at 1.06 GHz), with about 50,000 cells and eight single-port SRAM macros. The chip
contains 96 instances, one per tensor core, so idle power is a first-order target. A
512-bit operand-broadcast bus of a neighbouring unit passes through the block in two
pipeline stages.

The ports, tag formats, error codes and reset behaviour at the ports are given in the
interface reference. The tools that run each step are listed in ``tools/``.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level (one, flat)
     - top module ``psb``
   * - Clock
     - ``clk``, the only clock, in both modes
   * - Reset
     - ``rst_n``, active low, synchronous, shared with the rest of the tensor core
   * - Modes
     - ``func`` (869 ps) and ``shift`` (scan shift, 10 ns)
   * - Sizing parameter
     - ``OB_ENTRIES``, ordering-buffer entries, 7 (4 to 7 accepted)
   * - Macro
     - ``fakeram_256x64`` (256 words of 64 bits, single port), wrapped by ``psb_sram``
   * - Clock gate
     - ``ICGx1_ASAP7_75t_R``, wrapped by ``psb_clock_gate``


Function
========

Arithmetic
----------

The root of beat *j* of a slot is computed lane by lane. With four slices it is
(s0 + s1) + (s2 + s3), and with two slices it is s0 + s1, where s\ *k* is the
partial of slice *k*. Every addition is an IEEE 754 binary32 addition with round to
nearest even. Subnormal operands and results are kept, without flushing. Every NaN
result, including one from a NaN operand or from the sum of opposite infinities, is
the canonical quiet NaN 0xFFC00000, a quiet NaN with the sign bit set and no payload,
so that roots match a host reference whose default NaN has that encoding. The sum of two operands that cancel exactly is +0,
and (-0) + (-0) is -0. No exception flags are produced.

Addition under these rules is commutative, including the NaN case, because the NaN
result carries no payload. The association is fixed by the slice numbers, so the root
is bit-exact against the reference model whatever the arrival order, and training
runs repeat bit for bit. The adder lanes may round by injection or align a subnormal
operand before the add, as described for a multiplier in the reference paper on
injection-based rounding for denormal numbers. Both give the IEEE result.

Slots, configuration and tags
-----------------------------

The block holds eight tile slots. Each slot has a slice count (two or four) and an
8-bit tile number, which the slot's roots carry on egress. An ingress packet is
either a configuration packet for a slot or a data beat, which names its slot, slice
and beat. After reset every slot is idle, set for four slices, with its tile number
equal to its slot number.

A configuration packet is applied only to an idle slot. A slot is idle when none of
its 32 entries holds a partial, none has issued its root since the slot was last
idle, and the slot is not draining. A packet for a busy slot is dropped with an
error. A data beat is dropped with an error if its slice is not below the slot's
slice count, or if it repeats a slice that is present or a beat whose root has
issued. Errors do not stall the port.

When the roots of all 32 beats of a slot have issued, the slot drains for 8 cycles
and then becomes idle. A new tile can then start in the slot, either after a
configuration packet or with the old configuration, in which case the new tile's
roots carry the same tile number. The drain counts from the issue of the last root,
not from its departure, so a slot can go idle and take a configuration packet while
its last roots still wait in egress. Those roots keep the tile number with which they
issued. A repeat of a finished beat is a duplicate only until the drain ends. After
that it is accepted as the first beat of the slot's next tile.


Data flow
=========

Each (slot, beat) has one scoreboard entry. A data beat is classified when it leaves
the ingress skid pair, which sets its present bit or reports an error. It is then
decided, at once or later from the ordering buffer. Partials are merged through the
two banks and the eight-lane adder, and the root goes to the egress buffer. One
decision is made per cycle, and all bank and adder slots that it needs are fixed at
decision time.

The table follows the last slice's beat of a four-slice entry without contention. The
beat is transferred at the end of cycle 0, its sibling is in a bank, and the other
pair already holds its sum. The decision is made in cycle *d* = 1.

.. list-table:: Pipeline, last slice's beat of a four-slice entry
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - I0
     - Transfer on ``xbar_in_*``, captured in the ingress skid pair
   * - 1
     - I1
     - Classification, scoreboard read, resource checks and decision
   * - 2
     - G
     - Decision held in ungated control flops. At the end of the cycle the scoreboard
       is written, the bank address, enable and write-data registers (B0) load, and the
       beat data moves to P2.
   * - 3
     - B0
     - Sibling read. The macro samples its inputs at the end of the cycle, and the
       beat data moves to P3.
   * - 4
     - B1
     - Macro read data valid. The operand registers load at the end of the cycle.
   * - 5 to 7
     - A1 to A3
     - Pair add. The result register loads at the end of cycle 7. The partner sum is
       read from the other bank in cycle 7 (CHAIN_BANK).
   * - 8
     - X
     - Pair sum and partner sum load the operand registers.
   * - 9 to 11
     - A1 to A3
     - Root add
   * - 12
     - X
     - Root in the result register. The egress FIFO is empty, so the root is loaded
       straight into the port register at the end of the cycle.
   * - 13
     - E
     - Root on ``epi_out_*``, transferred at the end of the cycle

The macro read data takes 218 ps after the clock in the typical-only macro model. At
SS it is taken as 240 ps (10% derate), which is an estimate and leaves about 601 ps
for the wire to the operand registers and their setup.

Scoreboard
----------

The scoreboard has 256 entries indexed by {slot, beat}. It is organised as one row of
32 entries per slot.

.. list-table:: Scoreboard entry
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``present``
     - 4
     - One bit per slice, set when the beat is classified as accepted
   * - ``done``
     - 1
     - The root of this entry has issued and the slot has not been idle since
   * - ``pair0``, ``pair1``
     - 2 each
     - Pair state: 0 EMPTY, 1 HELD, 2 BUSY, 3 SUM
   * - ``flip``
     - 1
     - Pair *p* uses bank *p* XOR ``flip`` (section Bank mapping)

Pair 0 holds slices 0 and 1, pair 1 slices 2 and 3. A two-slice slot uses pair 0
only. HELD means one partial is in the bank or its write has issued. BUSY means the
pair add is in the adder. SUM means the pair sum is in the bank or its write-back has
issued.

Bank mapping
------------

Each entry has one word in each bank, at address {slot, beat}, so each bank has 256
words. Pair *p* of an entry uses bank *p* XOR ``flip``, where ``flip`` is the entry's
scoreboard bit, so the two pairs of an entry are always in different banks. While the
other pair of the entry is EMPTY, the decision chooses the bank:

* A first partial (WRITE) goes to the bank that the write-preference register names,
  or to the other bank if the preferred one is taken in slot *d* + 2.
* A pair add (ADD_WB) writes its sum back into the entry's other word, in the bank that
  did not hold its partial.

Otherwise the pair's bank is the one that ``flip`` gives. A WRITE or ADD_WB writes
``flip`` with the pair state, through the same G bypass. When the other pair's first
partial later goes into the word that the pair add read, its write is decided at
*d* + 1 or later and falls in slot *d* + 3 or later, after that read in slot *d* + 2.

The write-preference register (``write_preference``) is 0 after reset and is updated
by every WRITE. It is set to the bank that the write did not take, except that a WRITE
whose bank ``flip`` fixes sets it to the bank that the write took while ``pair_skewed``
holds and bit 0 of the preference LFSR is 1. ``pair_skewed`` follows the balance of the
four-slice pair adds between the two pairs. ``pair_balance`` counts from -31 to 31, up
for each decided ADD_WB, CHAIN_BANK or CHAIN_OB of pair 0 and down for one of pair 1,
and a step back towards zero counts two. Whenever the count reaches 8 or -8,
``skew_hold`` is set to 127, and every other pair add takes one from it until it is
zero. ``pair_skewed`` holds while ``skew_hold`` is not zero. Both counts are 0 after
reset and are kept while the block is quiet. The LFSR (``preference_lfsr``) is 16 bits
wide, with the polynomial *x*\ :sup:`16` + *x*\ :sup:`15` + *x*\ :sup:`13` +
*x*\ :sup:`4` + 1, is 0x0001 after reset and takes one step on every WRITE.

Without the inversion a fixed-bank write sets the register back to the bank of its own
entry's first partial. An order that sends the two first partials of each entry back to
back then puts the first pairs of all the entries of a tile into one bank, and the
second pairs into the other. That split is the best one while the pair adds alternate
between pair 0 and pair 1, as partition streams sent in beat order make them, because
each round of four beats then reads and writes back once in each bank. With every root
deferred at full load, first pairs in random banks would put the two pair adds of a
round into one bank in half of the rounds. The split does harm where the pair adds keep
to one pair, as when the second partials of pair 0 come together, since each of them
then reads and writes back in one bank, two accesses per beat. The balance then leans,
and the fixed-bank writes from then on split the first pairs of the following entries
between the banks at random. The balance does not depend on the banks that the rule
chose, so it settles near zero again once the pair adds alternate, whatever traffic came
before, and the inversion ends 127 pair adds later. The step back towards zero counts
two so that groups of pair adds that take the two pairs in turn keep a swing of about
two thirds of a group. Groups of 12 beats or more hold the inversion, and groups of 4
and 8 beats keep up under the plain alternation (mixed-order bench with 4 and 7
ordering-buffer entries on the RTL of commit ``143f801``).

A four-slice entry whose root chains makes four of its six accesses in the bank that its
first pair add reads and two in the other. A deferred root adds a write-back and a read
in the bank of the pair completed last. That is the same bank (six and two) when the
first pair add comes before the other pair's first partial, and the other bank (four
and four) when it comes after. First partials that choose their bank in succession
alternate between the banks, and a write turned to the other bank by a busy slot leaves
the alternation. A tile whose first 64 beats complete the pairs of one half of its
entries (the ``paced`` run's waves, section Throughput and latency) therefore makes
about 48 accesses in each bank for them. The split of a tile's entries between the banks
has no bound. While the pair adds alternate between the pairs, a tile can hold every
first pair in one bank (streams in beat order, partitions in step at three beats in four,
or four-slice tiles beside a two-slice slot), and those orders keep up because each
round's accesses stay even or their roots chain through the ordering buffer. Where the
LFSR decides, the split is random.

A bank is four ``fakeram_256x64`` macros side by side, and macro *k* holds lane 2\ *k*
in bits 31:0 and lane 2\ *k* + 1 in bits 63:32. A bank makes one access per cycle.

Ordering buffer
---------------

The ordering buffer has ``OB_ENTRIES`` entries in flops, each with a 256-bit payload.
An entry is FREE, BEAT or SUM. A BEAT entry holds a classified data beat that waits
for its decision, with its slot, slice and beat. A SUM entry is reserved for the sum of
a pair add in flight and receives that sum when it leaves the adder. BEAT entries keep
their age order, and the two oldest (H, the head, and H2) are offered to the decision.
H and H2 are taken from registered state, so a beat that lands in the buffer is
offered from the next cycle. The entry of a decided H or H2 is free from the next
cycle, and in its decision cycle it counts neither for the skid beat nor for a
reservation.

A beat in the ordering buffer has been classified but not decided, so its pair state
is unchanged. If its sibling is decided in the meantime, from the skid or as H2
behind it, the sibling becomes the first partial of the pair, and the waiting beat
later reads it from the bank as the second.

The decision
------------

One candidate at most is decided in each cycle. The candidates, in order of priority,
are:

1. R, the registered root-ready candidate,
2. H, the oldest beat in the ordering buffer,
3. H2, the second-oldest beat in the ordering buffer,
4. S, the head of the ingress skid pair, if it is a data beat that classifies as
   accepted in this cycle.

The first candidate whose needs are met is decided. In the same cycle, and
independently, a configuration packet or an erroring data beat at the skid head is
consumed. An accepted data beat at the skid head that is not decided moves into the
ordering buffer if a FREE entry that is not reserved exists, and otherwise stays in
the skid. A beat is classified once, in the cycle in which it leaves the skid.

While H or H2 is a two-slice beat that would issue a root (ROOT2), R is not eligible
if the last credit taken went to R. The search then takes at most every other credit.
Without this rule an epilogue that is slow but still takes roots returns its credits
one at a time, R takes each of them, and the waiting two-slice root and the beats
behind it are held back without limit (finding V1 of the design review).

Every scoreboard write of a decision, and the present bit of a beat moved into the
ordering buffer, is held in G for one cycle. Classification, the idle check of a
configuration packet and the decision in the next cycle see it by bypass. Without the
bypass in the idle check, a configuration packet right behind the first beat of a
tile would find the slot idle and be applied (finding F2 of the model check). The
root-ready search and the drain timer read the registered scoreboard.

A beat for slice *i* uses pair *p* = *i* >> 1 with four slices and pair 0 with two
slices. The other pair is *q*. Pair *p* is in bank *b* = *p* XOR ``flip``, or, for a
WRITE while *q* is EMPTY, in the bank chosen as section Bank mapping gives, and *b'* is
the other bank. A decision made in cycle *d* is one of the following operations.

.. list-table:: Operations decided in cycle *d*
   :header-rows: 1
   :widths: 13 30 30 27

   * - Operation
     - Condition
     - Bank and adder slots
     - Effect
   * - WRITE
     - Pair *p* EMPTY
     - Write bank *b* at *d* + 2
     - Pair *p* becomes HELD.
   * - ROOT2
     - Two slices, pair 0 HELD, credit free
     - Read bank *b* at *d* + 2, adder at *d* + 4
     - Root to egress at *d* + 7. Entry cleared, done set, credit taken.
   * - CHAIN_BANK
     - Four slices, pair *p* HELD, credit free, and *q* SUM or *q* BUSY with its record
       at age 7
     - Read bank *b* at *d* + 2, read bank *b'* at *d* + 6, adder at *d* + 4 and *d* + 8
     - Root to egress at *d* + 11. Entry cleared, done set, credit taken.
   * - CHAIN_OB
     - Four slices, pair *p* HELD, credit free, *q* BUSY with its record at age 1 to 6
       holding an ordering-buffer reservation
     - Read bank *b* at *d* + 2, adder at *d* + 4 and *d* + 8
     - The partner sum goes to its reserved entry instead of the bank, and the entry is
       freed at the end of *d* + 7. Root to egress at *d* + 11. Entry cleared, done
       set, credit taken.
   * - ADD_WB
     - Four slices, pair *p* HELD, no chain possible
     - Read bank *b* at *d* + 2, adder at *d* + 4, write-back at *d* + 8 to bank *b'*
       if *q* is EMPTY, else to bank *b*
     - Pair *p* becomes BUSY, and SUM at the end of *d* + 7.
   * - ROOT
     - Candidate R, both pairs SUM, credit free
     - Read both banks at *d* + 2, adder at *d* + 4
     - Root to egress at *d* + 7. Entry cleared, done set, credit taken.

Bank slots are counted as the cycle in which the macro inputs are stable (B0), and
adder slots as the A1 cycle. An accepted or waiting beat cannot find its own pair BUSY
or SUM, and the RTL asserts this on the ``impossible`` output of each beat check.

Each decision is written into a record that travels down a shift register, so that
the record of a decision made *k* cycles ago is at age *k* (1 to 11). The resource
checks read only these records and registered state:

* bank X is taken at slot *d* + 2 if the record at age 6 writes back to bank X, or
  the record at age 4 is a CHAIN_BANK that reads bank X,
* bank X is taken at slot *d* + 6 if the record at age 2 writes back to bank X,
* the adder is taken at slot *d* + 4 if the record at age 4 is a chained root,
* a credit is free if the credit counter is above zero.

Write-back and late partner-read slots are claimed at decision time, so no later
decision can take them. A pair add whose sum later chains through the ordering buffer
writes nothing back, but its write-back slot stays counted busy.

Bank accesses are not issued in decision order, since a write-back falls six slots
after the read of its own decision, and a later write can take a slot in between. A
bank read still never passes a write to its address. The first partial of a pair is
written in slot *d* + 2, and the sibling that reads it is decided at *d* + 1 or
later, so it reads in slot *d* + 3 or later. A pair sum is written back in slot
*d* + 8 of its pair add. No read of the pair's address is decided while the pair is
BUSY, and the first read of its sum falls in slot *d* + 11 or later (*d* + 11 for a
ROOT from the search, *d* + 13 for a CHAIN_BANK at age 7). The assertion on
``impossible`` carries this property. A write never finds a live word either. A first
partial takes the word that the other pair does not use. A write-back goes into the word
that its pair add read six slots before, or, while *q* is EMPTY, into the other word,
and a first partial of *q* decided from *d* + 1 on takes the word that was read.

A candidate whose needs are not met waits. H and H2 stay in the buffer, and S moves
into the ordering buffer or stays in the skid.

An ADD_WB reserves one FREE ordering-buffer entry (kind SUM) when *q* is EMPTY or
HELD and at least two entries are FREE, not counting one taken by S in the same cycle.
This keeps an entry open for incoming beats. If *q* later chains through the
reservation, the pair sum goes into the entry at the end of *d* + 7 and the pair's SUM
update is suppressed. Otherwise the sum is written back and the reservation is freed
at the end of *d* + 7.

The partner sum of CHAIN_BANK is read from its bank at *d* + 6, just in time for the
root add, instead of being held in the ordering buffer. A last partial whose adder slot
at *d* + 4 is taken waits. A root that cannot chain at once (no credit, the partner read
at *d* + 6 taken, or no reservation) is not forced. Its pair sum is written back and the
entry becomes root-ready.

Credits
-------

A root add issues only against an egress credit. There are six credits, one for each
place in the egress FIFO and the port register, and the counter is 6 after reset. A
credit is taken when ROOT, ROOT2, CHAIN_BANK or CHAIN_OB is decided, and returned when
the root is transferred on egress, and it can be taken again in the next cycle.
Without a credit R is not eligible and two-slice second partials wait in the
ordering buffer, while four-slice pair adds still issue as ADD_WB.

Root-ready search
-----------------

An entry is root-ready when its slot has four slices and both pairs are SUM in the
registered scoreboard. A rotating-priority search over the 256 entries, starting after
the last issued entry, finds one root-ready entry and registers it as the candidate R
for the next cycle. There is no queue of roots to overflow. The clear of an entry
decided as R in cycle *d* is written at the end of *d* + 1, so the search in *d* + 1
would find the entry again and issue its root twice (finding F1 of the model check).
The search therefore leaves out the entry of an R held in G. The candidate of the
cycle after R is decided is also discarded, so R issues at most every second cycle.

Adder
-----

The adder has eight FP32 lanes of three stages each (A1 to A3), with operand
registers in front and a result register behind. It takes one operation per A1 slot
and does not stall, and the reservations guarantee that no two operations claim the same
slot. The operand registers load only for an issued add, so no adder operand toggles
while the block is idle. The result leaves in cycle *d* + 7 of its record to the
egress buffer, to a bank write-back, to a reserved ordering-buffer entry, or back to
the operand registers for a chained root.

Egress
------

The egress buffer is a five-entry FIFO ahead of the port register. A root that finds
the FIFO empty, and the port register empty or leaving, is loaded straight into the
port register and can leave in the next cycle. Roots enter in the order in which they
leave the adder, and each carries the tile number that its slot had when the root
issued. ``epi_out_*`` is driven from the port register and holds while
``epi_out_ready`` is low.


Broadcast bus
=============

``bcast_in_*`` passes through a stage-1 and a stage-2 register and leaves on
``bcast_out_*`` two cycles later, with no other logic on the path. The bus is split
into two halves of 256 bits. Bits 255:0 run through the north strip and bits 511:256
through the south strip, on M4 and M6, so that they stay clear of the bank-to-lane
wiring above the macros. In the wide-memory derivative about half of each half's pins
stand beside the taller macros, and those wires cross over the macros on M6 (section
Wide-memory derivative). Each half has a separate stage-1 valid flop, and synthesis
must keep the two copies apart because they sit in different strips.
``bcast_out_valid`` is registered from the low half's stage-1 valid.

The data flops are clock gated in groups of at most 64, and only by the bus valid.
Stage 1 is enabled by ``bcast_in_valid`` and stage 2 by its half's stage-1 valid.
The valid flops are not gated and are reset by ``rst_n``. The stage-2 data flops
load whenever their half's stage-1 valid is set, even at an edge with ``rst_n`` low,
so ``bcast_out_data`` holds the last beat that reached stage 2, which may be a beat
that was dropped by a reset.


Clocking and clock gating
=========================

``clk`` is the only clock. The clock pin is at the centre of the north edge. Clock
gating has two levels. The activity gate (``activity_gate`` in ``psb``) sits on the
trunk of the tree and clocks everything that only works while a beat, an operation or a
root is in flight. The fine-grained gates below it each clock one group:

* each ordering-buffer entry,
* each slot's scoreboard row (eight gates),
* the G, P2 and P3 beat-data registers,
* each bank's B0 register group per macro,
* the operand registers, each adder stage and the result register, per lane pair,
* each egress entry and the port register.

Three kinds of sink stay on the trunk, so that no cycle is lost when a port wakes the
block:

* the gates enabled from a port: each group of at most 64 flops of a skid entry (five
  gates per entry) and each broadcast stage-1 group of at most 64 flops, per half,
* the broadcast stage-2 gates, which take the registered bus valid and nothing else,
* the flops that sample a port or ``rst_n``: the skid valids and pointers and
  ``xbar_in_ready``, the egress valids, pointers and ``epi_out_valid``, the error
  report, the broadcast valids and the reset flop,
* the eight SRAM clock pins, which see a rising edge in every cycle.

The control flops that release 1.1 left ungated (the G control flops, decision records,
credits, drain counters, the configuration table, the root search, the ordering-buffer
state, the adder valids and the SRAM chip enables) are now behind the activity gate. At
least 90% of flops must sit behind a gate. The test enable of every gate, the activity
gate included, is ``scan_en``.

Gate enables come from a register through at most two levels of logic, because
a gate is clocked earlier than its flops. The G stage exists for this reason. An
enable decided in I1 would need about 17 logic levels and 100 um of wire to the far
lane channel, which does not fit the 609 ps left at SS. The G data register is
enabled when a beat is at the skid or ordering-buffer head, not by the decision.

Two groups of gates take their enable from a port instead of a register. The
broadcast stage-1 gates are enabled by ``bcast_in_valid``, which arrives 340 ps into
the cycle. The skid gates are enabled by ``xbar_in_valid`` and ``xbar_in_ready`` and
the write pointer, through one AND gate, so no skid flop is clocked while the port is
quiet. A first version had one gate for each 267-flop skid entry and missed the
enable by 28 ps at global route, because a gate that large sits early in the clock
tree. Gates of at most 64 flops sit later in the tree and give the enable that time
back. The budgets of these ports are given in the integration notes, section Port
timing.

The gates are kept few, because every gate's clock pin toggles while the activity gate
is open. One gate per scoreboard entry instead of per row would give 256 toggling clock
pins instead of eight, about 350 fJ per cycle.

The macros' address and write-data pins come from registers that load only on an
access, and ``ce_in`` is low otherwise.

Clock tree
----------

The tree is built after placement and uses RVT buffers only (``BUFx4`` to
``BUFx12``, and the delay buffer after the activity gate up to ``BUFx24``), because it never rests and its leakage counts in every instance of the
block. The slew limit is 75 ps at SS, which is about 52 ps at TT and within the limit
of 60 ps, and it takes about a third fewer buffers than a limit of 60 ps at SS would.
Routing can take a leaf net past it: in release 1.3 one scoreboard leaf of 30 registers
reached 89 ps at SS and 65.6 ps at TT. The ECO stage therefore gives a leaf driver
whose registers see more than 78 ps at SS (about 57 ps at TT) the next larger size and
routes its nets again.
Only the root levels get double spacing, because the leaf nets are many and short and
the strips already carry the broadcast bus. The clock routes on M4 to M7, and its
wires are estimated as M5 wires (about 20 ohm/um) instead of the platform's default
of 51 ohm/um for every clock wire.

The port budgets count from the mean clock arrival at the registers, so a port
register that is clocked late or early loses that time from its budget. The skew
target is therefore set on the port registers: each must lie within 30 ps of the
register mean at every corner. The tree is built for skew alone, without skew on
purpose for setup, and one pass of the router's tree repair then evens out the
branches behind the clock gates on the placed tree. A tree built for timing, as in
run route-5, offset whole gated branches by up to 38 ps, and put a skid register
42.8 ps after the mean.

The spread over all registers is wider than 30 ps, because the branches behind the
clock gates still land up to 25 ps either side of the mean. The figure held for the
whole tree is 51.5 ps at SS in release 1.2 (47 ps in release 1.1). It bears only on paths inside the block, which are timed
with it at sign-off, and not on the port budgets.

.. list-table:: Attempts at the skew target (SS, sign-off extraction unless noted)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree
     - Register spread (ps)
     - Port registers from the mean (ps)
     - Run
   * - Built for timing (skew on purpose)
     - 74.9
     - 42.8
     - route-5
   * - Built for skew, placed tree repaired once
     - 45.7
     - 25.2
     - route-7a
   * - As above, repaired again on the global routes
     - 50.3 (router's extraction)
     - not measured
     - route-7b
   * - As above, each clock gate moved to the tree net that centres its group
     - 61.0 (placed tree)
     - not measured
     - trial on the placed tree

The second row is the flow. The repair on the global routes judges skew including the
clock-gate pins, which are early by design, so it made the register spread wider. The
gate-by-gate trial found too few tree nets near each gate to choose from.

.. list-table:: Port registers from the register mean, runs route-7 and route-8 (ps, router's extraction)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - SS
     - FF
     - Budget left of the 30 ps
   * - Crossbar inputs (538 registers)
     - 24.6
     - 21.5
     - 5.4
   * - ``xbar_in_ready``
     - 1.4
     - 7.9
     - 22.1
   * - Epilogue outputs
     - 10.3
     - 4.1
     - 19.7
   * - ``epi_out_ready``
     - 12.7
     - 5.2
     - 17.3
   * - Error report
     - 2.2
     - 8.6
     - 21.4
   * - Broadcast inputs
     - 20.7
     - 6.1
     - 9.3
   * - Broadcast outputs
     - 20.6
     - 7.1
     - 9.4

The activity gate adds its own delay and a subtree to every register behind it, and
the builder balances the trunk against that. After the balancing step, though, the
registers on the trunk stand off the mean of the registers behind the activity gate,
which are most of them, by an amount that changes with the placement (20 ps late in
release 1.2, 12 ps late in release 1.3, whose skid lies under its pins). A buffer after
the activity gate moves the registers behind it later by an amount that its size sets,
and adds its delay to the insertion of most registers. The tree stage tries no buffer
and a ``BUFx24``, ``BUFx16f``, ``BUFx12``, ``BUFx8``, ``BUFx6f`` and ``BUFx4`` there,
measures the port register furthest from the register mean at SS and FF for each, and
keeps the smallest distance, or of two within 2 ps the one with the smaller register
mean. Routing then moved the port registers against the mean by up to 15 ps in either
direction between runs, so the ECO stage sizes the buffer again on the routed
parasitics among the same cells and routes its nets again. Release 1.2 chose the size
that put the trunk nearest 8 ps early among ``BUFx4`` to ``BUFx12``. With the skid under
its pins that rule took a ``BUFx12``, which left the broadcast outputs 35.5 ps from the
mean and the register mean at 444.7 ps (SS) and 240.4 ps (FF), over release 1.2's
insertion. With no buffer the register mean fell to 425.4 and 225.7 ps, but the skid
registers stood 29.2 ps late. The present rule keeps a ``BUFx24``: port registers
within 23.1 ps of the mean, register mean 410.7 and 218.2 ps (router's extraction). In
release 2.0, with 68 of the 88 gates in LVT, it keeps a ``BUFx12``: port registers within
21.6 ps of the mean and register mean 372.5 and 198.7 ps at sign-off.
The SRAM clock buffers are hung before the balancing step and gain the buffer's delay
as lead.

A gate on the trunk whose registers all face a port can also be hung on another tree
net to move its group towards the mean, as the SRAM clocks are. Tried on release 1.3's
tree stage, this moved five to seven skid and broadcast gates and left the furthest
port register at 33.3 and 34.2 ps against 23.0 and 29.3 ps before, because the tree
nets near a gate at the edge arrive within a few picoseconds of each other, so the
step was dropped.

The SRAM clock pins are taken off the clock net while the tree is built, because the
tree would otherwise give the macros a branch of their own, far ahead of the
registers. Each macro then gets its own ``BUFx4`` buffer, because its 25 fF clock pin
would slow a whole branch. The buffer is hung on a tree net that clocks the macro
ahead of the register mean, and the 218 ps read still ends well after the hold window
of the read registers. The lead helps the 50 ps hold time of the macro inputs but does
not cover it by itself, because it was as small as 26 ps in run route-7 and a B0
register can be clocked ahead of the mean as well. Hold at the macro inputs rests on
the sign-off hold check at FF, which passed on every macro input. ``make clock-report``
writes the latency of the routed tree, of the clock gates, of each interface's port
registers and of each SRAM clock pin at SS and FF to ``final/clock.rpt``.

A clock gate sits up to about 210 ps ahead of the register mean, and its enable loses
that time against the flops that it clocks.

Timing margins
--------------

Setup must be met at SS in the functional and shift modes with 5% on-chip variation and
the clock uncertainty of the constraints. Hold must be met at SS and FF in both modes,
and every register-to-register path, scan links included, must keep at least +6.0 ps of
hold slack of its own at SS and at FF. Flat timing of a block inside a chip reads hold on
paths inside the block 4 to 6 ps worse than timing of the block alone, and the block is
instantiated 96 times, so that margin is kept here. Register-to-register paths start at
a flop's or a macro's clock pin and end at a flop's data or scan input, a clock gate's
enable or a macro input. Port paths are held to the budgets of the constraints (section
Port timing of the integration notes) with hold slack of at least 0 ps, and take no
margin beyond them.

``make path-classes`` reports the worst path of each class for setup at SS and hold at
SS and FF, and fails when a register-to-register class is under the margin.


Speed grade
===========

Release 2.0 runs ``clk`` at 869 ps at SS (1.15 GHz), the tensor core's faster bin,
against 943 ps (1.06 GHz) in release 1.x. A block that closes at 869 ps also serves the
first grade. Everything seen at the ports stays as in release 1.3, cycle for cycle: the
pipeline, the latencies, the credits, the activity gate's idle rule N = 12, the outline,
the pins and the supply mesh on M8 and M9. No path class may take a new pipeline cycle.
The uncertainty stays 8 ps for hold and 28 ps for setup, and scan shift stays at 100 MHz.

The port budgets stay in picoseconds, because they are the crossbar's wire across the
core and the neighbours' own delays, which do not shrink with the clock. The time left
inside the block at the ports therefore falls by the whole 74 ps:

.. list-table:: Time inside the block at the ports, at SS after the 28 ps setup uncertainty
   :header-rows: 1
   :widths: 28 18 18 18

   * - Interface
     - Budget (ps)
     - Inside at 943 ps
     - Inside at 869 ps
   * - Crossbar
     - 470
     - 445
     - 371
   * - Epilogue
     - 380
     - 535
     - 461
   * - Broadcast bus
     - 340
     - 575
     - 501

Baseline
--------

Release 1.3's RTL and layout scripts were run with the period alone changed. The table
gives the failing endpoints of each class of the path-class table (count and worst setup
slack at SS) at the tree stage before and after its repair and at global route before
and after its repair, beside route-11's sign-off slack less 74 ps. Placement, timed with
ideal clocks, failed 14 beat-pipe endpoints (-17.7 ps at worst).

.. list-table:: Baseline at 869 ps, failing endpoints and worst slack (ps)
   :header-rows: 1
   :widths: 27 13 15 11 15 11

   * - Class
     - Route-11 less 74 ps
     - Tree stage, before repair
     - After repair
     - Global route, before repair
     - After repair
   * - Adder lanes
     - -58.7
     - 40, -35.4
     - 0
     - 0
     - 0
   * - Operand registers of the lanes
     - (in the class above)
     - 12, -48.8
     - 0
     - 0
     - 0
   * - Controller, register to register
     - -51.1
     - 143, -68.6
     - 0
     - 6, -9.8
     - 0
   * - Beat pipe, register to register
     - (not a class of its own)
     - 217, -64.9
     - 0
     - 0
     - 0
   * - Clock-gate enables from registers
     - -46.0
     - 7, -101.3
     - 0
     - 0
     - 0
   * - Activity gate enable
     - -46.0
     - 1, -115.8
     - 0
     - 0
     - 0
   * - Crossbar inputs to the skid-gate enables
     - -51.3
     - 7, -21.1
     - 0
     - 7, -24.0
     - 7, -24.1
   * - ``epi_out_ready`` input
     - -45.2
     - 0
     - 0
     - 15, -9.1
     - 0
   * - Broadcast inputs
     - +6.3
     - 0
     - 0
     - 9, -35.6
     - 0
   * - Crossbar data inputs
     - -5.4
     - 0
     - 0
     - 0
     - 0

Synthesis at the new period took more logic to LVT and SLVT than at 943 ps (5,141 SLVT
cells against 3,212), so the lanes and the controller start nearer closure than the
estimate. Repair then closes every class on the placed tree. At global route the
skid-gate enables are left, because repair cannot reach their limit: the gate's lead on
its flops (191 ps) and its RVT enable setup time (117 ps) leave 63 ps of the 371 ps for
the path from the pin, which takes 87 ps.

Plan
----

Every failing class is mended at netlist level, so the RTL, the mutant draw and the
cycles stay as they are. Registers and clock gates may take LVT, which the kit's
Liberty gives at SS (``SDFHx1`` and ``ICGx8DC`` at mid-table slew and load):

.. list-table:: RVT, LVT and SLVT registers and clock gates at SS (ps) and their leakage at TT (nW)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure
     - RVT
     - LVT
     - SLVT
   * - ``SDFHx1`` clock to ``QN``
     - 98.7
     - 72.3
     - 56.8
   * - ``SDFHx1`` setup time
     - 36.1
     - 23.8
     - 20.0
   * - ``ICGx8DC`` enable setup time
     - 115.5
     - 85.0
     - 69.8
   * - ``SDFHx1`` leakage
     - 0.14
     - 1.30
     - 13.2
   * - ``ICGx8DC`` leakage
     - 0.53
     - 5.14
     - 52.3

.. list-table:: Plan by class
   :header-rows: 1
   :widths: 20 22 30 12 16

   * - Class
     - Cause
     - Fix
     - Expected gain (ps)
     - Cost
   * - Adder lanes, operand registers, beat pipe
     - Logic depth: the lane's A2 stage is a 28-bit add and a leading-zero count of 14 to
       16 levels
     - LVT registers at both ends of the failing paths, chosen by repair, and the logic
       taken to LVT and SLVT by repair
     - 38 from the registers, 20% of the LVT logic
     - 1.2 nW a register, hold at FF shortened by the faster clock-to-output
   * - Controller
     - Logic depth and fanout of the decision, which reads the skid and
       ordering-buffer state
     - As above
     - 38 and the logic's share
     - As above
   * - Clock-gate enables and the activity gate
     - The gate's lead on its flops (up to about 250 ps for the activity gate at the
       trunk's root)
     - LVT gates and LVT enable registers
     - 30 from the gate, 26 from the source register
     - 4.6 nW a gate
   * - Skid-gate enables
     - The gate's lead and its enable setup time; the pin path is two AND gates after
       the port buffer
     - LVT skid gates; SLVT only if LVT cannot close them
     - 30 against a miss of 24
     - 46 nW for the ten gates
   * - ``epi_out_ready``
     - Fanout: the 269-flop load select of the egress port register and the FIFO
     - Buffer tree by repair, LVT where needed
     - Repair closed it in the baseline
     - Buffers
   * - Broadcast inputs
     - Wire from the west edge to the stage-1 registers
     - Repair's buffers, LVT capture registers
     - 12 from an LVT capture register
     - Buffers

The gains cover every miss of the baseline at global route, the largest of which is
24 ps, with the remaining 6 ps of the skid-gate enables as the smallest margin. If the
skid gates cannot close in LVT they take SLVT (another 15 ps of setup time). No logic
moves between registers, and no term is computed a cycle earlier, unless a class fails
after these.

Threshold voltage in the layout stages
--------------------------------------

Synthesis still maps every register and clock gate to RVT, so its netlist is that of
the RTL at 869 ps alone. The layout stages read the LVT and SLVT sequential libraries.
Repair at the tree stage and at global route may take a register or a clock gate to
LVT, never to SLVT, and logic to either. The ECO stage then recovers leakage as the
section Vt describes. ``make measure`` counts registers, clock gates and logic in each
flavour.

Hold repair by class
--------------------

Repair pads register-to-register paths to 10 ps, so that they keep the block's margin
of 6 ps at sign-off. Port paths only need their budget, which starts at a minimum
delay of 0, and in release 1.3 they took the same 10 ps: 1,554 hold buffers on the
crossbar data inputs, which ended at +29.1 ps at FF. The repair now raises the ports'
minimum delays by 7 ps for its own session, so that port paths are padded to 3 ps
(their budget and the router's estimating error) and no further, and reads the
constraints again. ``make measure`` counts the hold buffers by class.

Clock
-----

The tree is built as in release 1.3. No register is given skew on purpose. The two
offsets that the tree holds by design are the SRAM clock lead (section Clock tree) and
the delay buffer after the activity gate, which sets where the trunk's port registers
stand against the register mean. The targets stay: port registers within 30 ps of the
register mean at SS and FF, insertion at most release 1.3's 413.1 ps at SS and
220.3 ps at FF, and clock slew at most 60 ps at TT.


Reset
=====

``rst_n`` is registered once into ``rst_q`` (reset value 0), and the internal reset is
the inverse of ``rst_q``. The flops that face a port are reset by ``rst_n`` itself.
These are ``xbar_in_ready``, the skid valids, the egress valids (FIFO and port
register), ``err_valid`` and the broadcast valids. The egress valids and ``err_valid``
are also cleared while ``rst_q`` is low. Otherwise a one-cycle reset would let a root
that left the adder in the cycle after the reset edge reach the port, because the
adder valids and credits are cleared one cycle later than the egress valids.

``xbar_in_ready`` is held low while ``rst_n`` or ``rst_q`` is low. All other control
state (scoreboard, configuration table, ordering-buffer state, credits, records,
search pointer, drain timers and adder valids) is reset by the internal reset.
Datapath registers have no reset. A gated register with a reset has the reset in its
gate's enable, and the internal reset holds the activity gate open, so every register
behind it sees the reset edges. A handshake at an edge where ``rst_n`` is low counts on neither side,
because the crossbar, the epilogue and the staging buffer share the reset. The block
has one clock and one reset, so there is no partial reset to describe. The port
behaviour cycle by cycle is given in the interface reference.


Scan
====

Every flop of the function is a scan flop (SDFH, whose QN output inverts the chain).
The spare flops are not on a chain. The 10,927 flops form 16 chains of 682 or 683
flops, stitched after a first global placement. The flops are taken one clock-gate
group after another, and the flops directly on the trunk or behind the activity gate
as groups of their own. Each group is entered at
its flop nearest to where the last group ended and walked nearest neighbour first, and
the whole sequence is cut into 16 chains of equal length. Most links then join two
flops on one branch of the tree, which need no hold buffer. The first layouts walked
columns of the die in bands of 5 um instead, so most links joined two gate groups, and
about 3,900 of the 6,373 hold buffers of run route-5 sat on scan links. Run route-8
has 2,245 hold buffers, 141 of them on scan links, and most of the rest on the
crossbar and broadcast input paths, whose hold budget is 0 ps.
Each ``scan_out`` bit is the AND of the last flop's output with ``scan_en``. It is
therefore low in function mode, as in the RTL, and never unknown after reset,
although the last flop of a chain is usually a datapath flop without reset.

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, and shift runs at
100 MHz. The scan ports are declared in the RTL, with ``scan_out`` tied low there, so
the port list does not change when the chains are stitched. The chains are flushed in
a simulation of the netlist.


Spare cells
===========

The block is placed 96 times, so a fix after tape-out changes metal only, and its
gates must already stand near the logic that it changes. The likely fixes are in
control: a missed term in a decision, a credit or a valid. Such a fix needs a few
gates, an inverter, sometimes a flop for a delayed term and at most one clock gate for
a new enable. One cluster holds the cells below, with all inputs, clock pins included,
tied low by the cluster's own ``TIELOx1``, so the cells neither switch nor load the
clock tree.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Area (um\ :sup:`2`)
   * - ``INVx2``, ``INVx4``
     - 2, 1
     - 0.204
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - 0.350
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1, 1, 1
     - 0.467
   * - ``BUFx4``
     - 1
     - 0.102
   * - ``DFFHQNx1``
     - 2
     - 0.583
   * - ``ICGx1``
     - 1
     - 0.262
   * - ``TIELOx1``
     - 1
     - 0.044
   * - Cluster
     - 15
     - 2.012

A cluster stands under each macro pair in the north and the south strip, in each lane
channel and at the centre of the controller's cells, 13 in all, so every cell of the
block lies within about 40 um of one. The 195 cells take 26.2 um\ :sup:`2`, 0.3% of
the standard-cell area. They are added by the clock-tree step once the tree is built,
found by query from the macros and the controller, and kept from repair. The
spare flops are plain ``DFFHQN`` flops on no scan chain, and the project's own counts
of gated flops and scan flops leave them out. The instances are named
``spare_SITE_N``, with sites ``south_K``, ``channel_K``, ``north_K`` and ``control``.

Metal-only changes
------------------

Release 1.1 gives every NaN result the sign bit (section Arithmetic) on the routed
layout of release 1.0, with its cells, fill and taps where they were. Release 1.0 is
rebuilt from its own commit, and its DEF must match the one that it gave then. The
sign bit of a lane's result register took ``stage2_sign`` and not ``stage2_nan`` through
a ``NOR2``, and now takes ``stage2_sign`` or ``stage2_nan``. Both stage-2 registers bring
out QN, so a ``NAND2`` of their QN nets gives the new bit, and the ``NOR2`` stays in
place, driving nothing.

The change stage finds the three registers of each lane by name and takes the nearest
free spare ``NAND2x1``, nearest pairs first. Every net that the change touches loses
its wires and is routed again on M2 to M4, so no touched net may already have wires
on V4 or above. A cluster whose tie net climbs that high is passed over, which rules
out ``channel_0`` and ``channel_3``, whose tie nets reach M6 and M7. Where a QN net
climbs that high, the register's complement is taken instead from the inverter that
the QN net already drives, through a spare inverter. Lane 1's ``stage2_nan`` QN net has
a via to M5, so lane 1 takes ``stage2_nan`` from its inverter through
``spare_south_0_2`` (``INVx4``). The touched nets (eight new sign-bit nets, one new
inverter net, the QN and inverter nets that gain a load, the eight old sign-bit nets
and four tie nets, 37 in all) are routed in a scratch session in which every other net
is held as fixed shapes, and only their wiring is spliced back. The router sees the
held wires there as loose rectangles without line ends, so the spliced layout is
checked around every routed net, and each marker on one becomes a keep-out on its
layer for the next round. Release 1.1 needed four rounds, after an end-of-line marker
on M4 at each of three places. Every layer from V4 up is unchanged, and the change
costs the masks of M1 to M4 and V1 to V3. The sign-off configuration states these
layers, the cells, pins, ports, outline and clock tree as frozen against the rebuilt
release 1.0 layout.

.. list-table:: Spare cells of release 1.1
   :header-rows: 1
   :widths: 20 40 40

   * - Lanes
     - Spare cells
     - Distance from the centre of the three registers (um)
   * - 0, 1
     - ``spare_south_0_3``, ``spare_south_0_4``
     - 16.6, 7.8
   * - 2, 3
     - ``spare_south_1_3``, ``spare_south_1_4``
     - 7.7, 21.1
   * - 4, 5
     - ``spare_south_2_3``, ``spare_south_2_4``
     - 11.0, 34.5
   * - 6, 7
     - ``spare_south_3_3``, ``spare_south_3_4``
     - 12.8, 32.0

Lanes 5 and 7 would otherwise have taken ``spare_channel_3_3``, 29 and 26 um away. No
spare ``NAND2x1`` is left in the four south clusters, and 173 of the 182 spare logic
cells remain: 18 ``NAND2x1`` in the other nine clusters, 12 ``INVx4``, and every other
kind as in the table above.

Vt
==

The clock tree uses RVT buffers. Synthesis maps flops and clock gates to RVT, and the
layout stages' repair may take a flop or a clock gate to LVT where a path needs it, but
never to SLVT (section Speed grade). LVT and SLVT logic is used only where timing needs
it, and SLVT is limited to 25% of cells. Repair before routing works on estimates and
leaves faster cells than the routed design needs, and the tree built for skew lends
setup no time. The ECO step therefore gives every cell with at least 40 ps of setup
slack at SS the next slower flavour (SLVT to LVT, LVT to RVT), flops included, and takes
the swap back where the cell's slack falls under 30 ps. At 869 ps the sign-off timer
read up to 11 ps less setup slack than the router, so the margin leaves about 19 ps at
sign-off (it was 30 and 20 ps at 943 ps, where the difference was 5 to 8 ps). A cell
that drives a clock net keeps its flavour, so the clock gates stay as repair set them.
The flavours of a cell share their layout, so no wire moves. In run route-7 this took
the SLVT share from 10.6% to 1.7% and the leakage at idle from 0.096 to 0.029 mW at TT.


Power
=====

Standard-cell power is measured at TT on the routed netlist and its extracted
parasitics, with the activity of the bench runs ``workload`` (full load), ``quarter``
and ``idle`` from a random start, with the broadcast bus quiet. The macros' own power
is reported apart. Idle power must stay within 15% of full load and quarter-load
power within 40%. Release 1.2 also bounds the figures themselves: idle at most
0.89 mW, half of release 1.1's 1.78 mW, and full load and quarter load at most 2% over
release 1.1, 20.20 and 6.22 mW.

Idle power of release 1.1
-------------------------

Release 1.1's idle power, from its routed netlist and extracted parasitics with the
activity of the bench's ``idle`` run (``make idle-breakdown``, run eco-1's layout
rebuilt by ``make release-1.1``), splits as below. A clock-tree buffer counts as kept
when its fan-out reaches a sink that must run at idle: a gate enabled from a port, a
flop that samples a port or ``rst_n``, or an SRAM clock pin. A net's switching power
belongs to its driver.

.. list-table:: Idle power of release 1.1 at TT (1.780 mW)
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Group
     - Cells
     - Power (mW)
     - Share
     - Fixed
   * - Ungated tree buffers and wires that reach a sink that must run
     - 37
     - 0.483
     - 27.1%
     - yes
   * - Other ungated tree buffers and wires
     - 47
     - 0.313
     - 17.6%
     -
   * - Tree buffers behind the gates
     - 947
     - 0.000
     - 0.0%
     -
   * - Clock pins of the port-enabled gates (skid, broadcast stage 1)
     - 18
     - 0.008
     - 0.4%
     - yes
   * - Clock pins of the register-enabled gates
     - 56
     - 0.028
     - 1.6%
     -
   * - SRAM clock buffers and the macros' clock pins
     - 8
     - 0.121
     - 6.8%
     - yes
   * - Ungated controller flops (G, records, credits, drain, configuration)
     - 494
     - 0.640
     - 36.0%
     -
   * - Ungated ordering-buffer state flops
     - 56
     - 0.079
     - 4.5%
     -
   * - Ungated root-search, chip-enable and adder-valid flops
     - 28
     - 0.037
     - 2.1%
     -
   * - Flops that sample a port or ``rst_n`` (skid, egress, error, broadcast valids, reset)
     - 32
     - 0.042
     - 2.4%
     - yes
   * - Other logic
     - 43,338
     - 0.000
     - 0.0%
     -
   * - Leakage, all cells
     - 55,414
     - 0.029
     - 1.6%
     - yes

The fixed part, which no gate below the trunk can stop, is 0.683 mW, and the pool is
1.097 mW. The target of 0.89 mW needs 0.89 mW of the pool, 81%, so it can be reached
only if nearly all of the controller's flops, the register-enabled gates and the
ungated tree that reaches only them stop at idle. The fixed part is an upper bound,
since a kept buffer also feeds sinks that can stop, and a tree rebuilt for fewer
running sinks needs fewer and smaller buffers on the trunk.

Activity gate
-------------

At idle nothing is in flight, yet in release 1.1 the whole tree, the clock pins of all
74 gates and about 610 ungated flops were clocked in every cycle. Release 1.2 puts one
more gate, the activity gate, on the trunk of the tree, above every fine-grained gate
whose enable comes from a register and above every ungated flop that samples neither
a port nor ``rst_n``. A region gate per area of the floorplan was not chosen, because
the controller, ordering buffer, lanes and banks wake together on every beat, and one
gate keeps a single enable to time.

The enable ``active`` is an OR of registered terms, each of which is set at least one
edge before any register behind the gate needs to change:

.. list-table:: Terms of the activity gate's enable
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Registers
   * - Internal reset
     - ``rst_q`` (the reset flop, on the trunk)
   * - Skid holds a beat
     - skid valids (on the trunk)
   * - Controller busy
     - G valid and adder flag, landed valid, scoreboard row writes and the flop
       ``rows_written`` that follows them by a cycle, the op records and late
       records, bank commands, the operand load, the egress arrival and the
       ordering-buffer sum writes, the root-search candidate, the drain timers and
       the slot clears
   * - Ordering buffer in use
     - beat and reserved-sum flags of every entry
   * - Adder in use
     - the three stage valids
   * - SRAM access
     - the eight chip enables
   * - Egress in use
     - egress FIFO valids and ``epi_out_valid`` (on the trunk)

With ``active`` low, the controller takes no decision, no beat moves into the
ordering buffer, no configuration is applied, no root departs, and no root is ready
or slot done, so no control register behind the gate would change. The payload
registers that release 1.1 clocked in every cycle (record entries and tiles, the
landed entry, the candidate entry, the bank commands and the adder's source selects)
keep their last value instead of following the skid head, and each is read only
under a valid that is low. The flop ``rows_written`` is the one register added. A
root turns ready in the cycle after the scoreboard write of its second pair sum, and
the flop holds the gate open in that cycle so that the root search sees the root.
Under the present decision rules the write-back's SRAM chip enable is high in the
same cycle, so the flop is not the only term there, but the root search then does
not rest on the bank timing. The assertion
``quiet_is_idle`` in the controller checks at every edge of ``clk`` that with
``active`` low no decision, move, configuration, departure, ready root or done slot
exists, and the bench runs it in all twelve runs. Every fine-grained gate below has
an enable that implies ``active``: the entry gates of the ordering buffer (landing
entry with a skid beat, or a sum write), the scoreboard rows (row write or reset),
the beat-data registers (a beat at the skid or ordering-buffer head, the G adder
flag, the P2 records), the B0 groups (bank command), the adder (operand load and
stage valids), and the egress entries and port register (an arrival, or a root in
the FIFO).

The gate is placed by the placer and sits on the first level of the tree under the
root buffer. Its terms are gathered from the whole block, so it is the one gate whose
enable passes more than two levels of logic (an OR of about five levels). In the
first placed tree of release 1.2 (estimated wires) its clock arrived at about 91 ps
at SS, early, while the latest start register of the enable, a skid valid on the
trunk, is clocked at about 485 ps, late. With the 28 ps of uncertainty that leaves
about 534 ps for the start register's clock-to-output time, the OR and the gate's
setup time, which is 122 ps for the ``ICGx8DC`` that the tree builder chose. That run
gave +17.6 ps on the enable at SS, with the 32-input AND of a slot's done bits on the
worst path. The done term was then taken out of the enable, because a slot only turns
done when its last root issues, with records in flight, and its drain timer holds the
gate open until the slot clears. The next placed tree gave +66.9 ps. A port register
that stands later than the mean takes its lateness from this budget too, which is one
more reason to keep the trunk's registers on the mean (section Clock tree). The
enable's slack at SS and FF on the routed layout is listed in the run record with the
other gate enables.

.. list-table:: Wake at each interface
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Cycle by cycle
   * - First beat at ingress
     - Cycle 0: ``xbar_in_valid`` and ``xbar_in_ready`` are high, and the skid gates
       (on the trunk, enabled from the port) load the beat at the end of the cycle,
       with its valid. Cycle 1: the skid valid holds ``active`` high, and the edge at
       the end of the cycle reaches G, the ordering buffer's landing entry and the G
       data register, exactly as in release 1.1.
   * - Configuration packet
     - As a beat: the packet is in the skid in cycle 1, and the configuration table
       behind the gate takes it at the end of cycle 1. A packet for a busy slot
       reports its error from the error flops, which are on the trunk.
   * - ``bcast_in_valid``
     - No change. Both broadcast stages are on the trunk, gated by the bus valid and
       its registered copy only, so the two-cycle latency stands.
   * - ``epi_out_ready`` after a stall
     - While a root waits at the port, ``epi_out_valid`` holds ``active`` high, so
       the credit counter and the egress port register are clocked in the cycle in
       which ``epi_out_ready`` rises.
   * - After reset ends
     - While ``rst_q`` is low (internal reset high) the gate is open and every
       register behind it is reset. ``xbar_in_ready`` rises no earlier than the cycle
       after ``rst_q`` rises, so the first beat enters as above.
   * - Reset during a wake
     - The port-facing flops clear at the first edge with ``rst_n`` low, and
       ``rst_q`` falls at the same edge, which opens the gate for the next edge,
       where the registers behind it are reset, one edge after the port-facing flops,
       as in release 1.1. A register that woke at the first edge takes its normal next
       state there and is cleared at the next.
   * - Scan
     - ``scan_en`` is the test enable of the activity gate and of every gate below
       it, so shift clocks every flop. In capture, with ``scan_en`` low, each gate
       follows its functional enable, as the fine-grained gates already did.

.. list-table:: Expected idle power of release 1.2 at TT, from the release 1.1 table
   :header-rows: 1
   :widths: 60 20 20

   * - Change
     - Saving (mW)
     - After (mW)
   * - Release 1.1
     -
     - 1.780
   * - Controller, ordering-buffer, root-search, chip-enable and adder-valid flops
       behind the activity gate
     - 0.756
     - 1.024
   * - Register-enabled gates behind the activity gate
     - 0.028
     - 0.996
   * - Ungated tree that reaches only those, now behind the activity gate
     - 0.313
     - 0.683
   * - Activity gate's clock pin and the delay buffer behind it
     - -0.005
     - 0.688

The expected figure of 0.69 mW leaves 0.20 mW to the bound. The first tree of the
draft RTL, with estimated wires, read 0.690 mW against 1.810 mW for release 1.1's RTL
through the same flow to the same stage. Full and quarter load gain nothing from the
activity gate, which is open in 99.6% and 82% of their cycles, and pay for the gate
and the tree below it. At the tree stage they read 20.03 and 6.16 mW against 19.44 and
6.01 mW for release 1.1's RTL, about 3% more, so they are judged on the routed layout
against their bounds.

The gate may shut only in cycles in which no register behind it would change. In
release 1.2 the controller's payload registers broke this rule: with the gate held open
they loaded from the stale skid head or from the records behind them in every cycle,
and with the gate shut they kept their last value. Each was read only under a valid
that was low, so no output differed, but the lockstep check below failed in all twelve
bench runs. From release 1.3 each group of payload registers loads only under a term
that covers every load that is read later, and every such term is one that ``active``
holds:

.. list-table:: Load conditions of the controller's payload registers (release 1.3)
   :header-rows: 1
   :widths: 38 22 40

   * - Registers
     - Load condition
     - Why it covers the loads
   * - ``record_entry``, ``record_pair``, ``record_bank`` and ``record_tile`` at age 1
     - ``may_decide``
     - A decision needs the root candidate, a buffered head or the skid head
   * - ``landed_entry``, ``landed_present``
     - ``skid_valid``
     - A beat lands only from the skid head
   * - The same records at ages 2 to 7, ``late_beat``, ``late_tile``, ``arrive_tag``,
       ``a_from_bank0``, ``a_from_sum``, ``b_from_bank1``, ``b_from_ob``
     - ``busy``
     - Each is read only under a valid bit of the records, which ``busy`` holds
   * - ``bank_write``, ``bank_use_sum``, ``bank0_address``, ``bank1_address``
     - ``busy`` or ``may_decide``
     - A bank command comes from a decision or from the records

``may_decide`` is the OR of ``candidate_valid``, the two head valids of the ordering
buffer and ``skid_valid``. All these terms come from registers through an OR, so none
of the decision's own logic reaches the load enables of the 214 payload bits.
Assertions in the controller check at every edge that a decision implies
``may_decide``, a landing implies ``skid_valid``, a bank command or a valid record bit
implies its group's condition, and any load condition implies ``active``.

The ports are quiet in a cycle in which ``rst_n`` is high, ``epi_out_valid`` and
``err_valid`` are low and no packet is transferred on ``xbar_in_*``. A cycle in which
the ports are not quiet is a transfer at a port. A root waiting on egress counts as a
transfer, and the broadcast bus does not count, because both its stages are on the
trunk. While the ports stay quiet, the gate is shut in every cycle that lies at least
N = 12 cycles after both the last transfer at a port and the last decision, and it
stays shut until the next transfer. N follows from the last cycle in which each kind
of work holds the gate open:

.. list-table:: Last cycle with the gate open, ports quiet from then on
   :header-rows: 1
   :widths: 46 18 36

   * - Last event
     - Gate open up to
     - Term that holds it
   * - WRITE decided in cycle *d*
     - *d* + 2
     - SRAM chip enable of the write
   * - ADD_WB decided in cycle *d*
     - *d* + 8
     - SRAM chip enable of the write-back
   * - ROOT or ROOT2 decided in cycle *d*
     - *d* + 7
     - adder and ``arrive``. The root is valid on egress in *d* + 8.
   * - CHAIN_BANK or CHAIN_OB decided in cycle *d*
     - *d* + 11
     - late records and ``arrive``. The root is valid on egress in *d* + 12.
   * - Last root of a slot transferred in cycle *t*
     - *t* + 3
     - drain timer and the row write that clears the slot
   * - Configuration or erroring packet taken in cycle *t*
     - *t* + 1
     - skid valid
   * - ``rst_n`` low in cycle *t*
     - *t* + 1
     - ``rst_q``

A root-ready entry found by the search is issued as a ROOT, which is a new decision.
A beat waits in the ordering buffer only while an operation is in flight or a root
holds a credit, so it is decided within the times above or a root reaches egress
first. The adder's stage valids are set only while the op record or late record of
the same operation is in flight, so the adder term is never the only one, and an
SRAM chip enable is never the only one either. The drain timer takes only the values
0 to 8. The chained roots give the largest time, 11 cycles, which the ``latency``,
``two_slice``, ``errors`` and ``directed`` runs reach.

The target ``make lockstep`` checks the gate in all twelve bench runs in the
simulator. Beside the bench's ``dut`` it places a second ``psb`` whose ``active`` is
forced high, driven by the same inputs. In every cycle the two must agree at every
output port, and in every cycle in which the gate of ``dut`` is shut, and the one
after it, every register behind the gate must hold the same value in both. The list
of these registers is generated from the RTL by ``scripts/gated_registers.py``. It
takes every register, array element and clock gate whose clock passes
``activity_gate``, including those behind the gates below it, and the target fails if
the committed list differs from a fresh one. The same run checks the idle rule above
with N = 12, in ``idle`` and after every drain of the other runs, and prints the
cycles in which the gate was open. In ``idle`` it is open in 5 of 3028 cycles, all of
them before the internal reset ends. The run also asserts these properties of
``dut``:

* every clock gate below the activity gate has its enable low while the gate is shut,
* a beat waits in the ordering buffer only in a cycle with a decision, an op record or
  late record in flight, or a credit taken,
* an SRAM chip enable is never the only term of ``active``,
* the adder's busy term is never the only term of ``active``,
* a root turns ready only in a cycle with an SRAM chip enable high, as stated above
  for ``rows_written``.

No assertion fails in the twelve runs, and the outputs agree in every cycle. The
lockstep check is not part of the sign-off bench, because it reads inside ``dut`` and
the netlists have no such hierarchy.

Power grid
==========

Cell rails run on M1 and M2, with straps on M5, M6 and M7 and a mesh on M8 and M9.
M6 and M8 run in the same direction, so M7 straps under the M9 straps carry the mesh
down to M6. Over the macros the M5 straps join the macros' M4 rails. The
requirements allow signals on M1 to M7. The router uses M2 to M7, because M1 holds
the cell rails, and M8 and M9 carry power only. Static IR drop must stay within 3% on
each rail, with 3 mW assumed for each macro at full access (24 mW for the eight).


Floorplan
=========

The outline is a 3:2 rectangle whose core holds the standard cells and the eight
macros at 53% starting utilisation. With cell area *A*\ :sub:`c`, macro area
*A*\ :sub:`m` and utilisation *u*, the core is

   *A* = (*A*\ :sub:`c` + 8 *A*\ :sub:`m`) / *u*, width *W* = (1.5 *A*)\ :sup:`1/2`,
   height *H* = *W* / 1.5.

A ``fakeram_256x64`` is 16.72 x 42.0 um, or 702.2 um\ :sup:`2`. The floorplan grows
the core in steps of two rows (0.54 um) in height and 0.81 um in width, so the outline
stays exactly 3:2 on the site grid, and takes the step count nearest to *A*. The die
adds a margin of 2.16 um on each side. The plan assumed about 7,500 um\ :sup:`2` of
standard cells. The outline was fixed at RTL freeze from the cell area that synthesis
gave then, and the flow's settings hold its step count (232) from the freeze on. When
a later synthesis gives a different area, the floorplan reports the step count that
area would give and keeps the frozen outline.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Planned
     - RTL freeze
   * - Standard-cell area at synthesis (um\ :sup:`2`)
     - 7,500
     - 6,810.5
   * - Macro area, 8 x 702.2 (um\ :sup:`2`)
     - 5,618
     - 5,617.9
   * - Core area (um\ :sup:`2`)
     - 24,750
     - 23,542.6
   * - Core *W* x *H* (um)
     - 193 x 129
     - 187.92 x 125.28
   * - Utilisation
     - 53%
     - 52.8%
   * - Die *W* x *H* (um)
     -
     - 192.24 x 129.60

.. list-table:: Regions (*y* from the die's south edge)
   :header-rows: 1
   :widths: 18 22 60

   * - Region
     - Position
     - Contents
   * - North strip
     - *y* = 87.36 um to the core top at 127.44 um
     - Ingress skid, configuration, scoreboard, ordering buffer, control, north half
       of the bus
   * - Macro row
     - *y* = 43.2 to 85.2 um, halos of 2.16 um above and below
     - Four facing pairs. In pair *k*, bank-1 macro *k* is mirrored (pins east), a lane
       channel of 10 um follows, then bank-0 macro *k* (pins west). The pairs abut
       back to back.
   * - Lane channels
     - Between facing macros
     - B0 address, enable and write-data registers of those two macros
   * - South strip
     - Core bottom at *y* = 2.16 um to 41.04 um
     - Operand registers and adder lanes 2\ *k* and 2\ *k* + 1 below pair *k*, result
       registers, egress buffer, south half of the bus

The macro row is 4 x (16.72 + 10 + 16.72) = 173.76 um wide. It is centred on a
2.16 um grid, which puts the macros' M4 pins on tracks and leaves 6.5 um of core at
the west end and 7.7 um at the east end. The north strip is 40.1 um high and the south
strip 38.9 um. After the macros and their halos, about 16,800 um\ :sup:`2` remain for
the standard cells, so the local cell density is about 40%.

The read, add and write-back path runs from a channel down to its lanes and back, on
the vertical layers M3, M5 and M7. The bus halves cross it at right angles on the
horizontal layers M4 and M6. The south strip holds about 810 tracks on M4 (48 nm
pitch) and 607 on M6 (64 nm pitch), so the 256 wires of its half take about 18% of
the horizontal tracks on those two layers, before the M6 straps.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Ports
   * - North
     - 292
     - ``clk`` (centre), ``rst_n``, crossbar ingress, error report, ``scan_en``,
       ``scan_in``, spread over the width
   * - South
     - 287
     - Epilogue egress and ``scan_out``, spread over the width
   * - West
     - 513
     - ``bcast_in_*``, each half within its strip
   * - East
     - 513
     - ``bcast_out_*``, each half within its strip

North and south pins are on M5, west and east pins on M4. The skid registers and
their ten clock gates are held in a band along the top of the north strip, under the
crossbar pins, whose height follows from their area at a local density of 60% (seven
rows, 1.9 um, in release 1.3). Each skid register then sits next to its data pin, and
the enables of the skid gates, which come from ``xbar_in_valid`` through one AND level,
run along the edge. Left free, as up to release 1.2, the placer drew the skid
registers towards the ordering buffer and the lanes, down to the south strip, and the
enables had to reach gates as far as 150 um from the pin.

The bus flops are placed by the placer. In releases 1.2 and 1.3 it puts both stages
of each half towards the east edge, so the input wires cross the block and the stage
to stage path is short. Holding stage 1 at the west edge was tried in release 1.3 and
dropped, because the short input wires then missed hold by up to 112 ps at the global
routes, more than the rows near the edge could take in hold buffers. An input that
meets only inverters keeps them untouched, and from release 1.3 they are placed next
to the pin, since the placer had left some across the block, where the port's own
driver could not meet the slew limit over the wire. The valid inputs and
``epi_out_ready`` feed more than one flop, as the integration notes list in section
Port timing.


Compact derivative
==================

Release 2.1 adds a second configuration of the block, ``psb_compact``, on an outline
about 11% smaller. Its RTL, top module, ports, cycles, constraints and clock (869 ps)
are ``psb``'s; only the floorplan, the pin positions and the layout differ. ``psb``
stays as release 2.0 laid it out. The flow reads ``flow/psb/psb_compact.tcl`` after its
own settings when ``CONFIG=psb_compact``, and builds in ``build/psb_compact``; the
derivative takes ``psb``'s synthesis, since the RTL and the constraints are the same.

Outline
-------

The formula of section Floorplan at 60% in place of 53%, on the freeze cell area
(6,810.5 um\ :sup:`2` of standard cells and 5,617.9 um\ :sup:`2` of macros), gives a
core of 20,714 um\ :sup:`2`, whose nearest step count is 218.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``psb`` (release 2.0)
     - ``psb_compact``
   * - Step count
     - 232
     - 218
   * - Core *W* x *H* (um)
     - 187.92 x 125.28
     - 176.58 x 117.72
   * - Die *W* x *H* (um)
     - 192.24 x 129.60
     - 180.90 x 122.04
   * - Die area (um\ :sup:`2`)
     - 24,914.3
     - 22,077.0
   * - Starting utilisation
     - 52.8%
     - 59.8%

60% is the densest 3:2 outline in which the row of four facing macro pairs,
173.76 um, fits across the core with its side halos of 1.08 um (175.92 um in all, in
176.58 um); at 61% the core is 174.96 um wide. On ``psb``'s grid of 2.16 um the row
would end 0.66 um from the east edge of the core and its halo would leave the core by
0.42 um. Across, the derivative puts the row on a grid of 0.432 um instead, a whole
number of sites and of the M1 to M6 track pitches, so the macros keep their places
against the tracks; upright, the grid stays 2.16 um, which puts the M4 pins on tracks
and the macro edges on rows. The row is centred at *x* = 3.456 to 177.216 um, with end
gaps of 1.296 um (west) and 1.524 um (east), halos inside the core. The row pieces of
0.2 and 0.4 um left between the halos and the core's edges hold only a tap and its end
caps; the floorplan removes them (172 pieces, 344 taps and end caps) and the floorplan
check holds the halos inside the core.

Room and density before the trial
---------------------------------

The macro row and its halos are those of ``psb``, so the room for standard cells shrinks
by the whole difference in core area. The table gives the room of each strip, rows less
taps and end caps, as the floorplans report it, and the local density that release
2.0's placed cells (run route-12, 8,563.7 um\ :sup:`2` in all) would have in it. In the
derivative the 157 um\ :sup:`2` that ``psb`` places beside the macro row, where the
derivative has no rows, are shared between the strips.

.. list-table:: Room and local density at release 2.0's cell area
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Strip
     - ``psb`` height (um)
     - ``psb`` room (um\ :sup:`2`)
     - Release 2.0 cells (um\ :sup:`2`), density
     - Derivative height (um)
     - Derivative room (um\ :sup:`2`)
     - Density, at the area bound
   * - North
     - 40.08
     - 7,485.3
     - 3,769.0, 50.4%
     - 34.68
     - 6,081.9
     - 63.3%, 64.5%
   * - Macro row (lane channels; ``psb`` also beside the row)
     - 46.32
     - 1,943.5
     - 541.2, 27.8%
     - 46.32
     - 1,406.9
     - 27.3%, 27.8%
   * - South
     - 38.88
     - 7,283.0
     - 4,253.5, 58.4%
     - 36.72
     - 6,462.0
     - 67.0%, 68.4%
   * - All
     -
     - 16,711.8
     - 8,563.7, 51.2%
     -
     - 13,950.8
     - 61.4%, 62.6%

The area bound is release 2.0's placed cell area plus 2% (8,735 um\ :sup:`2`). From
these figures:

* The placer's density goes from 0.62 to 0.70, above the densest strip's 67%, so that
  its target does not lie below what a strip needs.
* The macro row stays centred (*y* = 41.04 to 83.04 um). One step of 2.16 um higher
  puts the north strip at 67.5% and the south at 63.1%, one lower the south at 71.2%
  and the north at 59.6%; centred, the denser strip stands at 67.0%, the least of the
  three.
* The skid band keeps its density of 60%, below the north strip's 63%; its height
  follows from its cells and the core's width, and stays seven rows (1.9 um), as in
  ``psb``.
* The lane channels stay 10 um wide: their cells stand at 27% of the channels' room,
  and the row's fit across the core is counted with them.

Pins
----

Pins keep their ports, edges and order along each edge, so the chip's routing of the
crossbar, the epilogue and the bus keeps its bit order. The control pins of ``psb``'s
north and south edges sit in a window of fixed width about the centre, while the data
pins spread over the core; on a shorter edge the two groups would interleave
differently (``clk`` and ``xbar_in_data[121]``, ``xbar_in_valid`` and
``xbar_in_data[123]``, ``epi_out_tag[0]`` and ``epi_out_data[124]`` would swap). The
derivative therefore takes each edge's order from release 2.0's final DEF, in a pin
plan that ``scripts/pin_order.py`` generates from it (``make pin-plan``,
``flow/psb/pin_plan_2.0.txt``). Each north and south pin's place is scaled about the
die's centre by the ratio of the core widths (176.58 / 187.92) and put on the nearest
M5 track; a pin that would meet its neighbour's track takes the next one. ``clk`` and
``xbar_in_data[121]``, 0.048 um apart in ``psb``, stand on adjacent tracks in the
derivative too. The west and east bus pins are spread over the derivative's strips as
in ``psb``, each half within its strip, at the same height bit for bit (``make
check-abutment``). The floorplan check compares every edge's order with the plan.

Supply mesh
-----------

The M7, M8 and M9 mesh keeps release 2.0's widths (0.544 um on M7, 1.6 um on M8 and M9)
and pitch (21.6 um), so the chip's grid meets it. At ``psb``'s offsets it would lose the
VDD M8 stripe at *y* = 120.96 um and the east M9 column: 40 VDD feed points instead of
54, none above the skid band. The derivative's offsets centre the mesh on its core
instead: the M9 columns start with VDD at 1.89 um from the core's west edge (nine VDD
and eight VSS columns, the outer VDD stripes 1.09 um from both edges), the M8 rows at
2.46 um from its south edge (six of each net, 1.66 um from both edges), and the M7
straps stay under the M9 stripes. A chip that abuts two configurations sees the
derivative's mesh shifted against ``psb``'s by those offsets (integration notes,
section Compact derivative). The feed points, one at each crossing of a net's M9 and
M8 stripes, are generated again from the derivative's layout (54 for VDD, 48 for VSS).

The IR drop was estimated before routing by ``scripts/ir_estimate.tcl``: OpenROAD's
grid analysis of the placed design, vectorless activity of 0.1, 3 mW for each macro,
and supply bumps every 22 um. The same estimate gives ``psb``'s placed design 1.92%
(VDD) and 1.70% (VSS), against 1.94% and 1.68% at sign-off in run route-12; it gives
the derivative 2.48% and 2.70%. The sign-off command's IR check on the trial's routed
layout read 2.49% and 2.90%, within the 3% limit, with the worst drop at the mouth of
lane channel 1, as ``psb``'s is at a lane channel. VSS has one M9 column less than VDD
at the 21.6 um pitch, and the VSS figure is the one nearest its limit.

Trial
-----

The trial built the derivative with the settings above and nothing else changed,
through the whole flow with 8 threads. Against run route-12's own stages:

.. list-table:: Trial against ``psb``, by stage
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``psb`` (run route-12)
     - Trial
   * - Placement, setup WNS and TNS with ideal clocks (ps)
     - -24.4, -257
     - -350.9, -62,910
   * - Placer's density at the end, wire length (HPWL, um)
     - 0.62, 522,658
     - 0.83, 607,772
   * - Tree stage before repair: failing endpoints, worst (ps)
     - 349, -68.1
     - 575, -375.2
   * - Global route before repair: failing endpoints, worst (ps)
     - 3, -14.6
     - 429, -50.1
   * - Global route after repair: setup, hold (ps)
     - (as routed)
     - +0.9, -4.9
   * - Overflow after global route (tracks; share of the die above 100% of what detailed
       routing can fill)
     - 1,228; 0.2%
     - 1,932; 3.0%
   * - Placed cell area after the ECO (um\ :sup:`2`)
     - 8,563.7
     - 8,796.1
   * - Hold buffers (bus inputs among them)
     - 2,651 (356)
     - 4,414 (2,373)

Failing endpoints by the path-class table's classes (specification, section Timing
margins), before each stage's repair:

.. list-table:: Failing endpoints by class before repair
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - ``psb``, tree
     - Trial, tree
     - ``psb``, global route
     - Trial, global route
   * - Controller, register to register
     - 142, -68.1
     - 284, -375.2
     - 2, -5.5
     - 212, -50.1
   * - Beat pipe
     - 192, -62.3
     - 256, -290.0
     -
     - 209, -31.9
   * - Adder lanes and lane pairs
     - 8, -14.3
     - 33, -51.1
     -
     - 1, -1.7
   * - Activity gate enable
     - 1, -43.2
     - 1, -14.8
     -
     - 1, -16.9
   * - Clock-gate enables from registers
     - 4, -40.5
     -
     -
     - 1, -21.9
   * - Broadcast inputs or outputs
     - 1, -1.2 (inputs)
     - 1, -3.5 (outputs)
     - 1, -14.6 (inputs)
     - 5, -27.2 (outputs)
   * - Reset and scan inputs
     - 1, -1.0
     -
     -
     -

Overflow after global routing, by layer (tracks short, with the router's layer
adjustments):

.. list-table:: Overflow by layer
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - M2
     - M3
     - M4
     - M6
     - M5 and M7
   * - ``psb``, run route-12
     - 616
     - 6
     - 346
     - 260
     - 0
   * - Trial
     - 957
     - 27
     - 559
     - 376
     - 13
   * - Release 2.1
     - 1,614
     - 16
     - 484
     - 290
     - 4

.. figure:: images/psb_compact_congestion.png
   :width: 100%

   Gcell edges short of tracks after global routing (``scripts/congestion_map.py``),
   darker for more tracks short, at one scale: ``psb`` in run route-12, the trial, and
   release 2.1's layout.

The trial routed, but missed two targets of the derivative: 4,414 hold buffers against
at most 2,651, and 8,796 um\ :sup:`2` of cells against at most 8,735. The placement
picture and the cells' places gave the cause of both. Left to itself, the placer drew
the two broadcast halves to the west pins (their mean at *x* = 50.8 um, against
155.8 um in ``psb``), so the bus inputs reached their first stage over a few
micrometres and missed hold by the whole input budget: 2,373 hold buffers on
``bcast_in_data``. The halves then lay among the controller's logic in the north strip,
the placer swelled cells for routes there and raised its density to 0.83, and the
controller's paths were drawn apart (-350.9 ps with ideal clocks), which repair mended
with larger and faster cells.

Changes called for by the trial
-------------------------------

* **Broadcast bands.** Each broadcast half, with its two stages and gates, is held in
  a band at the east end of its strip, under the skid band in the north strip and
  below the lanes in the south, sized at 60% (10.2 x 32.8 um and
  16.7 x 20.0 um). That is where ``psb``'s placer put them unasked: the stage-2
  registers sit by the east pins and the inputs cross the strip, whose wire holds
  their hold budget. A first band of half the strip failed at placement
  (GPL-0301): a region with cells is closed to all others, so the band is sized to its
  cells. With the bands: placement -66.9 ps, the tree stage 189 failing endpoints
  before repair (worst -120.3 ps, beat pipe) and +13.8 ps after, global route 259
  failing before repair (bus inputs 46 at -74.2 ps, now that their wires cross the
  strip) and -5.1 ps after, the ECO stage +10.1 ps; 8,544.8 um\ :sup:`2` of cells and
  1,580 hold buffers, none on the bus inputs.

Two further changes were tried with the bands, each through the whole flow with 4
threads (the bands alone gave the same figures with 4 and 8 threads through global
route), and were not kept:

* A cap of 0.75 on the density to which the placer may swell cells for routes:
  overflow 1,755 tracks (6.6% of the die above 100%) against 2,408 (7.8%), but
  1,876 hold buffers, 8,551.3 um\ :sup:`2` and +3.8 ps at the ECO stage against
  1,580, 8,544.8 um\ :sup:`2` and +10.1 ps.
* The macro row one step of 2.16 um lower, for the north strip where the overflow
  lies: placement -40.4 ps and +24.5 ps at the ECO stage, but 2,736 hold buffers,
  above release 2.0's 2,651, 8,615.7 um\ :sup:`2`, and 8.0% of the die above 100%.

With the bands the global router's overflow is higher than the trial's and lies in the
north strip's middle, under the control pins, mostly on M2 (cell pins); detailed routing
finished with no violation in every run. Detailed routing was started with that overflow,
against the rule of starting only without any, because ``psb``'s own flow routes with
1,228 tracks of it and both cures tried for it cost more than they gained.


Result and open targets
-----------------------

Run route-13 signed the derivative off (SIGNOFF PASS) with setup +12.2 ps at SS, hold
+3.1 ps at FF on a scan input and +8.5 ps between registers, port registers within
22.8 ps of the mean, IR drop 2.20% and 2.54%, 8,544.8 um\ :sup:`2` of cells and 1,580 hold
buffers. Two of the derivative's targets stay open, each after the attempts above: the
clock insertion, 394.2 ps at SS and 208.9 ps at FF against release 2.0's 372.5 and
198.7 ps, and the loaded power, 22.486 and 6.743 mW against 22.32 and 6.69 mW. Both come
from the tree: the tree builder made nine levels and 893 buffers for the derivative (seven
and 584 for ``psb``) and gave the gates of the ordering buffer, egress and scoreboard rows,
each of 266 to 288 registers spread over the die, the size ``ICGx2``. Holding the gates at
``ICGx6p67DC`` and above from placement on brought the insertion to 353.4 ps at SS but put
port registers 43.4 ps from the mean and took 2,957 hold buffers; holding them only once the
tree stood changed nothing, since the tree builder itself picks that size.

A further attempt, after run route-13, let the tree builder copy clock gates near their
registers (the trial "gate copies", built through routing and measured in a work tree with
8 threads from route-13's placement; no sign-off run). It made 154 copies of the ordering
buffer's, egress's and the scoreboard rows' gates, and the tree fell to eight levels and 469
buffers; the tree stage then chose no buffer after the activity gate (register mean 340.5 ps
by its estimate). On the routed layout the register mean was 345.6 ps at SS and 183.6 ps at
FF (the flow's clock report), within release 2.0's insertion, with 2,304 hold buffers and
8,595.7 um\ :sup:`2` of cells, but the crossbar-input registers stood up to 38.4 ps from the
mean at SS, outside the port window of 30 ps, and power rose on every load: 0.571 mW at idle
(the kept ungated trunk 0.320 mW, against 0.285), 7.091 mW at quarter and 22.650 mW at full
load, since the 242 gates' clock pins switch under load where the buffers they replace were
fewer in the switching part of the tree. It was not kept. A looser slew aim at the tree's
leaves (85 ps at SS in place of 75, from route-13's placement, tree stage only, 4 threads)
gave 836 buffers in eight levels and a register mean of 386.9 ps with port registers up to
32.1 ps from it, by the tree stage's estimate, and was taken no further. The three attempts at the tree
(larger gates, gate copies, the row one step lower) each met the insertion and broke another
target, so both targets stay open with the figures of run route-13.

Wide-memory derivative
======================

Release 2.2 adds a third configuration, ``psb_ram128``, whose banks hold two
``fakeram_256x128`` each in place of four ``fakeram_256x64``. The chip's 96 tensor
cores then carry 384 macros instead of 768. The derivative is a drop-in for ``psb``:
the outline, pins, pin order, ports and the M8, V8 and M9 mesh are release 2.0's, so a
chip takes either configuration without a change to the tensor core's floorplan or grid.
Its RTL is ``psb``'s except for the banks (``rtl/ram128/``, listed in
``rtl/files_ram128.f``), with the same ports, cycles, constraints and clock (869 ps).
The flow reads ``flow/psb/psb_ram128.tcl`` (RTL and views, read by synthesis as well)
and ``flow/psb/psb_ram128_layout.tcl`` after its own settings when
``CONFIG=psb_ram128``, and builds in ``build/psb_ram128`` from its own synthesis.

Memory and banks
----------------

.. list-table:: The two SRAMs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fakeram_256x64`` (``psb``)
     - ``fakeram_256x128`` (``psb_ram128``)
   * - Size (um)
     - 16.72 x 42.00
     - 16.72 x 84.00
   * - Macros in the block
     - 8, four per bank
     - 4, two per bank
   * - Signal pins, all on one long edge on M4
     - 139
     - 267
   * - Read data from the macro's bottom (um)
     - 0.05 to 18.19
     - 0.05 to 36.62
   * - Write data (um)
     - 19.10 to 37.25
     - 39.22 to 75.79
   * - Address, ``we_in``, ``ce_in``, ``clk`` (um)
     - 38.16 to 41.66
     - 78.38 to 83.57
   * - SRAM power for the IR check
     - 3 mW
     - 6 mW

The two Liberty views differ only in names and bus widths, so the read, write and setup
times are the same. In the derivative's bank, macro *j* holds lanes 4\ *j* to
4\ *j* + 3, bits 128\ *j* to 128\ *j* + 127 of a beat. Each macro has its own wrapper
(``psb_sram_wide``), clock gate and B0 registers (chip enable, write enable, address and
128 bits of write data, 138 registers), so a bank has 276 B0 registers against ``psb``'s
296. The access cycles, the chip enable's timing and ``busy`` are ``psb``'s. The macros'
power in the sign-off power check falls by about half with half the macros, because the
energy tables of the two views are the same; that comes from the models and is not a
measured saving.

The simulation model ``sim/fakeram_256x128.sv`` has the read and write cycle of
``sim/fakeram_256x64.sv``. It enrols each macro in that model's pin package as two 64-bit
instances, bits 63:0 first, so the testbench sees eight 64-bit macros, a bank's four
enabled together with one address, and each word matched to a lane pair, as in ``psb``.

Macro block
-----------

The taller macros leave 36.96 um of height above and below them, against 78.96 um in
``psb``. Centred on the 2.16 um grid they stand at *y* = 23.76 to 107.76 um, which
leaves a south strip of 19.44 um and a north strip of 17.52 um, too little for the lanes
under their pair: ``psb``'s south strip holds 4,253.5 um\ :sup:`2` of cells and the
derivative's has 3,650 um\ :sup:`2` of rows. Each pair's four lanes therefore go into the
channel between its two macros, with both banks' B0 registers of that pair. A lane's 32
bits of read data take about 9.2 um of the macro's edge, so the four lanes' operand
registers fall along the lower 37 um of the channel, the B0 write-data registers along
the write pins above them, and the address and enables at the top.

.. list-table:: Macro block (*x* from the die's west edge, all macros at *y* = 23.76 to 107.76 um)
   :header-rows: 1
   :widths: 30 25 45

   * - Part
     - *x* (um)
     - Contents
   * - West column
     - 2.16 to 21.60
     - Free cells
   * - Bank-1 macro 0, mirrored (pins east)
     - 21.60 to 38.32
     - Lanes 0 to 3 of bank 1
   * - Channel 0
     - 38.32 to 60.32
     - Lanes 0 to 3, lane pairs 0 and 1, B0 registers of both banks' macro 0
   * - Bank-0 macro 0 (pins west)
     - 60.32 to 77.04
     - Lanes 0 to 3 of bank 0
   * - Centre column
     - 77.04 to 115.92
     - Controller, scoreboard, ordering buffer, beat pipe
   * - Bank-1 macro 1, mirrored
     - 115.92 to 132.64
     - Lanes 4 to 7 of bank 1
   * - Channel 1
     - 132.64 to 154.64
     - Lanes 4 to 7, lane pairs 2 and 3, B0 registers of both banks' macro 1
   * - Bank-0 macro 1
     - 154.64 to 171.36
     - Lanes 4 to 7 of bank 0
   * - East column
     - 171.36 to 190.08
     - Free cells, broadcast stages

The channels are 22 um wide, 19.84 um of rows between the halos (1.08 um at the sides,
2.16 um above and below, as in ``psb``). The block is 149.76 um wide, centred on the
2.16 um grid, with end gaps of 19.44 um (west) and 18.72 um (east).

The pairs stand 38.88 um apart rather than back to back, because the controller must sit
between the channels and the crossbar pins. The plan's block of 110.88 um with columns of
about 37 um on each side was placed first: the placer drew the controller into the south
strip and left the ordering buffer in the north, and the ordering buffer's decision path
from its head to its landing registers and the controller's records crossed the macros,
-143.3 ps at placement. With the centre column the controller and scoreboard sit there,
and placement ended at -39.1 ps. Each channel now stands under its own lanes' crossbar
and epilogue pins (lanes 0 to 3 over *x* = 2.5 to 96 um, channel 0 centred at 49.3 um;
lanes 4 to 7 over 96 to 190 um, channel 1 at 143.6 um), and the centre column under the
clock pin (96.1 um). From the centre column's middle the channels lie about 47 um away,
the crossbar pins about 60 um and the epilogue pins about 65 um, against about 90 um
across the macro row for ``psb``'s controller in the north strip to its lanes in the
south.

Room and density
----------------

Rows less taps and end caps, and the cells placed in each region by their centres, in
the kept layout after placement (8 threads):

.. list-table:: Regions of ``psb_ram128``
   :header-rows: 1
   :widths: 30 20 20 30

   * - Region
     - Room (um\ :sup:`2`)
     - Cells (um\ :sup:`2`)
     - Local density
   * - North strip (*y* 109.92 to 127.44)
     - 3,277.6
     - 1,567.1
     - 48%
   * - South strip (*y* 2.16 to 21.60)
     - 3,653.2
     - 1,856.2
     - 51%
   * - West column
     - 1,621.0
     - 141.1
     - 9%
   * - Channel 0
     - 1,749.7
     - 985.6
     - 56%
   * - Centre column
     - 3,237.2
     - 1,845.3
     - 57%
   * - Channel 1
     - 1,745.0
     - 981.2
     - 56%
   * - East column
     - 1,554.3
     - 262.0
     - 17%
   * - Whole core
     - 16,837.9
     - 7,638.5
     - 45%

The skid band takes the top seven rows of the north strip as in ``psb``. Most egress
registers sit in the south strip under their pins, the ordering buffer and the beat pipe
over the north strip and the top of the centre column, the controller in the centre
column, and the placer puts each broadcast half's stages towards the east pins, as in
``psb``: the high half at the south strip's east end, the low half in the north strip's
east half. The side columns stay nearly empty, as room for hold buffers and repair.

Broadcast bus
-------------

The broadcast pins stay at release 2.0's places. On each side edge the low half lies at
*y* = 87.42 to 127.36 um and the high half at 2.22 to 40.96 um, so about 245 of each
edge's 513 pins stand beside the macros. The bus runs on the horizontal layers M4
(48 nm pitch) and M6 (64 nm pitch). Over the macros only M5, M6 and M7 are free
(the macros block M1 to M4), and M6 offers about 1,380 tracks over the 88.32 um of
macros and halos; the north strip offers about 365 M4 and 273 M6 tracks and the south
strip about 405 and 303. Each half's input wires cross the block from the west pins to
its stage-1 registers towards the east end. The wires of pins beside the macros, about
258 of both halves, can cross over them on M6 (about 19% of its tracks there) and on M4
in the columns and the centre column; the other wires of a half, about 128, run along
its strip, about 20% of the strip's M4 and M6 tracks. The bank wiring no longer shares
the strips, since the read and write wires stay in the channels. The global router's usage
after the kept layout's routes is 44% on M4 and 51% on M6 for the whole die, with 13
and 43 tracks of overflow.

Supply mesh
-----------

The mesh is ``psb``'s: M7, M8 and M9 straps with the same widths, pitches and offsets,
and the same 54 VDD and 48 VSS feed points in ``signoff/psb_ram128.toml``. The sign-off
IR check takes 6 mW for each of the four macros, 24 mW in all, as ``psb``'s eight at
3 mW; the macros' straps on M5 and M6 cross them as in ``psb``.

Clock tree
----------

The clock enters at the north edge's centre, over the centre column. The tree's sinks
by region, at the tree stage of the kept layout:

.. list-table:: Clock sinks and tree cells by region
   :header-rows: 1
   :widths: 30 20 20 30

   * - Region
     - Registers
     - Clock gates, with copies
     - Tree buffers
   * - North strip
     - 2,924
     - 52
     - 188
   * - South strip
     - 3,215
     - 45
     - 173
   * - West column
     - 265
     - 3
     - 55
   * - Channel 0
     - 1,157
     - 13
     - 67
   * - Centre column
     - 1,600
     - 31
     - 161
   * - Channel 1
     - 1,152
     - 11
     - 64
   * - East column
     - 588
     - 23
     - 68

The four SRAM clock pins sit at the tops of the channels and get their own buffers hung
80 ps ahead of the register mean, as in ``psb``. The plan was ``psb``'s tree with the
same settings, with the insertion at most ``psb``'s. Without gate copies the tree builder
made 950 buffers in six to eight levels (``psb``: 584 in five to seven), and put one more
level of buffers under most clock gates than in ``psb``: the scoreboard rows' gates drive
288 registers in the centre column over about 110 um of height, the ordering buffer's,
beat pipe's and egress's gates 256 to 269 registers each over most of the die. The routed
register mean was 397.6 ps at SS and 209.3 ps at FF, port registers up to 32.2 ps from it.
With the tree builder copying each gate for its clusters of registers (100 copies), the
tree has 776 buffers and the routed mean is 369.8 ps at SS and 192.6 ps at FF, with port
registers within 26.7 ps, and the SRAM clocks lead the register mean by 59 to 60 ps (the flow's
clock report; sign-off read 369.7 and 193.5 ps and 27.9 ps in run route-14). The
derivative keeps the copies; ``psb`` and ``psb_compact`` do not take them.

The skid gates' enables from ``xbar_in_valid`` lose slack one for one with a later
register mean. At the tree stage they hold +17.0 ps (``psb``'s tree stage: +64.1 ps, with
the gates' lead on the reference register 146.2 against 112.1 ps).

Trial
-----

The trial built the derivative through placement, the tree and global routing with 8
threads, then through routing, against ``psb``'s own stages:

.. list-table:: Trial against ``psb``, by stage
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``psb``
     - ``psb_ram128``, kept layout
   * - Placement, setup WNS and TNS with ideal clocks (ps)
     - -24.4, -257
     - -39.1, -663
   * - Tree stage before repair: failing endpoints, worst (ps)
     - 349, -68.1
     - 311, -132.3
   * - Tree stage after repair: setup, hold (ps)
     - +27.0, +5.9
     - +1.2, +6.5
   * - Global route before repair: failing endpoints, worst (ps)
     - 3, -14.6
     - 8, -13.2
   * - Global route after repair: setup, hold (ps)
     - met
     - +17.2, +10.9
   * - Overflow after global route (tracks)
     - 1,228
     - 176
   * - Routed register mean, SS and FF (ps)
     - 369.4, as routed in this flow
     - 369.8, 192.6

.. list-table:: Failing endpoints by class before repair
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - ``psb``, tree
     - ``psb_ram128``, tree
     - ``psb``, global route
     - ``psb_ram128``, global route
   * - Controller, register to register
     - 142, -68.1
     - 119, -48.7
     - 2, -5.5
     -
   * - Beat pipe
     - 192, -62.3
     - 94, -90.8
     -
     -
   * - Adder lanes and lane pairs
     - 8, -14.3
     - 22, -35.6
     -
     -
   * - ``epi_out_ready`` input
     -
     - 43, -81.2
     -
     -
   * - Broadcast inputs
     - 1, -1.2
     - 32, -132.3
     - 1, -14.6
     -
   * - Egress
     -
     - 1, -36.8
     -
     -
   * - Activity gate and other gate enables
     - 5, -43.2
     -
     -
     -
   * - Reset and scan inputs
     - 1, -1.0
     -
     -
     - 8, -13.2

The broadcast inputs and ``epi_out_ready`` fail before the tree stage's repair because
their wires cross the block to the east column and along the south strip; repair buffers
them. At global route only scan inputs fail before repair, and none after.

.. list-table:: Overflow after global routing, by layer (tracks)
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 15

   * - Layout
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - ``psb``
     - 616
     - 6
     - 346
     - 0
     - 260
     - 0
     - 1,228
   * - ``psb_ram128``
     - 45
     - 52
     - 13
     - 4
     - 43
     - 19
     - 176

The overflow is a seventh of ``psb``'s, spread over gcells in the strips and channels
(M2 and M3 at cell pins, M6 where the bus halves meet the bank and clock wiring at the
channels' tops), of the kind that detailed routing clears in ``psb``'s layout, and timing
was met at global route, so detailed routing was started; it finished with no violation.

Changes called for by the trial
-------------------------------

* **Centre column.** Cause: with the pairs back to back the controller and the ordering
  buffer fell on opposite sides of the macros (-143.3 ps at placement). Fix: the pairs
  38.88 um apart, the controller between them (-39.1 ps).
* **Gate copies.** Cause: one more level under most gates than in ``psb``, since their
  registers spread over the tall channels and the centre column (routed mean 397.6 ps).
  Fix: the tree builder copies gates for clusters of registers (369.8 ps).

A band for the egress along the south edge and bands for the broadcast halves in the east
column beside their pins were tried at the tree stage and not kept: the tree grew to 974
buffers in six to nine levels, the register mean rose to 420.6 ps, and hold at the crossbar
inputs fell to -87.8 ps before repair.


Result and open targets
-----------------------

Run route-14 signed the derivative off (SIGNOFF PASS, 29 checks) with setup +11.5 ps at SS, hold
+5.0 ps at FF, register-to-register hold +9.9 ps at FF and +17.5 ps at SS, the register mean 369.7 ps at SS and 193.5 ps
at FF, port registers within 27.9 ps of it, IR drop 1.95% and 2.02%, 8,634 um\ :sup:`2` of cells
and the function checks against ``psb``'s RTL. Two of its targets stay open. Standard-cell power
is 22.700 mW at full load, 6.859 mW at quarter load and 0.579 mW at idle, above 22.32, 6.69 and
0.557 mW: the gate copies put 171 gate clock pins on the ungated trunk, which takes 0.431 mW of
idle. The layout without copies met all three power bounds (22.140, 6.383 and 0.364 mW) but
missed the insertion (397.6 and 209.3 ps) and put port registers 32.2 ps from the mean, outside
the target of 30 ps (the sign-off clock check allows 5% of the period, 43.45 ps), so the
copies were kept. The hold buffers number 3,182
against release 2.0's 2,651 (3,185 without copies), most of the difference in the lanes, the
beat pipe and the scan links, whose registers the wider tree (63.8 ps of spread at SS, sign-off) leaves
further apart in clock arrival.


Throughput and latency
======================

A four-slice tile is 4 x 32 = 128 beats. At the required 0.75 beats per cycle a tile
takes 128 / 0.75 = 170.7 cycles, so one tile must finish every 171 cycles, which is
0.1875 roots per cycle. The limit holds for every arrival order that is chosen without
knowledge of the block's bank choices, with consecutive tiles in different slots. An
order computed from them can send, after the first partials of both pairs of every
entry, the second partials of the 32 pairs that one bank holds. Each of these reads that
bank and writes its pair sum back into it, and the tile then takes about 183 cycles
(``make orders-bank-aware`` on the RTL of commit ``143f801``, 182.7 to 183.5 over seeds
1 to 4 at both offered rates).

Partition streams sent in beat order keep up as well. Four streams, slices 0 and 2
together and slices 3 and 1 one and two beats behind, take 168.5 cycles per tile with a
beat offered in every cycle and 142.3 at 90% (``make orders-streams`` on the RTL of
commit ``143f801``). Every root is then deferred, and the figure depends on each round's
two pair adds falling into different banks (section Bank mapping).

.. list-table:: Sustained load at 0.75 beats per cycle
   :header-rows: 1
   :widths: 30 35 35

   * - Resource
     - Demand per cycle
     - Capacity per cycle
   * - Ingress and decision
     - 0.75 beats plus at most 0.19 roots
     - 1
   * - Adder
     - 0.5625 (three operations per entry)
     - 1
   * - Each bank
     - 0.5625 on average (three accesses per entry), 0.75 if every root is deferred;
       (64 + 2\ *k*) / 170.7 in the fuller bank with *k* of a tile's first pair adds
       there, up to (64 + 4\ *k*) / 170.7 with every root deferred, 0.66 and 0.94 at
       *k* = 24
     - 1
   * - Egress credits
     - 0.1875 roots, each holding a credit for 9 to 13 cycles
     - 6 / 13 = 0.46 roots
   * - Root issue from R
     - Deferred roots only
     - 0.5

Per four-slice entry the banks make six accesses and the adder makes two pair adds and
one root add. A deferred root costs two more accesses, a write-back and a read, in the
bank of the pair completed last, and the root add reads both banks. In an order chosen
without knowledge of the bank choices, the entries of a tile split between the banks at
random once the pair adds lean to one bank (section Bank mapping), and the widest split
seen there, 24 to 8, keeps the fuller bank below one access per cycle even with every
root deferred. Where the pair adds alternate, a tile can hold every first pair in one
bank while each round's accesses stay even. The tightest resource is then the decision
and not a bank. The order computed from the bank choices
makes *k* = 32, so one bank makes 128 accesses per tile, still below 171. But 64 of them
fall to the 32 beats of the tile's third quarter, which then take about 64 cycles while
the other bank has little to do. With every root deferred a tile needs 160 decisions,
for its 128 beats and 32 roots, in 171 cycles. A single egress register would give one
credit held for about six cycles, at most 0.167 roots per cycle, and a tile would take
about 192 cycles. Four
credits cover the average demand. H2 and six credits were chosen from a trial bench of
the controller, which is not part of the repository. It counted cycles per tile from
the beats transferred, over a steady-state window that differs from that of the
committed bench, so its figures compare the versions with one another and are not set
against the limit of 171. The committed bench's own paced figure is given in the
table below.

.. list-table:: Controller trial, cycles per tile (trial bench, not comparable with the limit)
   :header-rows: 1
   :widths: 50 25 25

   * - Version
     - Offered load, 0.75 beats per cycle
     - Saturating source
   * - Four credits, H only, 6 entries
     - 175.7
     - 164.4
   * - Six credits, H and H2, 6 entries
     - 170.2
     - 152.2
   * - Six credits, H and H2, 4 entries
     - 170.7
     - 152.9

In a tile sent in random slice order the root adds crowd into the end of the tile,
and over its last fifth the demand passes one adder operation per cycle. An order that
ends a tile with a run of its 32 last partials crowds them more. A last partial
that finds its adder slot taken waits. A root that cannot chain at once has its pair sum
written back, and the entry becomes root-ready and runs in the head of the next tile,
which is mostly first-partial writes. In steady
state ingress is not held back for a root, and the offered-load throughput holds.
After a long egress stall it can be held back. The roots deferred during the stall are issued
from R, at most one in every second cycle, and each takes a decision slot from the
beats, so the skid can fill and ``xbar_in_ready`` can fall while they drain. A stall
of about one tile time leaves about 32 such roots, and under the paced load the skid
fills after about 36 cycles of their drain.

The uncontended latency, from the transfer of the last slice's beat to the transfer
of its root, follows from the pipeline table. A four-slice root is transferred 13
cycles after its last beat, against the limit of 14. This holds two adder passes, two
SRAM reads and the registered ports. The G stage costs one cycle of the margin, and
the registered operands of the chained root add cost another. The root must pass
straight from the adder into the port register, since through the egress FIFO it
would take 14 cycles. A two-slice root (ROOT2) is transferred 9 cycles after its last
beat. The limit counts only roots without contention. The last partial of such a root
is decided in the cycle after its transfer, as ROOT2, CHAIN_BANK or CHAIN_OB, and the
root passes straight into the port register. Every other root is contended.

``OB_ENTRIES`` moves area most. The requirements accept 4 to 7 entries after trial
synthesis and plan the block at about 50,000 cells. The size is chosen as the
accepted one nearest that count. Synthesis gives 44,194 cells at 6 entries, and the sign-off
size check counts 45,915 at 7, so the size is 7. The seventh entry is a full
ordering-buffer entry and not padding. Under steady load throughput hardly depends on
the size (controller trial above), but under back-pressure the extra entry is depth for
beats that wait for a bank, for a credit or behind a two-slice root. At idle its
cost is the clock pin of its gate, whose enable is then low, so its flops do not
toggle.

.. list-table:: Throughput and latency, testbench runs of ``make sim`` on the RTL of commit ``143f801``
   :header-rows: 1
   :widths: 30 20 25 25

   * - Figure
     - Run
     - Measured
     - Limit
   * - ``tile_cycles``
     - ``workload``
     - 148.4
     - 171
   * - ``tile_cycles``
     - ``paced``, random slice order
     - 170.4
     - 171
   * - ``tile_cycles``
     - ``paced``, waves
     - 170.9
     - 171
   * - ``latency_cycles``
     - ``latency``
     - 13
     - 14

The paced run is an offered load. The source makes a beat available in three of
every four cycles and queues it until it is taken, so the source can catch up after
a stall. The figure therefore cannot stay below the offered rate of 128 / 0.75 =
170.67 cycles per tile, and it shows that the block keeps up rather than a margin.
The workload run offers a beat in every cycle and shows the capacity, about 0.87
beats per cycle. The paced run sends half of its tiles in random slice order and half
in four waves, each in random order: slice 0 of the even beats with slice 2 of the odd
beats, then slices 1 and 3 of the same beats, then the same two waves for the other
halves. It prints the larger of its two figures.

The arrival-order bench (``psb_orders_tb``, an extra bench of each sign-off file, and
``make orders-bench``) sends 32 tiles in one order each, with the epilogue always ready,
and fails a run above 171 cycles per tile or with a source queue that does not empty.
Its first four orders would crowd one bank under a bank fixed by the address, or crowd
the adder. The next three send the two first partials of each entry back to back, which
would put the first pairs of a tile into one bank if fixed-bank writes always set the
write preference. The last sends four partition streams in beat order, skewed, which
would put the two pair adds of a round into one bank in half of the rounds if the LFSR
chose the bank in every order. The two bank-aware orders (``make orders-bank-aware``) read the bank
of each pair from the scoreboard and are measurements, outside the limit.

.. list-table:: Arrival-order bench, cycles per tile (``make orders-bench``, ``make orders-streams`` and ``make orders-bank-aware`` on the RTL of commit ``143f801``)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Order
     - A beat in every cycle
     - Three beats in four cycles
     - Limit
   * - Every partial of pair *p* of beat *j* with *p* XOR *j*\ [0] = 0 first
       (``bank0_first``)
     - 149.1
     - 170.8
     - 171
   * - Four partition streams, slices 0 and 1 with their even beats first and slices 2
       and 3 with their odd beats first (``partitions``)
     - 151.0
     - 170.9
     - 171
   * - Slices 0 to 2 of every beat, then the 32 last partials (``last_run``)
     - 158.9
     - 170.6
     - 171
   * - Every slice 0, then every slice 1, 2 and 3 (``slices``)
     - 159.7
     - 170.7
     - 171
   * - Slices 0 and 2 of each beat back to back, the beats in random order, then every
       slice 1, then every slice 3 (``pair_lock``)
     - 161.3
     - 170.8
     - 171
   * - Slices 0 and 2 of beats 0 to 31 in turn, then slice 1 of the even beats, slice 1
       of the odd beats and every slice 3 (``parity``)
     - 162.0
     - 170.7
     - 171
   * - Slices 0 and 2 of beats 0 to 31 in turn, then slice 1 of the even beats with
       slice 3 of the odd beats, then slice 1 of the odd beats with slice 3 of the even
       beats (``crossed``)
     - 161.5
     - 170.6
     - 171
   * - Four partition streams in beat order, slices 0 and 2 together, slice 3 one beat
       and slice 1 two beats behind (``skew``, lags 0201, service 0213)
     - 168.5
     - 170.7
     - 171
   * - Slices 0 and 2 of each beat back to back, then the second partials of the pairs
       in bank 0, then those in bank 1 (``bank_aware``, seeds 1 to 4)
     - 183.0 to 183.5
     - 182.7 to 183.3
     - None
   * - As ``bank_aware`` with the 64 first partials in random order
       (``bank_aware_random``, seeds 1 to 4)
     - 182.7 to 183.3
     - 182.7 to 182.8
     - None

The mixed-order bench (``psb_orders_mix_tb``, ``make orders-mix``, a step of
``make signoff``) holds the rule for the write preference to orders that change within
one busy stretch: the skewed streams after a tile of ``pair_lock`` or ``parity``, after
eight tiles of ``partitions`` or between stretches of ``pair_lock``, also in bursts;
second partials in alternating groups of slice-1 and slice-3 beats, with 7 and with 4
ordering-buffer entries; and ``pair_lock`` and ``parity`` in bursts that let the block go
quiet. On the RTL of commit ``143f801`` its twelve runs give 161.9 to 171.0 cycles per
tile, where the two earlier rules of this release gave up to 175.1 and 177.0 (design
review, section Release 2.3: write preference).

Verification
============

The reference model in ``model/`` computes each root from its partials in the fixed
order, with the arithmetic above, and generates the vectors in ``tests/cases/``. The
self-checking testbench is written from this specification by someone other than the
RTL author, and its document *Testbench* gives each run in detail. It compares each
root and error report against its own reference state, matches roots by tag, and
fails on a root that is missing, repeated or wrong. Its twelve runs take less than
40 s together and pass on the RTL in the simulator and in Verilator, with the same
figures.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Traffic
     - Checks
   * - ``workload``
     - Four-slice tiles from four partitions in random order, a beat offered every
       cycle, egress always ready, bus quiet
     - Prints ``FIGURE tile_cycles``, at most 171. Activity for full-load power.
   * - ``paced``
     - As ``workload``, as an offered load of three beats in four cycles
     - Prints ``FIGURE tile_cycles``, at most 171
   * - ``idle``
     - Reset, then no traffic, bus quiet
     - Activity for idle power. Adder operand toggle count, which must be zero. No
       macro enabled.
   * - ``quarter``
     - Four-slice tiles at 0.1875 beats per cycle, bus quiet
     - Activity for quarter-load power. Adder operand toggle count. Macro pins
       against the traffic.
   * - ``latency``
     - One entry at a time, egress always ready
     - Prints ``FIGURE latency_cycles``, the largest uncontended latency, at most 14
   * - ``two_slice``
     - Two-slice slots alone and mixed with four-slice slots, and a configuration
       applied while the slot's last six roots wait in egress (F3)
     - Roots against the reference, old tile numbers on the waiting roots
   * - ``errors``
     - Configuration for busy and draining slots, slices out of range, duplicates
       (present, waiting in the ordering buffer, done), and a slot that looks idle in
       mid-tile
     - Error codes and timing. The port does not stall, and the rest of the tile keeps
       its tile number.
   * - ``stall``
     - ``epi_out_ready`` low for long stretches, mixed two- and four-slice slots.
       Then a slow but live epilogue, ready one cycle in 20, with the root-ready
       search always holding a candidate while two-slice roots wait in the ordering
       buffer, and the same with the roles of the slots swapped.
     - No root lost or repeated, no deadlock. Each waiting root leaves within the
       number of transfers that the document *Testbench* gives.
   * - ``reset``
     - Reset in mid-traffic, for one cycle and for several, then an access on each
       port in the first cycle allowed after reset
     - Reset behaviour at every port. The broadcast beat leaves two cycles later. No
       root from before the reset appears.
   * - ``bcast``
     - Random bus traffic beside data traffic
     - Output equals input two cycles later
   * - ``directed``
     - A first partial blocked by a write-back with its sibling one or two cycles
       later, a partner sum leaving the adder at each age against the last partial,
       the counterexamples F1, F2 and F3 of the model check, and a phase in which
       every root comes from the root-ready search, a last partial chained from the
       second buffered beat, and chained and two-slice roots of opposite infinities in
       either pass. A last partial that waits in the ordering buffer for a credit
       while six roots hold every credit, a beat that arrives 1 to 14 cycles behind a
       chained root, pair meetings at spacings up to 14, and a configuration or a
       repeated beat in every cycle of a slot's drain
     - Roots and error codes against the reference. In the search phase, the order
       of roots on egress against the rotating priority. The cycle of the waiting
       root after the credit returns, the chained root's 13 cycles, and the error code
       or the configuration's effect in each cycle of the drain.
   * - ``fp_edge``
     - Zeros, subnormals, infinities, NaNs with any payload, overflow, ties and
       cancellation in all lanes, and a NaN with a single payload bit against an
       infinity of either sign in every lane and both operand places
     - Bit-exact roots against the model

``FIGURE tile_cycles`` is printed only by ``workload`` and ``paced``, and
``FIGURE latency_cycles`` only by ``latency``. Every run checks the macro pins
against the traffic: a bank's four macros are enabled together and are always the same
four, macro *k* holds lanes 2\ *k* and 2\ *k* + 1, each word written at address
{slot, beat} is a partial or pair sum of either pair of that entry, in either bank, each
partial and pair sum is written at most once per tile, and each word is read once
before it is written again, with none left unread. The sign-off bench check runs the default ``OB_ENTRIES`` of 7. ``make sim-ob``
makes every run at 4, 5 and 6 entries in the four-state simulator (run record
ob-sizes-2). All pass except ``directed``: its chain-from-buffer cases expect a reserved
entry that the reservation rule does not give below 7 entries (from the buffer head at 4
entries, from the second-oldest buffered beat at 4, 5 and 6), so that those roots leave
through the root-ready search after 19 cycles instead of 14. The power figures are measured at TT with the
activity of ``workload``, ``idle`` and ``quarter``. Idle standard-cell power must
stay within 15% of full load and quarter-load power within 40%.

Two more benches of the same top run beside it. ``psb_scan_tb``, an extra bench of each
sign-off file, shifts with beats and roots in flight, resets, and checks a full tile
after the reset. Scan shift loads every gated register, so each module that holds
assertions keeps a flag that ``scan_en`` sets and the internal reset clears, and its
assertions are disabled while ``scan_en`` or the flag is high. ``psb_orders_tb``, also
an extra bench of each sign-off file, sends the arrival orders of section Throughput and
latency (five of its eight runs there, all eight in ``make orders-bench``).

Model check
-----------

The arrival protocol (scoreboard, banks, ordering buffer, adder write-back and egress
credits) was model-checked in Murphi before the controller RTL was written, and
``make model`` runs the check again outside CI. The message model
(``psb_messages.m``) takes every event as a message in any order, and a message that a
state does not expect is an error. The pipeline model (``psb_pipeline.m``) follows the
decision pipeline cycle by cycle, with its tables and only the stalls and bypasses
given here. Both check ownership, data, order and deadlock. Their sizes are 2 or 3
slots of one beat, 3 ordering-buffer entries and 2 credits, and the document *Arrival
protocol models* gives them in full.

.. list-table:: Model check with the rules of this specification
   :header-rows: 1
   :widths: 40 20 15 25

   * - Run
     - States
     - Time (s)
     - Result
   * - Message model
     - 14,199,068
     - 106
     - No error
   * - Pipeline model
     - 8,626,203
     - 186
     - No error
   * - Pipeline model, search without the G mask
     - 6,028,505
     - 137
     - Stale root-ready candidate (F1)

.. list-table:: Findings of the model check
   :header-rows: 1
   :widths: 8 52 40

   * - Id
     - Finding
     - Outcome
   * - F1
     - A root-ready entry was issued twice, because the search in the cycle after R
       still saw the entry as root-ready.
     - Fault, fixed in the search (section Root-ready search). Bench ``directed``.
   * - F2
     - A configuration packet right behind the first beat of a tile was applied,
       because its idle check read only the registered scoreboard.
     - Rule stated in section The decision, which the RTL already followed. Bench
       ``directed``.
   * - F3
     - A slot goes idle while its last roots wait in egress, and a repeat of a
       finished beat after the drain starts the next tile.
     - Rules stated in section Slots, configuration and tags. Bench ``two_slice`` and
       ``directed``.

The table gives the runs with the bank chosen per entry, at eight threads. The pipeline
model follows the RTL's bank rule with the write-back bank in each record, but holds no
write preference. Every cycle in which a first partial with a free bank is a candidate
is explored with each bank preferred, so the model covers any rule for the preference.
The message model counts no bank slots, so a first partial with a free bank takes bank 0
there. The models fixed the rules on the G bypass, the search mask, the chained write-back
slot, the release of a decided H or H2 and of a chain entry, the drain and the
egress timing, which are given in the sections above. The chained write-back slot was
also checked freed, and both choices pass. The models leave out the floating-point
arithmetic, reset, the error port timing, the broadcast bus and the search over 256
entries. At their sizes H2 never passes H, since a beat behind a two-slice root that
waits for a credit always finds a free bank and is decided from the skid, and a beat is
never decided as the first partial of a pair while its sibling waits in the ordering
buffer. Both cases are covered by the bench's ``directed`` run. On four threads of a busy
machine the pipeline model runs past the five minutes that a model may take, so it is run
on eight. A run with a fourth slot did not finish within 10 minutes.


Decisions where the plan was open
=================================

The first plan left the cycle-level behaviour open in several places. The choices
below are the ones this specification makes, with the reason where it differs from
the plan.

* The ordering buffer holds beats that have been classified but not decided. The plan
  took a sibling out of the ordering buffer and cancelled its pending write. Because
  a waiting beat has not changed its pair state, its sibling simply becomes the first
  partial, so the stale read found in review (D1) cannot occur.
* A partner sum is read from its bank late, in slot *d* + 6, instead of being read
  early and held in the ordering buffer. Entries are reserved only for pair sums that
  may chain, and only while two entries are FREE.
* The bank of a pair is chosen per entry at decision time, as section Bank mapping
  gives, instead of by the beat's address. With the mapping fixed by the address, an
  arrival order that completes the pairs of one bank first loads that bank alone, and
  the tile takes longer than 171 cycles.
* Bank priority is replaced by slots claimed at decision time. A write-back slot is
  claimed when its pair add is decided, so no later decision can take it. Reads
  cannot pass writes for the reason given in section The decision, not because of
  any order of issue.
* Candidates are decided in the order R, H, H2, S, so root adds go ahead of new
  partial writes as the plan required. H2 and six credits with a five-entry egress
  FIFO, instead of four, give the throughput margin. R gives way on alternate
  credits to a waiting two-slice root, a share that the plan left open.
* The operands of the chained root add are registered, at the cost of one cycle of
  latency.
* Each entry has a done bit, and a slot with any done bit is busy. Without it a slot
  whose first beat had finished looked idle in mid-tile, a configuration packet would
  be applied to it, and a repeated beat would be accepted into the next tile.
* A slot drains after its last root issues, so all bank reads and
  ordering-buffer transfers of the old tile complete before a beat of the next tile
  is decided. The last of these is a partner read in slot *d* + 6 of the last root's
  decision, and the first write of the next tile cannot come before slot *d* + 13. The
  cycles of the drain are given in the interface reference.
* Data beats are checked for slice range before duplication. A configuration packet
  ignores the tag's slice and beat fields.
* R issues at most every second cycle, which is well above the rate of deferred roots.
* The egress valids and ``err_valid`` are also cleared by the registered reset, for
  the one-cycle reset.
* An empty egress buffer passes a root straight to the port register.
* Roots leave in the order in which they finish, which is not specified.
