Release bars on release 1.0, commit 4c6eac5
===========================================

After the whole ``make signoff`` with ``--record`` in the clean checkout of commit 4c6eac5 (runs
quadrant-signoff-5 and beatrice-signoff-8), the sign-off command ran at each level with the release
bars on the same build, each into a folder of its own and side by side with six threads each
(``signoff run signoff/quadrant.toml --release -j 6 --out build/signoff-quadrant-release`` and the same
for ``beatrice``), while ``make handoff check-handoff`` ran (run handoff-6).

Partition, 24 minutes::

    PASS  lvs          11 of 11 items passed, 331 s
    PASS  drc          3 of 3 items passed, 819 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      10 of 10 items passed, 1177 s
    PASS  mutants      2 of 2 items passed, 1413 s
    PASS  ir           2 of 2 items passed, 1435 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, 20 minutes::

    PASS  lvs          11 of 11 items passed, 648 s
    PASS  drc          3 of 3 items passed, 924 s
            note: black boxes, not checked inside: quadrant (passed in build/signoff/quadrant/report.json)
    PASS  ir           2 of 2 items passed, 999 s
    PASS  mutants      2 of 2 items passed, 1211 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 9.4954e+06 (at most 7e+06) [open: 9.50 mm2 (4011.36 x 2367.12 um, 1.69:1) ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL beatrice (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

So the partition passes the release bars, and its 21 recorded figures equal those that the run
before it wrote to ``runs/signoff.csv``. The top passes every release bar but the outline goal: a
release allows no open item, so the pending row does not hold there, and the verdict is SIGNOFF FAIL.
Its 22 recorded figures equal those of beatrice-signoff-8. Release 1.0 therefore stands as a release
of the partition's sign-off and of the top's routed layout with one target missed, not signed off.
The DRC of a release of this size leaves out the kit's extra rules at both levels.
