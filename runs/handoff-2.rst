Partition views at each corner's RC
===================================

Run handoff-1 found the top's port timing from its views up to 104 ps off flat timing on the 16
scan ports of the partitions and on ``pix_rst_n``. The partition's timing views extracted the layout
again in their own session, which gives nominal RC at every corner, while flat timing and sign-off
scale the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The top's views read the
partition's, so every path through a partition carried the error into the hand-off.

Each partition view now reads the final SPEF scaled to its corner, written by the same script that
writes the hand-off's SPEFs, and no longer extracts. The typical corner has no factor and stays at
nominal RC. We rebuilt the views and ran ``make handoff`` and ``make check-handoff`` with two threads
on copies of the same build as run handoff-1 (partition of ad8e910, top of b971c47 with its ECO), in
a work folder of their own, so that neither level was rebuilt. The hand-off took 35 s and the
read-back 35 s.

Port timing
-----------

The comparison and its 25 ps tolerance are those of run handoff-1::

    port-timing slow: 1100 slacks of 551 ports compared, view minus flat mean -0.4 ps, worst -33.9 ps, 4 beyond 25 ps
    port-timing typical: 1100 slacks of 551 ports compared, view minus flat mean -0.3 ps, worst +30.0 ps, 4 beyond 25 ps
    port-timing fast: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst -25.8 ps, 3 beyond 25 ps

.. list-table::
   :header-rows: 1

   * - View minus flat, worst slack
     - Slow, handoff-1
     - Slow, handoff-2
     - Fast, handoff-1
     - Fast, handoff-2
   * - ``scan_out[7:0]``
     - +104.2 ps
     - -7.1 ps
     - -48.2 ps
     - -3.3 ps
   * - ``scan_in[7:0]``
     - +93.0 ps
     - -33.9 ps
     - -22.8 ps
     - -25.8 ps
   * - ``pix_rst_n``
     - +38.5 ps
     - +2.0 ps
     - -12.8 ps
     - +1.3 ps
   * - Other ports, clocks aside
     - -7.7 ps
     - -7.7 ps
     - -6.1 ps
     - -6.1 ps
   * - Slacks beyond 25 ps
     - 33
     - 4
     - 16
     - 3

The typical corner did not change, as expected, since both runs time it at nominal RC.

What remains beyond the tolerance is ``scan_in[4]`` and ``scan_in[5]`` at every corner. Their setup
slack reads 23 to 34 ps worse in the view and their hold slack as much better, so the view times
their data later than flat timing does. All other ``scan_in`` ports show the same sign at 5 to 8.5 ps.
Because it does not change with the RC factor, this is a different cause from the one fixed here.
These two ports feed ``u_quad2``, and the same partition view serves all four instances, so the
difference lies in the top's nets to ``u_quad2`` or in how the timer joins them to the view's pins.
We have not found it yet, and ``check-handoff`` still fails on these two ports.

How far the views moved
-----------------------

Each arc was evaluated at 0.1 ns input and constraint transition and 20 fF load and compared with
the views of run handoff-1. The partition's views are what the top's own stages read (floorplan,
placement, clock tree and later), so these are the shifts that the top's next build will see.

.. list-table::
   :header-rows: 1

   * - Partition view, new minus old
     - Slow
     - Fast
   * - Clock to output, 684 arcs
     - +66 to +120 ps, mean +87 ps
     - -53 to -28 ps, mean -38 ps
   * - Hold checks, 300 arcs
     - -17 to +69 ps, mean +46 ps
     - -34 to +6 ps, mean -22 ps
   * - Setup checks, 300 arcs
     - -61 to +31 ps, and ``scan_en`` +426 ps
     - -30 to +30 ps, and ``scan_en`` -162 ps
   * - ``pix_clk`` clock tree path, maximum and minimum
     - +60 and +57 ps
     - -41 and -24 ps

The typical view agrees with the old one within 0.1 ps on every arc, which shows that reading the
final SPEF and extracting in the session give the same parasitics. The setup arc of ``scan_en`` moves
most, because it fans out through a buffer tree over the whole partition. In the top's own views the
same ports moved by as much (``scan_out`` clock to output +101 ps at slow, ``scan_en`` setup +425 ps),
``pix_clk`` ``min_clock_tree_path`` went from 2.04 to 2.11 ns at slow, and the arcs of every port
that does not reach into a partition (all but the scan ports, ``pix_rst_n`` and ``pix_clk``) moved
by less than 1 ps.

The top's current build was placed, clocked and repaired on the old views. Its own figures come
from flat timing on the SPEF (run eco-1), which did not change, so the block's sign-off stands. A
rebuild of the top from its floorplan will see the later partition outputs at the slow corner.

Hand-off scripts
----------------

The repeats that the hand-off had added are now shared: the abstract's claims, the removal of the
TopMetal1 obstructions and the cut of the reserved tracks are procedures used by both abstracts, the
LEF reader of the GDS check and of the pin table is one Python module, the read-back takes the LEF
and DEF pins with one procedure, and the top's view opens its session with the corner table of the
stages. Each output was compared with the one of the scripts before:

.. list-table::
   :header-rows: 1

   * - Output
     - Result
   * - ``quadrant.lef`` and ``beatrice.lef``
     - byte-identical, and ``beatrice.lef`` identical to the hand-off of run handoff-1
   * - ``beatrice.slow.lib`` on the old partition view
     - byte-identical to run handoff-1
   * - Pin table of the integration notes
     - byte-identical
   * - Read-back and GDS check
     - every result line identical to run handoff-1
   * - SPEFs, resolved SDC, GDS, netlists
     - byte-identical to run handoff-1

The DEF via count of the GDS merge has the same shape of line loop as the LEF reader but counts
vias in the routing, so it stays on its own.

Not checked
-----------

The top was not rebuilt on the new partition views, so the shifts above were not seen through its
placement and clock tree. The partition views' typical and fast corners are checked only through
this comparison. The hand-off GDS was not run through DRC or LVS again.
