Revision 2.0: first sign-off, and where the flow's timing differs from sign-off's
================================================================================

This is the first sign-off of revision 2.0 on the build of this session (the floorplans of run
sp-floorplan-1, P7 and T8), before the clean checkout's run. The partition's whole run used 6 threads.
The top ran every layout and timing check, but drc, lvs, power and ir stopped, because they read the
partition's verdict, which was not yet written (``macro.report: there is no file``), and its bench,
coverage, mutants and gate simulation were left out. Revision 2.0's bench and coverage ran on their own
earlier (``make function-sp``).

Partition
---------

Every check passes but ``record``, which has no row of ``quadrant_sp`` in ``runs/signoff.csv`` before
a run with ``--record`` (SIGNOFF FAIL, 29 passed). Beside revision 1.1's partition (clean checkout of
a05ea22, run eco-1.1-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1.1
     - Revision 2.0
   * - Die
     - 1493.76 x 1164.24 um (1.739 mm2)
     - 1493.76 x 1053.36 um (1.573 mm2)
   * - Cell area (layout)
     - 693,792 um2
     - 720,135 um2
   * - Setup, hold at the fast corner (ns)
     - +0.547, +0.059
     - +0.482, +0.049
   * - Power, of which memories (mW, typical corner, steady frames of the workload)
     - 88.3, 26.9
     - 85.4, 22.1
   * - IR drop
     - 0.166%
     - 0.174%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Lines and branches covered
     - 100%, 99.5%
     - 100%, 99.6%

Of the survivors that the notes name, one is release 1.0's saturation of ``window_sums`` that cannot
happen, and one is ``valid_w4`` of lane 0 never reset, which no run of the bench catches. The second
is a weakness of the bench, which is locked with revision 1.1 and is not changed here. Run mutants-2
shows the kind of test that would catch it: a test-mode reset in mid-frame caught ``valid_w8`` never
reset.

Top, partial
------------

The top's own checks that ran pass: setup +0.569 ns and hold +0.087 ns at the fast corner, slew,
load and fan-out, routing, antennas, the grid and placement. The goals check reads the die at
8,882,810 um2, within the derivative's 8.90 mm2 and open on the specification's 7 mm2 as
``signoff/pending`` says.

Flow against sign-off
---------------------

Revision 1.1 closed at +0.25 ns in the ECO's own report and measured +0.072 ns in sign-off. The
flow's reports and sign-off use the same constraints, derates and uncertainty, and the same extraction
rules, so the difference lies in the parasitics. ``scripts/timing_gap.tcl`` times a routed top at the
slow corner in the flow's session four times: with the flow's SPEF, extracted again with each via at
the technology LEF's resistance, that SPEF with its capacitance unit scaled by 1.12 (the maximum RC of
the slow corner, as sign-off writes it: ``*C_UNIT 1.12 PF``), and sign-off's own SPEF. ``make
timing-gap-eco`` on revision 1.1 (clean checkout of a05ea22) and ``make timing-gap-sp`` on revision
2.0 gave:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Revision 1.1 (ns)
     - Revision 2.0 (ns)
   * - Flow's SPEF, as its reports
     - +0.25
     - +0.79
   * - Vias at the LEF's resistance
     - +0.24
     - +0.71
   * - Also scaled to the slow corner's maximum RC
     - -0.06
     - +0.56
   * - Sign-off's SPEF
     - +0.07
     - +0.60
   * - Sign-off's own timing
     - +0.072
     - +0.569

Two causes account for the gap. The platform's RC script, which the flow sources after reading the
database, sets every via to 2 ohm where the LEF gives 20 ohm, and the flow's extraction takes that:
the flow's SPEF of revision 1.1 holds 1.58 Mohm of resistance in all, sign-off's 4.92 Mohm. That is
worth 0.01 ns on 1.1's worst path (the solver's update, mostly cell delay) and 0.08 ns on 2.0's.
The flow also times at nominal RC, and sign-off at the slow corner's maximum, 1.12 times the
capacitance, worth 0.15 to 0.30 ns on these paths. Scaled by hand, the flow's own extraction reads
0.04 to 0.13 ns worse than sign-off's SPEF, which comes from the same rules with the vias at the LEF's
value, so extraction detail on coupling is the remainder. Revision 2.0 therefore closes with the
difference known: its flow reports +0.79 ns, and sign-off +0.569 ns. The flow's stage scripts are left
as they are, since release 1.0's and revision 1.1's databases must rebuild byte for byte.
