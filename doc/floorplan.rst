Beatrice-HPC floorplan
======================

The floorplan follows the data flow of the specification. In a partition, each pixel goes from the
stream pins at the inner edge through the map read, the lane arithmetic and the dwell read-modify-write,
and its result leaves at the east end of the same edge. So the memories stand in one column along the
west edge with their pin edges facing two channels, the logic fills the column east of them, and every
pin sits on the inner edge, which faces the top's channel between the partition rows. At the top, the
streams enter at the west edge, cross to the four inner edges, and the results, sums and settings meet
in the top's own strip at the east edge, where the output buffer drives the east pins.

All vertical sizes are multiples of 1.68 um, four Metal5 pitches, so that the reserved Metal5 tracks of
every partition fall on those of the top. The partitions' widths and x origins are multiples of the
0.48 um site, so that the vertical tracks and the TopMetal1 straps of both levels line up too. The flow that builds
this floorplan is in ``flow/``, and ``scripts/check_floorplan.tcl`` holds each placed level to it.

Partition ``quadrant``
----------------------

We describe the partition in its own R0 frame, with the inner edge to the south. The outline is
1274.88 x 1023.12 um (2656 sites by 609 reserved periods). The memories are found by their masters,
and lane 0 takes the upper macro of each pair.

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - x (um)
     - y (um)
   * - Map memory, lane 0
     - R0, pins down
     - 0 to 784.48
     - 831.78 to 1023.12
   * - Map channel
     -
     - 0 to 784.48
     - 786.78 to 831.78
   * - Map memory, lane 1
     - MX, pins up
     - 0 to 784.48
     - 595.44 to 786.78
   * - Dwell memory, lane 0
     - R0, pins down
     - 0 to 685.49
     - 375.67 to 595.44
   * - Dwell channel
     -
     - 0 to 685.49
     - 330.67 to 375.67
   * - Dwell memory, lane 1
     - MX, pins up
     - 0 to 685.49
     - 110.90 to 330.67
   * - Inner strip
     -
     - 0 to 1274.88
     - 0 to 110.90
   * - Logic column
     -
     - 784.48 (685.49 beside the dwell pair) to 1274.88
     - 0 to 1023.12
   * - Metal5 corridor
     -
     - 0 to 1274.88
     - 0 to 151.20

The rows run from 1.68 um to 1021.44 um, one reserved period inside the north and south edges, so
that no rail or grid via reaches past the die. Rows keep 4 um from every macro. This leaves
670,063 um2 of sites.

The flops that capture a memory's read data are placed by the flow in the two rows beside its pin
edge, each next to its own pin, and stay fixed. The read leaves less than 1 ns of the period past the
macro's 6.5 ns clock to output, so these wires must not be left to the placer.

All pins are on Metal4 along the inner edge. The stream inputs (``in_*``) take x = 20 to 260 um,
``pix_clk`` is at the middle (637.44 um) with ``pix_rst_n`` 9.6 um east of it, and the results, sums,
gain, configuration, edge exchange and scan pins take the east end from 0.55 of the width to 15 um
short of the corner (701 to 1260 um).

The corridor is blocked on Metal5 for the partition's own signals, but not for its supplies. The
streams of the east partitions and the traffic of the west partitions to the top's strip cross the
neighbouring partition there.

Top ``beatrice``
----------------

The die is 3350.40 x 2084.88 um (6.99 mm2, 1.61:1). From west to east it holds a 10.08 um strip for
the port buffers of the west pins (Design review, B2), two partition columns 38.40 um apart, a
38.64 um corridor, and the top's strip of 713.52 um. From north to south it holds a partition row, a
38.64 um channel and a partition row. Every partition's origin and height are on the 1.68 um grid
(Design review, B5), and the column pitch of 1313.28 um is 18 strap pitches.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
   * - ``u_quad0`` (north-west)
     - R0
     - 10.08, 1061.76
   * - ``u_quad1`` (north-east)
     - R0
     - 1323.36, 1061.76
   * - ``u_quad2`` (south-west)
     - MX
     - 10.08, 0
   * - ``u_quad3`` (south-east)
     - MX
     - 1323.36, 0
   * - Output buffer, north pair
     - R0 above MX
     - 2664.91, 1865.11 and 1600.34
   * - Output buffer, south pairs
     - R0 above MX, twice
     - 2664.91, 749.31 and 484.54, 264.77 and 0

The six buffer macros are found by their master and sit flush with the east edge, in facing pairs
around 45 um channels that run west to east (Design review, B1). The band between the north pair and
the south pairs runs from 969.08 to 1600.34 um (631.26 um) and contains the height of the channel
between the partition rows. During global placement the channels between the partitions and the
corridor are held to 30% density, so that the solver, registers, bus slave, bridge and output logic
are placed in the top's strip and not strung along the partitions' pins. ``scan_en`` is released from
its case analysis for the repair after placement, which then builds its buffer tree.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``rx0_*``, ``rx1_*``
     - west
     - 1044 to 1102 um, on Metal3 one track apart
   * - ``rx2_*``, ``rx3_*``
     - west
     - 982 to 1040 um, on Metal3 one track apart
   * - ``pix_clk``, ``pix_rst_n``
     - west
     - 1042.44 and 1043.28 um, the middle of the channel between the rows
   * - ``out_*``
     - east
     - 979 to 1590 um, the band
   * - ``ahb_*``, ``frame_sync``, ``fab_clk``, ``fab_rst_n``, ``scan_*``
     - north
     - between the east partition column and the north buffer pair, on Metal2 and Metal4

The west strip has only 42 vertical tracks (21 on Metal2 and 21 on Metal4), so the 238 stream pins
are packed around the channel between the rows instead of being spread along the edge.

Manufacturability rules and power grid
--------------------------------------

Metal5 tracks lie at y = 0.42 k um from the die's south edge, and the reserved ones at
y = 0.84 + 1.68 n um, every fourth. Each is blocked by a 0.21 um obstruction over the whole width, at
both levels. A partition placed MX at origin y0 maps its local track y to y0 + 1023.12 - y, so its
reserved tracks fall on the top's when y0 is 2 x 0.84 - 1023.12 modulo 1.68, which is 0. The top's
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
     - 2.2 um wide every 72.96 um, VDD from x = 18.24 um in the partition (28.32 um at the top) and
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
pitch and phase.

Every scan flop, clock gate and cell with five or more signal pins gets two sites of padding on each
side, found by master (21 masters in the kit). Signals use Metal2 to Metal5. Clock nets that reach no
register or macro pin, which are the trunks of the tree to come, are set to Metal4 and Metal5
(``apply_routing_rules``), and the clock tree stage must call the same procedure.

Track counts
------------

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Free tracks
     - Demand seen in the study placement
   * - Partition corridor
     - 151.20 high
     - 239 on Metal5, of 359 (90 reserved, 30 beside the 10 landing rows of the grid)
     - about 355 crossing the east partition of each row (the west partition's results, sums,
       configuration and edge exchange)
   * - Map channel
     - 45.00 high
     - 107 on Metal3 and 80 on Metal5
     - 233 nets cross its east mouth
   * - Dwell channel
     - 45.00 high
     - 107 on Metal3 and 80 on Metal5
     - 101 nets cross its east mouth
   * - Channel between the partition rows
     - 38.64 high
     - 92 on Metal3 and 69 on Metal5
     -
   * - Channel between the partition columns
     - 38.40 wide
     - 80 on Metal2 and 80 on Metal4
     -
   * - Corridor and margin beside the buffer macros
     - 38.64 plus 28.03 wide
     - 138 on Metal2 and 138 on Metal4
     - about 500 (write and read data of six macros)
   * - West strip
     - 10.08 wide
     - 21 on Metal2 and 21 on Metal4
     - 238 stream pins

Two rows of east partitions and the channel between them carry at most 2 x 239 + 161 = 639 tracks
across the east column, against about 710 signals from the west column. The margin beside the buffer
macros carries 276 vertical tracks against about 500. Both were seen as overflow in the study runs
below.

Utilization
-----------

The utilization is the cell area, with every flop as its scan twin and with the padding, over the
area of the rows. The first synthesis of the partition gives 717,236 um2, against 670,063 um2 of rows
in the planned outline, which is 107%. The placer stops there (GPL-0301). Each micron of partition
width adds 1016.82 um2 of rows, so 66% needs 1,086,721 um2 of rows and a partition 1684.80 um wide,
and the die becomes 4170.24 x 2084.88 um (8.69 mm2), over the 7 mm2 limit. One lane (``LANES`` = 1)
would take about 37% of the partition away and leave it at 67% of the planned rows.

To develop and measure the rest of the flow we placed a study outline 1639.68 um wide, the widest under
1684.80 um whose column pitch stays on the strap pitch (23 x 72.96 - 38.40). Placed, the partition
takes 71.7% of its rows with padding and 64.7% without. The top then measures 4080.00 x 2084.88 um
(8.51 mm2), and its own logic takes 81.5% of its rows with padding.

Scan
----

Every flop is replaced by its scan twin (``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1`` and so on)
after the floorplan and before the grid. After a first global placement the flops of each clock are
shared out over its chains by position, west to east, and each chain is ordered as a loop that leaves
from the side of its ports and comes back to it. The partition has chains 0 and 1 (``pix_clk``). The
top has chains 8, 9 and 10 (``pix_clk``) and 11 (``fab_clk``), and chains 0 to 7 pass to the
partitions. No chain ends on the first stage of a synchronizer, which is a flop whose D comes from a
tie cell or from a flop of another clock. ``scan_en`` is buffered into a tree of fanout 8 by the
repair after placement (1,181 buffers in the partition).

Runs
----

The figures are from the placement stage at the slow corner, with 5% derates, clock uncertainty and
ideal clocks, from the study outline. Overflow is the global router's total, with the clock nets left
out. The records are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization (with padding)
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Where
   * - ``quadrant``, planned outline
     - 107% (placement stops)
     -
     -
     -
     -
   * - ``quadrant``, study outline
     - 71.7%
     - +0.35
     - 0
     - 4,728, 3% of the die
     - memory channels (86%)
   * - ``beatrice``, study outline
     - 81.5%
     - -4.43
     - -99.0
     - 198,636, 28% of the die
     - over the partitions' inner edges, the channel between the rows, across and beside the buffer
       macros

The top was not placed at the planned outline, since that needs a placed partition of that outline.
The floorplan check passed on both study levels, and it failed, as it must, on a copy of the placed
partition whose lane-1 map macro was turned R0. ``make images`` draws each placed level to
``place.png`` beside its DEF. Nothing here has been routed, the grid has not been analyzed for IR
drop, and TopMetal1's minimum density (25%) is not met by the straps alone.
