Top sign-off on the ECO's build (stopped)
=========================================

A whole run of the top on the build with the ECO stage of commit b971c47 began at the same time as
the partition's repeated run. It was stopped after 40 minutes, once the partition's run had passed,
because the DRC deck had only just begun and, with no passing partition run there when the top's run
started, it read the partitions flat again, as in beatrice-signoff-2 (95 minutes of DRC there). Every
check that finished passed but lvs, whose one open item was the partition's missing sign-off::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed, 435 s
    PASS  clocks       16 of 16 items passed, 1134 s
    PASS  power        4 of 4 items passed, 1107 s
    PASS  gatesim      10 of 10 items passed
    OPEN  lvs          11 of 12 items passed, 1917 s
          error inside/quadrant: nothing shows that this macro is clean

In all 25 checks passed: lock, design, size, structure, grid, placement, equiv, electrical, parasitics,
slack, corners, crossings, antenna, bench, coverage, rtl, power, exceptions, clocks, constrained, sdc,
macros, routing, ir and gatesim. Not finished: drc, mutants, levels, goals and record.

With the partition signed off (run quadrant-signoff-2), the top's deck keeps each partition a black
box: the checked GDS fell from 141 MB to 98 MB, and its Activ polygons from 1,348,147 to 111,759.

Once the partition had passed, ``--only drc,lvs,levels`` on the same build, with the pending rows of
beatrice-signoff-2 still in place, found all three clean::

    FAIL  lvs          11 of 12 items passed, 1200 s
          fail pending/inside/quadrant: nothing fails under the pending row beatrice:lvs:inside/quadrant
          note: black boxes, not checked inside: quadrant (passed in build/signoff/quadrant/report.json)
    FAIL  drc          3 of 4 items passed, 1205 s
          fail pending/*: nothing fails under the pending row beatrice:drc: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row beatrice:levels: remove the row

Each failure is a pending row that no longer covers anything, so the rows were removed before the
next whole run. The DRC deck took about 7 minutes with the partitions as black boxes.
