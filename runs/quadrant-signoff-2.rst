Partition sign-off passes on the build of ad8e910
=================================================

The partition's whole run was made again on the same build as quadrant-signoff-1, with its stale
pending row removed and without ``--record``, so that the record check compares the figures with
``runs/signoff.csv``. It took 100 minutes beside the top's runs and ended::

    PASS  drc          3 of 3 items passed, 5029 s
    PASS  lvs          11 of 11 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed, 5972 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of quadrant-signoff-1: setup +0.499 ns at the slow corner, hold +0.080 ns at
the fast one, 720,687 um2 of cells, 35.8 mW on the workload, mutants 26 of 30 and 19 of 20. The
memories are the kit's and were checked as black boxes, and the DRC did not check density.
