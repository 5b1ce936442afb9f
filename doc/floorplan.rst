Beatrice-HPC floorplan
======================

The floorplan follows the data flow of the specification. In a partition, each pixel goes from the
stream pins through the map read, the lane arithmetic and the dwell read-modify-write, and its result
leaves at the east end. So the memories stand in one column along the west edge with their pin edges
facing two channels, the logic fills the column east of them and a strip along the inner edge, and the
signal pins sit on the west, inner and east edges of that strip. At the top, the streams enter at the
west edge, cross to the four partitions, and the results, sums and settings meet in the top's own
strip at the east edge, where the output buffer drives the east pins.

All vertical sizes are multiples of 1.68 um, four Metal5 pitches, so that the reserved Metal5 tracks of
every partition fall on those of the top. The partitions' widths and x origins are multiples of the
0.48 um site, and the pitch of the partition columns is a multiple of the 72.96 um strap pitch, so
that the vertical tracks and the TopMetal1 straps of both levels line up too. The flow that builds
this floorplan is in ``flow/``. Every size below is either set once in ``flow/common/settings.tcl``
or derived by the floorplan scripts from the netlist, the macros' LEF and the partition's abstract,
and ``scripts/check_floorplan.tcl`` holds each placed level to it.

Outline
-------

The die is 4011.36 x 2367.12 um, which is 9.495 mm2 at 1.69:1, and the partition is 1493.76 x
1164.24 um. The outline limit of 7 mm2 is missed. The 22 macros take 3.31 mm2, because the two-port
macro is 0.151 mm2 by its LEF where the requirements estimated 0.10 mm2. The cells with scan flops and
padding take 3.61 mm2 in this build (765,216 um2 in each partition and 547,441 um2 at the top), so
macros and cells fill 6.92 mm2 before any channel, halo or free row. Run outline-1 records the three
attempts at 7 mm2 and what limits the outline.

The sizes follow from five needs, in this order:

#. The memory channels must carry the wires of their memories. Every net that leaves a channel leaves
   by its mouth, because the macros block Metal1 to Metal4 above and below it. The global router gives
   a channel 2.36 horizontal tracks per um (half of Metal3, and Metal5 less its reserved tracks and
   15%). A channel is sized for 90% of that with the nets that crossed its mouth on a routed build
   (236 and 180), on the 1.68 um grid. The map channel is then 236 / (0.9 x 2.36) = 111.1, set to
   112.56 um, and the dwell channel 180 / (0.9 x 2.36) = 84.7, set to 85.68 um.
#. The column pitch of the partitions must be a multiple of the strap pitch, and the channel between
   the columns at most 40 um, so the partition width is 21 x 72.96 - 38.40 = 1493.76 um (3112 sites).
   At 20 pitches (1420.80 um) the partition grew taller and global routing overflowed at the lower
   dwell memory's corner (run quadrant-compact-1).
#. The partition's height is the memory column and an inner strip below it. The memory column takes
   2 x 191.34 + 112.56 + 3.36 + 2 x 219.77 + 85.68 = 1023.82 um. The inner strip must hold the 65
   stream pins on one track in four, from 10.08 to 131.04 um, and the 4 um halo, so it is at least
   139.04 um. Together that is 1162.86 um, rounded up to 1164.24 um (693 x 1.68). The floorplan script
   then checks the rows against the cells. It counts the netlist's cells as the scan flops that replace
   them, with padding (706,096 um2), and multiplies by 1.08 for what the flow adds later (repair, clock
   tree and hold buffers, as measured on a routed build). At 78% that asks for 977,671 um2 of rows, and
   the outline has 1,016,596 um2. So at this netlist the stream pins set the height, and the script
   would add 1.68 um steps only if the cells needed more rows.
#. The corridor along the inner edge must hold the east pins and the top's wires above them. The east
   pins reach 247.38 um, and 10 um more for the top's wires that pass above the last pin gives
   257.38 um, set to 258.72 um (154 x 1.68). It cannot rise much further, because it would cover the
   lower dwell memory's Metal4 supply pins, which reach their Metal5 stripes only above the corridor.
#. The top takes its height from the partitions (2 x 1164.24 + 38.64 = 2367.12 um) and its width
   from the strips that its own wires and cells need, which the section on the top derives.

Partition ``quadrant``
----------------------

We describe the partition in its own R0 frame, with the inner edge to the south. The memories are
found by their masters, and lane 0 takes the upper macro of each pair.

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - x (um)
     - y (um)
   * - Map memory, lane 0
     - MY, pins down
     - 0 to 784.48
     - 972.90 to 1164.24
   * - Map channel
     -
     - 0 to 784.48
     - 860.34 to 972.90
   * - Map memory, lane 1
     - R180, pins up
     - 0 to 784.48
     - 669.00 to 860.34
   * - Dwell memory, lane 0
     - R0, pins down
     - 0 to 685.49
     - 445.91 to 665.68
   * - Dwell channel
     -
     - 0 to 685.49
     - 360.19 to 445.91
   * - Dwell memory, lane 1
     - MX, pins up
     - 0 to 685.49
     - 140.42 to 360.19
   * - Inner strip
     -
     - 0 to 1493.76
     - 0 to 140.42
   * - Logic column
     -
     - 784.48 (685.49 beside the dwell pair) to 1493.76
     - 0 to 1164.24
   * - Metal5 corridor
     -
     - 0 to 1493.76
     - 0 to 258.72

The map memories are mirrored in x. Their read data leaves the macro bit by bit from west to east, so
unmirrored, tau (bits 0 to 15) came out 700 um from the mouth and its capture flops drove 1,250 um of
wire to the tau product, which has no register in between. Mirrored, tau and offset leave nearest the
mouth, and the gain (registered once more) and the mask bit cross the channel instead. The dwell pair
stands two grid steps (3.36 um) below the map pair, because the two masters bring their Metal4
supply pins to those edges at different x positions and their NWells need 1.8 um of PWell between
them (rule NW.b1).

The upper dwell memory then moves up by 0.04 um, off the 1.68 um grid, so that a Metal3 track runs
through the middle of its pin row (``align_pin_row``). Its gap to the map pair closes to 3.32 um and
the dwell channel grows to 85.72 um. Its tie nets join neighbouring pins with short
Metal2 straps, which the router draws on a Metal3 track. On the grid, the nearest track put each
strap's edge 0.01 um past the 0.26 um deep pin row, and sign-off's DRC found 14 Metal2 notches
(M2.b) there (run quadrant-signoff-3). With a track through the middle of the row, every strap stays
inside the pins. The procedure moves a macro by at most half a track pitch (0.21 um), and the
floorplan check allows a memory channel to be that much off its set height. Only this memory is moved. The other three
have no strap that crosses a pin row edge, and moving all four changed the placement so much that 15
cell pins lost their access at detailed routing.

Rows keep 4 um from every macro. Inside a memory channel only three rows stay next to each pin edge,
for the capture flops and the tie cells of the macros' mask and BIST pins, and two repeater rows in
the middle. The rest of each channel is left to routing, since cells there bring nets of their own
into the channel that carries every wire of its memories. The flops that capture a memory's read data
are placed by the flow in the two rows beside its pin edge, each next to its own pin, and stay fixed.
The read leaves less than 1 ns of the period past the macro's clock to output, so these wires must
not be left to the placer.

Pins
~~~~

The inner edge faces the channel between the partition rows, where the neighbour across it is
mirrored and turns its own inner edge to this one. So the 54 pins of the exchange with the vertical
neighbour (``edge_*_row_*``) stand on the inner edge on Metal4, and each wire crosses that channel
straight to the same x in the neighbour. They stand in 27 pairs, the output and the input of one bit
on neighbouring tracks, with the pairs 15.36 um apart from x = 1082.88 to 1483.20 um, over the line
buffer's registers that the inputs feed, and clear of the grid's Metal4 under the TopMetal1 straps.
Side by side at the east end, the pairs bunched the exchange up on Metal3 in front of the pins, and
the corridor overflowed there (run quadrant-compact-3). ``pix_clk`` (x = 746.88 um) and
``pix_rst_n`` (9.6 um east of it) are on the inner edge too.

Every other signal pin stands on Metal3 within the corridor. At the top, a west partition's east pins
face the corridor of its neighbour, which the top's wires cross on Metal5 at the same height. They
cannot jog up or down over a partition, which blocks Metal1 to Metal4 everywhere and Metal5 outside its
corridor. So every pin stands on a Metal3 track whose Metal5 track is free and outside the trunk
bands, and the east pins and the stream pins take different ones. Counted from the start of each
1.68 um reserved period, the east pins sit at 0.42 and 1.26 um and the stream pins at 0 um, while the
reserved track lies at 0.84 um. A stream of ``u_quad1`` that passes over ``u_quad0`` then never meets
a wire that leaves an east pin of ``u_quad0`` on the same track. The nearest pin stands one track
outside each band's edge.

One slot in four of the east pins' tracks stays empty, so the 201 east pins span 10.50 to 247.38 um.
In the corridor Metal3 is the partition's only horizontal layer, and global routing keeps half of it,
which at the east edge is just the two tracks of each period that carry pins. The port buffers in
front of the pins bring as many nets again, and with every slot used the routing stage overflowed
162 tracks along that edge. The east pins are placed in groups from the inner edge up, each exchange
with its outputs and inputs alternating bit by bit:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Place (um from the inner edge)
     - Reason
   * - Results, sums, gains and configuration (``res_*``, ``sum_*``, ``gain*``, ``cfg_*``)
     - 157
     - 10.50 to 198.66
     - these go to the top's band, which faces the channel between the rows
   * - Diagonal exchange (``edge_*_diag_*``)
     - 10
     - 199.50 to 209.58
     - turns in the top's corridor
   * - Horizontal exchange (``edge_*_col_*``)
     - 28
     - 210.42 to 240.66
     - runs straight between the two partitions of a row
   * - Scan
     - 6
     - 242.34 to 247.38
     -

The stream inputs (``in_*``, 65 pins) take the west edge from 10.08 to 131.04 um, below the dwell
memories.

Placement
~~~~~~~~~

Global placement keeps logic off these places, and the blockages come off before the repair:

.. list-table::
   :header-rows: 1

   * - Place
     - Size (um)
     - Reason
   * - Repeater rows of the memory channels
     - two rows in each channel
     - kept for the repair's repeaters
   * - Strip in front of the east pins
     - 20 wide, over the corridor
     - the port buffers and pin diodes get these rows to themselves (231 of 259 stood there once
       the strip was free)
   * - Strip under the inner-edge pins
     - 10 high, from 10 um west of the westernmost pin to the east strip
     - the same, for the vertical exchange
   * - Corridor west of the east strip
     - density limit 80
     - see below
   * - Strips beside each memory pair's corners at its mouth
     - 14.4 wide and 60 high, east of the halo, above and below the mouth
     - flops and buffers that drive a memory settled there, and their wires climbed through the one
       gcell that the macro half covers

Placement filled every row to about 72% with padding, the corridor too. In the corridor, Metal3 is the
only horizontal layer against Metal3 and Metal5 above it, and the line buffer's wires took every
track that global routing gives there. A density limit of 80 over the corridor holds its rows to
about 61% against 77% elsewhere, and the placement's global route then has no overflow. A partial
blockage over the line buffer's part of the corridor alone pushed the cells to its west edge, and a
limit of 75 left setup at -0.57 ns at placement (run quadrant-compact-3).

Top ``beatrice``
----------------

From west to east the die holds a west strip, two partition columns with a channel between them, a
corridor and the top's east strip. From north to south it holds a partition row, a 38.64 um channel
and a partition row. The floorplan script derives each size:

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - How it follows
   * - West strip
     - 97.92
     - At most 207 wires crossed a line across the strip on a routed build. The router can use 2.81
       vertical tracks per um there (Metal2 at 50%, Metal4 at 85%), so 97.92 um (204 sites) gives
       275 tracks, 75% used.
   * - Partition
     - 1493.76
     - from the partition's abstract
   * - Channel between the columns
     - 38.40
     - the widest that keeps within 40 um with the column pitch (1532.16 um) on the strap pitch
   * - Partition
     - 1493.76
     -
   * - Corridor
     - 120.96
     - About 220 write-data and address wires of the south pairs and the south partitions' traffic
       run north here and in the macros' west margin. At 80.64 um setup at placement fell by 0.30 ns
       and the trunk stage moved two buffers off their rows (run beatrice-compact-1).
   * - East strip
     - 766.56
     - 40.32 + 685.49 + 40.32 um (west margin, macro, east margin), rounded up to the site. East of
       the macros at most 86 wires run north to south, which fill the 113 usable tracks of 40.32 um
       to 76%.

The channel between the rows is the widest multiple of 1.68 um within 40 um, 38.64 um. The south row
is placed MX, so that every partition turns its inner edge to that channel. Every partition's origin
and height are on the 1.68 um grid (Design review, B5).

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
   * - ``u_quad0`` (north-west)
     - R0
     - 97.92, 1202.88
   * - ``u_quad1`` (north-east)
     - R0
     - 1630.08, 1202.88
   * - ``u_quad2`` (south-west)
     - MX
     - 97.92, 0
   * - ``u_quad3`` (south-east)
     - MX
     - 1630.08, 0
   * - Output buffer, north pair (``g_macro[0]``, ``[1]``)
     - R0 above MX
     - 3285.12, 2147.35 and 1812.74
   * - Output buffer above the band (``g_macro[2]``)
     - R0, pins down
     - 3285.12, 1589.45
   * - Output buffer below the band (``g_macro[3]``)
     - MX, pins up
     - 3285.12, 557.90
   * - Output buffer, south pair (``g_macro[4]``, ``[5]``)
     - R0 above MX
     - 3285.12, 334.61 and 0

Output buffer and band
~~~~~~~~~~~~~~~~~~~~~~

The six buffer macros are found by their master and stand in one column. Only the two end pairs face
each other, around 115 um channels that run west to east. The other two macros stand one above and
one below the top's logic band with their pins facing it. The band then runs from 777.67 to
1589.45 um, which is the die height less two stacks of a pair (554.54 um), a grid gap (3.36 um) and
a macro (219.77 um), so it is 811.78 um tall and centred on the channel between the partition rows.
It faces the corridors of both rows, and the south row's traffic enters it straight. Each macro
beside the band stands two grid steps (3.36 um) from the pair behind it, because abutted, the wells
at their edges came closer than the kit's 1.8 um (rule NW.b1).

The inner macros of the end pairs, ``g_macro[1]`` and ``g_macro[4]``, have their pin rows centred on
a Metal3 track in the same way as the partition's upper dwell memory, which moves them by +0.16 and
-0.16 um. Their pair channels narrow to 114.84 um, and the gaps to the macros beside the band widen
to 3.52 um. On the top built before, the router joined tie pins of these two macros by 17 Metal2
straps that crossed a pin row edge, the pattern that failed the partition's DRC, and the other four
macros had none. Moving all six changed the placement enough that the trunk stage stopped with a
clock buffer under a placement blockage.

Each macro holds 32 bits of the output word (``out_data`` bits 32m to 32m + 31 in ``g_macro[m]``).
The bits of a pair leave by east pins level with its channel, and those of a macro beside the band
level with the band next to its pin edge, so the read data and the output stage of each slice stay
beside their macro and never run along the east margin.

We tried other arrangements (run beatrice-compact-1). With three facing pairs, one at the north end
and two at the south, the band ran from 1112.44 to 1896.58 um, most of the south row's corridor lay
below it, and that row's traffic turned in the channel between the columns, which overflowed
537 tracks at placement. The two middle macros beside the band without the end pairs facing each other
(run ``a1``) drew more wires along the channel between the rows and overflowed 1,413 tracks. Two
columns of macros would need an east strip of about 1,450 um, and rows of three macros along the north
and south edges a die of about 10.6 mm2 at 1.2:1.

Rows
~~~~

The top keeps rows only where its logic and repeaters belong, and leaves the rest to routing:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Cells
   * - Band
     - all, from the corridor's repeater column to the east margin's
     - solver, registers, AHB slave, bridge, output path
   * - West strip
     - 722.40 um north and 369.60 um south of the channel between the rows (794.64 to 1925.28 um)
     - port buffers, both stream register stages, the frame sequencer
   * - Channel between the partition columns
     - from 876.76 to 1490.36 um, and five rows under the north edge (2343.60 to 2362.50 um)
     - repeaters; the port buffers of the scan pins above it
   * - Corridor
     - a 20.16 um column along the east partitions, from 876.76 to 1490.36 um, and five rows across
       it under the north edge
     - repeaters; port buffers
   * - West margin of the macros, outside the band
     - a 10.08 um column beside the macros
     - repeaters of the write data
   * - East margin of the macros
     - none
     - 
   * - Buffer pair channels
     - three rows next to each pin edge and two in the middle
     - capture flops, ties of the macro pins, repeaters
   * - Channel between the partition rows
     - within 100 um of each group of inner-edge pins, and one row along the middle
     - the trunk of ``pix_clk``, the reset chain, one buffer in front of each partition's clock pin

The west strip's rows were first sized from each part's cells at 70% of the strip's width. The north
part holds streams 0 and 1 and the frame sequencer (44,300 um2 with padding on a routed build), so
44,300 / 0.70 / 97.92 = 647 um, set to 646.80 um; the south part holds streams 2 and 3 (22,600 um2),
which gave 329.28 um. At those heights the hold buffers of the stream inputs stood 100 to 190 um from
their flops, and the incremental global route after the repairs overflowed the strip by 78 tracks.
The rows are now 722.40 and 369.60 um tall, about 10% more (run beatrice-close-1).
The east margin of the macro stack keeps no rows: on the release build its column held about
1,000 um2 of cells on 15,700 um2 of rows. The west margin keeps a 10.08 um column, half the former
width, since that column held 2,400 um2 of cells on 20.16 um over 1,500 um of height. The rows level
with the channel between the partition rows stay whole across the west margin, since they carry the
supply from the west half into the band below TopMetal1, and so do the middle rows of the two pair
channels, which join the column's ground rails to the grid (the only strap over the column is a VDD
one).
The channel between the columns and the corridor keep rows only level with the partitions' signal
pins and 40 um past the outermost ones, because rows further out took no cell, and five rows under the
north edge, within 20 um of it, for the port buffers of the scan pins above them (run handoff-5: the
nearest row was 877 um from those pins). The straps over the channel between the columns run over the
die's height, as the partitions' own do, because these rows are otherwise apart from the grid. In the
corridor the placement also put part of the output stage into those rows. In the channel between
the rows, the rows between the pin groups held no cell either, and the middle row stays for the trunk
and the reset repeaters, whose rails also join the straps across the channel. With 40 um instead of
100 um around the pin groups, the trunk stage moved a leaf buffer of ``pix_clk`` off its row. A row
segment that continues another end to end is parted from it by one site, or dropped where it is
shorter than a strap pitch, because the legalizer placed cells across such joints.

These rows hold 799,350 um2, of which the cells with padding use 67.4% (60.3% without padding) on
the build of release 1.0, against the 66% target; at placement they are 67.0% used. The release
build of 083226b had 876,246 um2 of rows at 62.5%, with the margins of the macro stack and the
short stream rows as described above.

Placement
~~~~~~~~~

Global placement runs with the repeater rows, the channel between the columns and the corridor's
repeater column blocked. The two register stages between the stream ports and the partitions, with
the frame sequencer's flops and the logic in front of them, are fenced into the west strip. Left free,
the placer strings these flops out to the band, and the streams then cross the die and come back.
Streams 0 and 1 are fenced above the middle of the channel between the rows and streams 2 and 3 below
it, with the frame sequencer in the north part. With one fence for all four, the last cells of a
stream often stood at the height of that channel, and the stream ran east along it and turned into the
channel between the columns.

After placement the fences and the blockages come off, the repair buffers the long wires, and every
repeater in the channel between the columns and in the corridor with the macros' west margin is moved
level with the partition pin that its wire comes from, so that the wire crosses the partition
straight. Each region is passed twice, because the repair often puts two repeaters behind a pin, and
the second must follow the first. A placement blockage over the channel between the rows, from the
west partitions to the band, stays: repeaters that the repair drops over a partition would otherwise
be legalized into it, and cells there drew the west partitions' wires along the channel and through
the crossing of the two channels. A setup repair and a second alignment close the placement.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place (um)
   * - ``rx0_*``, ``rx1_*``
     - west
     - level with the stream pins of ``u_quad0``, 1213 to 1334
   * - ``rx2_*``, ``rx3_*``
     - west
     - level with the stream pins of ``u_quad2``, 1033 to 1154
   * - ``pix_clk``, ``pix_rst_n``
     - west
     - 1183.56 and 1184.40, the middle of the channel between the rows
   * - ``frame_sync``
     - north
     - above the west strip
   * - ``out_data`` of each end pair
     - east
     - level with the pair's channel
   * - ``out_data`` of ``g_macro[2]`` and ``g_macro[3]``
     - east
     - 60 um of the band next to the macro's pin edge
   * - ``out_valid``, ``out_last``, ``out_bad``, ``out_ready``
     - east
     - the middle 100 um of the band
   * - ``scan_*`` of chains 0, 1, 4 and 5
     - north
     - above the channel between the partition columns, 920 to 1450 um from where those chains enter
       the west partitions; their port buffers stand in the rows under the north edge
   * - ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_en``, ``scan_mode``, other ``scan_*``
     - north
     - above the corridor and the macros' west margin

Each pair of streams enters level with the stream pins of the partition that it passes first, so
that both streams run straight east on Metal5, one to that partition and the other across its
corridor to the partition beside it. The top's pins stand at least two tracks apart. Packed on every
Metal3 track at the west edge, the stream ports could not all be reached by a via of their own, and
the router left shorts between them. The narrow strap pair of the west strip stands 10 um off the west
edge for the same reason, because its via stacks to the rails took the tracks in front of the stream
ports.

Manufacturability rules and power grid
--------------------------------------

Metal5 tracks lie at y = 0.42 k um from the die's south edge, and the reserved ones at
y = 0.84 + 1.68 n um, every fourth. Each is blocked by a 0.21 um obstruction over the whole width, at
both levels. A partition placed MX at origin y0 maps its local track y to y0 + 1164.24 - y, so its
reserved tracks fall on the top's when y0 is 2 x 0.84 - 1164.24 modulo 1.68, which is 0. The top's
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
     - 2.2 um wide every 72.96 um, VDD from x = 18.24 um in the partition (43.20 um at the top) and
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
take as few of the top's tracks as possible. The corridor covers the lower 118.30 um of the lower
dwell memory, whose Metal5 stripes therefore run only from 258.72 to 360.19 um.

pdngen stops the top's straps short of the partitions, so the flow carries every strap pin of a
partition over the whole die height on TopMetal1, where it meets the top's own strap of the same
pitch and phase. Below TopMetal1 the only supply path from the west half to the east strip is the
rails of the channel between the partition rows, so that channel keeps its middle row along its whole
length.

Every scan flop, clock gate and cell with five or more signal pins gets two sites of padding on each
side, found by master (21 masters in the kit). Signals use Metal2 to Metal5. Clock nets that reach no
register or macro pin, which are the trunks of the tree to come, are set to Metal4 and Metal5
(``apply_routing_rules``), and the clock tree stage must call the same procedure.

Track counts
------------

The free tracks are counted before the router keeps its share (Metal2 65% in the partition and 50% at
the top, Metal3 50%, Metal4 and Metal5 15%). The signals are counted on routed builds.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Free tracks
     - Signals
   * - Partition corridor
     - 258.72 high
     - 438 on Metal5, outside the reserved tracks and the 24 of the trunk bands
     - 201 east pins, and 184 and 174 top nets crossed the corridors of ``u_quad1`` and ``u_quad3``
   * - Map channel
     - 112.56 high
     - 268 on Metal3 and 201 on Metal5
     - 236 at the mouth
   * - Dwell channel
     - 85.68 high
     - 204 on Metal3 and 153 on Metal5
     - 180 at the mouth
   * - Channel between the partition rows
     - 38.64 high
     - 92 on Metal3 and 69 on Metal5
     - the trunk and the reset chain, crossed straight by the 54 wires of each vertical exchange
   * - Channel between the partition columns
     - 38.40 wide
     - 80 on Metal2 and 80 on Metal4
     - five frame-control nets and 8 scan wires pass between the rows
   * - Corridor and the macros' west margin
     - 120.96 plus 40.32 wide
     - 336 on Metal2 and 336 on Metal4
     - about 220 write data and addresses of the south pairs, with the south partitions' traffic
   * - East margin
     - 40.75 wide
     - 84 on Metal2 and 84 on Metal4
     - at most 86
   * - Buffer pair channel
     - 115 high
     - 273 on Metal3 and 205 on Metal5
     - 176 a pair
   * - West strip
     - 97.92 wide
     - 204 on Metal2 and 204 on Metal4
     - 236 stream pins, and at most 242 wires across its busiest line

The top loses the two trunk bands over every partition, so a top wire that crosses a partition's
corridor must keep out of y = 34.44 to 41.16 um and 99.96 to 106.68 um of that partition's R0 frame
(for a partition placed MX, y0 + 1164.24 - y). No partition pin stands at those heights.

The channel between the partition columns carries little. Each link of the edge exchange is point to
point, the vertical exchange crosses the channel between the rows straight, and the configuration
reaches each partition on a path of its own. So the only wires that must pass between the rows inside
this channel are five frame-control nets of ``u_quad1`` and ``u_quad3`` and the scan wires of the west
chains. Every other wire of a west partition leaves its pin and crosses the east partition straight.
The diagonal exchange and the exchange between ``u_quad1`` and ``u_quad3`` turn in the corridor. At
the top, Metal2 keeps 50% of its tracks back for detailed routing, where the partition keeps 65%,
because most of the top's vertical wiring runs in the corridor and the margins, which have few rows
or none.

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
the partition's loads into chains of ``sg13g2_buf_1``. In the partition the tree has 302 buffers in
four levels for 1,518 loads, rooted at the pin. At the top the reset synchronizer is fixed beside the
pin on the west edge, ``sg13g2_buf_16`` buffers in the channel between the partition rows drive the
partitions' reset pins, the west pair first, and the top's own flops hang off trees in the west
strip, the channel between the columns and the east strip, so that no tree wire crosses a partition.

Tie cells
---------

Synthesis gives each level one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for thousands of pins (the
unused reset pins of the flops, the memories' BIST, mask and delay pins and a few constant flop
inputs), and placement and repair split these nets into trees of buffers and inverters, one 3.3 mm
across at the top. So at the end of placement, once the cells are legal, each tie cell and the
buffers below it are removed, and each constant gets one tie cell for every cluster of at most 8
loads within 100 um, at the cluster's centre. Only the new tie cells are legalized, so that the
repeaters aligned with the partition pins stay. Tie cells and tie nets are dont_touch, which keeps
every later repair off them. The partition has 824 tie cells for 5,763 loads and the top 776 for
4,839.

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

The dwell read leaves the least of the period (6.9 ns clock to output at the slow corner), and the
tree builder balances the memories' clock pins against the flops, so nothing asks it to clock a
capture flop after its macro. So each leaf that clocks a dwell capture flop gets one more buffer, a
copy of its leaf buffer, between it and all its sinks, and every dwell capture flop is clocked one
buffer after its memory's clock pin (21 leaves in this build). The whole leaf moves, with the write
data and address registers that share it, because a net that feeds both a buffer and flops would count
as trunk. The macros are not clocked earlier instead, because they are already the earliest clock
pins and that would widen the flat skew. The map reads keep their clocks, since their capture flops
feed the tau product, which has less to spare.

The trunk of the tree, from the clock pin down to the last buffer level above the flops, must stay on
Metal4 and Metal5. Over the memory column and the logic above the corridor that is easy, since
Metal5 is free for horizontal runs there. Inside the corridor Metal5 is closed to the partition, and
the flops of the inner strip below the dwell memories can only be reached by a horizontal run inside
the corridor, because the memories block Metal4. So the corridor keeps two bands of Metal5 for the
trunk, at about a quarter and three quarters of the inner strip:

.. list-table::
   :header-rows: 1

   * - Band
     - y in the R0 frame (um)
     - Free Metal5 tracks
   * - Lower
     - 34.44 to 41.16
     - 12
   * - Upper
     - 99.96 to 106.68
     - 12

Each band runs from one reserved track to another over the whole width, and the reserved tracks
inside it stay blocked. The floorplan script stops if a band rises above the inner strip, where the
trunk could not drop to the flops on Metal4. The trunk is routed in a stage of its own before every
other net, with both routers held to Metal4 and Metal5, so that its horizontal runs inside the corridor
can only take the bands, and the cells on the trunk are fixed for the rest of the flow. With one band,
the Metal4 runs down to the buffers crowded each other, and the router's repairs put 0.56 mm of the
trunk back on Metal3. The bands stay open after the trunk stage, so the routing stage also puts
other nets of the partition there, and on the build of 55d58fe all 12 tracks of each band were in use
at some x. The leaf nets, from the last buffer to the flops,
may use any layer.

A trunk buffer whose pin lies under a Metal4 strap of the grid has no free Metal4 track above it, and
the router then stepped aside on Metal3. So the trunk stage first moves each trunk cell along its own
row, within the row's ends and clear of the memories and the fixed cells, until every trunk pin has
an open Metal4 track that no other trunk net holds for a row above and below the pin. It then puts a
single load in the corridor under its driver's output track, rewrites each Metal3 hop between two Via3
as Metal4 where there is room, and routes what remains again on its own. After detailed routing the
tree looks like this at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Value
   * - Trunk wire
     - 68.2 mm on 289 nets, all on Metal4 and Metal5 outside pin access
   * - Clock arrival at the 6,458 flops
     - 1.28 to 1.62 ns
   * - Clock arrival at the memories' 6 clock pins
     - 1.09 to 1.20 ns

The spread at the flops grows from 0.21 ns after the tree to 0.33 ns after routing, because the tree
is balanced on straight wires and the trunk then detours to the bands. Where a child net's buffer
stands beside its parent's Metal4 and the child's loads lie on both sides of it, detailed routing
once joined the child's two pin gcells by a wrong-way Metal4 run through the parent, which the
clean-up rounds could not mend, and the routing stage then put the child on Metal3 (14.9 um in 11
shapes on the build of 083226b). The trunk stage therefore takes such a pair, found from the router's
shorts and from hops under another trunk net's Metal4, and routes the child again alone with Metal2
and Metal3 blocked round the parent's Metal4, for up to two passes (run quadrant-trunk-1). In the
build of release 1.0 one pass routed ``clknet_5_24__f__00347_`` through the upper band, and the rule
report finds no trunk wire below Metal4.

At the top, ``pix_clk`` enters at the middle of the west edge and its trunk runs east along the
channel between the partition rows, which placement kept empty for it. The clock tree stage lifts
the blockage over that channel, builds the tree, fixes the tree's buffers that stand in the channel
and puts the blockage back around them for the repair. The partitions' timing views give their own
tree as the insertion delay of the clock pin (``max_clock_tree_path``), so the tree builder balances
the top's flops and memories against the partitions' flops and not against their clock pins, which
it reaches about 1.5 ns earlier. On some builds the balance still left the partitions early, their
memories most, and on others late. So the stage puts one ``sg13g2_buf_1`` in front of each
partition's clock pin, estimates the flat spread of ``pix_clk`` from the top's own sinks and the
partition's arrivals behind its pin (from its final report) with and without it, and keeps the
buffers only where the spread is narrower with them. In the build of release 1.0 it kept them
(0.545 ns with, 0.570 ns without). ``fab_clk`` has a small tree of its own in the band.

The setup repair after the tree keeps every buffer. On several builds its buffering pass removed
about 2,500 buffers and put back 1,900 with no regard to the partition pins that the repeaters are
aligned with, and the routing stage's global route then overflowed 3,000 to 6,500 tracks instead of
about 300. Hold is repaired with the slow and the fast corner loaded, after the tree and again on the
global routes. As in the partition, the trunk is routed in a stage of its own, with every other net
held back and both routers kept to Metal4 and Metal5. At the top the trunk also takes the wires into
the partitions' clock pins, because the partition's own tree continues from there. Routed together
with the other nets, 2.1 mm of the top's trunk had fallen to Metal2 and Metal3. In the build of
release 1.0 the top's trunk has no wire below Metal4 outside pin access, and the partitions' clock
pins are reached at 0.923 to 0.933 ns.

The ECO stage routes the trunk nets that it changes the same way, first and alone on Metal4 and
Metal5, after clearing the other nets' low wires within 2 um of their pins (run eco-2). When its
route of the other nets then moves a trunk net below Metal4, that net is routed alone again. That
route holds every other net in place and blocks Metal2 and Metal3 over the trunk's hops while it
runs, so it can leave other nets in shorts against those blocks or the trunk. A route of the whole
design follows and mends them around the trunk, and its report is the stage's. The stage repeats the
two routes for up to three rounds while a trunk net stays below Metal4. In the build of release 1.0
the route of the other nets moved three trunk nets, and after their own route and the mending route
no trunk wire was below Metal4 and no violation was left, after one round.

The antenna check and repair of the ECO stage come after those rounds, since a trunk net routed alone
can end with a longer Metal4 run into a leaf buffer's input: the release build's sign-off found one
such net at a ratio of 229.69 against 200 on Metal4, after the stage's own check, which stood before
the rounds, had read none. Other nets go to the router's repair. The router leaves a dont_touch trunk
net as it is, so a pin of a trunk net over the ratio gets a diode of its own, in a row near its gate
with the diode's pin under the Metal4 track that the gate's via stack rises on, so that the trunk's
Metal4 reaches the diode before the gate, and the net is routed alone again. Where no such site is
free, the nearest is made free: the movable cells 60 um and four rows round it are released and
legalized, and their nets are routed again. The stage gives each input a port buffer beside its pin
where its nearest load stands more than 200 um away, as for the partition chains' scan inputs, whose
bare wire to a far buffer the top's timing view lumped into the port's pin capacitance (run
handoff-5).

Runs
----

The figures are from the routed levels at the slow corner, with hold also at the fast corner, 5%
derates and clock uncertainty, on the build of release 1.0 (commit 4c6eac5, ``make signoff`` in a
clean checkout, runs quadrant-signoff-5 and beatrice-signoff-8). The top is timed with the
partition's routed views. Overflow is the global router's total in the routing stage, before
detailed routing. The records are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization (with padding)
     - WNS (ns)
     - Hold, slow and fast (ns)
     - Overflow
     - Router violations
   * - ``quadrant`` (quadrant-signoff-5)
     - 75.3% of 1,016,596 um2
     - +0.58
     - +0.36, +0.12
     - 3 tracks
     - 0
   * - ``beatrice`` (beatrice-signoff-8)
     - 67.4% of 799,350 um2
     - +0.48
     - +0.34, +0.13
     - 0
     - 0

In the partition the first global route of the routing stage ends 3 tracks over capacity on 3 gcell
edges, and the incremental one after the repairs leaves one gcell edge 1 track over the adjusted
capacity, with free tracks, at the lower map memory's corner by the mouth of the map channel. At the
top the global route reads zero. Detailed routing leaves no violation at either level. On the same layout, flat
timing on sign-off's parasitics passes (setup +0.475 ns, hold +0.286 and +0.090 ns), and the flat
clock report gives an insertion delay of 2.725 ns and a skew of 0.568 ns for ``pix_clk``. TopMetal1's
minimum density (25%) is not met by the straps alone. ``make images`` draws each placed level to
``place.png`` beside its DEF.

Revision 2.0
------------

Revision 2.0 replaces the eight dwell macros and the six output-buffer macros by the single-port
256x64 macro (784.48 x 118.78 um, 0.093 mm2 against 0.151 mm2), which takes the 22 macros from 3.31 to
2.51 mm2. The map macros stay. Both levels are built afresh in ``build/quadrant_sp`` and
``build/beatrice_sp``, from the settings and floorplan scripts in ``flow/derivative``, and the other
stage scripts are release 1.0's with the derivative's settings. The sizes below follow from the
synthesized netlists of the derivative and from the utilization at which each level routes.

.. image:: images/quadrant_sp-final.png
   :width: 45%
.. image:: images/beatrice_sp-final.png
   :width: 54%

Outline
~~~~~~~

The wrappers add 184 flops in each lane and 223 in each output-buffer slice (Design review, D15), so
the partition's padded cells grow from 706,353 to 731,326 um2 at synthesis and the top's from
445,406 to 579,890 um2 (the top also holds revision 1.1's limit). The outline then follows from five
needs:

#. The memory column keeps its width (784.48 um, now for all four macros) and the partition keeps
   release 1.0's width of 1493.76 um, so the column pitch stays on the strap grid with a 38.40 um
   channel between the columns.
#. The lowest macro faces up, and its array supply pins (``VDDARRAY!``) run on Metal4 from its south
   edge. Its Metal5 stripes start above the 258.72 um corridor, so these pins must reach past it. The
   map macro's reach 145.9 um above its south edge and the dwell macro's only 73.3 um. So the dwell
   pair hangs from the north edge and the map pair stands below it, above an inner strip of 139.12 um
   that just holds the stream pins, as in release 1.0.
#. The inner strip lies in the corridor, where Metal3 is the only horizontal layer for the
   partition's own wires. Every row added there or in a pocket beside the memory column overflowed
   global routing (runs sp-floorplan-1). The rows that the cells need beyond the logic column are
   therefore put in the dwell channel, which grows from release 1.0's 85.68 um plus three rows at each
   pin edge (109.20 um) one grid step at a time. The wrappers' registers and the lane logic around
   the dwell memories take those rows.
#. The partition's rows must hold the padded cells times 1.08 for what the flow adds. At release
   1.0's 78% the partition is 1090.32 um tall and the die 9.12 mm2, over the derivative's goal of
   8.90 mm2. At 82% (970,826 um2 of rows for 731,147 um2) the dwell channel is 178.08 um and the
   partition 1053.36 um tall. It routes without a router violation at 81.9% with padding.
#. The top keeps release 1.0's strips (west strip 97.92 um, corridor 120.96 um, channels of 38.40 and
   38.64 um) and its east strip takes the macro's width with a 40.32 um west margin and a 70.56 um
   east margin (895.68 um). The die is 4140.48 x 2145.36 um, 8.883 mm2 at 1.93:1.

The aspect ratio moves away from the requirements' 1.6:1, because the east strip is 129 um wider and
the partitions 111 um shorter than in release 1.0. The 7 mm2 limit stays out of reach: the macros
(2.51 mm2) and the padded cells (4 x 731,326 + 579,890 um2 = 3.51 mm2) fill 6.01 mm2, and at the
utilizations that route (82% in the partition, about 74% in the top's rows) the rows alone take 4.83
mm2, so macros and rows need 7.34 mm2 before any channel, strip or corridor.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - y (um)
   * - Dwell memory, lane 0
     - MY, pins down
     - 934.58 to 1053.36
   * - Dwell channel
     -
     - 756.50 to 934.58
   * - Dwell memory, lane 1
     - R180, pins up
     - 637.72 to 756.50
   * - Map memory, lane 0
     - MY, pins down
     - 443.02 to 634.36
   * - Map channel
     -
     - 330.46 to 443.02
   * - Map memory, lane 1
     - R180, pins up
     - 139.12 to 330.46
   * - Inner strip
     -
     - 0 to 139.12

The dwell channel keeps rows from both pin edges inward, six rows at each edge and the channel's
growth on top of them. Each map pin edge keeps five rows instead of release 1.0's three, because with
three the hold buffers of the lower map memory's data inputs were legalized into the inner strip and
two inputs came 823 um of wire later, at a slew of 1.22 ns against sign-off's 0.60 ns. The wrappers
keep the two words of a pair side by side at the macro's pins (bit i of the even word in macro bit
2i), so each bit's registers, multiplexers and nets stay within its 11 um of the pin row. Pins,
corridor, trunk bands and the logic column are release 1.0's.

Top
~~~

The stack has release 1.0's order, a pair at each end and one macro on each side of the band. The pair
channels are 205 um tall with twelve rows at each pin edge, and each end pair's wrapper registers and
its slices of the output stage are fenced there for global placement. Left free, the placer took one
macro of each pair into the band with its wrapper's flags, and its output word ran along the east
margin to its pins. The band is 1,016 um tall, more than its logic needs, and keeps rows over its
whole height, so the top's logic is 61.8% used with padding against the specification's 66%. That
miss is listed as open. A band of 850 um met the figure, but it moved the macros beside it 120 um from
the pairs, and the pairs' traffic then overflowed the margins by 3,077 tracks (run sp-floorplan-1). The east margin is 70.56 um wide because the placer sends most of that
traffic east, and at 40.32 um global routing overflowed there by up to 4,704 tracks. The rows under
the north edge of the west strip, kept for ``frame_sync``'s port buffer, put it 16.5 um from its pin
(release 1.0: 436 um), and the rows under the north edge of the corridor are blocked during global
placement, so that only port buffers and the repair's cells stand there.
