Corridor overflow and the dwell read margin
===========================================

The partition of quadrant-compact-2 overflowed 13 tracks at placement and 14 and 20 in the routing
stage, and its worst setup path, the dwell memory's read into its capture flop, had lost 0.12 ns
against levels-2 to clock skew. Three changes of the pin plan and placement bring the placement's
global route to zero overflow and the routing stage to 3 and 2 tracks, and one more clock buffer in
front of the dwell capture flops brings the route check's setup from +0.38 to +0.57 ns. The outline,
channels and netlist are those of quadrant-compact-2.

Every run has its own folder under ``build/qclose/``, whose name the text gives. All use the netlist
of ``build/trunkfix/synth`` (the RTL of 5485205), copied to ``build/qclose/synth``. Run ``quadrant``
is the committed flow from the floorplan to the abstract. The trials ran the changed scripts from a
copy of the flow folder, each adding one step to the one before.

Dwell read
----------

On quadrant-compact-2 the worst path at the route check was::

    1.28 ^ g_lane[0].u_lane.u_dwell_mem.u_macro/A_CLK
    6.92 8.20 ^ g_lane[0].u_lane.u_dwell_mem.u_macro/A_DOUT[21]
    1.29 capture clock at g_lane[0].u_lane.u_dwell_mem.read_data[21]$_DFF_P_/CLK
    0.38   slack (MET)

The tree builder balances the memories' clock pins against the flops, and nothing asks it to clock
a capture flop after its macro. On levels-2 the flops happened to be 0.09 ns later, here they are as
early as the macro. The capture flops sit at the early end of the flops' arrivals (1.42 to 1.57 ns
against a mean of 1.49 ns), and their paths onward to the result have 0.86 ns or more to spare.

So each leaf that clocks a dwell capture flop gets one more buffer, a copy of its leaf buffer, between
it and all its sinks (23 leaves in run ``quadrant``). The whole leaf moves, with the write data and
address registers that share it, because a net that feeds both a buffer and flops is trunk to the rule
report, and its Metal2 and Metal3 wiring failed that report (235 shapes, 1.3 mm) in a first version
that moved the capture flops alone. We did not move the macros earlier, which would have served as
well inside the partition. The memories are already the earliest clock pins, 0.08 ns before the
earliest flop, and the flat skew of levels-2 (0.568 ns of 0.700 ns) ran from the top's latest
registers to the partitions' memories, so an earlier macro widens it. The map reads keep their
clocks, since their capture flops feed the tau product, which had only 0.41 ns to spare.

On the placement of quadrant-compact-2 (run ``c1``) this alone moved the dwell read from +0.38 to
+0.48 ns at the route check. In run ``quadrant``::

    clock arrival at flops (6458 pins): min 1.354 mean 1.460 max 1.641 spread 0.287 ns
    clock arrival at macros (6 pins): min 1.242 mean 1.247 max 1.249 spread 0.007 ns
    g_lane[0].u_lane.u_dwell_mem.read_data[27]$_DFF_P_/D    8.73    8.16    0.57 (MET)

Corridor overflow
-----------------

Of the 20 edges of quadrant-compact-2, 18 lay in the corridor at x = 1150 to 1375 um. The 26
``edge_row_count_q`` flops stood at their pins (x = 1374 to 1460 um), and each feeds one bit of all
16 ``g_row_across`` registers, which spread over x = 1037 to 1407 um, so all 26 nets crossed the
corridor on Metal3 just west of the pins. In that corridor Metal3 is the only horizontal layer.

Inner-edge pins
   The 27 pairs of the vertical exchange now stand 15.36 um apart instead of side by side, over the
   line buffer, from x = 1082.88 to 1483.20 um (output and input of each bit on neighbouring tracks,
   still clear of the straps). At placement this cut the overflow from 13 to 7 tracks (run ``p1``).
   The line buffer followed the pins west, and the overflow moved with it to x = 1073 to 1094 um
   (run ``p2``, 7 and 9 in the routing stage).

Corridor density
   Placement filled every row to 72% with padding, the corridor too. Routed (quadrant-compact-2 and run
   ``p2``), Metal3 in the corridor's hottest 50 um bins carried 48 to 51% of its tracks, where global
   routing keeps 50%, and the rest of the corridor 15 to 35%. A partial blockage over the line buffer's
   part of the corridor alone pushed the cells to its west edge, and 34 tracks overflowed there (run
   ``p4``). Over the whole corridor the limit holds its rows at 61% against 77% elsewhere: 0 tracks at
   placement and 1 and 1 in the routing stage (run ``p6``). A tighter limit of 75 (about 56%) left
   setup at -0.57 ns at placement, and the run was stopped (``p8``).

Strip under the inner-edge pins
   The port buffers of the vertical exchange, placed at the clock tree stage, stood beside the pins
   in the lowest row, where the line buffer's cells left no room. Global placement now keeps logic off a
   10 um strip under those pins, as it does in front of the east pins.

The lower dwell memory's corner by its mouth overflowed in most runs. There the write data registers
of lane 1 and the buffers that drive the macro stood beside the macro's east edge below the mouth
(x = 689 to 697 um, y = 302 to 340 um), and their wires climbed to the pins through the one gcell that
the macro half covers. A blockage 14.4 um wide and 60 um tall beside each memory's corner at its mouth
keeps logic off that place during global placement (the repair and legalization after it still
put 9 cells there in run ``quadrant``). In run ``quadrant`` that corner has no overflow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant-compact-2
     - Run ``quadrant``
   * - Inner-edge pins (x, um)
     - 1422.72 to 1483.20
     - 1082.88 to 1483.20
   * - Corridor rows used with padding at placement
     - 72%
     - 61%
   * - Global route overflow at placement (tracks)
     - 13
     - 0
   * - Global route overflow in the routing stage, before and after repair
     - 14 and 20
     - 3 and 2
   * - Setup, hold at placement (ideal clocks)
     - +0.33, -0.66 ns
     - +0.28, -0.67 ns
   * - Clock arrival, memories and flops, slow corner after route
     - 1.27 to 1.29, 1.36 to 1.75 ns
     - 1.24 to 1.25, 1.35 to 1.64 ns
   * - Route check setup, hold slow and fast
     - +0.38, +0.30, +0.09 ns
     - +0.57, +0.28, +0.06 ns
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - Rule report: trunk below Metal4, reserved tracks, padding
     - 0, 0, 0
     - 0, 0, 0
   * - Utilization at the final stage, with padding
     - 75.2%
     - 75.1%

From the reports of run ``quadrant``::

    pass  route-quadrant-setup: worst setup slack 0.57 ns at the slow corner
    pass  route-quadrant-hold-fast: worst hold slack 0.06 ns at the fast corner
    pass  rules-quadrant-trunk: 0 shapes of 272 trunk nets below Metal4 outside pin access
    check-utilization quadrant utilization: 75.1% with padding (68.0% without), 35216 cells ...: pass

The floorplan check passes all its items, and the final stage, the GDS merge (``gds merge: PASS``)
and the abstract with its three timing views completed in the same folder.

Failed and not checked
----------------------

The routing stage still overflows 3 tracks before repair and 2 after, at the lower map memory's
corner by its mouth (777.6 to 784.8 um, 856.8 to 871.2 um), where run ``p6`` had one at the dwell
memory's corner instead. Detailed routing leaves no violation. The corner strips did not cure the map
corner, where the gcell column is nearly all macro.

Hold at the fast corner fell from +0.09 to +0.06 ns at the route check. The worst paths are input
ports into ``beat_valid_q``, ``frame_hold_q`` and ``beat_data_q``, not the memories, so this comes from
the port budgets against the changed mean clock arrival. It is not repaired here.

No sign-off run was made on this build, so sign-off's slack, DRC, LVS, antennas and electrical checks
are unchecked, and the sign-off setup of +0.50 ns is not shown. The top was not built on this
partition, whose inner-edge pins moved, so the flat timing, the clock report with its flat skew and
the top's checks are unchecked too.
