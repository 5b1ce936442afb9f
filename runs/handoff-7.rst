Hand-off of revision 1.1, commit a05ea22
========================================

``make handoff check-handoff THREADS=3`` ran in the clean checkout of commit a05ea22 after the top's
and the partition's sign-off of its ``make signoff`` (run eco-1.1-2), beside the revision's sign-off.
The top's views now come from the ECO's final database (``build/eco``), the partition's from its own
final stage as before. It wrote the 28 files of the manifest, 398,561,845 bytes in all, every one marked
as built at commit a05ea222dd62, and read them back.

Read-back
---------

Every item passed, as on release 1.0::

    pass  LEF beatrice: outline 4011.36 x 2367.12 um, DEF 4011.36 x 2367.12 um
    pass  LEF beatrice: 553 signal pins, DEF 553, 0 differ in direction, layer or shape
    pass  Liberty beatrice slow: 553 pins, 0 not in the LEF or of another direction, 0 LEF pins missing
    pass  GDS beatrice: 644 cells, 0 without a layout []
    pass  GDS beatrice: 555 LEF pins, 0 without a pin shape [], 0 without a label []
    pass  GDS beatrice: 0 of 36827 merged Metal5 shapes on 1409 reserved tracks of 0.21 um every 1.68 um
    port-timing slow: 1100 slacks of 551 ports compared, view minus flat mean -0.3 ps, worst -5.0 ps, 0 beyond 25 ps, 0 ports in one only: pass
    port-timing typical: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst -3.0 ps, 0 beyond 25 ps, 0 ports in one only: pass
    port-timing fast: 1100 slacks of 551 ports compared, view minus flat mean -0.1 ps, worst -3.6 ps, 0 beyond 25 ps, 0 ports in one only: pass

The abstract against release 1.0's
----------------------------------

``check-handoff`` now also writes the abstract of release 1.0's final database and holds 1.1's to it
(``flow/handoff/compare_lef.py``)::

    pass lef-outline: beatrice 4011.36 x 2367.12 um
    pass lef-pins: 555 pins with the same direction, use and shapes
    pass lef-Metal5: 1410 obstructions equal

The comparison was seen to fail on three altered copies of the abstract: one pin moved by 0.48
um (``FAIL lef-pins: 1 pins differ, first ahb_haddr[0]``), one Metal5 obstruction added
(``FAIL lef-Metal5: 1 obstructions more and 0 fewer``) and the width grown by two sites
(``FAIL lef-outline``), each with exit 1.

``make integration-pins`` on 1.1's views wrote a pin table equal to the committed one, so
``doc/integration_pins.rst`` stands. The layout pictures in ``doc/images`` are those of release 1.0.
The ECO's cells and wires would not show at their size.

Release 1.0's views
-------------------

In the same checkout, ``make handoff check-handoff HANDOFF_TOP=build/beatrice
HANDOFF_OUT=build/handoff-1.0 HANDOFF_CHECKS=build/handoff-1.0-checks`` wrote release 1.0's 28 files,
394,976,119 bytes, the size of run handoff-6, and every item of their read-back passed (22 passes, no
failure), with port timing within 5.0, 3.0 and 2.6 ps.
