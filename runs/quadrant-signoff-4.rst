Partition sign-off of release 1.0
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit c8c8e1e, brought
forward to commit 1cea11f before the top's stages began (the commits between change only the top's
scripts, the pending list and documents; the partition's DEF built in the checkout is byte for byte
the one of the work tree). It built the partition from the RTL and signed it off in 49 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    2 of 2 items passed, 469 s
    PASS  lvs          11 of 11 items passed, 1213 s
    PASS  coverage     4 of 4 items passed, 1213 s
    PASS  bench        8 of 8 items passed, 1234 s
    PASS  slack        42 of 42 items passed, 1322 s
    PASS  gatesim      10 of 10 items passed, 2436 s
    PASS  drc          3 of 3 items passed, 2450 s
    PASS  mutants      2 of 2 items passed, 2672 s
    PASS  power        3 of 3 items passed, 2824 s
    PASS  ir           2 of 2 items passed, 2924 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The Metal2 notches of quadrant-signoff-3 are gone with the upper dwell memory's pin row on a track.

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant-signoff-2 (ad8e910)
     - quadrant-signoff-4 (1cea11f)
   * - Die (um2)
     - 1,801,833
     - 1,739,095
   * - Cell area (um2)
     - 720,687
     - 693,808
   * - Setup slack, slow corner (ns)
     - +0.499
     - +0.547
   * - Hold slack, fast corner (ns)
     - +0.080
     - +0.062
   * - Clock latency and skew (ns)
     -
     - 1.415 and 0.336
   * - Static IR drop, VDD and VSS
     - 0.140% (worst rail)
     - 0.164% and 0.165%
   * - Power on the workload (mW)
     - 35.76 (whole run)
     - 88.27 (steady frames)
   * - Coverage, lines and branches
     - 100% and 99.5%
     - 100% and 99.5%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Power is now taken over the workload's steady frames (``[power]`` in ``signoff/quadrant.toml``),
where the pixel datapath runs at its full rate; the whole run before was 94% map load. The memories
are the kit's and were checked as black boxes, and the DRC did not check density. The project's own
checks on the same layout are in the release notes: the rule report finds 11 trunk shapes (14.9 um)
on Metal3, listed in ``signoff/pending``.

A run with ``--release`` on the same build is recorded in run release-1.
