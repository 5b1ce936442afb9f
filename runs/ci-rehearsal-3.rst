CI rehearsal of revision 2.0
============================

CI now also runs revision 2.0 in a third lane: the wrappers' unit testbenches and their eight planted
faults, revision 1.1's unit testbenches on the derivative's sources, the four-state check, synthesis
and equivalence of both levels, both levels through detailed routing with the floorplan, early
constraint, route and ECO gates, scan shift and final equivalence at both levels, and sign-off's lock,
design, bench and coverage checks on the derivative's sources (``make function-sp``). ``.ci/run`` ran
in a fresh clone of commit 782a9e2 with an empty ``HOME``, the build folder inside the clone, the
environment holding only ``PATH`` and ``PDK_ROOT``, and the default of four threads a lane. ``make
signoff`` of the same commit in a clean checkout (eight threads) and the first sign-off of revision
2.0 on the session's build (five and six threads) ran beside it for its whole time. It ended::

    === function-sp took 1139 s
    60 passed, 0 failed

That is 35.8 minutes on a loaded machine, over the requirements' about 30. The lanes took 29.6
minutes (build), 22.9 minutes (mutants) and 35.7 minutes (revision 2.0), so the new lane sets the
time. Its bench and coverage took 19.0 minutes and the planted faults 8.1 minutes, each fault
building its testbench afresh. Moving the faults to the mutant lane would leave each lane near 31
minutes by these figures; that was not run, and CI stays as it is at commit 782a9e2.

Revision 2.0's lane ran its floorplans and routes as the session's build did: the partition's route
gate passed with setup +0.53 ns, the top's with +0.79 ns, and both final netlists are equivalent to
the derivative's RTL.
