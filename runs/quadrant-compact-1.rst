Partition outline from its own wiring
=====================================

The partition of levels-2 was 1493.76 x 1206.24 um with its rows 72.9% used, and still its global
route overflowed 1,276 tracks at placement and 1,054 in the routing stage. Almost all of that lay in
three places: the dwell channel (642 tracks), the map channel (120) and the corridor below the
memories (418), where Metal3 is the partition's only horizontal layer. So the outline was large and
short of tracks at the same time. We sized the channels from the nets that cross them, took the
corridor from the pins that the top reaches, and let the height follow from the cell area. The
partition is now 1493.76 x 1186.08 um (1.77 mm2, 1.7% less), its rows are 5.3% smaller and 75.8%
used, and global routing is down to 12 to 15 tracks of overflow.

Every run of this record uses the synthesized netlist of levels-2 and has its own folder under
``build/qfloor/``, whose name the text gives. The routed partition is run ``quadrant``, built with the
flow scripts of commit ca5ad74 (tie cells beside their loads, and the strip in front of the east pins
described below) and the changed floorplan and settings, as are runs ``quadrant-new``, ``notie``,
``q2`` and ``q2fix``. The trials ``v3``, ``s4``, ``row``, ``row3`` and ``rowb`` ran earlier in the
series, partly without the tie cells, so they are compared only with each other.

Memory channels
---------------

Every net that leaves a channel must leave at its mouth, since the memories block Metal1 to Metal4
above and below it and Metal5 runs east. In the routed database of levels-2, 252 nets crossed the
mouth of the map channel (on 138 Metal3 and 115 Metal5 tracks) and 212 that of the dwell channel
(120 and 93). Of these, 220 and 202 belong to cells in the channel's rows, mostly the capture flops
at the pins and the buffers behind them. Global routing gives a channel 16 to 18 horizontal tracks
in each 7.2 um gcell (half of Metal3, and Metal5 less its reserved tracks and 15%), about 2.36
tracks per um. At 97% of that (map channel, 110 um) it overflowed 120 tracks, and at 128% (dwell
channel, 70 um) 636. We size a channel for 90%, rounded up to the 1.68 um grid:

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets at the mouth (levels-2)
     - Height for 90% (um)
     - Set (um)
     - Nets at the mouth (run ``quadrant``)
   * - Map
     - 252
     - 252 / (0.9 x 2.36) = 118.6
     - 119.28 (71 x 1.68)
     - 236, 117 Metal3 and 119 Metal5 tracks
   * - Dwell
     - 212
     - 212 / (0.9 x 2.36) = 99.8
     - 100.80 (60 x 1.68)
     - 180, 87 Metal3 and 95 Metal5 tracks

With the tie cells, fewer nets cross, and the same rule now gives 112.56 and 85.68 um. Built that
way (run ``q2``), the trunk stage stopped with two trunk buffers off their rows (DPL-0033 on
``clkbuf_4_3_0_pix_clk``), see the last section. We kept the larger channels until that is mended.

The two map memories are now mirrored in x (MY above, R180 below). Their read data leaves the macro
bit by bit from west to east, so tau (bits 0 to 15) came out 700 um from the mouth, and its capture
flops drove 1,250 um of wire to the tau product, which has no register in between. Sign-off put
that path at +0.253 ns on the unmirrored build (``build/qfloor/signoff-slack``). Mirrored, tau and
offset leave nearest the mouth, and the gain (registered once more) and the mask bit cross the
channel instead.

Pins, corridor and trunk bands
------------------------------

Twenty pins of levels-2 stood inside the trunk bands, whose tracks the top may not use, so their top
wires jogged. The pin plan now skips every track inside a band, and the nearest pin stands one
track (0.42 um) outside each band's edge. The 54 pins of the exchange with the vertical neighbour
moved to the inner edge, on every other Metal4 track from x = 1422.72 to 1483.20 um, clear of the
grid's Metal4 under the TopMetal1 straps. The neighbour across the channel between the rows is
mirrored, so its pins stand at the same x and each wire crosses that channel straight instead of
leaving by the east edge.

The east pins were the other hot spot. In the corridor Metal3 is the only horizontal layer and
global routing keeps half of it, which at the east edge is exactly the two tracks of each reserved
period that carry pins. Once the clock tree stage puts the port buffers in front of them, the routing
stage of levels-2 overflowed 162 tracks along that edge. Two changes cure it. One slot in four is now
left empty, so the 201 east pins take 10.50 to 247.38 um (run ``row``, 25 tracks left at the edge).
And global placement keeps logic off a strip 20 um wide in front of them
(``flow/quadrant/place.tcl``), where 231 of the 259 port buffers and pin diodes of run ``row`` stood,
so that the buffers get those rows to themselves. With both, the east edge has no overflow left (run
``rowb``). Leaving one slot in three empty instead made it worse, with 58 and 65 tracks in the routing
stage against 35 and 29 (runs ``row3`` and ``row``).

The corridor must hold the pins with a margin for the top's wires above them. In the top's routed
database of levels-2, 184 nets (188 tracks) crossed the corridor of ``u_quad1`` and 174 that of
``u_quad3``, 12 and 15 of them above the highest pin, and 68 and 66 crossed the west partitions.
So the corridor ends 10 um above the last pin, rounded up to the grid: 247.38 + 10 = 257.38, set to
258.72 um (154 x 1.68). It keeps 438 free Metal5 tracks outside the bands, where an east partition needs
about 215 (201 pin wires and those above them). It cannot rise much further, because it would cover
the lower dwell memory's Metal4 supply pins, which reach its Metal5 stripes only above the corridor.
A corridor of 319.20 um (run ``s4``) failed the grid's connectivity check for that reason.

The inner strip is now 140.42 um tall, so the upper trunk band of levels-2 (148.68 to 155.40 um)
would lie over the lower dwell memory, where the trunk cannot drop to the flops on Metal4. Both bands
moved to about a quarter and three quarters of the strip, to 34.44 to 41.16 and 99.96 to 106.68 um,
and the floorplan script stops if a band rises above the strip.

Height and width
----------------

The width stays 21 x 72.96 - 38.40 = 1493.76 um. At 20 strap pitches (1420.80 um, run ``v3``) the
height grew to 1241.52 um and global routing overflowed 509 tracks at the lower dwell memory's corner,
with setup at -0.04 ns at placement. With the final pin plan and settings (run ``w20``) that width
gives 1420.80 x 1228.08 um, 1.5% less area, but still 37 tracks at the same corner and -0.03 ns at
placement, where the sign-off margin is already short.

The floorplan script now finds the height. It counts the netlist's cells as the scan flops that
replace them, with padding (726,315 um2), and multiplies by the growth up to the routed design (1.08
on run ``quadrant``, 783,806 um2) over the target of 78%. That asks for 1,005,667 um2 of rows. The
memory column takes 2 x 191.34 + 119.28 + 3.36 + 2 x 219.77 + 100.80 = 1045.66 um, and the inner
strip must hold the 65 stream pins on one track in four from 10.08 to 131.04 um and the halo, so it
is at least 139.04 um. That gives 1186.08 um (706 x 1.68) with 1,034,083 um2 of rows, which is more
than the area asks for. At this netlist the stream pins, not the area, set the height. The halos
stay at 4 um, since no top wire reaches a memory.

With the RTL of commit 5485205 (288 flops fewer, 706,096 um2 of cells with padding), synthesized
into ``build/qfloor/synth-new``, the same scripts give the same outline (run ``quadrant-new``), with
overflow of 4 tracks at placement and 3 and 4 in the routing stage, setup +0.40 ns and hold +0.37 and
+0.13 ns on the route check. Only the figures change. Fewer cells could then shrink the partition only
in width.

Results
-------

The route check, rule report, floorplan check and utilization are the project's own make targets,
and the slack is sign-off's ``--only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - levels-2
     - Run ``quadrant``
   * - Outline (um)
     - 1493.76 x 1206.24
     - 1493.76 x 1186.08
   * - Rows, used with padding at the final stage
     - 1,092,116 um2, 72.9%
     - 1,034,083 um2, 75.8%
   * - Map and dwell channel, corridor, inner strip (um)
     - 110, 70, 265.44, 200.66
     - 119.28, 100.80, 258.72, 140.42
   * - Pins inside the trunk bands
     - 20
     - 0
   * - Global route overflow at placement (tracks)
     - 1,276 on 922 edges
     - 15 on 15 edges
   * - Setup, hold at placement (ideal clocks)
     - +0.35, -0.67 ns
     - +0.35, -0.68 ns
   * - Setup, hold slow and fast after the tree
     - +0.45, +0.39, +0.15 ns
     - +0.39, +0.39, +0.15 ns
   * - Global route overflow in the routing stage, before and after repair
     - 1,054 and 819
     - 12 and 15
   * - Route check setup, hold slow and fast
     - +0.47, +0.33, +0.08 ns
     - +0.40, +0.35, +0.11 ns
   * - Sign-off setup and hold
     - +0.499 and +0.080 ns (quadrant-signoff-2)
     - +0.382 and +0.073 ns
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - Rule report: trunk below Metal4, reserved tracks, padding
     - 0, 0, 0
     - 2 shapes (1.4 um), 0, 0
   * - Clock arrival at the flops, slow corner
     - 1.64 to 1.88 ns
     - 1.41 to 1.64 ns

From the reports of run ``quadrant``::

    outline 1493.76 x 1186.08 um, inner strip 140.42 um, rows 1034083 um2, 75.9% planned
    [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
    check-utilization quadrant utilization: 75.8% with padding (68.7% without), 35631 cells ...: pass
    setup/func/slow_1p08V_125C 0.3819 ns, g_lane[0].u_lane.u_dwell_mem.u_macro/A_DOUT[29] to
      g_lane[0].u_lane.u_dwell_mem.read_data[29]$_DFF_P_/D

The worst setup path is the dwell memory's read into its capture flop, which has no wire at all. Its
slack follows the skew between the macro's clock pin and the flop, -0.016 ns here against +0.092 ns
on levels-2, so the 0.12 ns lost to sign-off's margin comes from the clock tree that this placement
got, not from a longer path. The same floorplan without the tie cells (run ``notie``) overflowed 23
and 27 tracks and met +0.38 ns on the route check.

Failed and not checked
----------------------

The rule report fails on this build with one trunk net below Metal4. The clock gates
``u_line_buffer.g_row_across[0]`` and ``[1]`` stand side by side in the corridor with their outputs
0.36 um from a Metal4 strap of the grid, the trunk stage left their nets ``_00355_`` and ``_00356_``
shorted, and the routing stage routed ``_00356_`` again on every layer, with a Metal3 step of 1.45 um
at (1328.54, 191.84) um. The six other routed builds of this series read zero. This is the trunk
stage's case of trunk-steps-1 and must be mended there.

Global routing still overflows 12 to 15 tracks, one on each edge, mostly in the corridor at
x = 1000 um, where the stream data (``beat_data_q``) runs east on Metal3 alone, and at the lower map
memory's corner by the mouth. Detailed routing left no violation.

The smaller channels wait on the trunk stage. Its alignment of trunk stubs in the corridor moves a
buffer along its row by any distance within the core, and beside the lower dwell memory, where the
rows start at x = 689.76 um, that put a buffer off its row. Bounded by the row's own ends instead of
the core's (run ``q2fix``, outside the committed scripts), the build with 112.56 and 85.68 um channels
routed with 0 violations, 32 and 29 tracks of overflow, nearly all in the corridor, and setup
+0.41 ns on the route check.

The lower dwell memory now has Metal5 stripes only above the corridor, over 258.72 to 360.19 um of
its 140.42 to 360.19 um. Sign-off's grid and IR checks pass on run ``quadrant`` (``--only grid,ir``),
with a static drop of 0.140% on VDD and 0.185% on VSS against 1.5%, where levels-2 had 0.121% and
0.140%. Its early check on the placed DEF passes too.

The top was not built on this partition. Its pins changed: the vertical exchange now faces the
channel between the rows, the east pins reach 247.38 um, and the corridor is 258.72 um. DRC, LVS and
antennas of sign-off, the flat checks and the scan shift were not run on this build.
