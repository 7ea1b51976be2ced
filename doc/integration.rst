=============================
Pinyon-PSB integration notes
=============================

Pinyon-PSB is delivered as one flat hard block, ``psb``, and is placed once in each
tensor core, 96 times per chip. It comes in three configurations of the same top module:
``psb``, the smaller ``psb_compact`` from release 2.1 (section Compact derivative) and
``psb_ram128`` with wider macros from release 2.2 (section Wide-memory derivative). The
rest of these notes describes ``psb``. The die is 192.24 x 129.60 um and holds about 61,400
placed cells and eight ``fakeram_256x64`` macros. The crossbar lies to the north, the
epilogue to the south, the staging buffer of the operand-broadcast bus to the west
and the MMA array to the east. The bus neighbours abut the block. Idle power counts
96 times, which is why the clock gating inside the block is fine grained.

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry its power grid.
The LEF abstract blocks every layer from M1 to M9 over the whole die, so no chip
signal may be routed over the block and no cell may be placed inside its outline.
Coordinates in these notes are in micrometres from the die's south-west corner.
The figures in these notes are those of release 2.3, run route-18p, at 869 ps, unless a
section names another run. Those of section Wide-memory derivative are run route-18's, at
release 2.3. Where a section quotes a result of the sign-off command from the layouts
before, runs route-17p and route-17, the run is named. ``psb_compact`` is not laid out at release 2.3, so the
figures of section Compact derivative are still run route-13's, made on release 2.1's RTL.
Release 2.3 has the ports, pins, outline and supply mesh of releases 1.2 to 2.2 (section
Changes in release 2.3). It is not signed off.

In the present layout of ``psb`` the tree builder copies clock gates near their registers,
so the 75 gates of the RTL stand as 258 (section Clock). Its idle power of 0.709 mW is above
the bound of 0.58 mW, because the ungated trunk of the tree reaches the copies of the port
gates (section Power). ``psb_ram128`` misses its clock insertion bound, with a mean register
arrival of 385.5 ps at SS and 200.7 ps at FF against release 2.0's 372.5 and 198.7 ps
(section Wide-memory derivative).


Pins
====

Every pin sits on the die edge of its interface, north and south pins on M5 and west
and east pins on M4. The floorplan script spreads each group of pins evenly over its
span, and each pin is then set on a routing track (48 nm pitch on M4 and M5), so
the distance between neighbouring pins varies by a track or two about the mean. An M5
pin is 0.024 um wide along the edge and 0.084 um deep, and an M4 pin is 0.084 um deep
and 0.024 um high. The table gives the centre of the first and last pin of each group
along its edge, as read from the routed DEF. The bits of a bus follow in order from
bit 0, from west to east on the north and south edges and from south to north on the
west and east edges.

.. list-table:: Pins by interface (routed DEF, runs route-5, route-8, route-18p and route-18, which agree)
   :header-rows: 1
   :widths: 17 21 8 6 15 15 18

   * - Interface
     - Ports
     - Edge
     - Layer
     - First pin (um)
     - Last pin (um)
     - Pitch (um)
   * - Crossbar ingress
     - ``xbar_in_data[255:0]``
     - North
     - M5
     - *x* = 2.508 (bit 0)
     - *x* = 189.708 (bit 255)
     - 0.734 mean, 0.672 to 0.768
   * - Crossbar ingress control
     - ``xbar_in_valid``, ``xbar_in_ready``, ``xbar_in_tag[10:0]``
     - North
     - M5
     - *x* = 92.892 (valid)
     - *x* = 98.892 (tag bit 10)
     - 0.480 or 0.528
   * - Error report
     - ``err_valid``, ``err_code[2:0]``
     - North
     - M5
     - *x* = 99.372 (valid)
     - *x* = 100.860 (code bit 2)
     - 0.480 or 0.528
   * - Epilogue egress
     - ``epi_out_data[255:0]``
     - South
     - M5
     - *x* = 2.508 (bit 0)
     - *x* = 189.708 (bit 255)
     - 0.734 mean, 0.720 or 0.768
   * - Epilogue egress control
     - ``epi_out_valid``, ``epi_out_ready``, ``epi_out_tag[12:0]``
     - South
     - M5
     - *x* = 92.604 (valid)
     - *x* = 99.612 (tag bit 12)
     - 0.480 or 0.528
   * - Broadcast in, low half
     - ``bcast_in_valid``, ``bcast_in_data[255:0]``
     - West
     - M4
     - *y* = 87.420 (valid)
     - *y* = 127.356 (bit 255)
     - 0.156 mean, 0.144 or 0.192
   * - Broadcast in, high half
     - ``bcast_in_data[511:256]``
     - West
     - M4
     - *y* = 2.220 (bit 256)
     - *y* = 40.956 (bit 511)
     - 0.152 mean, 0.144 or 0.192
   * - Broadcast out
     - ``bcast_out_valid``, ``bcast_out_data[511:0]``
     - East
     - M4
     - As broadcast in
     - As broadcast in
     - As broadcast in
   * - Clock
     - ``clk``
     - North
     - M5
     - *x* = 91.356
     -
     -
   * - Reset
     - ``rst_n``
     - North
     - M5
     - *x* = 91.884
     -
     -
   * - Scan enable
     - ``scan_en``
     - North
     - M5
     - *x* = 92.364
     -
     -
   * - Scan in
     - ``scan_in[15:0]``
     - North
     - M5
     - *x* = 8.028 (chain 0)
     - *x* = 184.188 (chain 15)
     - 11.744 mean, 11.712 or 11.760
   * - Scan out
     - ``scan_out[15:0]``
     - South
     - M5
     - *x* = 8.028 (chain 0)
     - *x* = 184.188 (chain 15)
     - 11.744 mean, 11.712 or 11.760

The crossbar and epilogue data run west to east in lane order (lane *k* in bits
32\ *k* + 31 to 32\ *k*), so bit *k* of the egress lies within one track of bit
*k* of the ingress. The control pins of the north edge form one group about the
centre of the edge, in the order ``clk``, ``rst_n``, ``scan_en``, ``xbar_in_valid``,
``xbar_in_ready``, ``xbar_in_tag[0]`` to ``[10]``, ``err_valid``, ``err_code[0]`` to
``[2]``, and take the free tracks between the data pins there. The south edge does
the same with ``epi_out_valid``, ``epi_out_ready`` and ``epi_out_tag[0]`` to
``[12]``. Each ``scan_in`` bit lies directly above the ``scan_out`` bit of its chain.
The edges carry 292 pins (north), 287 (south) and 513 each (west and east).

Broadcast abutment
------------------

The broadcast bus leaves the block at the height at which it enters. For every bit,
and for the valid, the ``bcast_out`` pin on the east edge is at exactly the *y* of the
``bcast_in`` pin on the west edge, on the same layer (M4). A neighbour that abuts
either edge therefore uses one pin list, and two blocks placed side by side connect
bit for bit by abutment, or by a short straight M4 wire where a gap is left between
them. The low half and the valid lie beside the north strip and the high half beside
the south strip, as the specification gives in section Floorplan.

.. list-table:: Broadcast pin heights, west and east alike (routed DEF, runs route-5, route-8, route-18p and route-18)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - Lowest *y* (um)
     - Highest *y* (um)
     - Order
   * - ``bcast_*_valid``
     - 87.420
     - 87.420
     - Below bit 0
   * - ``bcast_*_data[255:0]``
     - 87.612 (bit 0)
     - 127.356 (bit 255)
     - Rising with the bit number
   * - ``bcast_*_data[511:256]``
     - 2.220 (bit 256)
     - 40.956 (bit 511)
     - Rising with the bit number

The *y* of every bit is in the LEF abstract. ``make check-abutment`` reads a routed
DEF (by default the final one) and fails unless each west pin and the east pin of the
same bit have the same height and layer and each half rises with the bit number. It
passed on the final DEFs of runs route-5, route-8, route-9, route-18p and route-18.


Clock
=====

``clk`` is the only clock and enters on the north edge (see Pins). The block is timed
at 1.15 GHz (869 ps) at SS, 0.63 V and 100 C, with hold met at FF, using a setup
uncertainty of 28 ps and a hold uncertainty of 8 ps. Release 1.x was timed at 1.06 GHz
(943 ps), and release 2.0 also serves that grade. The clock tree and every clock
gate are inside the block. The clock must run during reset, because the reset is
synchronous.

The port budgets below are counted from the mean clock arrival at the block's
registers. The chip clock tree must therefore balance the block's ``clk`` pin so that
its registers and those of the neighbours are clocked together, using the insertion
delay of the table below. Port skew is the largest distance of a port register's
clock from the mean arrival, and the block meets its budgets with it included.

.. list-table:: Clock insertion and skew (run route-18p, clock report of the routed tree)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Mean register clock arrival from the ``clk`` pin, SS
     - 338.9 ps
   * - Mean register clock arrival from the ``clk`` pin, FF
     - 180.4 ps
   * - Clock skew (spread over all registers), SS / FF
     - 59.0 / 46.8 ps
   * - Port skew (furthest port register from the mean), SS / FF
     - 25.2 / 17.2 ps
   * - SRAM clock lead on the register mean, SS
     - 43.7 to 54.2 ps
   * - Clock slew at TT, worst (sign-off clock check, run route-18p)
     - 49.3 ps

The figures are those of the flow's clock report on the routed block (``make clock-report``),
midway between early and late arrival. The clock slew is that of the sign-off clock check of
run route-18p, which puts the port registers within 28.2 ps of the register mean at SS. The furthest port registers of run route-18p are the
broadcast inputs, at SS and at FF. Release 2.0 had 372.5 and 198.7 ps (sign-off), release 1.3
413.1 and 220.3 ps, release 1.2 442.3 and 230.6 ps, and release 1.1 379.2 and 201.2 ps
(sections Changes in release 1.2, 1.3, 2.0 and 2.3).

The tree has 759 buffers. The tree builder copies clock gates near their registers, so the
routed block holds 258 clock gates for the 75 of the RTL, and the clock report counts them
all. A clock gate is clocked well ahead of the register mean, and its enable loses that
time against the flops that it clocks. The spread of gate and macro clocks is given
in the specification, section Clock tree.


Port timing
===========

Each data port is registered next to its pin. The budgets are the input and output delays of
the functional mode, counted from the mean register clock arrival. What is left inside the
block is the period less the budget and the setup uncertainty. The minimum input and output
delay is 0 ps for hold. In scan shift every port has 3,000 ps in each direction. Inputs are
characterised with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a load of 4 fF. In
release 2.3 the tightest port paths in the sign-off timing of run route-17p are the
broadcast data inputs at +10.9 ps, ``rst_n`` into the egress valid at +12.3 ps,
``bcast_in_valid`` into the stage-1 data gates at +13.1 ps, ``xbar_in_valid`` into the skid
clock gates at +15.5 ps and ``epi_out_ready`` at +22.3 ps of setup at SS, and the scan
inputs at +25.8 ps of hold at SS and +12.2 ps at FF. The worst setup and hold path of each
class of path, port paths among them, is tabled for release 2.0 in run record route-12,
section Worst path of each class (route-11 for release 1.3, route-9 for release 1.2). In
release 2.0 the tightest port paths were ``xbar_in_valid`` into the skid clock gates at
+30.0 ps, the broadcast inputs at +33.9 ps and ``epi_out_ready`` at +34.0 ps of setup at SS,
and the scan inputs at +5.1 ps of hold at SS and +7.0 ps at FF.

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
     - 371
   * - ``epi_*``
     - South
     - 380
     - 380
     - 461
   * - ``bcast_*``
     - West in, east out
     - 340
     - 340
     - 501
   * - ``rst_n``, ``err_*``, ``scan_*``
     - North, south
     - 470
     - 470
     - 371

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
     - 371, less the lead of a gate's clock for the enables
   * - ``epi_out_ready``
     - Load or hold select of the 269 flops of the port register, egress valid, FIFO
       read pointer and credit return
     - 461
   * - ``bcast_in_valid``
     - Both stage-1 valid flops, and the enables of the eight stage-1 data gates
     - 501, less the lead of a gate's clock for the enables

The gate enables are the tightest of these paths. The crossbar budget is the largest
because the crossbar sits across the core. The bus budgets assume abutment.

Timing models
-------------

The Liberty models ``psb_slow.lib`` (SS) and ``psb_fast.lib`` (FF) are written from
the routed block, one corner in a session, with the functional constraints less the
driving cells, so that no arc carries the delay of an input driver. They contain no
port budgets. Every input has setup and hold arcs and every output a clock-to-output
arc, all related to the ``clk`` pin, so each arc includes the block's own clock
insertion delay. The ``clk`` pin also carries the insertion as its minimum and
maximum clock tree path. A chip-level run that propagates its clock to the block's
``clk`` pin and reads the models checks the same paths as the budgets above. With *L*
the mean register insertion at the corner, *T* the period and *U* the setup
uncertainty (section Clock gives *L*), an input budget of *D* means that the data may
reach the pin as late as about *L* + *D* after the edge at ``clk``, and an output
budget of *D* means that the output settles no later than about *L* + *T* - *U* - *D*
after that edge. Paths through the macros rest on their typical-only timing view and
are estimates.

Four setup arcs of release 2.3's models are pessimistic against the routed timing, by
more than the 0.5 ps or 1% that ``make check-views`` allows. The router's model writer
gives them. In release 1.2 its own timer agreed with the sign-off timer on the same
paths to 0.05 ps, so a chip-level run that reads the models sees these setup
requirements a little larger than flat timing of the block would. All four are on
``xbar_in_valid``. The worst, its fall at SS, ends at the ingress write pointer, and the
other three end at the enable of a skid clock gate.

.. list-table:: Setup arcs that the models overstate (release 2.3, run route-18p)
   :header-rows: 1
   :widths: 26 12 20 20 22

   * - Arc
     - Corner
     - Model (ps)
     - Routed (ps)
     - Pessimism (ps)
   * - ``xbar_in_valid`` rise
     - SS
     - -14.81
     - -17.19
     - 2.38
   * - ``xbar_in_valid`` fall
     - SS
     - -20.16
     - -27.86
     - 7.70
   * - ``xbar_in_valid`` rise
     - FF
     - -8.06
     - -8.65
     - 0.59
   * - ``xbar_in_valid`` fall
     - FF
     - -4.38
     - -7.85
     - 3.47

The models of run route-17p overstated the same four arcs by 0.81 to 7.86 ps.
Release 2.0's models overstated eight setup arcs by 2.02 to 10.11 ps (``xbar_in_valid``
and ``epi_out_ready``, rise and fall, at SS and FF, run route-12). Release 1.3's models
overstated seven setup arcs by 0.79 to 5.45 ps (``xbar_in_valid`` at SS and FF,
``epi_out_ready`` fall at SS, ``rst_n`` at FF, run route-11). Release 1.2's models
overstated five setup arcs by 0.55 to 3.77 ps (``xbar_in_valid`` rise and fall and
``epi_out_ready`` rise and fall at SS, ``epi_out_ready`` fall at FF).
The values are those at zero input and clock slew. Every other arc, hold and
clock-to-output included, agrees with the routed timing within the tolerance.


Reset
=====

``rst_n`` is active low and synchronous to ``clk``. It is registered once inside the
block (``rst_q``), whose inverse is the internal reset, and the flops that face a port
are reset by ``rst_n`` itself (``xbar_in_ready``, the skid valids, the egress valids,
``err_valid`` and the broadcast valids). The block contains no reset synchronizer.
``rst_n`` must come from the same synchronized reset as the crossbar, the epilogue
and the staging buffer, and reach all of them at the same edge, because a transfer
at an edge where ``rst_n`` is low counts on neither side.

A reset of one edge has the same effect at the ports as a longer one. In the cycle
after an edge at which ``rst_n`` is low, and in the cycle after the first edge at
which it is sampled high (E0), ``xbar_in_ready``, ``epi_out_valid``, ``err_valid``
and ``bcast_out_valid`` are 0. The first ingress transfer can be at E2, the second
edge after E0. A broadcast beat sampled at E0 leaves in the cycle after E1, and a
beat sampled at an edge with ``rst_n`` low, or still inside the block at such an
edge, is dropped. The data and tag outputs are not reset. A reset discards every
accepted partial, every root not yet transferred and every pending error report. The
interface reference, section Reset, gives each port cycle by cycle. A four-state simulation
of the routed netlists of runs route-18p and route-18 found no unknown control output in the
41 edges after the last of four reset edges.


Scan
====

Every functional flop is a scan flop (SDFH), on 16 chains. Chain *k* runs from
``scan_in[k]`` on the north edge to ``scan_out[k]`` on the south edge, and
``scan_en`` is on the north edge beside ``clk`` (see Pins). ``scan_en`` is 1 in shift
and must be held at 0 in function mode. It is also the test enable of every clock
gate, so while it is high the gated registers load at each edge and their contents are
lost. Each ``scan_out`` bit is the AND of the last flop of its chain with ``scan_en``,
so it is 0 in function mode and never unknown after reset.

Shift runs at 100 MHz (10 ns), with 3,000 ps of input and output delay on every
port. The flops shift from their inverting QN output, so the data are inverted at
each flop, and a chain of odd length returns the complement of what was shifted in.
The chain order is fixed at placement and can be traced in the netlist.

.. list-table:: Chain lengths in flops (placement of run route-18p)
   :header-rows: 1
   :widths: 50 25 25

   * - Chains
     - Flops each
     - Returns
   * - 3, 7, 11 and 15
     - 702
     - Input as shifted
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13 and 14
     - 701
     - Complement
   * - All 16
     - 11,220 in total
     -

The scan flush simulation of run route-18p passed on every chain of the routed netlist.

The spare cells are not on the chains.


Power
=====

The block has cell rails on M1 and M2, straps on M5, M6 and M7 and a mesh on M8 and
M9 (the specification, section Power grid). The chip grid connects to the VDD and VSS
straps on M9, which are the block's supply pins in the LEF abstract. They run north to
south over the whole core, from *y* = 2.151 to 127.449 um, and the M8 straps below
them run west to east.

.. list-table:: Supply straps of the block
   :header-rows: 1
   :widths: 12 12 12 12 16 36

   * - Layer
     - Width (um)
     - Pitch (um)
     - Spacing (um)
     - Offset from the core edge (um)
     - Strap centres (um)
   * - M9
     - 1.6
     - 21.6
     - 3.2
     - 4.0
     - VSS at *x* = 6.16 + 21.6 *i*, VDD at *x* = 10.96 + 21.6 *i*, *i* = 0 to 8
   * - M8
     - 1.6
     - 21.6
     - 3.2
     - 6.0
     - VSS at *y* = 8.16 + 21.6 *j*, VDD at *y* = 12.96 + 21.6 *j*, *j* = 0 to 5

The static IR drop of the block is signed off with the block fed at every crossing of
its own M9 and M8 straps of a net, 54 points for VDD and 54 for VSS, as the tensor
core's mesh would feed it. The points are those listed in the sign-off
configuration's power table. The chip grid should reach each M9 strap at least at
these heights. A connection at fewer points leaves a longer path inside the block and
a larger drop than was signed off.

The drop of the tensor core's and the chip's grids up to the M9 straps adds to the
block's own, so the block's share is held separately. The specification allows the
block 3% of the supply on each rail, measured from its M9 straps at the workload's
power at TT, with 3 mW assumed for each of the eight macros at full access. The grids
above the block must fit their own drop within what the chip's budget leaves after
this share.

.. list-table:: Static IR drop of the block
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Measured
     - Limit
     - Run
   * - VDD, from the M9 straps
     - 2.21%
     - 3%
     - route-18p
   * - VSS, from the M9 straps
     - 1.99%
     - 3%
     - route-18p

The macro power that this drop includes rests on the typical-only macro view and the
assumed 3 mW for each macro, so the figure is an estimate.

Power figures
-------------

Power is measured at TT on the routed netlist with the testbench's activity, with the
broadcast bus quiet. The three load figures are standard cells alone, as the
requirements count them, and leave the macros out.

.. list-table:: Standard-cell power at TT, 869 ps (run route-18p)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power (mW)
     - Share of full load
     - Limit
   * - Idle (reset, no traffic)
     - 0.709, above 0.58 mW
     - 2.90%
     - 15%, and 0.58 mW
   * - Idle, leakage alone
     - 0.066
     -
     - 0.09 mW
   * - Quarter load (0.1875 beats per cycle)
     - 7.473, above 6.73 mW
     - 30.55%
     - 40%, and 6.73 mW
   * - Full load (sustained workload)
     - 24.462, above 22.55 mW
     - 100%
     - 22.55 mW
   * - Idle, 96 instances (96 x 0.709)
     - 68.1
     -
     -

All three figures exceed their bounds. Of the idle power, 0.602 mW is the clock tree and
0.066 mW leakage. The idle figure is above its bound because of the ungated trunk of the
clock tree, whose 35 buffers draw 0.423 mW at idle, against 0.282 mW for 21 buffers in run
route-17p. The tree builder now copies clock gates, and the ungated trunk reaches 50 gates
whose enable comes from a port (the 18 of the RTL and 32 copies), where it reached 18. At
full load the clock tree draws 4.54 mW, against 3.92 mW in run route-17p. The adder's
operands do not toggle at idle (0 toggles on 512 operand nets, against 114,068 in the
quarter-load run).

.. list-table:: Power with the macros, full load at TT (sign-off run route-18p)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Power (mW)
   * - Block, standard cells and macros
     - 74.1
   * - The eight macros
     - 50.1

The macro figures rest on the typical-only power view of ``fakeram_256x64`` and the
3 mW for each macro that the specification assumes, so they are estimates. The macros'
idle power was not measured, so the idle figure of 96 instances leaves it out.


Broadcast bus
=============

The 512-bit bus and its valid pass from the west edge to the east edge through two
register stages inside the block. ``bcast_out_*`` equals ``bcast_in_*`` exactly two
cycles later, because the MMA array's schedule counts on that latency. The stage-1
flops sit at the west edge and the stage-2 flops at the east edge.

The data flops are gated only by the bus valid. ``bcast_out_data`` can change while
``bcast_out_valid`` is low, when a reset drops a beat in stage 1, so the MMA array
must qualify the data with the valid.


Spare cells
===========

The block carries 13 clusters of spare cells for a metal-only ECO. Each cluster holds
14 cells (``INVx2`` twice, ``INVx4``, ``NAND2x1`` twice, ``NOR2x1`` twice,
``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx4``, ``DFFHQNx1`` twice and ``ICGx1``, all
RVT) and a ``TIELOx1`` tie cell that holds every input low, clock pins included, so
the spares neither switch nor load the clock tree. They are named
``spare_<site>_<n>``, with *n* from 0 to 13, and the tie cell ``spare_<site>_tie``.
There is one cluster in each lane channel (``channel_0`` to ``channel_3``), one
above and one below each macro pair in the north and south strips (``north_0`` to
``north_3``, ``south_0`` to ``south_3``) and one at the controller (``control``).
The spare flops are not scan flops and are on no chain.


Hand-off views
==============

All views are built from a clean checkout. ``make final`` builds the routed layout,
its DEF, GDS and netlist, and ``make views`` builds the rest in the same folder
(``build/psb/final``). ``make check-views`` compares the views with the routed design
that they were written from. The release is built from the commit that the README
names.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - View
     - File
     - Target
     - Content
   * - GDS
     - ``psb.gds``
     - ``make final``
     - Layout of the standard cells, routing and grid. The eight ``fakeram_256x64``
       cells are empty, because the kit gives the macro as an abstract only, and are
       filled from the memory's own layout at the chip level.
   * - DEF
     - ``psb.def``
     - ``make final``
     - Routed design
   * - Netlist
     - ``psb.v``
     - ``make final``
     - Routed Verilog netlist with the scan chains and spare cells, without taps and
       fill
   * - LEF
     - ``psb.lef``
     - ``make views``
     - Abstract with outline, pins, the M9 supply pins and obstructions on M1 to M9
   * - SPEF
     - ``psb.spef``
     - ``make views``
     - Extracted parasitics of the routed block
   * - Liberty, SS and FF
     - ``psb_slow.lib``, ``psb_fast.lib``
     - ``make views``
     - Timing models at the two sign-off corners (see Timing models)
   * - SDC
     - ``psb_func.sdc``, ``psb_shift.sdc``
     - ``make views``
     - Constraints of each mode as read on the routed tree, with each port budget
       counted from the register clock pin nearest the mean arrival


Changes in release 1.1
======================

Release 1.1 changes only the encoding of NaN roots. Every NaN root on
``epi_out_data`` is now the quiet NaN 0xFFC00000, with the sign bit set, where
release 1.0 gave 0x7FC00000. This holds for a NaN partial and for opposite infinities
in either add of a four-slice root or in a two-slice root. A consumer that tests a
root for NaN by its exponent and fraction sees no difference, and roots now match a
host reference whose default NaN carries the sign bit. Every other root is the same
bit for bit.

The ports, handshakes, latency, throughput, error reports and the broadcast bus are
unchanged. The change is made in metal only on the routed layout of release 1.0, so
the outline and the pins stay where they were. The hand-off views have the same form,
and the timing and power views differ from those of release 1.0 only in the figures
of the new build. The testbench checks every NaN root against 0xFFC00000 bit for bit,
and its ``fp_edge`` and ``directed`` runs fail on the adder of release 1.0 (run
record bench-1.1).

Run eco-1 of release 1.1 repeated the figures of run route-8 of release 1.0 within
0.1 ps of setup and hold slack at SS and FF and 0.01 mW of power, with the same clock
insertion, skew and IR drop (run record eco-1).


Changes in release 1.2
======================

Release 1.2 cuts the block's idle power to 0.51 mW, from 1.78 mW, by an activity gate
on the trunk of its clock tree that stops the controller, the ordering buffer, the
banks' registers, the adder and the egress entries while nothing is in flight
(specification, section Power). The function at the ports, the latency, the
throughput, the ports, the pins of the LEF abstract (name, layer, place and order),
the outline and the M8 and M9 power mesh are those of release 1.1, which the sign-off
run checks against release 1.1's rebuilt layout.

Two figures change that chip integration must act on:

* The clock insertion delay grows, because every register behind the activity gate
  has the gate and a buffer more on its clock path. The mean register clock arrival
  from the ``clk`` pin is 442.3 ps at SS and 230.6 ps at FF, against 379.2 and
  201.2 ps in release 1.1. The chip clock tree must balance the block's ``clk`` pin to
  the new figures. A chip that kept release 1.1's balance would clock the block's
  registers 29.4 ps late at FF against its neighbours, and the bus inputs, whose
  hold slack at FF is +11.9 ps with the new insertion counted, would lose that
  much.
* The power figures below replace those of release 1.1.

.. list-table:: Power of release 1.2 against release 1.1, standard cells at TT (run route-9)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Bound (mW)
   * - Idle
     - 1.780
     - 0.509
     - 0.89
   * - Quarter load
     - 6.101
     - 5.987
     - 6.22
   * - Full load
     - 19.799
     - 19.783
     - 20.20
   * - Idle, 96 instances
     - 170.9
     - 48.9
     -

The timing models of release 1.2 carry the new insertion in their arcs and in the
``clk`` pin's clock tree path, so a chip run that reads them sees the change.


Changes in release 1.2.1
========================

Release 1.2.1 changes no layout. Its routed database, GDS, LEF, SPEF and netlist are
those of release 1.2, and its final DEF is release 1.2's byte for byte (SHA-256
``1a67422d9546b88eca67bb67eca781f31895fa7767c99a058e2b4bd1ca79ecdc``), so every
figure of these notes stands. The Liberty models are written as before, and the five
setup arcs that they overstate are now listed with their size (section Port timing,
Timing models). The release adds checks of the activity gate to the testbench and an
equivalence run against release 1.1, which change nothing that integration sees.


Changes in release 1.3
======================

Release 1.3 makes the controller's payload registers hold while the activity gate is
shut, as the specification's rule for the gate requires (specification, section
Activity gate), and lays the block out again. The function at the ports is that of
release 1.2: a check of the bench's twelve runs drives both releases' RTL with the same
inputs and compares every output in every cycle. The ports, the pins of the LEF
abstract (name, layer, place and order), the outline and the M8 and M9 power mesh are
those of release 1.2, which the sign-off run checks against release 1.2's rebuilt
layout, so the block drops into release 1.2's place on the chip.

Three figures change that chip integration must act on:

* The clock insertion delay falls. The mean register clock arrival from the ``clk``
  pin is 413.1 ps at SS and 220.3 ps at FF, against 442.3 and 230.6 ps in release 1.2.
  The chip clock tree must balance the block's ``clk`` pin to the new figures.
* The port budgets, the uncertainty and the derates are unchanged, and the tightest
  port paths have more room than in release 1.2 (section Port timing).
* The power figures below replace those of release 1.2.

.. list-table:: Power of release 1.3 against release 1.2, standard cells at TT (run route-11)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Release 1.2 (mW)
     - Release 1.3 (mW)
     - Bound (mW)
   * - Idle
     - 0.509
     - 0.490
     - 0.535
   * - Quarter load
     - 5.987
     - 6.020
     - 6.11
   * - Full load
     - 19.783
     - 20.174
     - 20.18
   * - Idle, 96 instances
     - 48.9
     - 47.1
     -

The timing models of release 1.3 carry the new insertion in their arcs and in the
``clk`` pin's clock tree path. Their seven pessimistic setup arcs are listed in section
Port timing, Timing models.


Changes in release 2.0
======================

Release 2.0 is the 1.15 GHz speed grade: ``clk`` runs at 869 ps at SS, against 943 ps in
release 1.x. A block that meets 869 ps also meets 943 ps, so release 2.0 serves both
grades. What is seen at the ports is that of release 1.3 cycle for cycle, which a check of
the bench's twelve runs shows by driving both releases' RTL with the same inputs and
comparing every output in every cycle; the RTL is release 1.3's. The ports, the pins of
the LEF abstract (name, layer, place and order), the outline and the M8 and M9 power mesh
are those of release 1.3, which the sign-off run checks against release 1.3's rebuilt
layout, so the block drops into release 1.3's place on the chip.

The layout is new. Timing repair may now take registers and clock gates to LVT, and
leakage recovery takes back what the routed design does not need; 233 registers, 68 clock
gates and 6,024 logic cells are LVT and 1,929 logic cells SLVT (3.40% of cells). Hold
repair pads port paths to their budget and paths between registers to the block's margin.

Figures that chip integration must act on:

* The clock period is 869 ps. The uncertainty (8 ps for hold, 28 ps for setup), the
  derates, scan shift at 100 MHz and the port budgets in picoseconds are unchanged, so
  the time left inside the block at each port is 74 ps shorter (section Port timing).
* The clock insertion delay falls again. The mean register clock arrival from the
  ``clk`` pin is 372.5 ps at SS and 198.7 ps at FF, against 413.1 and 220.3 ps
  in release 1.3. The chip clock tree must balance the block's ``clk`` pin to the new
  figures. Port registers lie within 21.6 ps of the register mean.
* The timing models are written at 869 ps and carry the new insertion in their arcs and
  in the ``clk`` pin's clock tree path. Their eight pessimistic setup arcs are listed in
  section Port timing, Timing models.
* The latency in cycles is unchanged, so in time it is shorter: a four-slice root leaves
  11.30 ns after its last slice (13 cycles), a two-slice root 7.82 ns after it (9
  cycles), and a sustained tile takes 131.1 ns (150.9 cycles) in the workload run.
* The power figures below replace those of release 1.3. Dynamic power rises with the
  clock, and leakage with the LVT cells.

.. list-table:: Power of release 2.0 against release 1.3, standard cells at TT (run route-12)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Load
     - Release 1.3, 943 ps (mW)
     - Release 2.0, 869 ps (mW)
     - Bound (mW)
   * - Idle
     - 0.490
     - 0.546
     - 0.58
   * - Idle, leakage alone
     - 0.040
     - 0.047
     - 0.09
   * - Quarter load
     - 6.020
     - 6.555
     - 6.73
   * - Full load
     - 20.174
     - 21.878
     - 22.55
   * - Idle, 96 instances
     - 47.1
     - 52.4
     -


Changes in release 2.3
======================

Release 2.3 chooses the bank of each pair per entry, where release 2.2 fixed it by the
beat number (specification, section Bank mapping). A scoreboard bit of each entry holds the
choice. A first partial whose entry holds nothing else takes the preferred bank, or the
other one when the preferred bank is busy, and each first partial sets the preference to
the bank that it did not take. Where the pair adds keep to one pair, a first partial
whose bank its entry already fixes inverts the preference at random, from a 16-bit LFSR,
so that orders that send both first partials of each entry back to back and then the
second partials of one pair together split the entries between the banks. While the pair
adds alternate between the pairs the preference alternates plainly, and a tile can hold
every first pair in one bank, which keeps partition streams in beat order at full rate.
The block sustains 0.75 beats per cycle in every order that the benches send without
knowledge of its bank choices, against the limit of 171 cycles per tile, including
skewed partition streams offered faster than that and orders that change within one
busy stretch. An order computed from the bank choices, which no port shows, takes about
183 cycles:

.. list-table:: Cycles per tile, release 2.3 (``make sim``, ``make orders-bench``, ``make orders-streams``, ``make orders-mix`` and ``make orders-bank-aware`` on the RTL of commit ``143f801``)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run
     - A beat in every cycle
     - Three beats in four cycles
     - Limit
   * - ``workload`` and ``paced`` (the larger of random slice order and waves)
     - 148.4
     - 170.9
     - 171
   * - Arrival-order bench, eight orders
     - 149.1 to 168.5
     - 170.6 to 170.9
     - 171
   * - Arrival-order bench, two orders computed from the bank choices, seeds 1 to 4
     - 182.7 to 183.5
     - 182.7 to 183.3
     - None
   * - ``make orders-streams``, skewed partition streams and streams in step
     - 128.0 to 168.5 (142.3 at 90%)
     - 170.7
     - 171
   * - ``make orders-mix``, orders that change within a busy stretch, groups, bursts
     - 161.9 to 168.5
     - 169.0 to 170.7 (170.4 to 171.0 in bursts)
     - 171

The latency is unchanged, 13 cycles for a four-slice root and 9 for a two-slice root
(11.30 and 7.82 ns), and a tile of the workload run takes 129.0 ns (148.4 cycles) against
131.1 ns (150.9 cycles) in release 2.2. What is seen at the ports is the same function as in
release 2.2: every root has the same value and tag. A root may leave in another cycle, and
roots in another order, than release 2.2 gives for the same input, which the interface
leaves free (interface reference, section Meetings on one address or resource). All roots
of a slot's tile still leave before any root of its next tile. A chip-level test that
compares the egress with release 2.2's cycle by cycle must compare roots by their tags
instead.

The ports, the pins of the LEF abstract (name, layer, place and order), the outline and the
M8, V8 and M9 mesh of ``psb`` and ``psb_ram128`` are those of release 2.2, which the sign-off
command's frozen check holds against release 1.3's DEF for ``psb`` and release 2.0's for
``psb_ram128`` (7 of 7 items passed in each). Both are laid out again, ``psb`` in run
route-18p and ``psb_ram128`` in run route-18. ``psb_compact`` is not laid out at this release,
because its flow stops at global route (section Compact derivative).

The new layout of ``psb`` has 61,384 placed cells and 9,192 um\ :sup:`2` of standard cells,
against 56,749 and 8,564 um\ :sup:`2` in release 2.2. It has 2,456 SLVT cells (4.00%) and 10,312
LVT cells (16.80%), against 1,929 SLVT cells (3.40%) in release 2.2, and 2,122 hold buffers
against 2,651. Its clock tree has 759 buffers, and the tree builder copies clock gates, so the
75 gates of the RTL stand as 258.

Figures that chip integration must act on:

* The clock insertion delay changes in both configurations, and the chip clock tree must
  balance each ``clk`` pin to the new figures. In ``psb`` the mean register clock arrival
  from the ``clk`` pin is 338.9 ps at SS and 180.4 ps at FF, against 372.5 and 198.7 ps in
  release 2.2, and port registers lie within 25.2 ps of the register mean. In
  ``psb_ram128`` it is 385.5 and 200.7 ps, against 369.7 and 193.5 ps in release 2.2, with
  port registers within 21.7 ps.
* The timing models carry the new insertion in their arcs and in the ``clk`` pin's clock
  tree path. Four setup arcs of ``psb``'s models are pessimistic by 0.59 to 7.70 ps
  (section Port timing, Timing models), and six of ``psb_ram128``'s by 4.40 to 27.92 ps
  (section Wide-memory derivative), on ``xbar_in_valid`` and, in ``psb_ram128``, on
  ``epi_out_ready``.
* The power figures below replace those of release 2.2. All three of ``psb``'s exceed their
  bounds: 0.709, 7.473 and 24.462 mW at idle, quarter and full load against 0.58, 6.73 and
  22.55 mW. All three of ``psb_ram128``'s exceed theirs: 0.644, 7.577 and 25.012 mW against
  0.557, 6.69 and 22.32 mW (section Wide-memory derivative).

.. list-table:: Power of release 2.3 against release 2.2, ``psb``, standard cells at TT (runs route-12 and route-18p)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Load
     - Release 2.2 (mW)
     - Release 2.3 (mW)
     - Bound (mW)
   * - Idle
     - 0.546
     - 0.709, above the bound
     - 0.58
   * - Idle, leakage alone
     - 0.047
     - 0.066
     - 0.09
   * - Quarter load
     - 6.555
     - 7.473, above the bound
     - 6.73
   * - Full load
     - 21.878
     - 24.462, above the bound
     - 22.55
   * - Idle, 96 instances
     - 52.4
     - 68.1
     -

.. list-table:: Worst slack in the sign-off timing, release 2.3 (runs route-18p and route-18, ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - ``psb`` setup
     - ``psb`` hold
     - ``psb_ram128`` setup
     - ``psb_ram128`` hold
   * - Function, SS
     - +9.8
     - +21.3
     - +7.4
     - +17.0
   * - Function, FF
     - +181.7
     - +10.1
     - +178.5
     - +9.7
   * - Scan shift, SS
     - +6,493.6
     - +21.3
     - +6,455.6
     - +17.0
   * - Scan shift, FF
     - +6,708.6
     - +10.1
     - +6,705.1
     - +9.7

The sign-off slack check passed in both (36 of 36 items), and register-to-register hold
keeps the block's margin of 6 ps in both modes at SS and FF (``make path-classes``). In
``psb`` the sign-off clock check gives a worst clock slew of 49.3 ps at TT and the sign-off
power check 50.1 mW for the macros (sections Clock and Power). In ``psb_ram128`` the clock
check gives 49.5 ps of clock slew and port registers within 25.1 ps of the mean at SS
(section Wide-memory derivative).

Release 2.3 is not signed off. The sign-off command passes on ``psb`` and ``psb_ram128``
(runs route-18p and route-18), but no configuration has a passing ``make signoff``. In runs
route-18p and route-18 the project's power measurements and the view check fail in both
configurations, ``psb``'s idle power among them (section Power). ``psb_ram128`` also misses
its hold-buffer, area and clock insertion bounds (section Wide-memory derivative).
``psb_compact`` has no layout of this release. Each miss stands as an open item with its
figure.

Compact derivative
==================

Release 2.1 adds ``psb_compact``, a second configuration of the block on an outline about
11% smaller. Its RTL, top module (``psb``), ports, cycles, constraints, port budgets and
clock (869 ps) are ``psb``'s, so everything in these notes about function, reset, scan,
the bus and port timing holds for it too. Its views are built in ``build/psb_compact/final``
by ``make final views CONFIG=psb_compact``, with the same file names as ``psb``'s.

``psb_compact`` is not laid out at release 2.3. At the RTL of release 2.3 its flow stops at
global route, which runs short of tracks over the north strip where the scoreboard's read
logic sits, and builds no views (run record route-17). The derivative's figures in this
section are therefore those of run route-13, on release 2.1's RTL, which fixes the bank of a
pair by the beat as release 2.2 does (section Changes in release 2.3). The tables name the
run of each figure of ``psb`` beside them.

Outline
-------

.. list-table:: Outlines
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``psb``
     - ``psb_compact``
   * - Die (um)
     - 192.24 x 129.60
     - 180.90 x 122.04
   * - Die area (um\ :sup:`2`)
     - 24,914.3
     - 22,077.0
   * - Core (um), from (2.16, 2.16)
     - 187.92 x 125.28
     - 176.58 x 117.72
   * - Macro row (um)
     - *x* 8.64 to 182.40, *y* 43.20 to 85.20
     - *x* 3.456 to 177.216, *y* 41.04 to 83.04
   * - Placed cells, standard-cell area
     - 61,384, 9,192 um\ :sup:`2` (run route-18p)
     - 56,623, 8,545 um\ :sup:`2` (run route-13)

Pin positions
-------------

Every pin keeps its port, edge and layer, and the pins of each edge keep ``psb``'s order
(the sign-off command's frozen check against release 2.0's DEF, ``pin_order`` and
``ports``). North and south pins are scaled about the die's centre by 176.58 / 187.92 and
set on M5 tracks; west and east pins are spread over the derivative's strips, each bus
half within its strip, ``bcast_in`` and ``bcast_out`` of one bit at the same height.

.. list-table:: Pins by interface (routed DEF of run route-13)
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - Interface
     - Edge
     - First pin (um)
     - Last pin (um)
     - Pitch (um)
   * - ``xbar_in_data[255:0]``
     - North
     - *x* = 2.508 (bit 0)
     - *x* = 178.380 (bit 255)
     - 0.690 mean, 0.624 to 0.768
   * - ``xbar_in_valid``, ``xbar_in_ready``, ``xbar_in_tag[10:0]``
     - North
     - *x* = 87.420 (valid)
     - *x* = 93.036 (tag bit 10)
     - 0.432 to 0.528
   * - ``err_valid``, ``err_code[2:0]``
     - North
     - *x* = 93.516 (valid)
     - *x* = 94.908 (code bit 2)
     - 0.432 to 0.528
   * - ``clk``, ``rst_n``, ``scan_en``
     - North
     - *x* = 85.980, 86.460, 86.940
     -
     -
   * - ``epi_out_data[255:0]``
     - South
     - *x* = 2.508 (bit 0)
     - *x* = 178.380 (bit 255)
     - 0.690 mean, 0.672 to 0.768
   * - ``epi_out_valid``, ``epi_out_ready``, ``epi_out_tag[12:0]``
     - South
     - *x* = 87.132 (valid)
     - *x* = 93.708 (tag bit 12)
     - 0.432 to 0.528
   * - ``bcast_in_valid``, ``bcast_in_data[255:0]`` (and ``bcast_out`` on the east edge)
     - West
     - *y* = 85.260 (valid)
     - *y* = 119.820 (bit 255)
     - 0.135 mean, 0.096 or 0.144
   * - ``bcast_in_data[511:256]`` (and ``bcast_out``)
     - West
     - *y* = 2.220 (bit 256)
     - *y* = 38.796 (bit 511)
     - 0.143 mean, 0.096 or 0.144
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - North, south
     - *x* = 7.692 (chain 0)
     - *x* = 173.196 (chain 15)
     - 11.034 mean

Supply mesh
-----------

The mesh keeps ``psb``'s widths and pitch: 1.6 um stripes every 21.6 um on M8 (horizontal)
and M9 (vertical), the two nets 4.8 um apart, and M7 straps under the M9 stripes. Its
offsets centre it on the derivative's core, so against the die's south-west corner the
stripes stand elsewhere than in ``psb``:

.. list-table:: Stripe centres (um from the die's south-west corner)
   :header-rows: 1
   :widths: 20 40 40

   * - Stripes
     - ``psb``
     - ``psb_compact``
   * - M9, VDD
     - *x* = 10.96 + 21.6 *k*, *k* = 0 to 8
     - *x* = 4.05 + 21.6 *k*, *k* = 0 to 8
   * - M9, VSS
     - *x* = 6.16 + 21.6 *k*, *k* = 0 to 8
     - *x* = 8.85 + 21.6 *k*, *k* = 0 to 7
   * - M8, VSS
     - *y* = 8.16 + 21.6 *k*, *k* = 0 to 5
     - *y* = 4.62 + 21.6 *k*, *k* = 0 to 5
   * - M8, VDD
     - *y* = 12.96 + 21.6 *k*, *k* = 0 to 5
     - *y* = 9.42 + 21.6 *k*, *k* = 0 to 5

A chip grid of 21.6 um pitch meets either configuration once its offset is set for the
instance: the derivative's VDD lattice stands 6.91 um west and 3.54 um south of where it
would be in ``psb``'s die at the same corner. The sign-off IR check feeds the block at the
54 VDD and 48 VSS crossings and reads 2.20% and 2.54% (``psb``: 54 and 54, 1.94% and
1.68% in run route-12, 2.21% and 1.99% in run route-18p).

Clock, timing models and power
------------------------------

.. list-table:: Clock and power of the two configurations
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``psb``, release 2.2 (run route-12)
     - ``psb``, release 2.3 (run route-18p)
     - ``psb_compact``, release 2.1's RTL (run route-13)
   * - Mean register clock arrival from ``clk``, SS
     - 372.5 ps
     - 338.9 ps
     - 394.2 ps
   * - Mean register clock arrival from ``clk``, FF
     - 198.7 ps
     - 180.4 ps
     - 208.9 ps
   * - Port registers from the mean, SS / FF
     - 21.6 / 14.0 ps
     - 25.2 / 17.2 ps
     - 22.8 / 12.5 ps
   * - Register spread, SS
     - 52.3 ps
     - 59.0 ps
     - 53.8 ps
   * - Clock slew at TT, worst
     - 53.6 ps
     - 49.3 ps (run route-18p)
     - 53.3 ps
   * - Idle standard-cell power at TT (leakage)
     - 0.546 mW (0.047)
     - 0.709 mW (0.066)
     - 0.542 mW (0.058)
   * - Quarter load
     - 6.555 mW
     - 7.473 mW
     - 6.743 mW
   * - Full load
     - 21.878 mW
     - 24.462 mW
     - 22.486 mW
   * - Idle, 96 instances
     - 52.4 mW
     - 68.1 mW
     - 52.0 mW

The chip clock tree balances the derivative's ``clk`` pin to its own insertion, 21.7 ps
more at SS than that of release 2.2's ``psb``; the port budgets count from its own register
mean as in ``psb``. Its timing models are written the same way, one corner in a session, and
carry that insertion in every arc and in the ``clk`` pin's clock tree path. Seven of their
setup arcs are pessimistic against the routed timing by 0.99 to 7.12 ps, on ``xbar_in_valid``
and ``epi_out_ready`` at SS and FF (run record route-13, section Views), as release 2.2's
``psb`` had eight. The derivative misses two of its own targets, the insertion of release
2.0 and the loaded power bounds (release 2.0's plus 2%), which stay open.

Choosing a configuration
------------------------

Both configurations have the same ports, pin order, budgets and constraints, so the tensor
core's RTL and its SDC do not change with the choice. ``psb_compact`` has no layout of
release 2.3, so a chip that takes release 2.3 chooses between ``psb`` and ``psb_ram128``
(section Wide-memory derivative). Between release 2.1's ``psb_compact``
and release 2.2's ``psb``, a chip picked one for all 96 instances, or for some of them, by its
floorplan: ``psb_compact`` saved 2,837 um\ :sup:`2` an instance (0.27 mm\ :sup:`2` over 96)
for about 21 ps more clock insertion and 0.6 mW more at full load an instance, with idle
power within 0.004 mW of ``psb``'s (runs route-12 and route-13). What changes with
the choice is physical: the die size, the pin places along each edge (the order stays), the
mesh offsets, the clock insertion that the chip tree balances to, and the views, which
come from the configuration's own build folder. The neighbours' routing to the crossbar,
epilogue and bus pins keeps its bit order in both.


Wide-memory derivative
======================

Release 2.2 adds ``psb_ram128``, a third configuration whose banks hold two
``fakeram_256x128`` each in place of four ``fakeram_256x64``, so a chip of 96 instances
carries 384 macros instead of 768. Its top module (``psb``), ports, cycles, constraints,
port budgets and clock (869 ps) are ``psb``'s, and so are its outline, pins, pin order and
M8, V8 and M9 mesh: a chip takes it in ``psb``'s place without a change to the tensor
core's floorplan or grid. Everything in these notes about function, reset, scan, the bus
and port timing holds for it. The figures of this section are those of run route-18, at
release 2.3's RTL, in which ``psb_ram128`` has ``psb``'s bank choice per entry, and those of
``psb`` beside them are run route-18p's. Results of the sign-off command are those of run
route-17, on the layout before. The 16 scan chains hold 11,180 flops, 698 in chains 0, 4, 8
and 12 and 699 in each of the others, and the scan flush simulation of run route-18 passed
on every chain. The derivative's views are built in ``build/psb_ram128/final`` by
``make final views CONFIG=psb_ram128``, with the same file names as ``psb``'s.

Macros
------

Each bank holds two macros of 16.72 x 84.00 um; macro *j* of a bank holds lanes
4\ *j* to 4\ *j* + 3. The four macros stand in two facing pairs at *y* = 23.76 to
107.76 um, the pairs 38.88 um apart with the controller between them, and each pair's
lanes and B0 registers in the 22 um channel between its two macros.

.. list-table:: Macro places (um from the die's south-west corner)
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - *x*
     - Orientation
   * - ``u_bank1.u_ram0.macro``
     - 21.60 to 38.32
     - Mirrored, pins east
   * - ``u_bank0.u_ram0.macro``
     - 60.32 to 77.04
     - Pins west
   * - ``u_bank1.u_ram1.macro``
     - 115.92 to 132.64
     - Mirrored, pins east
   * - ``u_bank0.u_ram1.macro``
     - 154.64 to 171.36
     - Pins west

The macros obstruct M1 to M4 over their whole area, as ``psb``'s do; the block as a whole
is still closed to the chip's signals (section What integration must not do).

Outline, pins and mesh
----------------------

The die (192.24 x 129.60 um), the core, every pin's place and layer, and the mesh are
``psb``'s, byte for byte in the abstract: ``make check-abstract-psb`` holds the
derivative's LEF to ``psb``'s outline and all 1,607 pins, and the sign-off command's frozen
check holds pins, pin order, ports, outline and M8, V8 and M9 against release 2.0's DEF.
The tables of section Pins and of section Power (mesh and feed points) hold unchanged.

Inside the block the broadcast halves no longer run beside the macros only through the
strips. About half of each half's pins stand beside the taller macros, and those input
wires cross over the macros on M6 to the stage-1 registers towards the east edge; the bus
still leaves on the east pins two cycles later, and the chip's routing to the pins is the
same as for ``psb``.

Clock, timing models and power
------------------------------

.. list-table:: Clock and power against ``psb`` (runs route-18p and route-18)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``psb``
     - ``psb_ram128``
   * - Mean register clock arrival from ``clk``, SS
     - 338.9 ps
     - 385.5 ps
   * - Mean register clock arrival from ``clk``, FF
     - 180.4 ps
     - 200.7 ps
   * - Port registers from the mean, SS / FF
     - 25.2 / 17.2 ps
     - 21.7 / 15.5 ps
   * - Register spread, SS
     - 59.0 ps
     - 50.2 ps
   * - SRAM clock lead on the register mean, SS
     - 44 to 54 ps
     - 43 to 56 ps
   * - Clock gates in the routed tree (75 in the RTL)
     - 258
     - 160
   * - Idle standard-cell power at TT (leakage)
     - 0.709 mW (0.066)
     - 0.644 mW (0.061)
   * - Quarter load
     - 7.473 mW
     - 7.577 mW
   * - Full load
     - 24.462 mW
     - 25.012 mW
   * - Idle, 96 instances
     - 68.1 mW
     - 61.8 mW
   * - Placed standard-cell area
     - 9,192 um\ :sup:`2`
     - 9,184 um\ :sup:`2`
   * - Hold buffers
     - 2,122
     - 3,365
   * - Static IR drop from the M9 straps, VDD / VSS (sign-off, runs route-18p and route-18)
     - 2.21% / 1.99%
     - 2.52% / 1.93%

The chip clock tree balances the derivative's ``clk`` pin to its own insertion, as for the
other configurations, and the port budgets count from its own register mean. The tree
builder copies clock gates near their registers in both configurations, and the routed tree
holds 160 clock gates here against 258 in ``psb``. The timing models are written the same
way, one corner in a session. Six of their setup arcs are pessimistic against the routed
timing by 4.40 to 27.92 ps (run route-18, ``make check-views``), where ``psb``'s four are on
``xbar_in_valid`` alone.

.. list-table:: Setup arcs that ``psb_ram128``'s models overstate (run route-18)
   :header-rows: 1
   :widths: 26 12 20 20 22

   * - Arc
     - Corner
     - Model (ps)
     - Routed (ps)
     - Pessimism (ps)
   * - ``xbar_in_valid`` rise
     - SS
     - -27.28
     - -41.60
     - 14.32
   * - ``xbar_in_valid`` fall
     - SS
     - -19.80
     - -47.72
     - 27.92
   * - ``epi_out_ready`` rise
     - SS
     - 51.81
     - 47.41
     - 4.40
   * - ``epi_out_ready`` fall
     - SS
     - 54.77
     - 49.21
     - 5.56
   * - ``xbar_in_valid`` rise
     - FF
     - -19.38
     - -24.22
     - 4.84
   * - ``xbar_in_valid`` fall
     - FF
     - -12.08
     - -20.32
     - 8.24

The ``xbar_in_valid`` arcs end at the enable of a skid clock gate. The models of run route-17
overstated four arcs by 0.91 to 4.82 ps, all on ``xbar_in_valid``. The sign-off clock check of
run route-18 gives a clock slew of 49.5 ps at TT and port registers within 25.1 ps of the
mean at SS, and its power check 62.06 mW for the whole block in the workload run. The macros' power comes from their typical views, whose energy tables are the
same for both widths, so the derivative's lower figure in release 2.2 (37.2 mW against 50.1
mW, runs route-14 and route-12) followed from half the macros in the model and was not a
measured saving.

The derivative misses six of its own bounds in run route-18. Its power at idle, quarter load
and full load, 0.644, 7.577 and 25.012 mW, is above 0.557, 6.69 and 22.32 mW (release 2.0's
figures plus 2%). Its 3,365 hold buffers are above release 2.0's 2,651, and its
9,184 um\ :sup:`2` of placed cells above 8,735 um\ :sup:`2` (release 2.0's plus 2%). Its
mean register clock arrival, 385.5 ps at SS and 200.7 ps at FF, is above release 2.0's
372.5 and 198.7 ps. The tree builder made 999 buffers for this placement, against 732 in
run route-17, which gave 332.0 and 175.5 ps at the RTL before. Of the idle power, 0.541 mW
is the clock tree, and at full load the clock tree draws 4.93 mW. The standard-cell power is
measured with the macros linked without their view, so their pin loads are not counted. The
idle breakdown of run route-17, which links the macros' own view, gave 0.620 mW for the
standard cells at idle, 0.393 mW of it in the ungated part of the clock tree, so the idle
figure understates the block. The idle breakdown of run route-18 did not complete.

Choosing a configuration
------------------------

``psb`` and ``psb_ram128`` have the same ports, cycles, budgets and constraints, and share the
outline, pins and mesh, so a chip can exchange them in any instance without touching its
floorplan, grid or routing. ``psb_compact`` has the same ports, budgets and constraints, saves
area and moves the pins along each edge, but has no layout of release 2.3 (section Compact
derivative). ``psb_ram128`` halves the number of macros, which a chip counts in its memory
test, repair and macro placement flows, and it has the same macro timing as ``psb``. Against
``psb`` in release 2.3 its clock insertion is 46.6 ps higher at SS and 20.3 ps higher at FF,
so the two need their own balance, and in standard cells it draws 0.065 mW less at idle and
0.550 mW more at full load (runs route-18p and route-18). It is read by the same constraints
and pin budgets.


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
