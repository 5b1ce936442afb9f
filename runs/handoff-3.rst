Hand-off of the release layout
==============================

This is the hand-off of the layout that release 1.0 names, built by ``make handoff check-handoff``
with two threads in a clean checkout of commit 48073eb. The same partition and top, with
byte-identical DEFs, carry the project's own checks (flat timing, clock report, rule report, scan
shift and utilization), whose figures the integration notes quote. Runs handoff-1 and handoff-2
were made on the older build of ad8e910 and b971c47, which was 4049.28 x 2451.12 um.

The hand-off wrote the 28 files of the manifest, 400,272,161 bytes (400 MB) in all, every one
marked as built at commit 48073eb3d2d6 with no edited input. By the files' times it took about 27 s,
and the read-back about 50 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
   * - ``quadrant``
     - GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, resolved SDC of
       ``func`` and ``shift``, and the three committed constraint files
   * - ``beatrice``
     - the same fourteen files

Read-back
---------

Every read-back item passed. The LEF of both levels read into OpenROAD, and the top's abstract
matched its final DEF in outline and in all 553 signal pins. Each Liberty had exactly the pins and
directions of its LEF. KLayout read each GDS as one top cell with every cell laid out, every LEF pin
with its shape and label, and no Metal5 shape on a reserved track::

    pass  LEF beatrice: outline 4011.36 x 2367.12 um, DEF 4011.36 x 2367.12 um
    pass  LEF beatrice: 553 signal pins, DEF 553, 0 differ in direction, layer or shape
    pass  GDS quadrant: 0 of 6617 merged Metal5 shapes on 693 reserved tracks of 0.21 um every 1.68 um
    pass  GDS beatrice: 0 of 38147 merged Metal5 shapes on 1409 reserved tracks of 0.21 um every 1.68 um
    note  GDS beatrice: other layers past the outline: 14/0 by 0.070 um, 31/0 by 0.240 um

.. list-table::
   :header-rows: 1

   * - Item
     - ``quadrant``
     - ``beatrice``
   * - LEF master read
     - pass
     - pass
   * - LEF outline against the DEF
     -
     - pass, 4011.36 x 2367.12 um
   * - LEF signal pins against the DEF
     -
     - pass, 553 pins, 0 differ
   * - Supply pins on TopMetal1
     - pass, 63 ``VDD`` and 60 ``VSS`` shapes
     - pass, 86 ``VDD`` and 93 ``VSS`` shapes
   * - Liberty pins against the LEF, each corner
     - pass, 322 pins
     - pass, 553 pins
   * - GDS top cell, cells without a layout
     - pass, 393 cells, 0 missing
     - pass, 652 cells, 0 missing
   * - GDS routing and pin layers inside the LEF outline
     - pass, 1493.76 x 1164.24 um
     - pass, 4011.36 x 2367.12 um
   * - Other GDS layers past the outline (note)
     - pSD 0.160 um, NWell 0.290 um
     - pSD 0.070 um, NWell 0.240 um
   * - GDS pin shapes and labels of the LEF pins
     - pass, 324 pins
     - pass, 555 pins
   * - Metal5 shapes on reserved tracks
     - pass, 0 of 6,617 on 693 tracks
     - pass, 0 of 38,147 on 1,409 tracks

Port timing
-----------

The comparison is that of runs handoff-1 and handoff-2. Every port of the top is timed from or to
the ideal edge of its clock, once flat with both netlists and the corner's SPEF and once on the top's
Liberty view, and the worst setup and hold slack of each port must agree within 25 ps. It fails at
every corner::

    port-timing slow: 1100 slacks of 551 ports compared, view minus flat mean -0.4 ps, worst -43.1 ps, 8 beyond 25 ps, 0 ports in one only: FAIL
    port-timing typical: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst +38.4 ps, 8 beyond 25 ps, 0 ports in one only: FAIL
    port-timing fast: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst -32.9 ps, 4 beyond 25 ps, 0 ports in one only: FAIL

Every slack beyond the tolerance is on a ``scan_in`` port of the partitions' chains. We grouped the
differences of the check's port files (``view_ports`` and ``flat_ports`` of each corner) by port:

.. list-table::
   :header-rows: 1

   * - View minus flat, worst slack
     - Slow
     - Typical
     - Fast
   * - ``scan_in[7:4]`` (``u_quad2`` and ``u_quad3``)
     - -43.1 ps
     - +38.4 ps
     - -32.9 ps
   * - ``scan_in[3:0]`` (``u_quad0`` and ``u_quad1``)
     - -14.6 ps
     - -11.9 ps
     - -9.9 ps
   * - ``scan_out[7:0]``
     - -5.0 ps
     - -3.0 ps
     - -1.4 ps
   * - ``pix_rst_n``
     - -2.0 ps
     - -1.8 ps
     - +1.1 ps
   * - Functional ports (streams, ``frame_sync``, output, AHB-Lite)
     - -5.8 ps
     - -3.1 ps
     - -3.1 ps
   * - Other ports, clocks aside
     - +7.7 ps
     - +6.5 ps
     - +3.0 ps
   * - Slacks beyond 25 ps
     - 8
     - 8
     - 4

At the slow and typical corners both slacks of ``scan_in[4]`` to ``scan_in[7]`` are beyond the
tolerance, at the fast corner those of ``scan_in[6]`` and ``scan_in[7]`` (22 to 25 ps on the other
two). The worst functional port is ``frame_sync`` setup at the slow and typical corners and
``ahb_haddr[4]`` setup at the fast one. The largest of the other ports is ``scan_mode`` hold.

Compared with the earlier runs:

.. list-table::
   :header-rows: 1

   * - Slow corner
     - handoff-1
     - handoff-2
     - handoff-3
   * - Build
     - ad8e910 and b971c47
     - ad8e910 and b971c47, partition views at the corner's RC
     - 48073eb
   * - Worst view minus flat
     - +104.2 ps (``scan_out[4]``)
     - -33.9 ps (``scan_in``)
     - -43.1 ps (``scan_in[7]``)
   * - Ports beyond 25 ps
     - 16 scan ports of the partitions, ``pix_rst_n``
     - ``scan_in[4]``, ``scan_in[5]``
     - ``scan_in[4]`` to ``scan_in[7]``
   * - Slacks beyond 25 ps, slow, typical, fast
     - 33, 4, 16
     - 4, 4, 3
     - 8, 8, 4
   * - Worst of the other ports, slow and fast
     - 7.7 and 6.1 ps
     - 7.7 and 6.1 ps
     - 7.7 and 3.1 ps

The fault that handoff-2 left open has grown. The view still times the data of every ``scan_in``
port of the partitions later than flat timing does, setup worse and hold better by about the same
amount, so the difference lies in the data path from the port to the first flop of the chain. On
handoff-2 only the two ports of ``u_quad2`` were beyond the tolerance. Here all four ports of the
south row (``u_quad2`` and ``u_quad3``, placed mirrored) read 22 to 43 ps and are beyond it at the
slow and typical corners, and the four of the north row read 5 to 15 ps. The difference shrinks from
slow to fast, but the typical corner at nominal RC reads nearly as much as the slow one, which points
away from the RC factor, as in handoff-2. We have not found
the cause, so ``check-handoff`` fails and the miss stands among the open items of the integration
notes.

The slacks compared here are those of the comparison's own constraints, not the block's budgets.
Flat timing of the shift mode on the same layout passes with +3.214 ns setup and +0.097 ns hold at
the fast corner, so no path of the chains fails. A chip timer that reads the block by its views
will see the data of these four ports up to 43 ps later than flat timing, which is pessimistic for
setup and optimistic for hold by as much.

Not checked
-----------

The hand-off GDS was not run through DRC or LVS again in this run, and no sign-off figure is quoted
here. The partition's LEF was compared with its Liberty but not with its DEF, and the resolved
constraint files were not read back in another session. The typical corner is checked only by the
port comparison.
