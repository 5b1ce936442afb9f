Partition sign-off of release 1.0, commit 4c6eac5
=================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 4c6eac5 (build
folder empty at the start). It built the partition from the RTL with the trunk stage of run
quadrant-trunk-1 and signed it off; the sign-off run took 26 minutes::

    PASS  antenna      1 of 1 items passed, 298 s
    PASS  slack        42 of 42 items passed, 325 s
    PASS  lvs          11 of 11 items passed, 419 s
    PASS  grid         7 of 7 items passed, 522 s
    PASS  routing      6 of 6 items passed, 780 s
    PASS  coverage     4 of 4 items passed, 828 s
    PASS  gatesim      10 of 10 items passed, 1065 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  mutants      2 of 2 items passed, 1369 s
    PASS  power        3 of 3 items passed, 1512 s
    PASS  ir           2 of 2 items passed, 1566 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two earlier clean checkouts of this session, at commits e19fe99 and e6b8e90, built the same partition
(same synthesis, 29,691 instances) and their partition runs gave the same verdict and figures; their
top runs are described in runs beatrice-close-1 and beatrice-signoff-8.

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant-signoff-4 (1cea11f)
     - quadrant-signoff-5 (4c6eac5)
   * - Die (um2)
     - 1,739,095
     - 1,739,095
   * - Cell area (um2)
     - 693,808
     - 693,792 (make check-utilization)
   * - Wire length (um)
     -
     - 1,776,400
   * - Setup slack, slow corner (ns)
     - +0.547
     - +0.547
   * - Hold slack, fast corner (ns)
     - +0.062
     - +0.059
   * - Static IR drop, VDD and VSS
     - 0.164% and 0.165%
     - 0.166% and 0.164%
   * - Power on the workload, steady frames (mW)
     - 88.27
     - 88.29
   * - Coverage, lines and branches
     - 100% and 99.5%
     - 100% and 99.5%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The worst setup path runs inside lane 1, from ``tap_pixel[7]`` to ``q_x_high_w8[31]``; the worst hold
at the fast corner is ``in_data[18]`` to ``beat_data_q[18]`` (+0.059 ns), an input port captured
straight. The project's own checks in the same ``make signoff`` passed: rule report 0, 0 and 0
(trunk shapes below Metal4 on 281 trunk nets, shapes on 693 reserved tracks, cells within padding),
scan shift of both chains, final equivalence, and utilization 75.3% with padding. The memories are
the kit's and were checked as black boxes.

The run with ``--release`` on the same build is recorded in run release-2.
