CI rehearsals of revision 1.1
=============================

CI now also builds revision 1.1: the patched copy's unit testbenches, the ECO on the top's routed
database, its route gate and final equivalence, and sign-off's lock, design, bench and coverage
checks on the patched copy. Each rehearsal ran ``.ci/run`` in a fresh clone with an empty ``HOME``,
the build folder inside the clone and the default of four threads a lane.

First rehearsal, commit db4bb2b
-------------------------------

The revision's bench and coverage stood at the end of the mutant lane. ``make signoff`` of the same
commit in a clean checkout (eight threads, run eco-1.1-2) ran beside it for its whole time. The
environment held ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``. It ended::

    === equiv-eco took 5 s
    ...
    === function-levels took 1122 s
    === function-eco took 909 s
    34 passed, 0 failed

That is 34.0 minutes, over the requirements' about 30. The build lane, with both levels of release
1.0 through the ECO gate and then the revision's ECO, its route gate (setup +0.25 ns, hold +0.34 and
+0.13 ns, no router violation) and its equivalence, ended after about 11 minutes, while the mutant lane
ran for 34. Sign-off's bench check took 908 s of the revision's 909 on that load. The ECO in this clone, with four threads, wrote the same final
DEF as the build with eight (md5 ``a074eaad65306f5d610b88c65fac999e``) and the same list of frozen
exceptions as the committed one, and release 1.0's final DEF again came out as the release's.

So the revision's bench and coverage moved to the end of the build lane (commit 476513f).

Second rehearsal, commit 476513f
--------------------------------

With the revision's bench and coverage at the end of the build lane, and with ``make signoff`` of the
clean checkout still running beside it (the top's and the revision's sign-off), the environment holding
only ``PATH`` and ``PDK_ROOT``::

    === equiv-eco took 5 s
    === function-eco took 900 s
    === function-levels took 1041 s
    34 passed, 0 failed

That is 22.4 minutes on a loaded machine, under the requirements' about 30. The build lane now sets
the time, about 5 minutes after the mutant lane. Neither rehearsal ran on an idle machine.
