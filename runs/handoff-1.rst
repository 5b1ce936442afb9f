Hand-off views and their read-back
==================================

``make handoff`` was run on the current build, the partition of commit ad8e910 and the top of commit
b971c47 with its ECO (runs levels-2 and eco-1), copied into a work folder of its own so that no level
was rebuilt. It wrote 28 files (458 MB) in 28 s with two threads, and the manifest marks them as built
at commit 3d3ac14 with build inputs edited in the work tree, because other flow files were being
changed at the time. ``make check-handoff`` then read every view back in 45 s.

The LEF of both levels read into OpenROAD, and the top's abstract matched its final DEF: outline
4049.28 x 2451.12 um, 553 signal pins with the same direction, layer and shape, and the supply pins
on TopMetal1. Each Liberty of both levels read into OpenSTA with exactly the pins and directions of
its LEF. KLayout read each GDS as one top cell with no cell missing, every LEF pin with its pin shape
and label, and no Metal5 shape on a reserved track over the whole merged layout::

    pass  LEF beatrice: 553 signal pins, DEF 553, 0 differ in direction, layer or shape
    pass  GDS beatrice: 555 LEF pins, 0 without a pin shape [], 0 without a label []
    pass  GDS beatrice: 0 of 42661 merged Metal5 shapes on 1459 reserved tracks of 0.21 um every 1.68 um
    note  GDS beatrice: other layers past the outline: 14/0 by 0.100 um, 31/0 by 0.290 um

The note is the NWell and pSD of the cells at the die edge, which reach past the outline. The routing
and pin layers stay inside it. The integration notes give the overhang.

Port timing
-----------

Every port of the top was timed from or to the ideal edge of its clock, once flat with both
netlists and the corner's SPEF, and once on the top's Liberty view inside a wrapper, and the worst
setup and hold slack through each port were compared. We set the tolerance at 25 ps, about one
buffer at the fast corner and 0.3% of the pixel period, so that a view error that could eat the
smallest hold margins of the block (41 ps flat at the fast corner, run eco-1) shows.

The first comparison put the derates only into the flat run, taking the view's arcs as derated
already. Most inputs agreed within 5 ps, but every output read 55 to 230 ps too good in setup and
hold at once. The view's clock-to-output arcs hold underated delays, while its setup and hold arcs
hold the derated paths inside. With the 5% derates applied to the view as to any cell (the timer does
not derate check arcs), the outputs came within 5 ps too.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Derates left off the view
     - Derates on the view
   * - ``out_data`` setup, view minus flat
     - +152 to +230 ps
     - -5 to -2 ps
   * - ``ahb_hrdata`` hold, view minus flat
     - +61 to +74 ps
     - +1 ps
   * - Slacks beyond 25 ps, clock ports aside
     - 499
     - 33

What remains beyond the tolerance is the 16 ports of the partitions' scan chains (``scan_in`` and
``scan_out`` 0 to 7) and ``pix_rst_n``, whose paths run through the partition's views. Those views are
extracted at nominal RC at every corner, where flat timing takes the corner's SPEF, 1.12 times the
capacitance at the slow corner and 0.88 at the fast one. Timed flat with the partition's nominal SPEF
instead, the ``scan_out`` ports fell within the tolerance and the worst ``scan_in`` port to 34 ps,
which confirms the cause.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's own ports, worst
     - Ports through the partitions, worst
     - Slacks beyond 25 ps
   * - slow
     - 7.7 ps
     - +104 ps (``scan_out[4]`` setup)
     - 33
   * - typical
     - 8.0 ps
     - +30 ps (``scan_in[5]`` hold)
     - 4
   * - fast
     - 6.1 ps
     - -48 ps (``scan_out[0]`` setup)
     - 16

So ``check-handoff`` fails on the port timing at all three corners, and stays failing until the
partition's views are written at the corner's RC, for example by reading the corner's SPEF of the
hand-off in place of the extraction in the view's session. The top's own view already does so. The
project's flat timing, which passes (run eco-1), reads the SPEF and not these views, so no path of the
block goes untimed at the corner's RC. A timer that takes the partition by its views, as the top's
own stages do, reads paths inside the partition up to 104 ps optimistic at the slow corner. The clock ports are compared by
their insertion only: the view gives ``pix_clk`` a clock tree path of 2.64 ns at an ideal edge and the
flat clock report 2.85 ns from the port with its ``sg13g2_buf_2`` driver (run eco-1).

Not checked
-----------

The hand-off GDS was not run through DRC or LVS again. It is the layout that sign-off passed (runs
quadrant-signoff-2 and beatrice-signoff-5), copied unchanged. The partition's LEF was compared with
its Liberty but not with its DEF. The resolved constraint files were written by the timer and not
read back in another session. The typical corner is no sign-off corner, so its view and SPEF are
checked only by this comparison.
