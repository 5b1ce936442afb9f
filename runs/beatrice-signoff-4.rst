Top sign-off on the ECO's build with the partition signed off
==============================================================

A whole ``signoff run signoff/beatrice.toml`` on the top built with the ECO stage of commit b971c47,
started after the partition's run had passed (quadrant-signoff-2) and with the pending rows for drc,
lvs inside/quadrant and levels removed. It took 29 minutes, 4 of them in the DRC deck, which now keeps
each partition a black box, and ended::

    PASS  slack        45 of 45 items passed, 509 s
    PASS  power        4 of 4 items passed, 1222 s
          note: each quadrant counts with the 35.76 mW of its own run
    PASS  drc          3 of 3 items passed, 1366 s
          note: black boxes, not checked inside: quadrant (passed in build/signoff/quadrant/report.json)
    PASS  lvs          11 of 11 items passed, 1676 s
    PASS  mutants      2 of 2 items passed, 1748 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       21 of 22 items passed, 0 s
          fail power_mw: 163.53, recorded as 20.471 (within 0.409)
    SIGNOFF FAIL beatrice (not signed off): 30 passed; failed: record; not applicable: frozen,
    rebuilt, faults

Every design check passed: setup +0.423 ns at the slow corner, hold +0.094 ns at the fast one,
electrical and clocks after the ECO, DRC and LVS with the partitions as signed-off black boxes,
mutants 26 of 30 and 17 of 20. The one failure is the recorded power. In beatrice-signoff-2 the
partitions had no passing run, so the top counted only its own 20.5 mW; with the partition signed off,
each of the four copies adds its own 35.76 mW, and the top reads 163.5 mW. The figure moved for that
reason alone, so the next whole run records the figures again.

The bench's runs took 55 s together on the loaded machine, against the 40 s that sign-off asks for;
sign-off prints this as a note.
