Partition sign-off of the compacted build fails DRC at a memory's pins
======================================================================

The partition of commit 55d58fe (compacted floorplan, fewer flops) was signed off in a clean clone
of that commit with its build copied in, at six threads beside other work. The run took 69 minutes
and passed every check but two::

    PASS  lvs          11 of 11 items passed, 1212 s
    PASS  slack        42 of 42 items passed, 3295 s
    PASS  mutants      2 of 2 items passed, 4086 s
    FAIL  drc          3 of 4 items passed, 4165 s
            fail rule/M2.b: 14 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (64.91, 446.24)
            in quadrant, (64.19, 446.24) in quadrant, (277.07, 446.24) in quadrant and 11 more
    FAIL  record       15 of 21 items passed, 0 s
    SIGNOFF FAIL quadrant (not signed off): 27 passed; failed: drc, record

The record check failed because ``runs/signoff.csv`` still held the figures of the layout before the
compaction (cell area 720,687 against 691,670 um2, power 35.8 against 88.5 mW, now taken over the
workload's steady frames), which a run with ``--record`` replaces.

All 14 markers sit at y = 446.13 um, the top edge of the upper dwell memory's pin row (445.87 to
446.13 um). The memory's tie nets join neighbouring pins (``A_BIST_BM[3]``, ``B_BIST_DIN[3]`` and
others on ``tie_lo_11_net``) by short Metal2 straps, which the router draws on a Metal3 track. The
nearest track, at 446.04 um, puts the strap's top edge at 446.14 um, 0.01 um past the pins, and with
the strap 0.02 um off the pin in x every such joint leaves a notch. On the earlier layout the pin row
stood 0.13 um above a track, so the straps lay inside the pins, and DRC passed.

Fix
---

``align_pin_row`` (``flow/common/procs.tcl``) moves a memory by at most half a track pitch so that a
Metal3 track runs through the middle of its pin row. Applied to all four memories, it changed the
placement so much that 15 cell pins lost access at detailed routing (DRT-0073), so the partition
moves only the upper dwell memory, by +0.04 um (commit c8c8e1e). On the top built from it, output
buffer macros 1 and 4 showed 17 such straps crossing a pin row edge, and they move by 0.16 um
(commit 083226b). Moving all six stopped the top's trunk stage with a clock buffer under a placement
blockage. A scan of each final DEF for Metal2 straps whose edge misses a memory's pin row edge by
less than 0.21 um found 10 in the failing partition and 19 in the top built with it, and none on the new ones.

The moved memory also moved the placement: on the new build the partition's trunk stage leaves 11
shapes (14.9 um on Metal3) below Metal4, which stand in ``signoff/pending``, and the top's ECO needed
the mending route of commit c4cb25b.

.. list-table::
   :header-rows: 1

   * - Figure
     - 55d58fe
     - 083226b
   * - Upper dwell memory's origin (um)
     - 445.87
     - 445.91
   * - Straps crossing a pin row edge, partition and top
     - 10 and 19
     - 0 and 0
   * - Partition route check: setup, hold slow, hold fast (ns)
     - +0.57, +0.28, +0.06
     - +0.57, +0.35, +0.11
   * - Partition trunk below Metal4 (shapes)
     - 0
     - 11
   * - Top route check: setup, hold slow, hold fast (ns)
     - +0.51, +0.30, +0.11
     - +0.41, +0.28, +0.09

The new layout's sign-off is run quadrant-signoff-4.
