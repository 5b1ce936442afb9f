Hand-off of release 1.0, commit 4c6eac5
=======================================

``make handoff check-handoff THREADS=3`` ran in the clean checkout of commit 4c6eac5 after its
``make signoff`` (runs quadrant-signoff-5 and beatrice-signoff-8), on the final stages that it had
built, beside the two release runs (run release-2). It wrote the 28 files of the manifest,
394,976,119 bytes in all, every one marked as built at commit 4c6eac5f546c, in about a minute, and
the read-back took about a minute more. ``make integration-pins doc-images`` then wrote the pin table
of the integration notes and the two layout pictures, which were copied into the repository.

Read-back
---------

Every item passed::

    pass  LEF beatrice: outline 4011.36 x 2367.12 um, DEF 4011.36 x 2367.12 um
    pass  LEF beatrice: 553 signal pins, DEF 553, 0 differ in direction, layer or shape
    pass  LEF beatrice: supply pins on TopMetal1, shapes VDD 84, VSS 89
    pass  Liberty beatrice slow: 553 pins, 0 not in the LEF or of another direction, 0 LEF pins missing
    pass  GDS beatrice: 644 cells, 0 without a layout []
    pass  GDS beatrice: 555 LEF pins, 0 without a pin shape [], 0 without a label []
    pass  GDS beatrice: 0 of 36565 merged Metal5 shapes on 1409 reserved tracks of 0.21 um every 1.68 um
    note  GDS beatrice: other layers past the outline: 14/0 by 0.070 um, 31/0 by 0.240 um
    pass  GDS quadrant: 0 of 6569 merged Metal5 shapes on 693 reserved tracks of 0.21 um every 1.68 um
    note  GDS quadrant: other layers past the outline: 14/0 by 0.160 um, 31/0 by 0.290 um
    read-views: 0 failed
    check-gds quadrant: 0 failed
    check-gds beatrice: 0 failed

.. list-table::
   :header-rows: 1

   * - Item
     - handoff-4 (1cea11f)
     - handoff-6 (4c6eac5)
   * - Manifest
     - 28 files, 403,009,669 bytes
     - 28 files, 394,976,119 bytes
   * - GDS cells, partition and top
     - 391 and 650, 0 missing
     - 389 and 644, 0 missing
   * - Merged Metal5 shapes on reserved tracks, partition and top
     - 0 of 6,530 and 0 of 37,812
     - 0 of 6,569 and 0 of 36,565
   * - Top's pSD and NWell past the outline (note)
     - 0.160 and 0.240 um
     - 0.070 and 0.240 um
   * - Supply pin shapes on TopMetal1 of the top, ``VDD`` and ``VSS``
     - 86 and 93
     - 84 and 89
   * - ``pix_clk`` clock tree paths in the slow Liberty, at an ideal edge
     - 2.29 and 1.73 ns
     - 2.43 and 1.89 ns
   * - ``fab_clk`` clock tree paths in the slow Liberty, at an ideal edge
     - 0.30 and 0.29 ns
     - 0.56 and 0.55 ns

Port timing
-----------

Every port of the top is timed once flat with both netlists and the corner's SPEF and once on the
top's Liberty view, and the worst setup and hold slack of each port must agree within 25 ps. It now
passes at every corner::

    port-timing slow: 1100 slacks of 551 ports compared, view minus flat mean -0.3 ps, worst -5.0 ps, 0 beyond 25 ps, 0 ports in one only: pass
    port-timing typical: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst -3.0 ps, 0 beyond 25 ps, 0 ports in one only: pass
    port-timing fast: 1100 slacks of 551 ports compared, view minus flat mean -0.1 ps, worst -2.6 ps, 0 beyond 25 ps, 0 ports in one only: pass

On handoff-4 the ``scan_in`` ports of the south partitions read up to 36.7 ps apart; the port
buffers that the ECO now gives inputs with far loads (run beatrice-close-1, cause in run handoff-5)
took the bare wire out of the ports' pin capacitance.

Not checked here: the views were read by the tools named in the integration notes only, and no chip
was built around them.
