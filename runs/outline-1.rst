Three attempts at the 7 mm2 outline
===================================

The requirements hold the whole outline to 7 mm2 at about 1.6:1, which is a die of 3346.56 x
2091.60 um. The build of levels-2 (commit ad8e910) was 4049.28 x 2451.12 um, 9.925 mm2. We made three
attempts at the limit: fewer flops in the RTL, a partition compacted from its own wiring, and a
different organisation of the top. Each was judged by synthesis, by placement with a global route,
and by timing at the slow corner, and the last two went on through detailed routing. The best figure
is the build of commit 55d58fe, 4011.36 x 2367.12 um (9.495 mm2, 1.69:1), which still misses 7 mm2
by 2.5 mm2. This record gathers the attempts. The details are in the run records that each section
names.

Attempt 1: flops out of the RTL
-------------------------------

The first synthesis (synth-1) put 6,746 flops in the partition against the plan's 4,200, and 3,323 of
the top's 6,062 flops in ``out_align``. A flop with its scan twin and padding takes 70.8 um2, so a
flop taken out of the partition saves 283 um2 over the die. The specification's changed plan removed
what no later stage reads: the lanes' beat numbers and frame flags, the copy of a map request in
``quad_config``, and ``out_align``'s FIFOs down to 10 entries.

Synthesis of that RTL (synth-2) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Padded cells (um2)
     - Setup by the layout estimate (ns)
   * - ``quadrant``
     - 6,746 before, 6,458 after
     - 726,602 before, 706,353 after
     - +0.086 before, +0.084 after
   * - ``beatrice``
     - 6,062 before, 4,889 after
     - 546,682 before, 445,406 after
     - +0.039 before, +0.006 after

Over the die that is 4 x 20,249 + 101,276 = 182,272 um2 of padded cells, about 0.27 mm2 of rows at
66% to 75%. Placed on the same compacted partition outline (quadrant-compact-1), the new netlist
overflowed 4 tracks at placement and 3 and 4 in the routing stage, against 15 and 12 to 15 with the
netlist before, and met setup by +0.40 ns on the route check. The outline did not change by this
attempt alone, because the partition's height was still a setting, and the top's was the partition's.
Once the floorplan took the height from the cells (attempt 2), the stream pins set it instead, so the
saving shows as lower utilization rather than a smaller die.

Attempt 2: the partition compacted from its own layout
------------------------------------------------------

The partition of levels-2 was large and short of tracks at once. Its rows were 72.7% used with
padding, and still its global route overflowed 1,276 tracks at placement and 1,054 in the routing
stage, in three places: the dwell channel (642), the map channel (120) and the corridor below the
memories (418), where Metal3 is the only horizontal layer. Three runs took the sizes from the layout
instead:

- quadrant-compact-1 sized each memory channel from the nets that cross its mouth, at 90% of the
  global router's 2.36 tracks per um, took the corridor from the east pins (258.72 um), let the
  floorplan script take the height from the cell area, moved the vertical exchange to the inner edge,
  kept the pins out of the trunk bands, left one east pin slot in four empty with a 20 um strip in front
  of them, and mirrored the map memories so that tau and offset leave nearest the mouth. A width of
  20 strap pitches (1420.80 um) would have saved 1.5% of area but overflowed 37 tracks at the lower
  dwell memory's corner and missed setup by 0.03 ns at placement, so the width stayed 1493.76 um.
- quadrant-compact-2 mended two faults of the trunk stage (a buffer moved off its row, and two clock
  gates on one Metal4 track), which let the channels come down to 112.56 and 85.68 um. The partition
  became 1493.76 x 1164.24 um.
- quadrant-compact-3 spread the inner-edge pins 15.36 um apart, held the corridor's rows to about 61%,
  kept logic off the memories' corners at their mouths, and clocked each dwell capture flop one buffer
  after its memory, which brought the route check's setup from +0.38 to +0.57 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - levels-2
     - quadrant-compact-1
     - quadrant-compact-2
     - quadrant-compact-3
   * - Outline (um)
     - 1493.76 x 1206.24
     - 1493.76 x 1186.08
     - 1493.76 x 1164.24
     - 1493.76 x 1164.24
   * - Rows used with padding
     - 72.7% of 1,092,116 um2
     - 75.8% of 1,034,083 um2
     - 75.2% of 1,016,596 um2
     - 75.1% of 1,016,596 um2
   * - Overflow at placement, and in the routing stage (tracks)
     - 1,276, and 1,054
     - 15, and 12
     - 13, and 14
     - 0, and 3
   * - Route check setup (ns)
     - +0.47
     - +0.40
     - +0.38
     - +0.57

At this netlist the height is set by the stream pins, not by the cells. The floorplan asks for
977,671 um2 of rows (706,096 um2 of padded cells, times 1.08 for what the flow adds, at 78%), and the
memory column with an inner strip that holds the 65 stream pins already gives 1,016,596 um2. Built on
this partition, the top (run ``top1`` of beatrice-compact-2, with the macro arrangement of attempt 3)
was 4049.28 x 2367.12 um, 9.585 mm2.

Attempt 3: the top's organisation
---------------------------------

The top's height is that of the partitions, so its area follows its width: a west strip, the two
partition columns with their channel, a corridor and the east strip with the six buffer macros. On
levels-2 the global route overflowed 590 tracks at placement, 537 of them where the channel between
the columns crosses the channel between the rows::

    [INFO GRT-9011] Tightest area (1627.2, 1238.4) (1656.0, 1267.2) um: 121% of what detailed routing can fill

Macro arrangement (beatrice-compact-1). The buffer keeps one column, but only the two end pairs face
each other, and the two middle macros stand one above and one below the band with their pins facing
it. The band is then centred on the channel between the rows and faces both rows' corridors, so the
south row's traffic enters it straight. With the repair after the clock tree kept from removing
buffers, the overflow fell from 590 to 168 at placement and from 917 to 292 in the routing stage, and
on the compacted partition to 1 and 4. These arrangements were rejected:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Outcome
   * - Three facing pairs, one north and two south (levels-2)
     - the south row's corridor lay below the band, and its traffic turned in the channel between the
       columns (537 tracks at the crossing)
   * - The two middle macros beside the band, no facing end pairs (``a1``)
     - 1,413 tracks at placement, from wires along the channel between the rows
   * - Two columns of macros
     - an east strip of about 1,450 um, by arithmetic
   * - Rows of three macros along the north and south edges
     - a die of about 10.6 mm2 at 1.2:1, by arithmetic
   * - Corridor of 80.64 um (``narrow``)
     - 1.0% less die, but setup 0.30 ns lower at placement and two trunk buffers off their rows

West strip and east margin (beatrice-compact-2). On ``top1`` the top's rows were 58.6% used. At most
207 wires crossed a line across the west strip and at most 86 ran north to south east of the macros,
in strips of 120.96 and 55.63 um. The west strip became 97.92 um (207 wires at 75% of 2.81 usable
tracks per um), its rows 646.80 um north and 329.28 um south of the channel between the rows (each
part's cells at 70%), and the east margin 40.32 um. The channel between the rows keeps rows only
within 100 um of the inner-edge pin groups and along its middle. The die became 4011.36 x
2367.12 um.

Output FIFOs in the partitions. beatrice-compact-1 proposed moving ``out_align``'s four FIFOs into
the partitions, one each, and estimated 0.36 mm2 less rows at the top from 3,388 flops (237,700 um2
with padding). With the FIFOs cut to 10 entries in attempt 1, ``out_align`` has 2,150 flops, about
151,000 um2 with padding, or 0.23 mm2 of rows at 66%. We did not build it. It would not shrink the
die, because the top's width is set by the macro column and not by its rows, which are already only
61.6% used. Each partition would take about 37,700 um2 more, its floorplan would then ask for
1,029,900 um2 of rows against the 1,016,596 um2 that it has, and the partition would grow by about
10 um, the die by about 0.08 mm2. It also changes ``out_align`` and the partition's ports, which needs
a review.

Before and after
----------------

Each column holds the figures after that attempt. The top was first built on the compacted partition
with the macro arrangement of attempt 3 already in place, so its figures after attempt 2 include that
part.

.. list-table::
   :header-rows: 1

   * - Figure
     - levels-2
     - After attempt 1
     - After attempt 2
     - After attempt 3
   * - Runs
     - levels-2
     - synth-2, quadrant-compact-1
     - quadrant-compact-1 to -3, ``top1``
     - beatrice-compact-1 and -2, build of 55d58fe
   * - Partition (um, mm2)
     - 1493.76 x 1206.24, 1.802
     - unchanged
     - 1493.76 x 1164.24, 1.739
     - 1493.76 x 1164.24, 1.739
   * - Die (um, mm2)
     - 4049.28 x 2451.12, 9.925
     - unchanged
     - 4049.28 x 2367.12, 9.585
     - 4011.36 x 2367.12, 9.495
   * - Padded cells at synthesis, partition and top (um2)
     - 726,602 and 546,682
     - 706,353 and 445,406
     - 706,353 and 445,406
     - 706,353 and 445,406
   * - Padded cells in the routed database, partition and top (um2)
     - about 794,000 and 661,004
     - not built alone
     - 763,080 and about 541,000
     - 763,080 and 539,452
   * - Utilization with padding, partition and top
     - 72.7% and 65.8%
     - not built alone
     - 75.1% and 58.6%
     - 75.1% and 61.6%
   * - Global route overflow in the routing stage, partition and top (tracks)
     - 1,054 and 917
     - 3 to 4 and not built (12 to 15 with the old netlist on the same outline)
     - 3 and 5
     - 3 and 1
   * - Setup at the slow corner, partition and top (ns)
     - +0.47 and +0.43 (route check)
     - +0.084 and +0.006 (synthesis estimate), +0.40 (partition route check)
     - +0.57 and +0.43 (route check)
     - +0.57 and +0.51 (route check)

From the reports of the build of 55d58fe::

    outline 1493.76 x 1164.24 um, inner strip 140.42 um, rows 1016596 um2, 75.0% planned
    channels 38.40 um between the columns and 38.64 um between the rows, east strip 766.56 um
    top logic band from 777.67 to 1589.45 um (811.78 um)
    check-utilization quadrant utilization: 75.1% with padding (68.0% without), 35216 cells ...: pass
    check-utilization beatrice utilization: 61.6% with padding (55.1% without), 23166 cells of
      482857 um2 and 539452 um2 with padding on 876246 um2 of rows, limit 66.0% or more: FAIL

What limits the outline
-----------------------

The 22 macros take 3.31 mm2 (eight map macros of 0.150 mm2 and fourteen two-port macros of
0.151 mm2), where the requirements' estimate of 0.10 mm2 for the two-port macro gives 2.60 mm2. The
cells with scan flops and padding take 3.27 mm2 at synthesis (4 x 706,353 + 445,406 um2) and 3.59 mm2
in the routed build (4 x 763,080 + 539,452 um2). Macros and cells alone fill 6.90 mm2 of the 7 mm2,
and at the 75% at which the partition routes, the cells need 4.79 mm2 of rows, so the die would need
8.1 mm2 with no channel, halo or strip at all. Even with the macros at the estimate, 7 mm2 would leave
the cells' rows at about 4.4 mm2, near 82% before any channel.

Within the present architecture the last attempts reach little more. The partition's height is set by
its stream pins, with 39,000 um2 of rows beyond what its cells ask for, and the top's width by its
macro column, whose band holds more rows than the top's logic needs. So the 7 mm2 outline stays
missed with its best figure of 9.495 mm2, and it is listed among the open items with this record as
its cause.

Not met and not checked
-----------------------

The outline misses 7 mm2, and the top's rows miss 66% (61.6%). In the top's routing stage, the
incremental global route after the setup repair reports 199 tracks over the adjusted capacity on 140
gcell edges, almost all vertical edges in the west strip north of the channel between the rows
(x below 100 um, y from 1300 to 1370 um). Detailed routing leaves no violation there, but the
narrower west strip is the likely cause. The move of the output FIFOs was estimated, not built.
Attempt 1 was not built as a layout of its own, so its effect on the die is an estimate. No sign-off
figures of the build of 55d58fe are given here.
