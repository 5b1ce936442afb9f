Trunk stage mended, smaller memory channels
===========================================

Two faults of the trunk stage held the partition at the channels of quadrant-compact-1 (119.28 and
100.80 um), although the nets at the mouths asked for less. With both mended, the channels follow
the rule of that record, and the partition built from the RTL of commit 5485205 is 1493.76 x
1164.24 um, 21.84 um lower than before. It routes with no violation, and the rule report, the route
check, the floorplan check and the utilization check all pass.

Every run of this record has its own folder under ``build/trunkfix/``, whose name the text gives.
Run ``quadrant`` is the whole partition from the floorplan to the abstract, on the netlist of
``build/qfloor/synth-new`` (the RTL of 5485205) copied to ``build/trunkfix/synth``. Runs ``t1`` and
``q2`` repeat the trunk stage alone on the clock tree databases of runs ``quadrant`` and ``q2`` of
quadrant-compact-1, to show each fault mended on the case where it was found.

Buffers off their rows
----------------------

The stub alignment moved a buffer along its row by up to three sites either side of the wanted
position, and took only the core's edges as the limit. Beside the lower dwell memory the rows start
at x = 689.76 um, so a buffer could be put into the memory's halo, and check_placement stopped the
build with 112.56 and 85.68 um channels (run ``q2`` of quadrant-compact-1)::

    [ERROR DPL-0033] detailed placement checks failed during check placement.

A move is now bounded by the row that holds the cell, and it keeps off the memories and clear of
the cells already fixed, in the alignment and in the pin clearance alike. On the same clock tree
(run ``q2``) the trunk stage now moves 52 cells, aligns 18 stubs and leaves no violation.

Two clock gates on one track
----------------------------

In run ``quadrant`` of quadrant-compact-1 the trunk stage ended with one short between ``_00355_``
and ``_00356_``, the outputs of the line buffer's clock gates ``g_row_across[0]`` and ``[1]``, and
its three clean-up rounds routed the four nets around it again without curing it::

    Violations left: 1 Short on Metal4.
      1 at ( 1329.98 189.69 ) - ( 1330.18 189.99 ): an obstruction takes the tracks
    trunk wires below Metal4 outside pin access: 0, nets in violations: 4

The cause was the placement of the two gates, not the hop rewrite or the rounds. The stage aligned
the root buffer of each gate first, and then moved every trunk cell with a pin under grid Metal4.
Gate ``[0]`` had its clock input under the VDD strap at x = 1330.60 to 1332.44 um and moved six
sites west, gate ``[1]`` had its output there and moved two, and both came to rest at x = 1322.40 um
in adjacent rows. Their outputs then stood one above the other on the track at 1330.08 um, the only
one that the strap leaves open there (the next, at 1330.56 um, is 0.04 um inside the clearance).
``_00356_`` had to climb from the lower gate past the upper gate's via stack to its buffer at
y = 201.84 um. The move of gate ``[0]`` also left its own buffer aligned to a track 2.88 um away.
The routing stage then routed ``_00356_`` again on every layer, which gave the 1.45 um Metal3 step of
the rule report.

Two changes in the trunk stage cure it:

- Each trunk pin holds the open Metal4 track that it stacks up to against every other trunk net,
  one row (3.78 um) above and below the pin, and a straight stub holds its track from the gate to
  the buffer. A cell whose pin has no track of its own moves like one under a strap.
- The pin clearance runs before the alignment, so that the buffers are aligned to the tracks where
  the gates end up. The alignment now checks every trunk pin of the buffer that it moves.

On the clock tree of run ``quadrant`` (run ``t1``) 4 cells move for a track held by another net, the
first route of the trunk ends with no violation and no clean-up round is needed. The committed
routing stage on that database gives a rule report of 0, 0 and 0 and the route check
+0.36, +0.35 and +0.12 ns.

The top's trunk stage calls the same pin clearance. Rerun on a copy of the top's clock tree
database (``build/trunkfix/top``), it moves 37 cells in place of 32 (5 for a held track) and again
ends with no trunk wire below Metal4 and no violation. The top was not routed again.

Channels and outline
--------------------

The channels keep the rule of quadrant-compact-1, 90% of the global router's 2.36 horizontal tracks
per um for the nets at the mouth, on the 1.68 um grid, with the counts of its run ``quadrant``:

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets at the mouth
     - Height for 90% (um)
     - Set (um)
   * - Map
     - 236
     - 236 / (0.9 x 2.36) = 111.1
     - 112.56 (67 x 1.68)
   * - Dwell
     - 180
     - 180 / (0.9 x 2.36) = 84.7
     - 85.68 (51 x 1.68)

The smaller netlist leaves some margin on top of that. Counted the same way at one line through
each mouth, the routed build of that netlist with the old channels (``build/qfloor/quadrant-new``)
has 218 and 154 nets crossing, where run ``quadrant`` of quadrant-compact-1 has 230 and 163.

The height is still set by the stream pins, so the outline loses exactly the 21.84 um of the two
channels::

    cells with padding: 706096 um2, rows wanted: 977671 um2
    outline 1493.76 x 1164.24 um, inner strip 140.42 um, rows 1016596 um2, 75.0% planned

Results
-------

The left column is run ``quadrant`` of quadrant-compact-1, on the netlist of levels-2. The right
column is run ``quadrant`` of this record, on the RTL of 5485205.

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant-compact-1
     - This record
   * - Outline (um)
     - 1493.76 x 1186.08
     - 1493.76 x 1164.24
   * - Map and dwell channel (um)
     - 119.28, 100.80
     - 112.56, 85.68
   * - Rows, used with padding at the final stage
     - 1,034,083 um2, 75.8%
     - 1,016,596 um2, 75.2%
   * - Trunk stage: cells moved, stubs aligned, violations left
     - 36, 7, 1 short
     - 44, 26, 0
   * - Global route overflow at placement (tracks)
     - 15
     - 13
   * - Global route overflow in the routing stage, before and after repair
     - 12 and 15
     - 14 and 20
   * - Route check setup, hold slow and fast
     - +0.40, +0.35, +0.11 ns
     - +0.38, +0.30, +0.09 ns
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - Rule report: trunk below Metal4, reserved tracks, padding
     - 2 shapes (1.4 um), 0, 0
     - 0, 0, 0
   * - Floorplan check
     - pass
     - pass

From the reports of run ``quadrant``::

    pass  route-quadrant-drc: 0 violations left by the router
    pass  route-quadrant-setup: worst setup slack 0.38 ns at the slow corner
    pass  route-quadrant-hold-fast: worst hold slack 0.09 ns at the fast corner
    pass  rules-quadrant-trunk: 0 shapes of 313 trunk nets below Metal4 outside pin access (Metal1 0.0 um, Metal2 0.0 um, Metal3 0.0 um)
    check-utilization quadrant utilization: 75.2% with padding (68.2% without), 35684 cells of 693319 um2 and 764726 um2 with padding on 1016596 um2 of rows, limit 66.0% or more: pass

The final stage, the GDS merge (``gds merge: PASS``, no trunk wire off Metal4 and Metal5) and the
abstract with its three timing views completed in the same folder.

Overflow left
-------------

Global routing still overflows by one track on each of 13 edges at placement and 20 after repair in
the routing stage, and detailed routing cures them all. With the same netlist and the larger channels
it was 4 and 4 (``build/qfloor/quadrant-new``), so the 1.7% smaller rows cost about ten tracks.
After repair, 18 of the 20 edges lie in the corridor from x = 1150 to 1375 um, where the line
buffer's counts and the exchange with the vertical neighbour (``edge_row_count_q``) run east on
Metal3 to the inner-edge pins at 1422.72 to 1483.20 um, together with the hold buffers of that
logic. No edge lies near x = 1000 um, where quadrant-compact-1 had most of its overflow. The other two are the gcells at the lower dwell memory's corner by its
mouth (684.0 to 691.2 um, 352.8 to 360.0 um), which the memory's edge cuts, and one at x = 871 um.
The lower map memory's corner overflowed one track at placement and none in the routing stage.

A cure for the corridor lies in the placement or the pin plan (a lower density over the line
buffer's part of the corridor, or the inner-edge pins spread further west), neither of which this
run changed, so it is left open.

Not checked
-----------

No sign-off run was made on this build, so the kit's DRC, LVS, the antenna check, the electrical
checks and sign-off's slack are unchecked. The top was not built on this partition, and its routing
stage was not rerun after the change to the pin clearance. The flat checks, the clock report and
the scan shift were not run. The check-utilization target also reads the top's existing build,
whose 65.8% fails its 66% limit. That figure belongs to the top's build on the old partition.
