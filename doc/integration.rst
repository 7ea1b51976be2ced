=============================
Pinyon-PSB integration notes
=============================

Pinyon-PSB is delivered as a hard block and placed once in each tensor core, 96
times per chip. The crossbar lies to the north, the epilogue to the south, the staging
buffer of the operand-broadcast bus to the west and the MMA array to the east. The
bus neighbours abut the block. Idle power counts 96 times, which is why the clock
gating inside the block is fine grained.


Clock
=====

``clk`` enters at the centre of the north edge and is the only clock. The block is
timed at 1.06 GHz (943 ps) at SS, 0.63 V and 100 C, with hold met at FF, using a
setup uncertainty of 28 ps and a hold uncertainty of 8 ps. The clock tree and all
clock gates are inside the block, and its insertion delay is given in the Liberty
models and, for the first routed run, in the specification, section Clock tree. The
port budgets below are counted from the mean clock arrival at the block's registers,
so the chip clock tree must balance the block's pin against the neighbours' registers
using that insertion delay. The clock must run during reset, because the
reset is synchronous.


Reset
=====

``rst_n`` is active low and synchronous to ``clk``. It must come from the same
synchronized reset as the crossbar, the epilogue and the staging buffer, and reach all
of them at the same edge, because a transfer at an edge where ``rst_n`` is low counts
on neither side. The block contains no reset synchronizer. A reset of one edge is
enough. After release the first ingress transfer can be at the third edge and a
broadcast beat is taken at the first, as given in the interface reference.


Port timing
===========

Each data port is registered next to its pin. The budgets are given as input and
output delays in the functional mode. What is left inside the block is the period
less the budget and the setup uncertainty.

.. list-table:: Functional port budgets
   :header-rows: 1
   :widths: 24 16 18 18 24

   * - Ports
     - Edge
     - Input delay (ps)
     - Output delay (ps)
     - Left inside the block (ps)
   * - ``xbar_*``
     - North
     - 470
     - 470
     - 445
   * - ``epi_*``
     - South
     - 380
     - 380
     - 535
   * - ``bcast_*``
     - West in, east out
     - 340
     - 340
     - 575
   * - ``rst_n``, ``err_*``, ``scan_*``
     - North, south
     - 470
     - 470
     - 445

On most port paths the block side holds only a wire and one flop. The inputs below
feed more, and their paths inside the block must fit the same budgets.

.. list-table:: Inputs with more than a wire and one flop behind them
   :header-rows: 1
   :widths: 20 60 20

   * - Input
     - Logic inside the block
     - Left inside (ps)
   * - ``xbar_in_valid``
     - Skid valid bits, write pointer and next ``xbar_in_ready``, and through one AND
       gate with ``xbar_in_ready`` and the write pointer the enables of the ten skid
       clock gates
     - 445, less the lead of a gate's clock for the enables
   * - ``epi_out_ready``
     - Load or hold select of the 269 flops of the port register, egress valid, FIFO
       read pointer and credit return
     - 535
   * - ``bcast_in_valid``
     - Both stage-1 valid flops, and the enables of the eight stage-1 data gates
     - 575, less the lead of a gate's clock for the enables

A clock gate is clocked up to about 200 ps ahead of the register mean (specification,
section Clock tree), so the gate enables are the tightest of these paths. The
crossbar budget is the largest because the crossbar sits across the core. The bus
budgets assume abutment. The minimum input and output delay is 0 ps for hold. In
scan shift (100 MHz) all ports have 3 ns in each direction. Ports are characterised
with a ``BUFx4_ASAP7_75t_R`` driver and a load of 4 fF.


Broadcast bus
=============

The 512-bit bus and its valid pass from the west edge to the east edge through two
register stages inside the block. ``bcast_out_*`` equals ``bcast_in_*`` exactly two
cycles later, because the MMA array's schedule counts on that latency. Bits 255:0
enter and leave in the north part of the west and east edges and bits 511:256 in the
south part. The stage-1 flops sit at the west edge and the stage-2 flops at the east
edge.

The data flops are gated only by the bus valid. ``bcast_out_data`` can change while
``bcast_out_valid`` is low, when a reset drops a beat in stage 1, so the MMA array
must qualify the data with the valid. A beat sampled at an edge where ``rst_n`` is
low, or still inside the block at such an edge, is dropped.


Power
=====

The block has a power grid of M1 and M2 rails, M5, M6 and M7 straps and a mesh on M8
and M9. The chip grid connects to its VDD and VSS straps on M9, 1.6 um wide at a
pitch of 21.6 um, which are pin shapes in the LEF abstract. The requirements allow
signals on M1 to M7. The block routes its signals on M2 to M7, because M1 holds the
cell rails, and M8 and M9 carry power only, so no chip signal can be routed over it.

Static IR drop inside the block is held to 3% of the supply on each rail, measured
from its M9 straps, with 3 mW assumed for each of the eight macros. The drop of the
chip grid up to those straps adds to it and must be budgeted at the chip level.

The power figures are delivered for idle, quarter load and full load at TT, with the
bus quiet.


Scan
====

Every flop is a scan flop, on 16 chains with inputs ``scan_in`` on the north edge and
outputs ``scan_out`` on the south edge. The flops output QN, so the data is inverted
at each flop along a chain. Each ``scan_out`` bit is gated by ``scan_en`` and is 0 in
function mode. ``scan_en`` is 1 in shift and must be held at 0 in function
mode. It is also the test enable of all clock gates, so while it is high the gated
registers load on each edge and their contents are lost. Shift runs at 100 MHz. The
chain order is fixed at placement and can be traced in the netlist.


Hand-off views
==============

The Makefile builds all views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - Full layout with the macros merged
   * - LEF
     - Abstract with outline, pins, power straps and blockages up to M9
   * - Liberty, SS and FF
     - Timing models of the block at the two sign-off corners
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for ``func`` and for ``shift``


What integration must not do
============================

* Gate or retime the bus flops, or add a stage to the bus. Its latency must stay two
  cycles, and its flops may be gated only by its own valid.
* Drive ``scan_en`` high in function mode.
* Give the block a reset that differs by a cycle from that of the crossbar, the
  epilogue or the staging buffer.
* Place logic between the neighbours and the pins beyond the budgets above.
* Route signals over the block, or place cells within its outline.
* Use ``bcast_out_data`` without ``bcast_out_valid``, or rely on the order of roots on
  egress. Roots are identified by their tags.
