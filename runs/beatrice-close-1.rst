Top closure: utilization, global route, antenna and port buffers
================================================================

This run closes four of the top's open classes on one layout. The "before" column is the release
build of 083226b (runs beatrice-signoff-6 and -7, handoff-4 and -5 on that layout). The "after"
column is a build of commit e6b8e90 from the partition's synthesis to the top's GDS, with 6 threads,
followed by ``make check-floorplan-beatrice check-route-beatrice check-eco-beatrice
rule-report-quadrant rule-report-beatrice check-utilization handoff check-handoff`` on it. Sign-off on
this commit from a clean checkout is run beatrice-signoff-8.

Causes and changes
------------------

Utilization of the logic rows (62.5% with padding against the specification's 66%). On the release
build the east margin of the macro stack held about 1,000 um2 of cells on 15,700 um2 of rows, and
the west margin's column 2,400 um2 in 20.16 um over 1,500 um of height. The east margin now keeps no
rows and the west margin a 10.08 um column beside the stack; the rows level with the channel between
the partition rows and the middle rows of the two pair channels stay whole across the west margin,
since they join the column's rails to the grid.

Global route of the routing stage (2 tracks at the first route, 78 at the incremental one after the
repairs). The stream rows of the west strip (646.80 and 329.28 um) were so full that the hold buffers
of the stream inputs stood 100 to 190 um from their flops, and the incremental route overflowed the
strip. They are now 722.40 and 369.60 um tall.

Antenna (sign-off: ``clknet_4_0__f__01093_`` at a Metal4 ratio of 229.69 over 200). The ECO's
antenna check stood before its trunk rounds, which route trunk nets alone and can lengthen their
Metal4 into a leaf buffer's input. The check and repair now come last, up to three rounds. A pin of
a dont_touch trunk net over the ratio gets its own diode in a row near the gate, with the diode's
pin under the Metal4 track that the gate's via stack rises on, so that the trunk's Metal4 reaches
the diode before the gate. Where every such site is taken, the nearest one is freed: the movable
cells 60 um and four rows round it are released, legalization shifts them, and their nets are
routed again. The diodes are tied to the supply nets.

Port timing of the scan inputs (check-handoff failed: ``scan_in[7:4]`` 36.7 ps off the flat timing).
Run handoff-5 found the cause: the partition chains' scan inputs drove 92 to 274 fF of bare wire to
a buffer 916 to 1,566 um away. The ECO now gives a port buffer to every input whose nearest load
stands more than 200 um from its pin, and the floorplan keeps four rows under the north edge of the
column channel and of the corridor, beside those pins. The straps over the column channel run over
the die's height, since the grid check found the rows under the north edge apart from the grid
otherwise (PSM-0069 on VDD at the first try).

What the build showed along the way
-----------------------------------

With the first form of the diode placement (free sites only), the leaf buffer
``clkbuf_4_8__f__01094_`` stood among the cells that placement had put in the new rows under the
north edge of the corridor, with no free site under its track within ten rows. The diode was then
legalized beside the gate, reached over Metal5, and the net stayed at a ratio of 289 over 200 after
three rounds. A sign-off run of the intermediate commit 982ce64 in another clean checkout confirmed
it (antenna 288.33 over 200) and failed its grid and IR checks on the three diodes' supply pins,
which were on no net. Freeing only the cell in the way moved one flop 430 um; freeing 20 um and two
rows round it moved another 412 um; 60 um and four rows shifted 27 cells locally and moved none far.
That intermediate sign-off run is not recorded as a run of its own; its partition result (SIGNOFF
PASS, 29 checks) was on the same partition as this build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release build (083226b)
     - build of e6b8e90
   * - Top logic rows with padding, placement (check-floorplan)
     - 60.5%
     - 67.0%
   * - Top logic rows with padding, final (check-utilization)
     - 62.5%
     - 67.4% (60.3% without padding)
   * - Partition rows with padding, final
     - 75.3%
     - 75.3%
   * - Top global route, first and incremental (tracks)
     - 2 and 78
     - 0, and no incremental overflow
   * - Partition global route, first and incremental (tracks)
     - 2 and 2
     - 3 and 1 (one gcell edge over the adjusted capacity, with free tracks)
   * - Top ECO: setup slow, hold slow, hold fast (ns)
     - +0.41, +0.28, +0.09
     - +0.48, +0.34, +0.13
   * - Router violations and unrouted nets, top
     - 0 and 0
     - 0 and 0
   * - Nets over the antenna ratio after the ECO (flow's check)
     - 0 (sign-off found 1)
     - 0 after round 1
   * - Rule report, partition: trunk, reserved, padding
     - 11 shapes, 0, 0
     - 0, 0, 0
   * - Rule report, top: trunk, reserved, padding
     - 0, 0, 0
     - 0, 0, 0
   * - Port buffers added by the ECO
     - 1
     - 11
   * - Port timing, view minus flat, worst at slow, typical, fast (ps)
     - -36.7, +32.4, -27.6 (8, 8, 5 beyond 25 ps)
     - -5.0, -3.0, -2.6 (0 beyond 25 ps)

Excerpts::

    global route overflow: 0 of 1554393 tracks (0.000%)
    diode for clkbuf_4_8__f__01094_/A at (3174.72, 2343.6) under its Metal4 track, cells in the way: 1, freed round it: 89
    cells shifted for the diodes: 27
    antenna round 2 of the ECO: 0 nets over the antenna ratio
    check-utilization beatrice utilization: 67.4% with padding (60.3% without), 22620 cells of 481812 um2 and 538436 um2 with padding on 799350 um2 of rows, limit 66.0% or more: pass
    port-timing slow: 1100 slacks of 551 ports compared, view minus flat mean -0.3 ps, worst -5.0 ps, 0 beyond 25 ps, 0 ports in one only: pass

Left open
---------

- The port buffer of ``frame_sync`` is still legalized 436 um from its pin (DPL-9537), since the rows
  near that pin are full; the port reads within the tolerance.
- The rows under the north edge of the corridor took ordinary logic of the output stage as well as
  port buffers; the placement was not kept from them.
- The partition's global route keeps its residue of 3 and 1 tracks at the lower map memory's
  corner (run quadrant-trunk-1).
- The outline is unchanged at 4011.36 x 2367.12 um (9.50 mm2) against 7 mm2.
- This build ran with 6 threads and the clean checkout's with 8; the sign-off figures are those of
  run beatrice-signoff-8.
