Release bars on revision 1.1, commit a05ea22
============================================

After the whole ``make signoff`` with ``--record`` in the clean checkout of commit a05ea22 (run
eco-1.1-2), the sign-off command ran on revision 1.1's configuration with the release bars, on the
same build and into a folder of its own: ``signoff run signoff/beatrice_eco.toml -j 12 --release
--out build/signoff-eco-release``. It took 31 minutes and ended::

    PASS  lvs          11 of 11 items passed, 543 s
    PASS  drc          3 of 3 items passed, 647 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1176 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 9.4954e+06 (at most 7e+06) [open: revision 1.1 keeps release 1.0's outline, ...]
    PASS  faults       3 of 3 items passed, 444 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL beatrice_eco (not signed off): 33 passed; failed: goals

Every check but the goals passes, frozen and rebuilt among them, and the record compares the run's
22 main figures with the ones that eco-1.1-2 wrote into ``runs/signoff.csv`` and finds them within
2%. The goals on the frozen figures pass (``cells_moved`` 0, ``cells_added`` 280 of at most 300). The
outline goal fails as in the runs before, and a release allows no open item, so revision 1.1 is not
signed off. The partition's release run of 1.0 (run release-2) stands for the unchanged partition,
and release 1.0's top was not run with the release bars again.
