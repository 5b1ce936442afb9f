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
     - 490.43 to 710.20
   * - Dwell channel
     -
     - 0 to 685.49
     - 420.43 to 490.43
   * - Dwell memory, lane 1
     - MX, pins up
     - 0 to 685.49
     - 200.66 to 420.43
   * - Inner strip
     -
     - 0 to 1493.76
     - 0 to 200.66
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

The signal pins stand on Metal3 within the corridor. Only ``pix_clk`` (x = 746.88 um) and
``pix_rst_n`` (9.6 um east of it) are on the inner edge, on Metal4. At the top, a west partition's
east pins face the corridor of its neighbour, which the top's wires cross on Metal5 at the same
height. They cannot jog up or down over a partition, which blocks Metal1 to Metal4 everywhere and
Metal5 outside its corridor. So every pin stands on a Metal3 track whose Metal5 track is free, and
the east pins and the stream pins take different ones. Counted from the start of each 1.68 um
reserved period, the east pins sit at 0.42 and 1.26 um and the stream pins at 0 um, while the
reserved track lies at 0.84 um. For example, the east pins start at 10.50 and 11.34 um and the
stream pins at 10.08 and 11.76 um. A stream of ``u_quad1`` that passes over ``u_quad0`` then never
meets a wire that leaves an east pin of ``u_quad0`` on the same track.

The east pins are placed in groups, from the inner edge up, each group with outputs and inputs of one
link alternating bit by bit:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Place (um from the inner edge)
     - Reason
   * - Exchange with the vertical neighbour (``edge_*_row_*``)
     - 54
     - 10.50 to 55.02
     - shortest turn through the channel between the rows
   * - Results, sums, gains and configuration (``res_*``, ``sum_*``, ``gain*``, ``cfg_*``)
     - 149
     - 55.86 to 180.18
     - these go to the top's band
   * - Diagonal exchange (``edge_*_diag_*``)
     - 10
     - 181.02 to 188.58
     - turns in the top's corridor
   * - Horizontal exchange (``edge_*_col_*``)
     - 28
     - 189.42 to 212.10
     - runs straight between the two partitions of a row
   * - Scan
     - 6
     - 212.94 to 217.14
     -

The stream inputs (``in_*``, 65 pins) take the west edge from 10.08 to 117.60 um, below the dwell
memories. The exchange with the vertical neighbour comes first because its wires must turn through
the channel between the rows, and the nearer its pins are to the inner edge, the shorter that turn.
The horizontal exchange needs no turn at all, so it can stand furthest out.

The partition's two Metal5 bands for its clock trunk (49.56 to 56.28 um and 148.68 to 155.40 um)
came after this plan, and its abstract closes them to the top, except on the reserved tracks. Seven east pins of the vertical
exchange, nine of the band group and four stream pins stand at those heights, so the top's wires to
them jog in the channels instead of running straight. The plan should skip those heights when the
partition is built again.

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
     - 3308.16, 892.67 and 557.90, 334.77 and 0

The six buffer macros are found by their master. They stand in facing pairs around 115 um channels
that run west to east (Design review, B1), with a 40.32 um margin on their west side for the write
data and addresses and a 55.63 um margin on their east side. Each macro holds 32 bits of the output
word (``out_data`` bits 32m to 32m + 31 in ``g_macro[m]``), and these bits leave by east pins level
with the channel of their pair, so the read data and the output stage of each slice stay in that
channel. Only the four control pins of the output port are in the band. The two south pairs stand
two grid steps (3.36 um) apart, because abutted, the wells at the macros' edges come closer than the
kit's 1.8 um (rule NW.b1). The band between the north pair and the south pairs runs from 1112.44 to
1896.58 um (784.14 um). It contains the channel between the partition rows, the north corridor and
the upper 93.8 um of the south corridor. The pair channels keep rows in the same way as the partition's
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
     - the trunk of ``pix_clk``, and one buffer in front of each partition's clock pin

Global placement runs with the repeater rows blocked, and the two register stages between the
stream ports and the partitions, with the frame sequencer's flops and the logic in front of them,
fenced into the west strip. Left free, the placer strings these flops out to the band, and the
streams then cross the die and come back. Streams 0 and 1 are fenced above the middle of the channel
between the rows and streams 2 and 3 below it, with the frame sequencer in the north part. With one
fence for all four, the last cells of a stream often stood at the height of that channel, and the
stream ran east along it and turned into the channel between the columns. After placement the fences
and the blockages come off, the repair buffers the long wires, and every repeater beside an east
partition is moved level with the partition pin that its wire comes from, so that the wire crosses
the partition straight. The channel between the columns is passed twice, because the repair often
puts two repeaters behind a west partition's pin, and the second must follow the first. The blockage
over the channel between the rows stays: repeaters that the repair drops over a partition would
otherwise be legalized into it, and their wires would leave the corridors. A setup repair and a
second alignment close the placement.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``rx0_*``, ``rx1_*``
     - west
     - level with the stream pins of ``u_quad0`` (1254.9 to 1362.5 um)
   * - ``rx2_*``, ``rx3_*``
     - west
     - level with the stream pins of ``u_quad2`` (1088.6 to 1196.2 um)
   * - ``pix_clk``, ``pix_rst_n``
     - west
     - 1225.56 and 1226.40 um, the middle of the channel between the rows
   * - ``frame_sync``
     - north
     - above the west strip
   * - ``out_data`` of each macro pair
     - east
     - level with the pair's channel
   * - ``out_valid``, ``out_last``, ``out_bad``, ``out_ready``
     - east
     - the band
   * - ``scan_*`` of chains 0, 1, 4 and 5
     - north
     - above the channel between the partition columns, where those chains leave the west partitions
   * - ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_en``, ``scan_mode``, other ``scan_*``
     - north
     - above the corridor and the west margin

The top's pins stand at least two tracks apart. Packed on every Metal3 track at the west edge, the
stream ports could not all be reached by a via of their own, and the router left shorts between them.
The narrow strap pair of the west strip stands 10 um off the west edge for the same reason, because
its via stacks to the rails took the tracks in front of the stream ports.

Manufacturability rules and power grid
--------------------------------------

Metal5 tracks lie at y = 0.42 k um from the die's south edge, and the reserved ones at
y = 0.84 + 1.68 n um, every fourth. Each is blocked by a 0.21 um obstruction over the whole width, at
both levels. A partition placed MX at origin y0 maps its local track y to y0 + 1206.24 - y, so its
reserved tracks fall on the top's when y0 is 2 x 0.84 - 1206.24 modulo 1.68, which is 0. The top's
floorplan script computes this offset and refuses an origin off the grid.

The partition's abstract blocks Metal1 to Metal4 whole, and Metal5 outside the corridor and over the
trunk bands. Each Metal5 obstruction is then cut at every reserved track, 0.315 um to each side (half
the keep-out and the layer's spacing), so that the reserved tracks stay open through the partitions
for the integration above the top. The abstract's script first checks that no Metal5 shape of the
routed partition (wires, vias, straps and pins) lies in a cut, and stops if one does.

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
     - 1.64 um, VDD and VSS at x = 10.82 and 14.10 um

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

The free tracks are counted before the router keeps its share (Metal2 65% in the partition and 50% at
the top, Metal3 50%, Metal4 and Metal5 15%).

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Free tracks
     - Signals
   * - Partition corridor
     - 265.44 high
     - about 396 on Metal5, after the 24 of the trunk bands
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
     - 54 of the exchange between ``u_quad0`` and ``u_quad2`` and 8 scan wires pass between the rows
   * - Corridor and west margin
     - 120.96 plus 40.32 wide
     - 336 on Metal2 and 336 on Metal4
     - about 220 write data and addresses of the south pairs, with the south partitions' traffic
   * - East margin
     - 55.63 wide
     - 115 on Metal2 and 115 on Metal4
     - few, since each slice of the output word leaves level with its pair
   * - Buffer pair channel
     - 115 high
     - 273 on Metal3 and 205 on Metal5
     - 176 a pair
   * - West strip
     - 120.96 wide
     - 252 on Metal2 and 252 on Metal4
     - 236 stream pins

The top loses the two trunk bands over every partition, so a top wire that crosses a partition's
corridor must keep out of y = 49.56 to 56.28 um and 148.68 to 155.40 um of that partition's R0 frame
(for a partition placed MX, y0 + 1206.24 - y). The partition's signal pins should keep out of the same
heights, because the top reaches each of them straight across the neighbouring corridor. The current
pin plan predates the bands and still puts 20 pins there, whose top wires then jog in the channels.

The channel between the partition columns is the tightest region. Each link of the edge exchange is
point to point, and the configuration reaches each partition on a path of its own, so the only wires
that must pass between the rows inside this channel are the exchange between ``u_quad0`` and
``u_quad2`` and the scan wires of the west chains. Every other wire of a west partition leaves its pin
and crosses the east partition straight. The diagonal exchange and the exchange between ``u_quad1``
and ``u_quad3`` turn in the corridor instead. At the top, Metal2 keeps 50% of its tracks back for
detailed routing, where the partition keeps 65%, because most of the top's vertical wiring runs in
the corridor and the margins, which have few rows or none.

Scan
----

Every flop is replaced by its scan twin (``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1`` and so on)
after the floorplan and before the grid. Once the timing-driven global placement is done, the flops
of each clock are shared out over its chains by their angle from the chain's ports, so that each
chain takes one sector of the die, and each chain is ordered as a short tour out of its ports and back
(nearest neighbour first, then shortened by 2-opt and Or-opt). Chains of one clock are equal within
one flop. The partition has chains 0 and 1 (``pix_clk``). The top has chains 8, 9 and 10
(``pix_clk``) and 11 (``fab_clk``), and chains 0 to 7 pass to the partitions. No chain ends on the
first stage of a synchronizer, which is a flop whose D comes from a tie cell or from a flop of another
clock, and a chain that would is reversed. ``scan_en`` is buffered into a tree by the repair after
placement.

Reset trees
-----------

``pix_rst_n`` is built as a buffer tree at both levels, because in the shift mode ``scan_mode``
passes it straight from the top's pin to every pixel flop within the 7.8 ns bound on asynchronous
inputs. After global placement the net's buffers are removed, its loads are split by position into
groups of at most 8, and a buffer is placed at the centre of each group, level by level
(``sg13g2_buf_4`` up to 150 um of span, ``sg13g2_buf_8`` up to 500 um, ``sg13g2_buf_16`` beyond,
with ``sg13g2_buf_16`` repeaters every 600 um). The tree is then held from repair, which had strung
the partition's 1,589 loads into chains of ``sg13g2_buf_1``. In the partition the tree has 301
buffers in four levels, rooted at the pin. At the top the reset synchronizer is fixed beside the pin
on the west edge, a chain of ``sg13g2_buf_16`` runs along the channel between the partition rows with
a buffer at each pair of partition pins, and the top's own flops hang off one tree in the west strip
and one in the east strip, so that no tree wire crosses a partition.

Clock tree and routing
----------------------

Every port except ``pix_clk`` and the scan controls gets a buffer of its own before the tree is
built. The partition's clock tree is built after placement, from ``pix_clk`` in the middle of the inner
edge. The Liberty fanout limit of 8 binds clock buffers too, so a leaf buffer drives at most 8 sinks,
and the tree builder is held to 0.3 ns of skew, which leaves the rest of the 0.7 ns target to routing.
Once the tree stands, the constraints are read again with ``::clock_tree_built`` set, so that the port
delays follow the mean clock arrival at the flops. The clock tree, routing and final stages load the
slow and the fast corner together, so that hold is repaired at both. Every end is repaired to a hold
margin of 0.15 ns, and the memories' clock pins carry 0.15 ns of hold uncertainty during the repair.

The trunk of the tree, from the clock pin down to the last buffer level above the flops, must stay on
Metal4 and Metal5. Over the memory column and the logic above the corridor that is easy, since
Metal5 is free for horizontal runs there. Inside the corridor Metal5 is closed to the partition, and
the flops of the inner strip below the dwell memories can only be reached by a horizontal run inside
the corridor, because the memories block Metal4. So the corridor keeps two bands of Metal5 for the
trunk:

.. list-table::
   :header-rows: 1

   * - Band
     - y in the R0 frame (um)
     - Free Metal5 tracks
   * - Lower
     - 49.56 to 56.28
     - 12
   * - Upper
     - 148.68 to 155.40
     - 12

Each band runs from one reserved track to another over the whole width, and the reserved tracks
inside it stay blocked. The trunk is routed in a stage of its own before every other net, with both
routers held to Metal4 and Metal5, so that its horizontal runs inside the corridor can only take the
bands, and the cells on the trunk are fixed for the rest of the flow. A band of four reserved periods
is what the trunk needs: in the final run it uses at most 6 and 12 of the 12
tracks of a band at any x. With one band, the Metal4 runs down to the buffers crowded each other, and
the router's repairs put 0.56 mm of the trunk back on Metal3. The leaf nets, from the last buffer to
the flops, may use any layer.

After detailed routing the tree looks like this at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Value
   * - Trunk wire
     - 72.7 mm, all on Metal4 and Metal5 outside pin access
   * - Clock arrival at the 6,746 flops
     - 1.64 to 1.88 ns
   * - Clock arrival at the memories' 6 clock pins
     - 1.47 to 1.50 ns

The spread at the flops grows from 0.09 ns after the tree to 0.23 ns after routing, because the tree
is balanced on straight wires and the trunk then detours to the bands. A trunk buffer whose pin lies
under a Metal4 strap of the grid has no free Metal4 track above it, and the router then stepped aside
on Metal3. So the trunk stage moves each such cell along its row until every trunk pin has a free
Metal4 track, puts a single load in the corridor under its driver's output track, rewrites each
Metal3 hop between two Via3 as Metal4 where there is room, and routes what remains again on its own.

At the top, ``pix_clk`` enters at the middle of the west edge and its trunk runs east along the
channel between the partition rows, which placement kept empty for it. The clock tree stage lifts
the blockage over that channel, builds the tree, fixes the tree's buffers that stand in the channel
and puts the blockage back around them for the repair. The partitions' timing views give their own
tree as the insertion delay of the clock pin (``max_clock_tree_path``, about 1.5 ns at the slow
corner), so the tree builder balances the top's flops and memories against the partitions' flops
and not against their clock pins, which it reaches about 1.5 ns earlier. On some builds the balance
still left the partitions early, their memories most, and on others late. So the stage puts one
``sg13g2_buf_1`` in front of each partition's clock pin, estimates the flat spread of ``pix_clk``
from the top's own sinks and the partition's arrivals behind its pin (from its final report) with
and without it, and keeps the buffers only where the spread is narrower with them. ``fab_clk`` has a small tree of its own in the band. Hold is
repaired with the slow and the fast corner loaded, after the tree and again on the global routes.
As in the partition, the trunk is routed in a stage of its own, with every other net held back and
both routers kept to Metal4 and Metal5. At the top the trunk also takes the wires into the
partitions' clock pins, because the partition's own tree continues from there. Routed together with
the other nets, 2.1 mm of the top's 116 mm of trunk had fallen to Metal2 and Metal3.

In the first routing run the map pair and the dwell pair stood back to back. The Metal4 supply pins
of both masters reach that edge at different x positions, so VDD of one memory touched VSS of the
other, and these contacts were the 52 violations that detailed routing left. One grid step (1.68 um)
between the pairs mended that (run quadrant-route-2), but the kit's DRC then found 160 NW.b1 markers
there, since the two masters' NWells need 1.8 um of PWell between them (run quadrant-route-3). The
dwell pair now stands two grid steps (3.36 um) below the map pair, and a DRC run on that layout reads
no NW.b1 marker.

Runs
----

The figures are from the routed levels at the slow corner on extracted wires, with hold also at the
fast corner, 5% derates and clock uncertainty. The top is timed with the partition's routed views.
Overflow is the global router's total in the routing stage, before detailed routing. The records
are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization (with padding)
     - WNS (ns)
     - Hold, slow and fast (ns)
     - Overflow
     - Router violations
   * - ``quadrant`` (levels-2)
     - 72.7%
     - +0.47
     - +0.33, +0.08
     - 1,040 tracks
     - 0
   * - ``beatrice`` (levels-2)
     - 65.8%
     - +0.43
     - +0.26, +0.08
     - 917 of 1,665,827 tracks
     - 0

Measured flat from the ``pix_clk`` port, the top's flops are clocked between 2.55 and 2.84 ns and
the partitions' flops between 2.43 and 2.74 ns, with the east partitions' memories earliest at
2.27 ns, so the insertion delay is 2.84 ns and the skew over every register and memory clock pin is
0.57 ns. The whole sign-off runs on this build pass timing at both levels (partition setup +0.50 ns,
hold +0.08 ns, runs quadrant-signoff-1 and beatrice-signoff-2), and their static IR drop passes, with
the partitions' power at the top taken from their views. The floorplan check passed on both levels.
TopMetal1's minimum density (25%) is not met by the straps alone. ``make images`` draws each placed
level to ``place.png`` beside its DEF.
