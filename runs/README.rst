Runs
====

Each run that decided something has its own record beside this table. ``signoff.csv`` holds the main
figures of the last whole sign-off run of each level, written by the sign-off command's ``--record``
option and read back by its record check. Slack is in ns at the slow
corner, and area is the standard-cell area of one copy of the level in um2, with scan flops and
padding counted where the stage has no layout yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `synth-1 <synth-1.rst>`_
     - ``quadrant``
     - synthesis
     - +0.10 (estimate)
     - 0 (estimate)
     -
     -
     -
     - 724,211
   * - `synth-1 <synth-1.rst>`_
     - ``beatrice``
     - synthesis
     - +0.06 (estimate)
     - 0 (estimate)
     -
     -
     -
     - 543,161
   * - `synth-2 <synth-2.rst>`_
     - ``quadrant``
     - synthesis, fewer flops
     - +0.08 (estimate)
     - 0 (estimate)
     -
     -
     -
     - 706,353
   * - `synth-2 <synth-2.rst>`_
     - ``beatrice``
     - synthesis, fewer flops
     - +0.01 (estimate)
     - 0 (estimate)
     -
     -
     -
     - 445,406
   * - `quadrant-pdn-1 <quadrant-pdn-1.rst>`_
     - ``quadrant``
     - power grid
     -
     -
     -
     -
     -
     -
   * - `quadrant-place-1 <quadrant-place-1.rst>`_
     - ``quadrant``
     - global placement, stopped at 107% of the rows
     -
     -
     -
     -
     -
     - 717,016
   * - `quadrant-place-2 <quadrant-place-2.rst>`_
     - ``quadrant``, 1639.68 um wide
     - placement and global route
     - +0.35
     - 0
     - -0.69 (ideal clocks)
     - 4,728
     -
     - 673,963
   * - `beatrice-pdn-1 <beatrice-pdn-1.rst>`_
     - ``beatrice``, study outline
     - power grid
     -
     -
     -
     -
     -
     -
   * - `beatrice-place-1 <beatrice-place-1.rst>`_
     - ``beatrice``, study outline
     - placement and global route
     - -4.43
     - -99.0
     - -0.66 (ideal clocks)
     - 198,636
     -
     - 562,181
   * - `xcheck-1 <xcheck-1.rst>`_
     - ``beatrice``
     - RTL, four-state control outputs after reset
     -
     -
     -
     -
     -
     -
   * - `quadrant-place-3 <quadrant-place-3.rst>`_
     - ``quadrant``, 1493.76 x 1206.24 um
     - placement and global route
     - +0.35
     - 0
     - -0.67 (ideal clocks)
     - 195
     -
     - 680,179
   * - `beatrice-place-2 <beatrice-place-2.rst>`_
     - ``beatrice``, 3870.48 to 4049.28 x 2451.12 um
     - placement and global route
     - -0.62
     - -1.7
     - -0.64 (ideal clocks)
     - 17,636
     -
     - 565,942
   * - `beatrice-place-3 <beatrice-place-3.rst>`_
     - ``beatrice``, 4049.28 x 2451.12 um
     - placement and global route
     - +0.25
     - 0
     - -0.66 (ideal clocks)
     - 21,066
     -
     - 547,403
   * - `check-floorplan-1 <check-floorplan-1.rst>`_
     - both
     - placement, floorplan check
     -
     -
     -
     -
     -
     -
   * - `mutants-1 <mutants-1.rst>`_
     - both
     - RTL, mutant checks
     -
     -
     -
     -
     -
     -
   * - `quadrant-route-1 <quadrant-route-1.rst>`_
     - ``quadrant``, 1493.76 x 1206.24 um
     - clock tree and detailed routing
     - +0.43
     - 0
     - +0.20, +0.014 at fast
     - 419
     - 52
     - 707,689
   * - `quadrant-route-2 <quadrant-route-2.rst>`_
     - ``quadrant``
     - detailed route
     - +0.49
     - 0
     - +0.17
     -
     - 0
     - 705,461
   * - `beatrice-place-4 <beatrice-place-4.rst>`_
     - ``beatrice``
     - placement and global route
     - +0.35
     - 0
     -
     - 20,731
     -
     - 547,187
   * - `rule-report-1 <rule-report-1.rst>`_
     - both
     - rule report on the routed partition and the placed top
     -
     -
     -
     -
     -
     -
   * - `flat-timing-1 <flat-timing-1.rst>`_
     - both, flat
     - routed partition with the placed top (estimates)
     - -0.27 (estimate)
     -
     - -0.68 (ideal clocks)
     -
     -
     -
   * - `scan-shift-1 <scan-shift-1.rst>`_
     - both
     - final netlist, scan shift and equivalence with the RTL
     -
     -
     -
     -
     -
     -
   * - `quadrant-route-3 <quadrant-route-3.rst>`_
     - ``quadrant``
     - clock trunk on Metal4 and Metal5, detailed route, final views
     - +0.45
     - 0
     - +0.28, +0.11 at fast
     - 794
     - 0
     - 717,695
   * - `beatrice-route-1 <beatrice-route-1.rst>`_
     - ``beatrice``
     - clock tree, detailed route and GDS
     - +0.40
     - 0
     - +0.15, +0.03 at fast
     - 977
     - 0
     - 544,667
   * - `coverage-1 <coverage-1.rst>`_
     - both
     - RTL, coverage and mutant checks
     -
     -
     -
     -
     -
     -
   * - `abstract-strips-1 <abstract-strips-1.rst>`_
     - ``beatrice``
     - global route, trial abstract
     -
     -
     -
     - 11,033
     -
     -
   * - `levels-1 <levels-1.rst>`_
     - both, commit 6e879f1
     - detailed route of both levels, own checks
     - +0.19 partition, +0.53 top, +0.34 flat
     - 0
     - +0.08 at fast
     - 940
     - 0
     -
   * - `beatrice-signoff-1 <beatrice-signoff-1.rst>`_
     - ``beatrice``, commit 6e879f1
     - sign-off, stopped during DRC
     - +0.50
     - 0
     - +0.05 at fast
     -
     -
     -
   * - `mutants-2 <mutants-2.rst>`_
     - both
     - RTL, test-mode reset phase in the bench
     -
     -
     -
     -
     -
     -
   * - `mutants-3 <mutants-3.rst>`_
     - both
     - RTL, survivors answered, sparse maps (bench 32.9 s)
     -
     -
     -
     -
     -
     -
   * - `review-tests-1 <review-tests-1.rst>`_
     - ``beatrice``
     - RTL, tests of the third review (bench 33.6 s)
     -
     -
     -
     -
     -
     -
   * - `reset-tree-1 <reset-tree-1.rst>`_
     - both
     - reset trees, detailed route
     - +0.41 partition, +0.53 top, +0.161 flat
     - 0
     - +0.11 at fast
     - 996
     - 0
     -
   * - `trunk-steps-1 <trunk-steps-1.rst>`_
     - both
     - trunk stage with pin clearance, detailed route
     - +0.41 partition, +0.49 top
     - 0
     - +0.04 at fast
     - 516
     - 0
     -
   * - `abstract-strips-2 <abstract-strips-2.rst>`_
     - ``beatrice``
     - strip abstract, detailed route
     - +0.40
     - 0
     - +0.05 at fast
     - 1,008
     - 0
     -
   * - `scan-chains-1 <scan-chains-1.rst>`_
     - ``beatrice``
     - chains by sector and tour, detailed route
     - +0.46
     - 0
     - +0.01 at fast
     - 1,010
     - 0
     -
   * - `levels-2 <levels-2.rst>`_
     - both, commit ad8e910
     - detailed route of both levels, own checks
     - +0.47 partition, +0.43 top, +0.429 flat
     - 0
     - +0.045 flat at fast
     - 917
     - 0
     -
   * - `eco-1 <eco-1.rst>`_
     - ``beatrice``, build of ad8e910
     - ECO on the routed database, partial sign-off
     - +0.42
     - 0
     - +0.09 at fast
     -
     - 0
     -
   * - `quadrant-signoff-1 <quadrant-signoff-1.rst>`_
     - ``quadrant``, build of ad8e910
     - whole sign-off, 29 checks pass, record failed
     - +0.499
     - 0
     - +0.080 at fast
     -
     - 0
     - 720,687
   * - `beatrice-signoff-2 <beatrice-signoff-2.rst>`_
     - ``beatrice``, build of ad8e910
     - whole sign-off, 25 checks pass
     - +0.423
     - 0
     - +0.098 at fast
     -
     - open
     - 590,112
   * - `quadrant-signoff-2 <quadrant-signoff-2.rst>`_
     - ``quadrant``, build of ad8e910
     - whole sign-off, SIGNOFF PASS
     - +0.499
     - 0
     - +0.080 at fast
     -
     - 0
     - 720,687
   * - `quadrant-signoff-3 <quadrant-signoff-3.rst>`_
     - ``quadrant``, build of 55d58fe
     - whole sign-off, SIGNOFF FAIL (drc: 14 M2.b notches; record)
     - +0.57 (route check)
     - 0
     - +0.06 at fast (route check)
     - 3
     - 14
     - 691,670
   * - `quadrant-signoff-4 <quadrant-signoff-4.rst>`_
     - ``quadrant``, clean checkout of 1cea11f
     - whole sign-off, SIGNOFF PASS
     - +0.547
     - 0
     - +0.062 at fast
     - 2
     - 0
     - 693,808
   * - `quadrant-trunk-1 <quadrant-trunk-1.rst>`_
     - ``quadrant``, trunk stage on the release build's clock tree
     - abstract
     - +0.58
     - 0
     - +0.12 at fast
     - 3
     - 0
     - 693,792
   * - `beatrice-signoff-6 <beatrice-signoff-6.rst>`_
     - ``beatrice``, clean checkout of 1cea11f
     - whole sign-off, SIGNOFF FAIL (goals: outline; antenna: one clock net)
     - +0.421
     - 0
     - +0.097 at fast
     - 2
     - 0
     - 490,846
   * - `release-1 <release-1.rst>`_
     - ``quadrant``, clean checkout of 1cea11f
     - sign-off with the release bars, SIGNOFF PASS
     - +0.547
     - 0
     - +0.062 at fast
     - 2
     - 0
     - 693,808
   * - `beatrice-signoff-7 <beatrice-signoff-7.rst>`_
     - ``beatrice``, clean checkout of 1cea11f
     - whole sign-off, SIGNOFF OPEN (goals: outline; antenna: one clock net)
     - +0.421
     - 0
     - +0.097 at fast
     - 2
     - 0
     - 490,846
   * - `beatrice-signoff-3 <beatrice-signoff-3.rst>`_
     - ``beatrice``, build of b971c47
     - whole sign-off, stopped; drc, lvs and levels alone
     - +0.423
     - 0
     - +0.094 at fast
     -
     - 0
     -
   * - `beatrice-signoff-4 <beatrice-signoff-4.rst>`_
     - ``beatrice``, build of b971c47
     - whole sign-off, 30 checks pass, record failed
     - +0.423
     - 0
     - +0.094 at fast
     -
     - 0
     - 590,260
   * - `beatrice-signoff-5 <beatrice-signoff-5.rst>`_
     - ``beatrice``, build of b971c47
     - whole sign-off, SIGNOFF PASS
     - +0.423
     - 0
     - +0.094 at fast
     -
     - 0
     - 590,260
   * - `beatrice-compact-1 <beatrice-compact-1.rst>`_
     - ``beatrice``, 4049.28 x 2451.12 um, macros beside the band
     - final database, with the clock-tree repair kept from removing buffers
     - +0.61
     - 0
     - +0.07 at fast
     - 292 (4,849 without that change)
     - 0
     - 587,637
   * - `beatrice-compact-1 <beatrice-compact-1.rst>`_
     - ``beatrice``, 4049.28 x 2410.80 um, on the compacted partition's views
     - final database, with the same repair change
     - +0.42
     - 0
     - +0.05 at fast
     - 4 (852 without that change)
     - 0
     - 588,432
   * - `eco-2 <eco-2.rst>`_
     - ``beatrice``, build of ad8e910
     - ECO with the changed trunk nets routed alone, own checks
     - +0.43
     - 0
     - +0.08 at fast
     -
     - 0
     -
   * - `tie-cells-1 <tie-cells-1.rst>`_
     - both, scripts of 563abf3
     - tie cells by cluster; partition routed, top stopped at global route
     - +0.35 placed, +0.51 partition routed
     - 0
     - +0.07 at fast, partition
     - 610 and 572 placed, 4,532 top route
     - 0, partition
     - 678,450 and 534,363
   * - `handoff-1 <handoff-1.rst>`_
     - both, build of ad8e910 and b971c47
     - hand-off views and their read-back
     -
     -
     -
     -
     -
     -
   * - `handoff-2 <handoff-2.rst>`_
     - both, build of ad8e910 and b971c47
     - partition views at each corner's RC, read-back
     -
     -
     -
     -
     -
     -
   * - `quadrant-compact-1 <quadrant-compact-1.rst>`_
     - ``quadrant``, 1493.76 x 1186.08 um
     - outline from the cell area, detailed route, views and own checks
     - +0.382 (sign-off)
     - 0
     - +0.073 at fast (sign-off)
     - 15
     - 0
     - 710,214
   * - `quadrant-compact-2 <quadrant-compact-2.rst>`_
     - ``quadrant``, 1493.76 x 1164.24 um
     - trunk stage mended, smaller channels, detailed route, views and own checks
     - +0.38
     - 0
     - +0.09 at fast
     - 13 placed, 20 route
     - 0
     - 693,319
   * - `quadrant-compact-3 <quadrant-compact-3.rst>`_
     - ``quadrant``, 1493.76 x 1164.24 um, inner-edge pins spread
     - corridor density, one more clock buffer at the dwell capture flops, views and own checks
     - +0.57
     - 0
     - +0.06 at fast
     - 0 placed, 2 route
     - 0
     - 691,673
   * - `beatrice-compact-2 <beatrice-compact-2.rst>`_
     - ``beatrice``, 4011.36 x 2367.12 um, on the compacted partition's views
     - final database, ECO shorts on the clock trunk
     - +0.46
     - 0
     - +0.10 at fast
     - 1
     - 16 after ECO
     - 481,730
   * - `beatrice-compact-3 <beatrice-compact-3.rst>`_
     - ``beatrice``, routing stage of the build of 5b0bcf2 up to the incremental global route
     - global route after the repairs, cause found, not fixed
     - +0.41
     - 0
     - +0.15 at fast
     - 0 and 199
     -
     -
   * - `outline-1 <outline-1.rst>`_
     - both, 4011.36 x 2367.12 um (9.495 mm2), build of 55d58fe
     - three attempts at the 7 mm2 outline, detailed route at both levels
     - +0.57 partition, +0.51 top
     - 0
     - +0.06 and +0.11 at fast
     - 3 and 1
     - 0
     - 691,673 and 482,857
   * - `handoff-3 <handoff-3.rst>`_
     - both, commit 48073eb, 4011.36 x 2367.12 um
     - hand-off views and their read-back, port timing fails on ``scan_in[7:4]``
     -
     -
     -
     -
     -
     -
   * - `handoff-4 <handoff-4.rst>`_
     - both, commit 083226b, 4011.36 x 2367.12 um
     - hand-off views and their read-back, port timing fails on ``scan_in[7:4]``
     -
     -
     -
     -
     -
     -
   * - `handoff-5 <handoff-5.rst>`_
     - ``beatrice``, routed top of 083226b with two trial ECOs
     - port timing of the scan inputs, cause in the layout, change proposed, check passes on both trials
     - +0.41 (trial ECO)
     - 0
     - +0.09 at fast (trial ECO)
     -
     - 0 after the trial ECO
     -
   * - `beatrice-close-1 <beatrice-close-1.rst>`_
     - ``beatrice``, build of e6b8e90
     - final, with the hand-off views and their checks
     - +0.48 (ECO)
     - 0
     - +0.13 at fast (ECO)
     - 0
     - 0
     - 481,812
   * - `quadrant-signoff-5 <quadrant-signoff-5.rst>`_
     - ``quadrant``, clean checkout of 4c6eac5
     - whole sign-off, SIGNOFF PASS
     - +0.547
     - 0
     - +0.059 at fast
     - 3
     - 0
     - 693,792
   * - `beatrice-signoff-8 <beatrice-signoff-8.rst>`_
     - ``beatrice``, clean checkout of 4c6eac5
     - whole sign-off, SIGNOFF OPEN (goals: outline)
     - +0.475
     - 0
     - +0.131 at fast
     - 0
     - 0
     - 481,801
   * - `handoff-6 <handoff-6.rst>`_
     - both, clean checkout of 4c6eac5
     - hand-off views and their read-back, all pass, port timing within 5.0 ps
     -
     -
     -
     -
     -
     -
   * - `ci-rehearsal-1 <ci-rehearsal-1.rst>`_
     - both, fresh clones of e6b8e90 and f8d8130
     - CI, 29 passed, 0 failed, 19.8 minutes on a loaded machine and 18.6 on an idle one
     -
     -
     -
     -
     -
     -
   * - `release-2 <release-2.rst>`_
     - both, clean checkout of 4c6eac5
     - sign-off with the release bars: ``quadrant`` SIGNOFF PASS (30), ``beatrice`` SIGNOFF FAIL on the outline alone (30 pass)
     - +0.547 and +0.475
     - 0
     - +0.059 and +0.131 at fast
     -
     - 0
     -
   * - `eco-1.1-1 <eco-1.1-1.rst>`_
     - ``beatrice`` revision 1.1, ECO on the build of e9931a2 to db4bb2b
     - ECO routed, 280 cells added, 72 removed, 0 moved; equivalent to the patched RTL
     - +0.25 (ECO's report)
     - 0
     - +0.34 and +0.13 at fast
     - 0
     - 0
     -
   * - `ci-rehearsal-2 <ci-rehearsal-2.rst>`_
     - both and revision 1.1, fresh clones of db4bb2b and 476513f
     - CI, 34 passed, 0 failed, 34.0 and then 22.4 minutes on a loaded machine
     -
     -
     -
     -
     -
     -
   * - `eco-1.1-2 <eco-1.1-2.rst>`_
     - both and revision 1.1, clean checkout of a05ea22
     - whole sign-off: ``quadrant`` SIGNOFF PASS (29), ``beatrice`` SIGNOFF OPEN (29, goals: outline), ``beatrice_eco`` SIGNOFF OPEN (32, goals: outline); own checks 22 of 22
     - +0.547, +0.475 and +0.072
     - 0
     - +0.059, +0.131 and +0.131 at fast
     -
     - 0
     - 693,792, 481,801 and 483,679
   * - `handoff-7 <handoff-7.rst>`_
     - both and revision 1.1, clean checkout of a05ea22
     - hand-off views of 1.1 and their read-back, all pass, port timing within 5.0 ps, LEF equal to 1.0's in outline, pins and Metal5
     -
     -
     -
     -
     -
     -
   * - `release-3 <release-3.rst>`_
     - ``beatrice`` revision 1.1, clean checkout of a05ea22
     - sign-off with the release bars: SIGNOFF FAIL on the outline alone (33 pass)
     - +0.072
     - 0
     - +0.131 at fast
     -
     - 0
     -
   * - `sp-floorplan-1 <sp-floorplan-1.rst>`_
     - ``quadrant_sp``, revision 2.0, seven floorplans
     - detailed routing (P5 to P7)
     - +0.53 (P7, route stage)
     - 0
     - +0.09 at fast
     - 7 tracks
     - 0
     - 720,135
   * - `sp-floorplan-1 <sp-floorplan-1.rst>`_
     - ``beatrice_sp``, revision 2.0, eight floorplans
     - detailed routing (T3, T4, T7, T8)
     - +0.79 (T8, route stage)
     - 0
     - +0.11 at fast
     - 409 tracks
     - 0
     - 630,822
   * - `sp-signoff-1 <sp-signoff-1.rst>`_
     - ``quadrant_sp``, build of this session
     - sign-off: every check but record passes
     - +0.482
     - 0
     - +0.049 at fast
     - 7 tracks
     - 0
     - 720,135
   * - `sp-signoff-1 <sp-signoff-1.rst>`_
     - ``beatrice_sp``, build of this session, layout and timing checks only
     - sign-off, partial
     - +0.569
     - 0
     - +0.087 at fast
     - 409 tracks
     - 0
     - 630,822
   * - `ci-rehearsal-3 <ci-rehearsal-3.rst>`_
     - CI of commit 782a9e2 with revision 2.0's lane, on a loaded machine
     - 60 passed, 0 failed in 35.8 minutes
     -
     -
     -
     -
     -
     -
   * - `sp-2.0-1 <sp-2.0-1.rst>`_
     - ``quadrant_sp``, clean checkouts of 782a9e2
     - sign-off: SIGNOFF PASS (29)
     - +0.482
     - 0
     - +0.049 at fast
     - 7 tracks
     - 0
     - 720,135
   * - `sp-2.0-1 <sp-2.0-1.rst>`_
     - ``beatrice_sp``, clean checkout of 782a9e2
     - sign-off: SIGNOFF OPEN on the 7 mm2 goal alone (29 pass)
     - +0.569
     - 0
     - +0.087 at fast
     - 409 tracks
     - 0
     - 630,822
   * - `release-4 <release-4.rst>`_
     - ``quadrant_sp`` and ``beatrice_sp``, clean checkout of 782a9e2
     - sign-off with the release bars: PASS (30), and FAIL on the 7 mm2 goal alone (30 pass)
     - +0.482, +0.569
     - 0
     - +0.049, +0.087 at fast
     -
     - 0
     -
   * - `top-faults-1 <top-faults-1.rst>`_
     - ``beatrice``, mended RTL, build of 7be165c
     - sign-off: SIGNOFF OPEN on the outline alone (29 pass)
     - +0.448
     - 0
     - +0.119 at fast
     - 0
     - 0
     - 483,449
   * - `top-faults-1 <top-faults-1.rst>`_
     - ``beatrice_eco``, ECO on the mended 1.0 top, build of 48a9f53
     - sign-off: SIGNOFF OPEN on the outline alone (32 pass)
     - +0.232
     - 0
     - +0.125 at fast
     -
     - 0
     - 485,610
   * - `top-faults-1 <top-faults-1.rst>`_
     - ``beatrice_sp``, every band row, build of 48a9f53
     - sign-off: SIGNOFF OPEN on the 7 mm2 goal alone (29 pass); utilization 61.8% open
     - +0.745
     - 0
     - +0.083 at fast
     - 30 tracks
     - 0
     - 635,788
