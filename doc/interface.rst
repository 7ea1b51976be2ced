==============================
Pinyon-PSB interface reference
==============================

Pinyon-PSB takes FP32 partial tiles from the crossbar, adds the partials of each beat
in a fixed order and returns the root sums to the epilogue. A neighbouring unit's
broadcast bus passes through it. All ports are synchronous to ``clk``, which is
sampled on its rising edge, and ``rst_n`` is the one reset.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 7 49

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - north, centre
     -
     - Clock, 869 ps (1.15 GHz; 943 ps in release 1.x)
   * - ``rst_n``
     - in
     - 1
     - north
     - ``clk``
     - Synchronous reset, active low
   * - ``xbar_in_valid``
     - in
     - 1
     - north
     - ``clk``
     - Ingress packet valid
   * - ``xbar_in_ready``
     - out
     - 1
     - north
     - ``clk``
     - Ingress ready, registered
   * - ``xbar_in_tag``
     - in
     - 11
     - north
     - ``clk``
     - Packet tag
   * - ``xbar_in_data``
     - in
     - 256
     - north
     - ``clk``
     - Eight FP32 values, lane *k* in bits 32\ *k* + 31 to 32\ *k*
   * - ``epi_out_valid``
     - out
     - 1
     - south
     - ``clk``
     - Root valid, registered
   * - ``epi_out_ready``
     - in
     - 1
     - south
     - ``clk``
     - Epilogue ready
   * - ``epi_out_tag``
     - out
     - 13
     - south
     - ``clk``
     - Root tag
   * - ``epi_out_data``
     - out
     - 256
     - south
     - ``clk``
     - Eight FP32 root sums, lanes as on ingress
   * - ``err_valid``
     - out
     - 1
     - north
     - ``clk``
     - Error report, high for one cycle per dropped packet
   * - ``err_code``
     - out
     - 3
     - north
     - ``clk``
     - Cause of the error, meaningful only while ``err_valid`` is high
   * - ``bcast_in_valid``
     - in
     - 1
     - west
     - ``clk``
     - Broadcast bus valid from the staging buffer
   * - ``bcast_in_data``
     - in
     - 512
     - west
     - ``clk``
     - Broadcast bus data, bits 255:0 in the north strip, 511:256 in the south strip
   * - ``bcast_out_valid``
     - out
     - 1
     - east
     - ``clk``
     - Broadcast bus valid to the MMA array
   * - ``bcast_out_data``
     - out
     - 512
     - east
     - ``clk``
     - Broadcast bus data, halves as on input
   * - ``scan_en``
     - in
     - 1
     - north
     - ``clk``
     - Scan shift enable and test enable of all clock gates, 0 in function mode
   * - ``scan_in``
     - in
     - 16
     - north
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - ``clk``
     - Scan chain outputs, 0 while ``scan_en`` is low


Packets and tags
================

A packet on ingress is a configuration packet or a data beat, as set by the ``cfg``
bit of its tag.

.. list-table:: Ingress tag ``xbar_in_tag``
   :header-rows: 1
   :widths: 12 15 73

   * - Bits
     - Field
     - Meaning
   * - 10
     - ``cfg``
     - 1 for a configuration packet, 0 for a data beat
   * - 9:7
     - ``slot``
     - Tile slot, 0 to 7
   * - 6:5
     - ``slice``
     - Slice of a data beat, 0 to 3, ignored in a configuration packet
   * - 4:0
     - ``beat``
     - Beat of a data beat, 0 to 31, ignored in a configuration packet

.. list-table:: Configuration packet data ``xbar_in_data``
   :header-rows: 1
   :widths: 12 15 73

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``four_slices``
     - 0 for two slices, 1 for four slices
   * - 15:8
     - ``tile``
     - Tile number carried by the slot's roots
   * - Others
     -
     - Ignored

.. list-table:: Egress tag ``epi_out_tag``
   :header-rows: 1
   :widths: 12 15 73

   * - Bits
     - Field
     - Meaning
   * - 12:5
     - ``tile``
     - Tile number of the slot when the root issued
   * - 4:0
     - ``beat``
     - Beat of the root

The root of beat *j* of a slot is (s0 + s1) + (s2 + s3) with four slices and
s0 + s1 with two, lane by lane, where s\ *k* is the partial of slice *k*. Each
addition is IEEE 754 binary32 with round to nearest even and subnormals kept. Every
NaN result is 0xFFC00000 (sign bit set), exact cancellation gives +0, and (-0) + (-0) gives -0. The
result does not depend on the arrival order.


Slot registers and states
=========================

Each of the eight slots has a configuration register, visible through the roots'
tags and the error reports.

.. list-table:: Configuration register, one per slot
   :header-rows: 1
   :widths: 18 10 22 50

   * - Field
     - Bits
     - Reset value
     - Written by
   * - ``four_slices``
     - 1
     - 1
     - A configuration packet for the slot while it is idle
   * - ``tile``
     - 8
     - Slot number
     - A configuration packet for the slot while it is idle

The block does not compare tile numbers between slots, so two slots with one tile number
give roots with equal tags.

A slot's state follows from the beats it has accepted and the roots it has issued.

.. list-table:: Slot states
   :header-rows: 1
   :widths: 14 36 25 25

   * - State
     - Condition
     - Configuration packet
     - Data beat
   * - Idle
     - No partial present, no root issued since the slot was last idle, not draining
     - Applied
     - Accepted if its slice is in range, and starts a tile
   * - Active
     - Any partial present or any root issued, and fewer than 32 roots issued
     - Dropped, code 1
     - Checked for slice range and duplication
   * - Draining
     - All 32 roots issued, until the drain ends
     - Dropped, code 1
     - Dropped, code 2 or 3

If the last root of a tile issues in cycle *d*, its done bit is written at the end of
*d* + 1 and the drain runs in cycles *d* + 3 to *d* + 10. A configuration packet
classified in cycle *d* + 11 or later is applied, and one classified earlier is
dropped with code 1. The drain does not wait for egress, so the slot can be idle
while some of its roots still wait there. A sender that sees all roots of a tile
leave knows that the slot is idle for a packet transferred at the second edge after
the one at which the last root is transferred, or later. An idle slot that receives
no configuration packet keeps its configuration, and its next tile's roots carry the
same tile number.


Error reports
=============

Packets are classified in the order in which they were transferred, at most one per
cycle. A packet is classified in the cycle in which it leaves the ingress skid, which
for a packet transferred into an empty skid is the cycle after its transfer. A dropped
packet raises ``err_valid`` for one cycle, in the cycle after its classification, with
its cause on ``err_code``. A data beat is checked in the order of the table, and the
first failing check gives the code.

.. list-table:: Error codes
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Cause
     - Condition
   * - 1
     - Busy slot
     - Configuration packet for a slot that is not idle
   * - 2
     - Slice out of range
     - Data beat with slice 2 or 3 for a two-slice slot
   * - 3
     - Duplicate
     - Data beat whose slice of that slot and beat is already present, or whose
       slot and beat has issued its root since the slot was last idle

A dropped packet leaves no other trace. Errors do not stall the port.


Handshake rules
===============

Ingress
   A packet is transferred at a rising edge at which ``xbar_in_valid``,
   ``xbar_in_ready`` and ``rst_n`` are all high. Tag and data are sampled only at a
   transfer, and the sender may change or withdraw a packet that has not been
   transferred. ``xbar_in_ready`` comes from a register and does not depend on
   ``xbar_in_valid``. It is high in a cycle when the ingress skid pair holds at most
   one packet at the start of that cycle. Outside reset, ready falls only when the skid
   fills, which happens when accepted beats can be neither decided nor placed in the
   ordering buffer, and not because of an error.

Egress
   A root is transferred at a rising edge at which ``epi_out_valid``,
   ``epi_out_ready`` and ``rst_n`` are all high. ``epi_out_valid``, ``epi_out_tag``
   and ``epi_out_data`` come from the port register, do not depend on
   ``epi_out_ready``, and hold their values from the cycle in which ``epi_out_valid``
   rises until the transfer. ``epi_out_ready`` may change in any cycle. Each root is
   transferred once.

Error report
   ``err_valid`` and ``err_code`` have no handshake. The receiver must take a report
   in the cycle in which ``err_valid`` is high.

Broadcast bus
   ``bcast_out_valid`` and ``bcast_out_data`` in cycle *t* + 2 equal
   ``bcast_in_valid`` and ``bcast_in_data`` in cycle *t* for each valid beat. The
   bus has no ready. While ``bcast_out_valid`` is low, ``bcast_out_data`` holds the
   last beat that reached stage 2. That is the last valid beat, or a beat that was in
   stage 1 at an edge with ``rst_n`` low, because the stage-2 data flops are gated
   only by the bus valid. Bus traffic and crossbar traffic do not affect each other.

Sender
   Each slice of each beat of a tile must be sent once. A slot does not become idle
   before all 32 beats of each slice of its tile have been accepted, and a tile left
   incomplete holds its slot until reset.


Reset
=====

In the table, E0 is the first rising edge at which ``rst_n`` is sampled high after
one or more edges at which it was low, and E1, E2 and so on are the edges after it. A
column gives the value in the cycle that follows the named edge. A reset of a single
edge has the same effect at the ports as a longer one.

.. list-table:: Ports around a reset
   :header-rows: 1
   :widths: 20 17 13 18 32

   * - Port
     - After an edge with ``rst_n`` low
     - After E0
     - After E1
     - Later
   * - ``xbar_in_ready``
     - 0
     - 0
     - 1
     - As in the handshake rules. The first transfer can be at E2.
   * - ``epi_out_valid``
     - 0
     - 0
     - 0
     - 0 until a root of a beat transferred at E2 or later arrives
   * - ``err_valid``
     - 0
     - 0
     - 0
     - The first report can be in the cycle after E4.
   * - ``bcast_out_valid``
     - 0
     - 0
     - ``bcast_in_valid`` sampled at E0
     - ``bcast_in_valid`` sampled two edges earlier
   * - ``bcast_out_data``, ``epi_out_data``, ``epi_out_tag``
     - Not reset
     - Not reset
     - Not reset
     - As in the handshake rules
   * - ``err_code``
     - Not specified
     - Not specified
     - Not specified
     - As in the error reports

A transfer on ingress or egress at an edge at which ``rst_n`` is low does not count,
and the crossbar, the epilogue and the staging buffer share the reset, so neither
side acts on it. A packet offered in the cycle that ends with E0 or E1 is not taken,
because ``xbar_in_ready`` is low. A broadcast beat is delivered only if ``rst_n`` is
high at the edge that samples it and at the edge after it. A beat sampled at E0 leaves
in the cycle after E1.

A reset discards all accepted partials, all roots that have not been transferred and
all pending error reports. After E0 the configuration registers, the slot states
and the egress credits hold their reset values until the first packet is classified.


Meetings on one address or resource
===================================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Meeting
     - Outcome
   * - Configuration packet after an accepted data beat of the same slot
     - Dropped with code 1, since the slot is active. This holds also for a packet
       classified in the cycle after the slot's first beat, whose decision is still
       being written.
   * - Configuration packet for an idle slot, then a data beat for the slot in the
       next cycle
     - The configuration is applied at the end of its classification cycle, and the
       beat is checked against the new slice count.
   * - Two configuration packets for one idle slot
     - Both are applied, and the later one holds.
   * - Configuration packet for a draining slot
     - Dropped with code 1. The configuration is unchanged.
   * - Configuration packet for an idle slot whose roots are still waiting on egress
     - Applied. Roots already issued keep the tile number they issued with.
   * - Data beat for a draining slot, or for a slot and beat whose root has issued
     - Dropped with code 3, or code 2 if its slice is out of range.
   * - Repeat of a finished beat after the slot's drain has ended
     - Accepted as the first beat of the slot's next tile. The slot is busy until
       that tile is complete.
   * - Two data beats for one slice of one slot and beat
     - The later one is dropped with code 3, wherever the earlier one is in the block.
   * - Two slices of one pair ready for a decision in one cycle, one waiting in the
       ordering buffer and one behind it or at the skid head
     - The older waiting beat is decided first if it can be, and the other is
       decided against it. The order inside the pair does not change the root.
   * - First partial of a pair waiting in the ordering buffer when its sibling is
       decided
     - The waiting beat has not been decided, so the sibling becomes the first
       partial and is written to the bank. The waiting beat later reads it. The root
       is unchanged.
   * - Two events on one scoreboard entry in one cycle
     - Both take effect. A decision on one pair and a pair-sum update of the other
       touch different fields. A beat classified in the cycle in which an earlier
       decision on the same entry is written sees that decision by bypass, so a beat
       arriving after the root has issued is a duplicate. A decision that chains to
       the other pair's sum replaces that pair's update, and the entry is cleared.
   * - Bank read and write to the same address
     - They cannot share a cycle, because a bank makes one access per cycle and all
       slots are claimed at decision time. A read returns the value written by the
       latest earlier decision for that address. Accesses are not issued in decision
       order, and the reason no read passes a write is given in the specification,
       section The decision.
   * - A pair sum leaving the adder while the other pair's last partial is at the
       decision
     - The last partial chains to the leaving sum (read from the bank, or from the
       ordering buffer if an entry was reserved), or its pair sum is written back and
       the root issues later from the root-ready search. Each path gives one root with
       the same value. Only the latency differs.
   * - Two operations claiming one bank cycle or one adder cycle
     - The earlier claim holds. The later candidate waits, and nothing is lost.
   * - Egress stalled against root issue
     - At most six roots are between issue and transfer. Without a free credit no
       root issues, two-slice beats that would issue a root wait, and four-slice
       pair adds continue. No root is lost, and ingress is held back only when the
       skid fills, which can happen while the roots deferred by a long stall drain.
       While a two-slice beat that would issue a root waits in the ordering buffer,
       a root found by the root-ready search takes at most every other credit, so
       an epilogue that is slow but still takes roots cannot hold the two-slice root
       back without limit.
   * - Credit taken and returned in one cycle
     - Both take effect.
   * - Order of roots on egress
     - Free. Every root is transferred once and is identified by its tag. All roots
       of a slot's tile leave before any root of the slot's next tile.
