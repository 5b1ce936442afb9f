Synthesis of the RTL with fewer flops
=====================================

The first outline attempt takes flops out of the RTL (specification, Size and outline, Flops, and
the third review). We synthesized the RTL of commit 5485205 at both levels with the flow's synthesis
script and settings, into a folder of its own, and counted flops by unit in the netlists. The
"before" column is the synthesized netlist of the narrowed links that every later layout used.

Flops by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
     - Planned
   * - ``lane`` (two)
     - 2,374
     - 2,130
     - 2,156
   * - ``quad_config``
     - 1,249
     - 1,206
     - 1,206
   * - ``line_buffer``
     - 2,065
     - 2,065
     - 2,065
   * - ``frame_ctrl``
     - 667
     - 666
     - 667
   * - Rest of ``quadrant``
     - 391
     - 391
     - 391
   * - ``quadrant``
     - 6,746
     - 6,458
     - 6,485
   * - ``out_align``
     - 3,323
     - 2,150
     - 2,165
   * - Rest of ``beatrice``
     - 2,739
     - 2,739
     - 2,739
   * - ``beatrice``
     - 6,062
     - 4,889
     - 4,904

The lanes lose 244 flops rather than the planned 218, because with the W7 counter the stage chains
of the frame's first and last pixel go too. ``out_align`` shares one read pointer between its four
FIFOs, 15 flops fewer than planned. ``frame_ctrl`` loses the flop of its ``w0_frame_last`` output,
which no lane reads any more. One flop a lane that the plan took out (``access_high``, the half of a
map read) stays, because the lane's unit testbench changes the request fields in the cycle of the
acknowledge.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quadrant`` before
     - ``quadrant`` after
     - ``beatrice`` before
     - ``beatrice`` after
   * - Instances
     - 29,869
     - 29,691
     - 15,635
     - 13,106
   * - Clock gates
     - 43
     - 42
     - 81
     - 57
   * - Cell area as synthesized (um2)
     - 554,698
     - 540,843
     - 387,769
     - 317,840
   * - With scan flops and padding (um2)
     - 726,602
     - 706,353
     - 546,682
     - 445,406
   * - Setup slack by the layout estimate (ns)
     - +0.086
     - +0.084
     - +0.039
     - +0.006

Over the die that is 4 x 20,249 + 101,276 = 182,272 um2 of padded cells, or about 0.27 mm2 of rows
at 66% to 75%. The whole design goes from 135,111 to 131,870 instances.

Checks on this RTL: lint, the eight unit testbenches, the five top-level bench runs (their output is
the same line for line as on the RTL before), the four-state check, and equivalence of both netlists
with the RTL all passed. Mutants and coverage were not run here. The placement of this netlist is
judged in run quadrant-compact-1, where the same compacted outline took both netlists (with this one,
global route overflowed 4 tracks at placement and 3 and 4 in the routing stage, against 15 and 12 to 15
with the netlist before), and in runs quadrant-compact-2 and beatrice-compact-1.
