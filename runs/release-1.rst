Release bars on release 1.0
===========================

After the partition's whole run with ``--record`` (run quadrant-signoff-4), the sign-off command ran
on the same build in the same clean checkout of commit 1cea11f with the release bars, into a folder
of its own (``signoff run signoff/quadrant.toml --release -j 5 --out build/signoff-quadrant-release``),
beside the top's runs. It took 53 minutes and ended::

    PASS  lvs          11 of 11 items passed, 1073 s
    PASS  slack        42 of 42 items passed, 1753 s
    PASS  coverage     4 of 4 items passed, 2486 s
    PASS  drc          3 of 3 items passed, 2635 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      10 of 10 items passed, 2758 s
    PASS  mutants      2 of 2 items passed, 3167 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults

So the partition passes the release bars, and its 21 recorded figures equal those that the run before
wrote to ``runs/signoff.csv``. The DRC of a release of this size leaves out the kit's extra rules.

The top's run with the release bars was started beside it and stopped unfinished after its first
checks, to give the machine to the top's second whole run (beatrice-signoff-7). The bars fail at the
top by rule while ``signoff/pending`` lists the outline (``beatrice:goals:die_area_um2``) and the
antenna miss (``beatrice:antenna:nets``), since a release allows no open item. Release 1.0 therefore
stands as a release of the partition's sign-off and the top's best routed layout, not signed off.
