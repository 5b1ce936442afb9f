Top floorplan: the channel crossing, the rows and the stack of the output buffer
=================================================================================

Every run here builds the top from the synthesized netlist of levels-2, with copies of the partition
views of that build and the flow scripts of commit 563abf3, changed as each row of the tables says.
Most runs stop at the global route of the routing stage, before detailed routing. The reference run
(``base``) repeats levels-2: 590 tracks of overflow at placement and 917 at the routing stage. Run
``head`` is the new floorplan with the scripts of commit dd288c3, and ``headt`` continues it
with one change to the clock-tree stage (below).

Where the overflow came from
----------------------------

Both global routes of ``base`` overflow on the vertical edges of the channel between the partition
columns, from y = 1100 to 1300 um, where it crosses the channel between the rows::

    [INFO GRT-9011] Tightest area (1627.2, 1238.4) (1656.0, 1267.2) um: 121% of what detailed routing can fill
    placement:      537 of 590 tracks at x 1600 to 1700 um, y 1100 to 1300 um
    routing stage:  575 of 917 there, about 300 in the east margin beside the two south pairs

The router can use about 108 vertical tracks in the 38.4 um channel (Metal2 at 50%, Metal4 at
85%). Only 59 nets must cross between the rows there: the 54 wires of the row exchange between
``u_quad0`` and ``u_quad2`` and five frame-control nets that serve ``u_quad1`` and ``u_quad3``. On the
routed DEF of ``base``, 130 wires cross y = 1250 um in the channel. The others are detours:

- The repeaters of the west partitions' other east pins (149 pins in 131 um of height) fill the
  channel's rows level with those pins to 92-98%, and the legalizer moves the rest into the crossing
  (``load_slew10732`` at y = 1440 um drives ``rebuffer11844`` at y = 1179 um).
- Cells at the height of the channel between the rows, in the corridor and the west strip, draw
  wires along that channel. East of the crossing it carries 72 wires (37 on Metal3, 35 on Metal5),
  almost all of them from the west partitions' pins, and each turns through the crossing.
- The band starts at 1112 um, and most of the south row's corridor (941 to 1206 um) lies below
  it, so that row's traffic must turn somewhere, and much of it turned in the channel between the
  columns.

The swing of the routing stage
------------------------------

Between runs, the routing stage's overflow either stayed below 1,000 tracks or jumped to 3,000 to
6,500. In every run that jumped, the setup repair of the clock-tree stage had rebuilt the buffering.
Its sizing pass left one endpoint a few picoseconds below its margin, and its buffering pass then
removed and inserted thousands of buffers with no regard to the partition pins::

       1s |       0 |     828 |        0 |      0 |     0 |    -0.1% |    0.019 |       -0.1 |      1 | scan_out[8]
       2b |    2508 |     828 |     1564 |      0 |     0 |    -0.2% |    0.243 |        0.0 |      0 | ...
    [INFO RSZ-0059] Removed 2508 buffers.

The nets that must cross the column channel then rose from 59 to 114-138. This happened on six
floorplans, two of them with the outline of levels-2 (``d1``, ``c1``) and one on the compacted
partition (``newq``, below), and on none of the runs where the pass removed fewer than 100 buffers:

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers removed in the clock-tree stage
     - Overflow at the routing stage
   * - ``base``, ``e6``, ``f2``, ``g1``
     - 0 to 74
     - 917, 446, 339, 562
   * - ``d1``, ``c1``, ``e1``, ``f3``, ``head``, ``newq``
     - 2,441 to 2,988
     - 4,553, 3,839, 3,030, 5,059, 4,849, 852

With ``-skip_buffer_removal`` on that repair (run ``headt``, from the placement of ``head``), the
routing stage of the new floorplan overflowed 292 tracks, routed with no violation and passed
the ECO and final stages. That option belongs in the clock-tree stage's script.

What changed
------------

- The output buffer keeps one column, but only the two end pairs face each other. The other two
  macros stand one above and one below the band with their pins facing it, so the band runs from
  777.67 to 1673.45 um (895.78 um instead of 784.14 um). It is centred on the channel between the
  rows and faces both rows' corridors, and the south row's traffic enters it straight.
- The channel between the columns and the corridor keep rows only level with the partitions'
  signal pins, 40 um past the outermost pin (942 to 1509 um on these views). Beside the macros,
  outside the band, the west margin keeps a 20.16 um column of rows like the corridor.
- The placement blockage of the channel between the rows runs on through the corridor to the band,
  so no repeater stands there at that height.
- Repeaters in the corridor and the west margin are aligned with their partition pins in two passes,
  as those of the column channel were, so that a second repeater follows the first.
- Row segments that continue another end to end are parted by one site, or dropped where shorter
  than a strap pitch. Otherwise a cell was legalized across the joint and the trunk stage stopped
  on a cell off its row (DPL-0004).
- The floorplan derives the channels and the east strip instead of reading them. The column
  channel is the widest that keeps the column pitch on the strap pitch within the specification's
  40 um (38.40 um), the row channel the widest multiple of 1.68 um within it (38.64 um), and the east
  strip is the macro width with its two margins, rounded up to the site (781.44 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``base``)
     - After (``head``, and ``headt`` from the clock tree on)
   * - Die
     - 4049.28 x 2451.12 um, 9.93 mm2
     - same
   * - West strip, corridor, east strip, channels
     - 120.96, 120.96, 781.44, 38.40 and 38.64 um
     - same
   * - Band
     - 1112.44 to 1896.58 um
     - 777.67 to 1673.45 um
   * - Utilization with padding, placement
     - 66.9% (618,545 on 925,047 um2)
     - 67.3% (606,910 on 901,271 um2)
   * - Utilization with padding, final database
     - 65.8% (levels-2)
     - 66.8% (658,515 on 986,056 um2)
   * - Overflow at placement
     - 590, of which 537 at the crossing
     - 168, of which 118 at the crossing and 34 where the north corridor meets the band
   * - Overflow at the routing stage
     - 917, 575 at the crossing, 300 in the east margin
     - 4,849 as it stands, 292 with the repair change (265 at the crossing)
   * - Setup at placement, hold with ideal clocks
     - +0.35 ns, -0.62 ns
     - +0.35 ns, -0.67 ns
   * - Setup, hold slow and fast after the clock tree
     - +0.36, +0.34, +0.15 ns
     - +0.54, +0.38, +0.15 ns (``headt`` +0.22, +0.38, +0.15 ns)
   * - Setup, hold slow and fast after routing
     - +0.43, +0.26, +0.08 ns (levels-2)
     - +0.61, +0.25, +0.07 ns (``headt``), 0 router violations

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at placement (ns)
     - Overflow at placement
     - Outcome
   * - ``b2``
     - repair on global-route parasitics
     - -1.69
     - 32,356
     - the new buffers had no route
   * - ``a1``
     - macros beside the band alone
     - +0.14
     - 1,413
     - more wires along the row channel, whose height the band now shares
   * - ``c1``, ``a3``
     - no cells level with the exchange pins until routing
     - +0.35, +0.26
     - 656, 1,226
     - the spilled repeaters moved across the crossing
   * - ``e6``
     - ``a3`` without that, with the blockage through the corridor and the alignment
     - +0.35
     - 297
     - 446 at the routing stage
   * - ``f2``, ``g1``, ``final``
     - ``e6`` with Metal3 and Metal5 of the row channel closed 60 um round the crossing, but for a
       6.72 um window for the trunk and the reset chain
     - +0.35
     - 281, 262, 256
     - routed with no violation (``g1``, ``final``), but in ``final`` the ECO stage left 7 shorts
       and 3 spacing faults against the trunk in the window, and the final stage refused the layout
       (RCX-0577)
   * - ``f1``, ``h1``
     - Metal3 closed, or a window of 3.36 um
     - -2.00, -2.05
     - 212, 269
     - the estimate led the reset chain round the crossing (0.98 pF)
   * - ``g2``, ``g3``
     - the row channel blocked in the west strip too, from 0 or 4 um
     - +0.35, -1.71
     - 201, 188
     - from 0 um the blockage round the fixed cells left the die (ODB-1014), from 4 um setup failed
   * - ``narrow``
     - corridor of 80.64 um (die 9.83 mm2, 1.0% less)
     - +0.05
     - 196
     - the trunk stage moved two ``fab_clk`` buffers off the west margin's column (DPL-0033)
   * - ``e8``
     - stream fences split at the partition edges
     - -4.83
     - 373
     - the ``fab_clk`` reset was buffered into a chain of ``sg13g2_buf_1``

On the compacted partition
--------------------------

The same scripts were run on copies of the compacted partition's views (``build/qfloor/quadrant``,
1493.76 x 1186.08 um, with the row exchange on its inner edge), with the same top netlist. The
floorplan derived a die of 4049.28 x 2410.80 um (9.76 mm2) and a band from 777.67 to 1633.13 um.
The row exchange now crosses the channel between the rows straight, and the crossing is clear::

    newq   placement:      1 track of overflow, setup +0.35 ns
    newq   routing stage:  852 tracks, after the clock-tree stage removed 2843 buffers
    newqt  routing stage:  4 of 1,642,118 tracks, with -skip_buffer_removal
    newqt  check_route beatrice: PASS (0 violations, setup +0.42, hold +0.21 and +0.05 ns)
    newqt  check-utilization beatrice utilization: 69.0% with padding ... on 956022 um2 of rows

The four tracks left are single edges in the band and beside the south pair. ``newqt`` passed the
ECO and final stages and the rule report. This top netlist predates the RTL with fewer flops, so
the figures will move with the next synthesis.

The stack of the output buffer
------------------------------

The height of the top is that of the partitions, so its area follows its width. The east strip is
the macro width (685.49 um) with 96 um of margins, and one column of macros is the narrowest stack.
By arithmetic, two columns would need a strip of about 1,450 um, and rows of three macros along the
north and south edges would make a die of about 10.6 mm2 at 1.2:1. The only saving left at this
level is the corridor, and at 80.64 um it cost 0.30 ns of setup at placement. The narrower corridor
was not kept.

Two moves would save area, and both belong to the other level or to the RTL. The four output
alignment FIFOs hold 3,388 flops, 237,700 um2 with padding, 38% of the top's cells, and each serves
one partition. The two stream register stages and the frame sequencer (682 flops) fill the west
strip. With the FIFOs in the partitions, the top would need about 0.36 mm2 less rows.

Not met and not checked
-----------------------

Zero overflow is not met. On the partition of levels-2 the crossing keeps 118 tracks of overflow at
placement and 265 at the routing stage, all beside the row exchange pins, where 54 wires and their
54 antenna cells share 100 um of the 38.4 um channel. On the compacted partition, whose row
exchange sits on its inner edge, 1 and 4 tracks are left. Until the clock-tree stage's repair keeps
its buffers, the routing stage overflows 4,849 tracks on the old partition, past the limit for
detailed routing, and 852 on the new one.

The floorplan check fails on the chain of ``fab_clk`` in ``head``: it ends on
``u_fab_reset.stages[0]``, whose D the tie-cell step after stitching now drives from ``tie_hi_276``.
Sign-off, flat timing, the clock report and the kit's DRC were not run on any of these layouts.
