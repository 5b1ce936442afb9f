Top routed with point-to-point exchange and a new pin plan
==========================================================

The top placed at 20,731 tracks of global-route overflow (beatrice-place-4), nearly all of it in the
channel between the partition columns, the corner of the corridor and the band above the south
pairs, and the east margin. We read the congestion report by region and traced the nets in each hot
spot back to the partition pins they serve. Three causes stood out:

#. Each partition's 36-bit edge word went to the three others and the configuration bus forked to
   all four, so the west column's buses had to pass between the rows inside the 38.4 um channel.
#. The partition's east pins stood on every Metal3 track, more densely than Metal5 can carry them
   straight over the neighbour's corridor, and on the same heights as the neighbour's stream pins on
   the other side of the channel. The wires had to jog in the channel to find a track.
#. The output stage sat next to the south macros, so 128 bits of the output word ran north up the
   55.63 um east margin to pins in the band.

The RTL change narrowed the exchange to one point-to-point link a neighbour and the configuration to
one narrow path a partition. We placed the partition's pins on Metal3 tracks under free Metal5
tracks (the east pins and the stream pins on different ones), in groups with the vertical neighbour's
exchange nearest the inner edge, and put each slice of ``out_data`` on east pins level with its macro
pair. That took the overflow at placement to 3,923. The rest was repeaters that did not follow their
pin. The repair often puts two repeaters behind a west partition's output, and only the first was
moved level with the pin, so the channel is now aligned twice::

   res_data[5] pin y=1116.7: sg13g2_buf_8@(1625,1115.1) sg13g2_buf_16@(1637,1251.2) sg13g2_buf_1@(3155,1209.6)

Streams for the north row also left the west strip at the height of the channel between the rows
and turned into the channel between the columns, which splitting the stream fence at the middle of
that channel cured. The top's Metal2 reserve went from 65% to 50%. On the same clock-tree database,
global routing then overflowed by 397 tracks in place of 721 (272 at 40%).

The first detailed route of that layout left 39 violations, all shorts and cut spacing at the west
edge between stream ports packed one track apart, beside the via stacks of the west strip's strap
pair. It also left 290 nets over the antenna ratio, 289 of them inside the top and not at a partition.
The pins now stand two tracks apart, the strap pair 10 um off the edge, and the route stage adds
diodes or bridges on the detailed routes and routes again, for at most three rounds.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow at placement
     - Overflow at the route stage
     - Router violations
     - Antenna nets
   * - beatrice-place-4
     - 20,731
     -
     -
     -
   * - Point-to-point exchange, pin plan, output pins by pair
     - 3,923
     -
     -
     -
   * - Channel aligned twice
     - 1,156
     - 1,525
     - 39
     - 290
   * - Stream fence split
     - 629
     - 1,771
     -
     -
   * - Metal2 reserve 50%, pins two tracks apart, strap pair moved
     - 400
     - 335
     - 0
     - 0
   * - ``make route-beatrice``, committed RTL, port buffers, trunk stage
     - 418
     - 610
     - 0
     - 0
   * - Final build, south pairs 3.36 um apart
     - 706
     - 977
     - 0
     - 0

One trial did not stay. Moving the last stream cells of the west strip level with their partition
pins as well took the overflow to 29,026, because the cells of ``u_quad0`` and ``u_quad1`` then
crowded the same rows at the same heights, and the die above capacity to 3.2%.

Clock tree
----------

The partitions' routed views carry their own tree as ``max_clock_tree_path`` (1.53 to 2.03 ns at
the slow corner, by input slew), and the tree builder balanced the top against it. Measured flat
with the project's clock report, the partitions still came out early::

   top macros                   12    2.548    2.590    2.646
   top registers              5952    2.662    2.756    3.029
   u_quad0 macros                6    2.268    2.299    2.329
   u_quad0 registers          6746    2.454    2.544    2.746
   clock-report pix_clk skew: 0.761 ns over 32972 pins, limit 0.700 ns: FAIL

One ``sg13g2_buf_1`` in front of each partition's clock pin, put in by ``insert_buffer`` after the
tree, moves the whole partition about 0.24 ns later. Two moved it 0.33 ns and overshot.

.. list-table::
   :header-rows: 1

   * - Buffers at each partition clock pin
     - Flat insertion (ns)
     - Flat skew (ns)
   * - none
     - 3.03
     - 0.76
   * - two
     - 3.11
     - 0.65
   * - one
     - 3.02
     - 0.51
   * - one, final build
     - 3.11
     - 0.65

In the final build the tree of ``pix_clk`` has 1,094 buffers in up to 15 levels, and ``fab_clk``
20 buffers in 4 levels. By the flow's own report at the slow corner, which leaves out the port's
driving cell, ``pix_clk`` reaches the top's flops at 2.44 to 2.72 ns, its memories at 2.37 to
2.44 ns and the partitions' clock pins at 1.14 to 1.15 ns, and ``fab_clk`` its flops at 0.56 to
0.57 ns. Flat, the top's flops are clocked at 2.54 to 2.83 ns and the partitions' flops at 2.85 to
3.11 ns.

Routed together with the other nets, 2.1 mm of the top's 116 mm of clock trunk ran on Metal2 and
Metal3, most of it in the east strip, by the rule report. A trunk stage like the partition's, with
the wires into the partitions' clock pins counted as trunk, took that to 1.4 um. With the trunk's
cells then fixed for the rest of the flow, as in the partition, the legalizer stretched the reset
tree and recovery missed by 0.90 ns, so the top leaves them free. The rule report then reads::

   FAIL  rules-beatrice-trunk: 20 shapes of 314 trunk nets below Metal4 outside pin access (Metal1 0.0 um, Metal2 2.4 um, Metal3 20.0 um)
   FAIL  rules-beatrice-reserved: 172 Metal5 shapes on 1459 reserved tracks of 0.21 um every 1.68 um

The reserved-track shapes are the partition's obstructions over its two trunk bands, which the
abstract draws whole, reserved tracks included. No wire of the top lies on a reserved track.

Timing and sign-off items
-------------------------

A sign-off run of the timing and layout groups on the first routed build passed slack (setup
+0.27 ns, hold +0.08 ns), clocks, constraints, routing, antennas, grid and macros, and failed the
electrical check twice::

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_out_buffer.g_macro[2].u_mem.u_macro/A_DIN[19] 1.419 ns (at most 0.5952)
   fail port_buffers: 185 ports meet logic with no buffer or pad between: ahb_haddr[0], ...

The slew came from hold cells of the buffer macros' write pins. The pair channel had no free site
beside the pins, so the legalizer put them in the band on the far side of the macro, and their wires
ran round it. The route stage now repairs slew again once the hold cells are legalized. The ports had
no buffer because nothing in the flow put one there, and ``buffer_ports`` now runs in the placement
stage, with the case on ``scan_en`` and ``scan_mode`` lifted for it (305 input and 241 output
buffers). With those two fixes the electrical check passed, and the shift mode failed recovery::

   fail recovery/shift/slow_1p08V_125C: -0.68521 ns (at least 0), pix_rst_n to u_out_stage.out_data[121]$_DFF_PN0_/RESET_B; 28 of 1603 endpoints miss

With ``scan_mode`` high, ``pix_rst_n`` passes the reset synchronizer and reaches every reset pin
from the west edge within the 7.8 ns bound of the constraints, through about 50 weak repeaters that
no repair had timed, since the flow times the functional mode alone. The route stage now repairs
setup once with ``scan_mode`` set to 1, which took that path from -1.49 ns to +0.34 ns on the
global routes in a trial with 0.3 ns in hand. At sign-off that still missed by 0.08 ns, and
``scan_en`` had 2.75 ns of slew at a partition pin, under the case that kept the repair off its tree,
while two partition outputs drove 344 fF against 300 fF. The shift repair now keeps 0.6 ns in hand,
and the slew and load repairs keep 20% and see ``scan_en`` and ``scan_mode`` free. On the
build after these fixes the timing group read::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        44 of 45 items passed
         fail setup/func/slow_1p08V_125C: -0.0412 ns (at least 0), u_frame_seq.drop_track$_DFFE_PN0P_/Q to u_frame_seq.frame_last$_DFFE_PN0P_/D; 1 of 13121 endpoints miss

That path, a chain of ``a221oi_1`` cells in the frame sequencer, met by 0.10 ns on the flow's
nominal extraction. A setup margin of 0.15 ns on the global routes did not touch it, and 0.35 ns made
the layout worse (-0.10 ns), so no margin is kept. The drc run below then moved the south pairs
apart, and on that final build the whole timing group passes::

   figures: period_ns=7.8125 setup_slack_ns=0.40374 hold_slack_ns=0.032999 timed_endpoints=29932

The frame sequencer path was not held to a margin of its own, so it can come back with the next
placement.

The final build took about 3 minutes at 4 threads from the floorplan to the GDS. Its figures on the
flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup, slow
     - +0.40 ns, TNS 0
   * - Hold, slow and fast
     - +0.15 ns, +0.03 ns
   * - Global route at placement and in the route stage
     - 706, and 977 of 1,664,857 tracks over
   * - Router violations, antenna nets
     - 0, 0
   * - Utilization of the top's rows with padding
     - 66.6%
   * - GDS merge
     - 0 cells without a layout, 271,439 routing vias in both

Sign-off
--------

A whole run (``signoff run signoff/beatrice.toml -j 4``) on the build before the last three fixes
passed lock, design, size, equiv, rtl, crossings, bench, coverage, placement, antenna, grid, macros
and power, and failed two checks that the layout does not decide::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   ERROR lvs          11 of 12 items passed
         error inside/quadrant: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's own whole run, which the top's lvs and levels need, had failed its drc (``NW.b1``,
160 markers at y = 712.72 um, in the 1.68 um gap between the map and dwell pairs) and its
electrical check (66 ports without a buffer). The run was stopped after 105 minutes, with the kit's
extra DRC rules still running in four sessions of up to 13 GB each beside the partition's run, so
slack, routing, ir, drc, mutants, gatesim, levels, goals and record were not judged there. The extra
rules are now left out, as a release leaves them out.

The groups were then run on their own, on the build with the last three fixes (build A) and on
the final build with the south pairs apart (build B):

.. list-table::
   :header-rows: 1

   * - Checks
     - Build
     - Result
   * - placement, antenna, grid, routing, macros
     - A
     - pass (0 router violations, 3.53 m of signal wire)
   * - power, ir
     - A
     - pass, 20.8 mW on the workload at typical, drop 0.16% on VDD and 0.15% on VSS
   * - equiv, gatesim
     - A
     - pass
   * - structure
     - A
     - fail, ``ahb_htrans[0]`` unread
   * - drc, main rules, wells part
     - A
     - fail, 4 markers of NW.b1 at y = 554.54 um, where the two south pairs abutted
   * - parasitics, corners, electrical, slack, clocks, sdc, constrained, exceptions
     - B
     - pass, setup +0.40 ns and hold +0.03 ns
   * - drc, main rules, wells part
     - B
     - pass, no marker (the front-end and back-end parts were still running when this record was
       written)

The drc of build A was stopped after the wells part, since its only markers were at the abutment.
The south pairs now stand two grid steps apart, which build B has. Not run on build B: the layout
group, equiv, gatesim, lvs and levels. The lvs and levels checks cannot pass until the partition has
a passing whole run of its own on the GDS that the top merges.

The partition was built with the new pin plan by its own flow, and the top read its routed views
and abstract. The partition's abstract now blocks two Metal5 bands of its corridor for its clock
trunk (y = 49.56 to 56.28 um and 148.68 to 155.40 um). The pin plan was drawn before the bands, so
16 east pins (seven of ``edge_*_row_*``, ``cfg_in_data[0]`` and ``sum_charge[25:18]``) and four
stream pins stand at band heights, and the top's wires to them jog in the channels. The top still
routed without violations. The pin plan should skip those heights at the next rebuild of the
partition.
