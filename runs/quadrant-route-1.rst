Partition clock tree and routing
================================

We took the placed partition of quadrant-place-3 through the two new stages, ``make cts-quadrant``
and ``make route-quadrant``, at 4 threads. The clock tree stage took 47 s and the routing stage 31 s.
The netlist was the last synthesized one. It was not synthesized again after the technology LEF path
of the Makefile changed, which is the only difference in its inputs.

The tree has 1,097 buffers of the ``sg13g2_buf`` family in 9 levels, with at most 8 sinks a leaf.
After routing, the flops are clocked between 1.40 and 1.57 ns and the memories between 1.24 and
1.29 ns, so insertion delay and skew are well inside the targets of 5.1 ns and 0.7 ns. Note that
``report_clock_skew`` gives 1.14 ns, because it pairs a flop with the clock pin of the line buffer's
clock gate (``u_line_buffer.u_shift_gate``), which sits 0.5 ns up the tree.

In the first tree run the setup repair had ``scan_en`` free. It then timed the scan enable tree at the
pixel clock, found 2,071 ``SCE`` pins missing by up to 3.3 ns and resized 1,769 cells for them, and
the stage ended at -0.03 ns on the reset recovery path. Setup is now repaired with ``scan_en`` held
at 0, and hold with ``scan_en`` free but with its own setup left out for that repair, since it is
timed in the shift mode. Without that exception, one hold end that the repair could not mend made it
repair setup as well, and it spent 2,219 buffers on the scan enable tree again.

Hold at the fast corner was checked in a separate session with the fast libraries alone and
extracted wires. With a hold margin of 0.10 ns it missed by 0.01 ns at the map memory's enables::

   g_lane[0].u_lane.u_map_mem.u_macro/A_MEN (RM_IHPSG13_1P_512x64_c2_bm_bist)    0.75    0.74   -0.01 (VIOLATED)

The memories' clock pins now get 0.15 ns of hold uncertainty during the repair, and the hold margin
is 0.15 ns. After that, the worst hold end at the fast corner was a configuration input
(``cfg_addr_q[12]``), which met by 0.004 ns.

The partition's abstract carries no antenna values, so the top's wires into its input pins would go
unchecked against the gates behind them. The routing stage therefore puts an ``sg13g2_antennanp``
beside each of the 242 signal inputs before global routing. They landed 6.2 um from their pins on
average and 28.3 um at most, and raised the fast-corner hold to +0.014 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Overflow
     - DRC
   * - Hold margin 0.10
     - +0.45
     - +0.09
     - -0.01
     - 427
     - 52
   * - Memory clock pins at 0.15 ns hold uncertainty
     - +0.45
     - +0.13
     - +0.01
     - 299
     - 52
   * - Hold margin 0.15
     - +0.44
     - +0.16
     - +0.004
     - 306
     - 52
   * - Antenna cells at the input pins (final)
     - +0.43
     - +0.20
     - +0.014
     - 419
     - 52
   * - Final settings, 1.68 um between the memory pairs (trial)
     - +0.49
     - +0.17
     - +0.012
     - 303
     - 0

The stages of the final run are below. Slack is at the slow corner with 5% derates, on estimated wires
up to global routing and on extracted ones after detailed routing. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Area (um2)
   * - Placement, ideal clocks
     - +0.35
     - 0
     - -0.67
     - 680,179
   * - Clock tree, before repair
     - +0.36
     - 0
     - -0.52
     -
   * - Clock tree, repaired
     - +0.32
     - 0
     - +0.15
     - 705,442
   * - Global route, before repair
     - +0.29
     - 0
     - -0.03
     -
   * - Global route, repaired
     - +0.29
     - 0
     - +0.15
     -
   * - Detailed route
     - +0.43
     - 0
     - +0.20
     - 707,689

Global routing ended 419 tracks over the reduced capacity of 845,713, all on edges that still had
free tracks, so we went on to detailed routing. That ended with 52 violations, all of them the same
short on Metal4 at y = 713.56 um::

   violation type: Short
           srcs: net:VDD net:VSS
           bbox = (9.8800, 713.5600) - (10.5650, 713.5600) on Layer Metal4

This is where lane 1's map memory (MX) stands directly on lane 0's dwell memory (R0). The supply pins
of both masters run on Metal4 up to that edge, at different x positions, so VDD of one touches VSS of
the other. The floorplan should leave a gap between the map pair and the dwell pair. A trial with the
dwell pair 1.68 um lower routed with no violations (last row of the first table). In the same trial
0.1% of the wire lay off the routing tracks, against 18.5% with the abutting memories, where the
global router ran short of tracks and routed the upper layers off them. The floorplan check passes
on the routed database although the two memories touch.

The clock trunks were set to Metal4 and Metal5. In the routed DEF the 261 trunk nets carry 66 mm of
wire, of which 13.0 mm run on Metal3 inside the corridor along the inner edge. The corridor is closed
to the partition's own signals on Metal5, so a horizontal trunk wire there has no allowed layer. The
other 0.7 mm below Metal4 are pin access and short jogs, the longest 22 um. The trunk rule is
therefore not met, and it cannot be met while the corridor holds clock buffers and is closed on Metal5.

Not run: sign-off (slack, antennas, DRC and LVS in the kit's decks), IR drop, and the top level. The
fast corner was checked only outside the flow, which repairs at the slow corner alone, and the trunk
layers were measured from the DEF by hand, since no check of the project reads them yet.
