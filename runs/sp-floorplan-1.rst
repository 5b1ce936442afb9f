Revision 2.0: floorplans of both levels
=======================================

These are the layout tries of revision 2.0 on the build of this session, from the RTL of commit
1e33c08 (the wrappers with the two words of a pair interleaved by bit, except where noted), with 8
threads. Each was judged at placement by the global route's overflow over the adjusted capacity and
the slack at the slow corner, and the kept ones through detailed routing with the flow's route gate
(``check-route``). Overflow below is in tracks over the adjusted capacity, on gcell edges that all
still had free tracks. The settings and scripts that stayed are in ``flow/derivative``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Try
     - Floorplan
     - Height (um)
     - Global route at placement
     - Outcome
   * - P1
     - release 1.0's order (map pair north, dwell pair below), the inner strip grown for rows, words of
       a pair in the macro's halves
     - 1090.32 (inner strip 268.48)
     - 4,798, tightest 126% under the lower dwell memory's corner
     - the strip lies in the corridor, where Metal3 is the only horizontal layer, and the wrappers'
       nets ran 400 um along the pin rows
   * - P2
     - a strip of rows between the pairs, six rows at each dwell pin edge, inner strip at the stream
       pins
     - 1095.36
     - none: the grid stopped (PDN-0185)
     - the lower dwell memory stood inside the corridor, so its array supply pins met no Metal5 stripe
   * - P2b
     - as P2 with the lower dwell memory lifted to 203.28 um; then with the words interleaved by bit
     - 1093.68, 1090.32
     - 7,923, then 5,572 with the words interleaved
     - the lifted floor put 64 um more rows in the corridor
   * - P3
     - dwell pair north, map pair south above the stream pins' strip, rows between the pairs
     - 1092.00 (strip 110.88)
     - 4,358, all at the strip's mouth; setup -0.49 ns at placement
     - the strip took the line buffer and the configuration, whose wires all left by its mouth
   * - P4
     - as P3, the strip's height put into the dwell channel with rows at its edges only
     - 1207.92
     - 1 track
     - too tall: the channel's middle held no rows
   * - P5
     - as P4 with rows kept from both pin edges inward
     - 1090.32
     - 4 tracks; setup -0.21 ns at placement
     - routed with no violation, setup +0.55 ns, hold +0.35 and +0.08 ns, 78.2% used with padding;
       the die came to 9.12 mm2
   * - P6
     - P5 planned at 82%
     - 1060.08
     - 5 tracks
     - routed with no violation, setup +0.27 ns; sign-off's slew check failed on two data inputs of
       the lower map memory, 1.22 ns against 0.60 ns, behind hold buffers 823 um away in the inner
       strip
   * - P7
     - P6 with five rows at each map pin edge
     - 1053.36
     - 7 tracks at the map channel's mouth
     - routed with no violation, setup +0.53 ns, hold +0.36 and +0.09 ns, 81.9% used with padding;
       the slew check passes

P7 stands. The global route at the routing stage leaves 5 tracks over the adjusted capacity on 5
gcell edges and 7 on 7 after the repairs, at the map channel's mouth, with free tracks (release 1.0:
3 and 1 at the same place), and detailed routing leaves no violation. So the residue is not designed
out, only moved from the lower memory's corner.

Top
---

.. list-table::
   :header-rows: 1

   * - Try
     - Floorplan
     - Global route
     - Outcome
   * - T1
     - on P5: release 1.0's stack with the single-port macro, pair channels of 115 um with three rows
       at each edge, 40.32 um margins
     - 4,105 at placement, in the east margin
     - the pairs' output words ran along the east margin to their pins
   * - T2
     - pair channels of 205 um with twelve rows at each edge
     - 3,641 at placement
     - the placer took one macro of each pair, with its output stage, into the band
   * - T3
     - each end pair's data registers and output stage fenced into its channel
     - 49 at placement, 426 at routing
     - routed with no violation, setup +0.95 ns; the top's logic 57.6% used with padding, against 66%
   * - T4
     - a band of 850 um, the macros beside it at its edges
     - 714 and 426 at routing
     - routed on P5; on P6 the routing stage stopped at 3,077 in the east margin
   * - T5, T6
     - on P6: margins of 60.48 um west and 20.16 um east; then the wrappers' flags fenced too
     - 2,233, then 5,759 at routing (stopped)
     - the traffic stayed east
   * - T7
     - the band at its full height with two row-free lanes of 120 um, margins of 40.32 um
     - 1,660 at routing
     - routed with no violation on P6; on P7 the routing stage stopped at 4,704 in the east margin
   * - T8
     - T7 with a 70.56 um east margin
     - 390 at placement, 409 at routing
     - routed with no violation, setup +0.79 ns, hold +0.29 and +0.11 ns, 74.0% used with padding

T8 stands, with a die of 4140.48 x 2145.36 um (8.883 mm2). The east margin takes the 30.24 um of width
that the 8.90 mm2 goal leaves. The residue of 409 tracks lies in the east margin beside the macros
that face the band and in the channel between the partition columns level with the channel between
the rows, and release 1.0's top read zero there. ``frame_sync``'s port buffer stands 16.5 um from its
pin (release 1.0: 436 um). Under the corridor's north edge the blockage keeps the global placement
out, and the port buffers and the cells of the later repair stand there.

Not run: a partition wider than 1493.76 um. It lowers the die's height and area but moves the
aspect ratio further from the requirements' 1.6:1, and the column pitch must stay on the strap grid.
