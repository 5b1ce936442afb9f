CI rehearsal on the closure's layout
====================================

``.ci/run`` ran in a fresh clone of commit e6b8e90 with an empty ``HOME`` and no environment but
``PATH`` and ``PDK_ROOT``, with the build folder inside the clone and the default of four threads a
lane. The whole ``make signoff`` of the same commit in another clean checkout (eight threads, see run
beatrice-signoff-8) ran beside it for its whole time, so the machine was loaded with about 16 threads
on 15 cores. It ended::

    === check-eco-beatrice took 14 s
    === rule-report-test took 2 s
    === scan-shift-quadrant took 3 s
    === equiv-final-quadrant took 5 s
    === scan-shift-beatrice took 5 s
    === equiv-final-beatrice took 4 s
    SIGNOFF PARTIAL quadrant (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    SIGNOFF PARTIAL beatrice (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...
    === function-levels took 1181 s
    29 passed, 0 failed
    ci exit 0 after 1185 s

So CI takes 19.8 minutes on that load, against the requirements' about 30 minutes; the function lane
(sign-off's lock, design, bench, coverage and mutant checks at both levels) sets the time, and the
build lane with both levels through the ECO gate finished before it. The partial verdicts are those
of the checks that CI runs; the whole checks run in ``make signoff``.

The commits after e6b8e90 up to release 1.0 (4c6eac5) change the pending list, one comment in the
top's floorplan script and documents, so CI was not run again on them.

Second rehearsal
----------------

``.ci/run`` then ran the same way in a fresh clone of commit f8d8130 (release 1.0 with its run
records and documents), on a machine with nothing else running::

    === function-levels took 1109 s
    29 passed, 0 failed
    ci exit 0 after 1113 s

That is 18.6 minutes.
