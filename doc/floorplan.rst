Beatrice-HPC floorplan
======================

The floorplan follows the data flow of the specification. In a partition, each pixel goes from the
stream pins through the map read, the lane arithmetic and the dwell read-modify-write, and its result
leaves at the east end. So the memories stand in one column along the west edge with their pin edges
facing two channels, the logic fills the column east of them and a strip along the inner edge, and the
signal pins sit at the two ends of that strip. At the top, the streams enter at the west edge, cross to
the four partitions, and the results, sums and settings meet in the top's own strip at the east edge,
where the output buffer drives the east pins.

All vertical sizes are multiples of 1.68 um, four Metal5 pitches, so that the reserved Metal5 tracks of
every partition fall on those of the top. The partitions' widths and x origins are multiples of the
0.48 um site, and the pitch of the partition columns is a multiple of the 72.96 um strap pitch, so
that the vertical tracks and the TopMetal1 straps of both levels line up too. The flow that builds
this floorplan is in ``flow/``, every size below is set once in ``flow/common/settings.tcl``, and
``scripts/check_floorplan.tcl`` holds each placed level to it.

Outline
-------

The die is 4049.28 x 2451.12 um, which is 9.93 mm2 at 1.65:1. The outline limit of 7 mm2 is
missed. The cells with scan flops and padding take 3.01 mm2 in the four partitions and 0.62 mm2 at
the top, and the macros take 3.31 mm2, so this RTL fills 6.94 mm2 before any row is left free and
before any channel. One lane per partition (``LANES`` = 1) would remove about 37% of a partition's
cells (about 1.1 mm2 of cells over the four), and even then 7 mm2 would need the rows filled beyond
what places. The aspect ratio is 1.65:1 rather than 1.6:1, because the east strip and the west strip
that the top's logic and wires need are wider than a 1.6:1 die of this height leaves.

The sizes follow from four needs, in this order:

#. The memory channels must carry the wires of their memories. A channel's horizontal capacity, as
   the router counts it, is 2.71 tracks per um of height (Metal3 at 0.42 um with half kept free, and
   Metal5 at 0.42 um with one track in four reserved and 15% kept free). The study run at 45 um saw
   233 nets leave the map channel and 134 leave the dwell channel, so the map channel is 110 um
   (298 tracks, 78% used) and the dwell channel 70 um (190 tracks, 71% used).
#. The column pitch of the partitions must be a multiple of the strap pitch, so the partition width is
   21 x 72.96 - 38.40 = 1493.76 um (3112 sites).
#. The partition's rows must hold its cells at about 70%. Placed, with the scan_en tree and the
   repair, the cells with padding take 753,600 um2. At 1493.76 um wide, a height of 1206.24 um
   (718 reserved periods) leaves 1,092,116 um2 of rows, which is 69.0%.
#. The top's buses must cross the east partitions. About 710 signals of the west partitions reach the
   top's strip, on Metal5 over the two corridors and on Metal3 and Metal5 in the channel between the
   rows. A 265.44 um corridor has about 420 free Metal5 tracks (632, less 158 reserved and about 54
   beside the grid's landing rows), so the two corridors and the channel give about 1,000 tracks.

The top then takes its height from the partitions (2 x 1206.24 + 38.64 um), and its width from the
strips that its own logic and wires need. The west strip holds the stream registers, the corridor
east of the partitions and the margins beside the output buffer carry wires, and the east strip holds
the six macros and the logic band. Its rows then hold the top's cells at 66.6%.

Partition ``quadrant``
----------------------

We describe the partition in its own R0 frame, with the inner edge to the south. The outline is
1493.76 x 1206.24 um. The memories are found by their masters, and lane 0 takes the upper macro of
each pair.

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - x (um)
     - y (um)
   * - Map memory, lane 0
     - R0, pins down
     - 0 to 784.48
     - 1014.90 to 1206.24
   * - Map channel
     -
     - 0 to 784.48
     - 904.90 to 1014.90
   * - Map memory, lane 1
     - MX, pins up
     - 0 to 784.48
     - 713.56 to 904.90
   * - Dwell memory, lane 0
     - R0, pins down
     - 0 to 685.49
     - 493.79 to 713.56
   * - Dwell channel
     -
     - 0 to 685.49
     - 423.79 to 493.79
   * - Dwell memory, lane 1
     - MX, pins up
     - 0 to 685.49
     - 204.02 to 423.79
   * - Inner strip
     -
     - 0 to 1493.76
     - 0 to 204.02
   * - Logic column
     -
     - 784.48 (685.49 beside the dwell pair) to 1493.76
     - 0 to 1206.24
   * - Metal5 corridor
     -
     - 0 to 1493.76
     - 0 to 265.44

Rows keep 4 um from every macro. Inside a memory channel only three rows stay next to each pin edge,
for the capture flops and the tie cells of the macros' mask and BIST pins, and two repeater rows in
the middle. Global placement keeps all logic off the repeater rows, and the repair after it may use
them. The rest of each channel is left to routing, since cells there bring nets of their own into the
channel that carries every wire of its memories.

The flops that capture a memory's read data are placed by the flow in the two rows beside its pin
edge, each next to its own pin, and stay fixed. The read leaves less than 1 ns of the period past the
macro's clock to output, so these wires must not be left to the placer.

The signal pins stand on Metal3 within the corridor. The stream inputs (``in_*``) take the west edge
from 10 to 196 um, below the dwell memories. The edge exchange and the configuration inputs take the
east edge from 10 to 120 um, and the results, sums, gains, configuration read data and scan from 120
to 255 um. Only ``pix_clk`` (x = 746.88 um) and ``pix_rst_n`` (9.6 um east of it) are on the inner
edge, on Metal4. At the top, a west partition's pins therefore face the corridor of its neighbour,
which the top's wires cross on Metal5 at the same height. They could not jog up or down over a
partition, which blocks Metal1 to Metal4 everywhere and Metal5 outside its corridor.

The corridor is blocked on Metal5 for the partition's own signals, but not for its supplies.

Top ``beatrice``
----------------

From west to east the die holds a 120.96 um strip, two partition columns 38.40 um apart, a 120.96 um
corridor and the top's strip of 781.44 um. From north to south it holds a partition row, a 38.64 um
channel and a partition row. Every partition's origin and height are on the 1.68 um grid (Design
review, B5), and the column pitch of 1532.16 um is 21 strap pitches.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
   * - ``u_quad0`` (north-west)
     - R0
     - 120.96, 1244.88
   * - ``u_quad1`` (north-east)
     - R0
     - 1653.12, 1244.88
   * - ``u_quad2`` (south-west)
     - MX
     - 120.96, 0
   * - ``u_quad3`` (south-east)
     - MX
     - 1653.12, 0
   * - Output buffer, north pair
     - R0 above MX
     - 3308.16, 2231.35 and 1896.58
   * - Output buffer, south pairs
     - R0 above MX, twice
     - 3308.16, 889.31 and 554.54, 334.77 and 0

The six buffer macros are found by their master. They stand in facing pairs around 115 um channels
that run west to east (Design review, B1), with a 40.32 um margin on their west side for the write
data and addresses and a 55.63 um margin on their east side for the read data, which goes north to the
output stage by the east pins. The band between the north pair and the south pairs runs from 1109.08
to 1896.58 um (787.50 um). It contains the channel between the partition rows, the north corridor and
the upper 97 um of the south corridor. The pair channels keep rows in the same way as the partition's
memory channels.

Where the top keeps rows, and for what:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Cells
   * - Band and the west margin
     - all
     - solver, registers, AHB slave, bridge, output path
   * - West strip
     - 386.4 um above and below the channel between the rows
     - port buffers, both stream register stages, the frame sequencer
   * - Channel between the partition columns
     - from the south corridor up to the north edge
     - repeaters, also for the west chains' scan wires
   * - Corridor
     - a 20.16 um column along the east partitions
     - repeaters
   * - East margin
     - a 10.08 um column along the macros
     - repeaters
   * - Channel between the partition rows
     - all, under a placement blockage
     - none yet, kept for the trunk of ``pix_clk``

Global placement runs with the repeater rows blocked, and the two register stages between the
stream ports and the partitions, with the frame sequencer's flops and the logic in front of them,
fenced into the west strip. Left free, the placer strings these flops out to the band, and the
streams then cross the die and come back. After placement the fence and the blockages come off, the
repair buffers the long wires, and every repeater beside an east partition is moved level with the
partition pin that its wire comes from, so that the wire crosses the partition straight. The blockage
over the channel between the rows stays: repeaters that the repair drops over a partition would
otherwise be legalized into it, and their wires would leave the corridors. A setup repair closes the
placement.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``rx0_*``, ``rx1_*``
     - west
     - level with the stream pins of ``u_quad0`` (1254.9 to 1440.9 um)
   * - ``rx2_*``, ``rx3_*``
     - west
     - level with the stream pins of ``u_quad2`` (1010.2 to 1196.2 um)
   * - ``pix_clk``, ``pix_rst_n``
     - west
     - 1225.56 and 1226.40 um, the middle of the channel between the rows
   * - ``frame_sync``
     - north
     - above the west strip
   * - ``out_*``
     - east
     - the band
   * - ``scan_*`` of chains 0, 1, 4 and 5
     - north
     - above the channel between the partition columns, where those chains leave the west partitions
   * - ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_en``, ``scan_mode``, other ``scan_*``
     - north
     - above the corridor and the west margin

Manufacturability rules and power grid
--------------------------------------

Metal5 tracks lie at y = 0.42 k um from the die's south edge, and the reserved ones at
y = 0.84 + 1.68 n um, every fourth. Each is blocked by a 0.21 um obstruction over the whole width, at
both levels. A partition placed MX at origin y0 maps its local track y to y0 + 1206.24 - y, so its
reserved tracks fall on the top's when y0 is 2 x 0.84 - 1206.24 modulo 1.68, which is 0. The top's
floorplan script computes this offset and refuses an origin off the grid.

.. list-table::
   :header-rows: 1

   * - Grid element
     - Layer
     - Size and place
   * - Rails
     - Metal1
     - 0.44 um on every row boundary
   * - Straps, the supply pins of both levels
     - TopMetal1
     - 2.2 um wide every 72.96 um, VDD from x = 18.24 um in the partition (66.24 um at the top) and
       VSS 36.48 um east of each
   * - Memory stripes
     - Metal5
     - 0.84 um, pitch 13.44 um, centred midway between reserved tracks, above the corridor
   * - West strip pair (top)
     - TopMetal1
     - 1.64 um, VDD and VSS at x = 1.02 and 4.30 um

pdngen drops every via that meets an obstruction, so the grid is built first and the keep-outs come
after it. A via stack from TopMetal1 to a rail lands on Metal5 at the rail's height, and three rails in
four then put its 0.62 um pad on or within spacing of a reserved track (Design review, B3). The flow
moves the Metal5 part of each such stack to the nearest height midway between two reserved tracks and
joins it back to the rail with a Metal4 jog of at most 0.84 um. Inside the corridor, only one stack in
four of each net reaches Metal5, and a Metal4 strap joins the other three rails to it, so that the pads
take as few of the top's tracks as possible.

pdngen stops the top's straps short of the partitions, so the flow carries every strap pin of a
partition over the whole die height on TopMetal1, where it meets the top's own strap of the same
pitch and phase. Below TopMetal1 the only supply path from the west half to the east strip is the
rails of the channel between the partition rows, so that channel keeps its rows through the corridor.

Every scan flop, clock gate and cell with five or more signal pins gets two sites of padding on each
side, found by master (21 masters in the kit). Signals use Metal2 to Metal5. Clock nets that reach no
register or macro pin, which are the trunks of the tree to come, are set to Metal4 and Metal5
(``apply_routing_rules``), and the clock tree stage must call the same procedure.

Track counts
------------

The free tracks are counted before the router keeps its share (Metal2 65%, Metal3 50%, Metal4 and
Metal5 15%).

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Free tracks
     - Signals
   * - Partition corridor
     - 265.44 high
     - about 420 on Metal5
     - about 355 cross each east partition
   * - Map channel
     - 110 high
     - 262 on Metal3 and 196 on Metal5
     - 233
   * - Dwell channel
     - 70 high
     - 167 on Metal3 and 125 on Metal5
     - 134
   * - Channel between the partition rows
     - 38.64 high
     - 92 on Metal3 and 69 on Metal5
     -
   * - Channel between the partition columns
     - 38.40 wide
     - 80 on Metal2 and 80 on Metal4
     - about 190 pass between the rows
   * - Corridor and west margin
     - 120.96 plus 40.32 wide
     - 336 on Metal2 and 336 on Metal4
     - about 220 write data and addresses of the south pairs, with the south partitions' traffic
   * - East margin
     - 55.63 wide
     - 115 on Metal2 and 115 on Metal4
     - 128 read data of the south pairs
   * - Buffer pair channel
     - 115 high
     - 273 on Metal3 and 205 on Metal5
     - 176 a pair
   * - West strip
     - 120.96 wide
     - 252 on Metal2 and 252 on Metal4
     - 236 stream pins

The channel between the partition columns is the one region short of tracks. The edge exchange sends
each partition's 36-bit edge word to the three others, so four 36-bit buses join the partition above
the channel between the rows to the one below it, and the configuration inputs (47) go to both
partitions of a column. The buses of the west column can only pass between the rows inside the
channel between the columns, which the requirements hold to 40 um, or by a detour of 3 mm through the
corridor. This is where the top's remaining overflow lies.

Scan
----

Every flop is replaced by its scan twin (``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1`` and so on)
after the floorplan and before the grid. After a first global placement the flops of each clock are
shared out over its chains by position, west to east, and each chain is ordered as a loop. The loop is
opened between the two neighbours nearest to the chain's ports, so that a chain that spans the die
has its long hops from flop to flop and not from a port. The partition has chains 0 and 1
(``pix_clk``). The top has chains 8, 9 and 10 (``pix_clk``) and 11 (``fab_clk``), and chains 0 to 7
pass to the partitions. No chain ends on the first stage of a synchronizer, which is a flop whose D
comes from a tie cell or from a flop of another clock. ``scan_en`` is buffered into a tree by the
repair after placement.

Clock tree and routing
----------------------

The partition's clock tree is built after placement, from ``pix_clk`` in the middle of the inner
edge. The Liberty fanout limit of 8 binds clock buffers too, so a leaf buffer drives at most 8 sinks,
and the tree builder is held to 0.3 ns of skew, which leaves the rest of the 0.7 ns target to routing.
Once the tree stands, the constraints are read again with ``::clock_tree_built`` set, so that the port
delays follow the mean clock arrival at the flops. After detailed routing the tree looks like this at
the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Value
   * - Buffers
     - 1,097 in 9 levels
   * - Clock arrival at the 6,741 flops
     - 1.40 to 1.57 ns
   * - Clock arrival at the 4 memories
     - 1.24 to 1.29 ns

The memories are clocked about 0.2 ns before the flops. That time goes to the read paths and is
taken from hold at the memory inputs. So while hold is repaired, the memories' clock pins carry
0.15 ns of hold uncertainty in place of the clock's 0.05 ns, and every end is repaired to a margin of
0.15 ns. With less, hold at the fast corner missed by 0.01 ns. Hold is repaired with ``scan_en`` free,
so that the shift paths get their buffers too.

The trunk nets are held to Metal4 and Metal5 by the clock layer range of ``set_routing_layers``. This
works over the memory column and the logic above the corridor. Inside the corridor, Metal5 is closed
to the partition's own signals, so a horizontal trunk wire there can only take Metal3, and 13.0 mm of
the 66 mm of trunk wire do. The rule on clock trunks is therefore not met yet. It would need a band of
the corridor's Metal5 opened to the clock, or a tree that keeps its buffers above the corridor.

In the first routing run the map pair and the dwell pair stood back to back. The Metal4 supply pins
of both masters reach that edge at different x positions, so VDD of one memory touched VSS of the
other, and these contacts were the 52 violations that detailed routing left. The dwell pair now stands
one grid step (1.68 um) lower, and the partition routes without violations (run quadrant-route-2).

Runs
----

The figures are from the placement stage at the slow corner, with 5% derates, clock uncertainty and
ideal clocks. The top's view of the partition is the timing model of the placed partition, an estimate
before its clock tree. Overflow is the global router's total with the clock nets left out, and the
last column is the router's own estimate of the die area that asks for more than detailed routing can
fill. The records are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization (with padding)
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Die above capacity
   * - ``quadrant``
     - 69.0%
     - +0.35
     - 0
     - 195 of 797,350 tracks
     - 0.0%
   * - ``beatrice``
     - 66.6%
     - +0.25
     - 0
     - 21,066 of 1,699,988 tracks
     - 4.6%

The partition meets the routing goal. The top does not yet: its overflow is 1.2% of the tracks, and
the router's estimate of the area that detailed routing cannot fill is 4.6% of the die, mostly in the
channel between the partition columns (see Track counts) and at the corner of the corridor and the
band above the south pairs. Runs of the same floorplan varied between 4.3% and 8.4% by placement
alone. The floorplan check passed on both levels. Nothing here has been routed, the grid has not been
analyzed for IR drop, and TopMetal1's minimum density (25%) is not met by the straps alone.
``make images`` draws each placed level to ``place.png`` beside its DEF.
