Partition sign-off on the build of ad8e910
==========================================

A whole ``signoff run signoff/quadrant.toml --record`` on the partition built from commit ad8e910
(run levels-2) took 65 minutes. Every check that applies passed but record::

    PASS  drc          3 of 3 items passed, 3214 s
    PASS  lvs          11 of 11 items passed, 1248 s
    PASS  slack        42 of 42 items passed, 1572 s
    PASS  electrical   19 of 19 items passed, 1571 s
    PASS  mutants      2 of 2 items passed, 3880 s
    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row quadrant:record: remove the row
          note: 19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL quadrant (not signed off): 29 passed; failed: record; not applicable: frozen,
    rebuilt, levels, faults

The record check fails because the pending row that covered the missing figures had nothing left to
cover once the run wrote them. The row is gone, ``runs/signoff.csv`` holds the figures, and the run is
being made again without ``--record``, so that the top can take the partition's run as passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant-route-3
     - This run
   * - Setup slack, slow
     - +0.50 ns
     - +0.499 ns
   * - Hold slack, fast
     - +0.10 ns
     - +0.080 ns
   * - DRC
     - 160 NW.b1 markers
     - 0
   * - Mutants, all modules and control
     - 25 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - Cell area
     - 717,695 um2
     - 720,690 um2
   * - Power (workload)
     -
     - 35.8 mW

The mutants left are ``count_total[26]`` stuck at 0 (a saturation that the formats cannot reach),
``valid_w4``, ``w0_dwell_last`` and ``issued`` never reset, and ``'~map_write'`` stuck at 1 in the logic
of ``access_read_1``, each with its reason in run mutants-2. The memories are the kit's and were
checked as black boxes, and the DRC did not check density.
