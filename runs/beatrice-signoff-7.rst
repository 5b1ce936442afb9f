Top sign-off of release 1.0 with its open items listed
======================================================

The top's whole run of beatrice-signoff-6 was made again on the same build in the same clean checkout
of commit 1cea11f, with ``--record`` and the pending rows under the command's own keys
(``beatrice:goals:die_area_um2`` and ``beatrice:antenna:nets``, copied into the checkout from commit
6bc90e3; no other file differed). It took 26 minutes at ten threads and ended::

    OPEN  antenna      0 of 1 items passed, 92 s
    PASS  slack        45 of 45 items passed, 650 s
    PASS  lvs          11 of 11 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 1252 s
    PASS  mutants      2 of 2 items passed, 1525 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN beatrice (not signed off): 28 passed; open: antenna, goals

Every figure equals that of beatrice-signoff-6 (setup +0.421 ns, hold +0.097 ns, 384.2 mW, IR drop
0.130% and 0.132%), and ``runs/signoff.csv`` now holds both levels' figures of release 1.0: the
partition's from quadrant-signoff-4, compared again by run release-1, and the top's from this run.
The verdict is SIGNOFF OPEN, so the top is not signed off: the outline misses 7 mm2 after three
attempts (run outline-1), and one clock net breaks the antenna rule, which an ECO diode at
``clkbuf_leaf_4__01093_/A`` should mend.
