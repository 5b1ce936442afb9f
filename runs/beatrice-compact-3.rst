Top routing stage: overflow of the incremental global route in the west strip
=============================================================================

Both runs here repeat the routing stage of the top (``flow/beatrice/route.tcl``) on a copy of the
trunk database of the build of commit 5b0bcf2, with copies of the partition's views, up to the
global route that ends the repairs. Neither run changed a committed script, and no detailed route
was run.

On that build the first global route of the stage reads zero overflow, but the incremental one
after the repairs ends with::

    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 358. ...
    [INFO GRT-9010] 140 gcell edges exceed the adjusted capacity by 199 tracks; all have free tracks.

Of the 109 congestion markers, 88 are vertical edges in the west strip (x below 100 um) at y = 1300
to 1370 um, just north of the stream registers of streams 0 and 1.

Cause
-----

Run ``base`` lists the cells after each repair and matches them to the nets of those markers. The
west-strip markers name 382 nets. Taken by the newest cell on each, 175 predate the routing stage,
88 end on a hold buffer of ``repair_hold``, 20 on a buffer of the first ``repair_design``, 5 on the
shift-mode reset repair and none on ``repair_timing`` or the second ``repair_design``. The rest
are named nets without a cell of this stage. The busiest nets are of one kind: the stream input
path from a port buffer (``input7xxx``, ``sg13g2_dlygate4sd3_1``) to an ``rx_data_q`` flop, with
a hold buffer between them::

    net12920  hold12951 (8.16, 1413.72)   rx_data_q[102] (9.60, 1307.88)
    net13015  hold13046 (1.92, 1409.94)   rx_data_q[73]  (7.20, 1251.18)
    net7465   input7465 (4.80, 1296.54)   hold13004 (7.68, 1409.94)

``repair_hold`` fixes 518 endpoints (WNS -0.028 ns before, +0.150 ns after) with 539 buffers. Of the
59 that land in the north half of the strip, 47 stand in one band at y = 1400 to 1420 um, 100 to
190 um north of the flops and port buffers that they join. The rows of the stream registers
(y = 1200 to 1400 um) hold 115 to 140 cells per 40 um band before the repair and have no free site
near the flops. The first rows with room are those at y = 1400 um, which held 58 cells. Each such
buffer adds two vertical wires across y = 1300 to 1370 um, on top of the stream wires that already
fill the 97.92 um strip to about 75%.

What was tried
--------------

Run ``exp1`` adds ``improve_placement`` after the legalization that follows ``repair_hold``, so that
the hold buffers can swap towards their pins. It pulls 6 of them out of the band and lowers the
overflow only a little.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``exp1``
   * - Overflow, first and incremental global route
     - 0, 199 tracks on 140 edges
     - 0, 135 tracks on 122 edges
   * - Congestion markers, in the west strip
     - 109, 94
     - 90, 81
   * - Hold buffers at y = 1400 to 1420 um in the west strip
     - 47
     - 41
   * - Setup after repair on global routes
     - +0.41 ns
     - +0.43 ns
   * - Hold, slow and fast, after repair on global routes
     - +0.30, +0.15 ns
     - +0.24, +0.12 ns

``exp1`` also costs 0.06 ns of hold at the slow corner, so it was not kept.

Proposed fix
------------

The hold buffers of the stream inputs need sites beside the ``rx_data_q`` flops. Two ways follow
from the cause, both at the placement stage. One leaves room in the rows of the stream registers,
for example by padding the port buffers of the stream inputs, so that the legalizer finds a site
within a few microns. The other gives every stream input its hold delay at placement, a second
delay cell behind the port buffer placed with the registers, so that ``repair_hold`` on global
routes has little left to do in the strip. Either needs the top to be built again from placement.

Taller stream-register rows
---------------------------

A further run (``build/lead/top3``) gave the stream registers room for their hold buffers: the west
strip's rows reached 722.40 um north and 369.60 um south of the row channel in place of 646.80 and
329.28 um, with the scripts of commit cdc12f4 otherwise. Both global routes of the routing stage then
read 0 and 1 track, and setup rose to +0.50 ns at the route check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rows 646.80 / 329.28 um (committed)
     - Rows 722.40 / 369.60 um
   * - Overflow, first and second global route of the routing stage
     - 0 and 199
     - 0 and 1
   * - Route check setup, hold slow, hold fast (ns)
     - +0.51, +0.30, +0.11
     - +0.50, +0.34, +0.13
   * - ECO check
     - pass
     - FAIL, 7 shorts
   * - Rule report (trunk, reserved, padding)
     - 0, 0, 0
     - 0, 3, 0
   * - Top utilization with padding
     - 61.6%
     - 61.5%

The ECO stage failed on it. Its route of the other nets moved one trunk net below Metal4, and each
of its three rounds that route that trunk net alone again, with the other nets held as obstructions,
left 7 shorts on ``_01101_``, ``_04027_`` and ``_04015_`` at (3664, 1189) um, three of them Metal5
shapes on a reserved track. The taller rows were therefore not kept, and the ECO's fallback for a
trunk net that the final route moves is a known weakness: it needs the nets that cross the trunk
net's pins routed again with it, as its first route already does.

Not met and not checked
-----------------------

Zero overflow at the incremental global route is not met, and no script was changed. Detailed
routing, the route check, the ECO check and the rule report were not run on either run. The
fraction of the overflow that is due to the hold buffers alone was not measured, for example by a
run without ``repair_hold``.
