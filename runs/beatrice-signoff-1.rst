Top sign-off on the build of levels-1 (stopped)
===============================================

A whole ``signoff run`` of the top started on the build of run levels-1 (the scripts of commit
6e879f1, the partition with its memory pairs two grid steps apart). It was stopped after 26 minutes,
while the DRC deck was still running, so that the fresh-clone CI run beside it had the machine's
cores. Every check that finished passed::

    PASS  structure    7 of 7 items passed, 77 s
            note: unread inputs that are listed: 1
    PASS  placement    3 of 3 items passed, 380 s
    PASS  crossings    9 of 9 items passed, 404 s
    PASS  grid         7 of 7 items passed, 873 s
    PASS  equiv        6 of 6 items passed, 892 s
    PASS  routing      6 of 6 items passed, 1190 s
    PASS  antenna      1 of 1 items passed, 1232 s
    PASS  parasitics   3 of 3 items passed, 1503 s
    PASS  electrical   19 of 19 items passed, 1503 s
    PASS  slack        45 of 45 items passed, 1504 s
            note: timed by the project's Liberty views as given, not flat: quadrant
    PASS  corners      12 of 12 items passed, 1504 s
    PASS  bench        9 of 9 items passed, 1531 s
    PASS  coverage     4 of 4 items passed, 1543 s
    PASS  macros       11 of 11 items passed, 1572 s

with lock, design and size as well. The worst slacks in its timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - func
     - +0.502
     - +0.296
     - +0.054
   * - shift
     - +0.602
     - +0.296
     - +0.054

The structure check now passes with ``ahb_htrans[0]`` listed as an unread input. Not finished, so
not judged on this build: drc, lvs, rtl, gatesim, mutants, power, ir, clocks, sdc, constrained,
exceptions, levels, goals and record. Note that the top's slack is taken on the partition's views;
the flat view of the same build misses the shift-mode reset recovery by 0.22 ns (run levels-1).
