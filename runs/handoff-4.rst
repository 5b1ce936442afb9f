Hand-off of the layout with aligned memory pin rows
===================================================

This is the hand-off of the layout of commit 083226b, in which the partition's upper dwell memory and
the top's output-buffer macros 1 and 4 have their pin rows centred on a Metal3 track (run
quadrant-signoff-3). It was built by ``make handoff check-handoff`` with two threads on the final
stages in ``build/``, with no build input edited. Release 1.0 (commit 1cea11f) adds only pending
figures and layout pictures to that commit, so these views are the release's. The same partition and
top carry the project's own checks, whose figures the integration notes and the release notes quote.
Run handoff-3 was made on the layout of 48073eb, before the memories moved.

The hand-off wrote the 28 files of the manifest, 403,009,669 bytes (403 MB) in all, every one marked
as built at commit 083226bac226. By the files' times it took about 25 s, and the read-back about 40 s.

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

Every read-back item passed, as on handoff-3. The outline and the 553 signal pins of the top's LEF
match its final DEF, each Liberty has the pins and directions of its LEF, and KLayout reads each GDS
as one top cell with every cell laid out, every LEF pin with its shape and label, and no Metal5 shape
on a reserved track::

    pass  LEF beatrice: outline 4011.36 x 2367.12 um, DEF 4011.36 x 2367.12 um
    pass  LEF beatrice: 553 signal pins, DEF 553, 0 differ in direction, layer or shape
    pass  GDS quadrant: 0 of 6530 merged Metal5 shapes on 693 reserved tracks of 0.21 um every 1.68 um
    pass  GDS beatrice: 0 of 37812 merged Metal5 shapes on 1409 reserved tracks of 0.21 um every 1.68 um
    note  GDS beatrice: other layers past the outline: 14/0 by 0.160 um, 31/0 by 0.240 um

.. list-table::
   :header-rows: 1

   * - Item
     - handoff-3
     - handoff-4
   * - Manifest
     - 28 files, 400,272,161 bytes
     - 28 files, 403,009,669 bytes
   * - GDS cells, partition and top
     - 393 and 652, 0 missing
     - 391 and 650, 0 missing
   * - Merged Metal5 shapes on reserved tracks, partition and top
     - 0 of 6,617 and 0 of 38,147
     - 0 of 6,530 and 0 of 37,812
   * - Top's pSD and NWell past the outline (note)
     - 0.070 and 0.240 um
     - 0.160 and 0.240 um
   * - Partition's pSD and NWell past the outline (note)
     - 0.160 and 0.290 um
     - 0.160 and 0.290 um
   * - Supply pin shapes on TopMetal1, ``VDD`` and ``VSS``
     - 63 and 60, 86 and 93
     - 63 and 60, 86 and 93
   * - Liberty pins, partition and top
     - 322 and 553
     - 322 and 553

The top's pSD now reaches 0.16 um past the outline, as the partition's always did. The outline is unchanged. In the pin table generated from these views, 18 of
its 41 rows differ from handoff-3. West, north and east pins moved by up to 5 um (``rx0_valid`` most),
``fab_clk`` stands at 3271.68 um instead of 3270.72 um, and six north pins, ``fab_clk`` and
``fab_rst_n`` among them, changed between Metal2 and Metal4.

Port timing
-----------

The comparison is that of runs handoff-1 to handoff-3: every port of the top is timed once flat with
both netlists and the corner's SPEF and once on the top's Liberty view, and the worst setup and hold
slack of each port must agree within 25 ps. It fails at every corner, again only on the ``scan_in``
ports of the south partitions::

    port-timing slow: 1100 slacks of 551 ports compared, view minus flat mean -0.3 ps, worst -36.7 ps, 8 beyond 25 ps, 0 ports in one only: FAIL
    port-timing typical: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst +32.4 ps, 8 beyond 25 ps, 0 ports in one only: FAIL
    port-timing fast: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst -27.6 ps, 5 beyond 25 ps, 0 ports in one only: FAIL

Grouped by port from the check's port files (``view_ports`` and ``flat_ports`` of each corner):

.. list-table::
   :header-rows: 1

   * - View minus flat, worst slack
     - Slow
     - Typical
     - Fast
   * - ``scan_in[7:4]`` (``u_quad2`` and ``u_quad3``)
     - -36.7 ps
     - +32.4 ps
     - -27.6 ps
   * - ``scan_in[3:0]`` (``u_quad0`` and ``u_quad1``)
     - -14.1 ps
     - -11.8 ps
     - -10.0 ps
   * - ``scan_out[7:0]``
     - -3.9 ps
     - -2.9 ps
     - -2.5 ps
   * - ``pix_rst_n``
     - -0.9 ps
     - +0.9 ps
     - +0.8 ps
   * - Functional ports (streams, ``frame_sync``, output, AHB-Lite)
     - -6.6 ps
     - -5.4 ps
     - -4.0 ps
   * - Other ports, clocks aside
     - -3.3 ps
     - -2.4 ps
     - -1.8 ps
   * - Slacks beyond 25 ps
     - 8
     - 8
     - 5

At the slow and typical corners both slacks of ``scan_in[4]`` to ``scan_in[7]`` are beyond the
tolerance. At the fast corner both of ``scan_in[4]`` and ``scan_in[7]`` are, and the setup slack of
``scan_in[6]`` (25.2 ps), while the other three read 21.7 to 24.4 ps. The worst functional port is
``frame_sync`` setup at every corner. The other ports are the top's own chains, ``scan_en``,
``scan_mode`` and ``fab_rst_n``, of which ``scan_out[8]`` setup reads most.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - handoff-2
     - handoff-3
     - handoff-4
   * - Build
     - ad8e910 and b971c47
     - 48073eb
     - 083226b
   * - Worst view minus flat
     - -33.9 ps (``scan_in``)
     - -43.1 ps (``scan_in[7]``)
     - -36.7 ps (``scan_in[7]``)
   * - Ports beyond 25 ps
     - ``scan_in[4]``, ``scan_in[5]``
     - ``scan_in[4]`` to ``scan_in[7]``
     - ``scan_in[4]`` to ``scan_in[7]``
   * - Slacks beyond 25 ps, slow, typical, fast
     - 4, 4, 3
     - 8, 8, 4
     - 8, 8, 5
   * - Worst functional port, slow
     -
     - -5.8 ps
     - -6.6 ps

The difference has the same form as on handoff-3. The view times the data of every partition
``scan_in`` port later than flat timing, setup worse and hold better by about the same amount, and
the four ports of the mirrored south row read two to three times as much as the four of the north
row. It fell by 6 ps at the slow corner and rose by 1 ps in the count at the fast one, and we still have
no cause. ``check-handoff``
fails, and the miss stays among the open items of the integration notes.

The slacks compared here are those of the comparison's own constraints, not the block's budgets.
Flat timing of the shift mode on the same layout passes with +3.321 ns setup and +0.071 ns hold at
the fast corner, so no path of the chains fails. A chip timer that reads the block by its views will
see the data of these four ports up to 37 ps later than flat timing, which is pessimistic for setup
and optimistic for hold by as much.

Not checked
-----------

The hand-off GDS was not run through DRC or LVS again in this run, and no sign-off figure is quoted
here. The partition's LEF was compared with its Liberty but not with its DEF, and the resolved
constraint files were not read back in another session. The typical corner is checked only by the
port comparison.

The same targets then ran in the clean checkout of commit 1cea11f in which ``make signoff`` ran (run
quadrant-signoff-4), after the top's final stage: 28 files, 403,009,669 bytes, each stamped
1cea11f72e29 in the MANIFEST, the top's LEF byte for byte the one above, and the same read-back
results, the port timing again failing at 36.7, 32.4 and 27.6 ps. The hand-off took 78 s there.
