First synthesis of both levels
==============================

We synthesized the partition and the top from the complete RTL with ``make synth-quadrant`` and
``make synth-beatrice``, at the slow corner (1.08 V, 125 C) with the functional-mode constraints. Every
register keeps its name and polarity, and the top holds the four partitions as black boxes. The RTL
is that of commit 015bc6f.

The area is counted as the layout will see it (``build/LEVEL/synth.area``): every flop as its scan
twin (``sg13g2_sdfrbpq_1`` is 63.5 um2 against 49.0 um2 for ``sg13g2_dfrbpq_1``), and two sites
(0.96 um) of padding on each side of every scan flop, clock gate and cell with five or more signal
pins, which adds 7.26 um2 to each. Clock tree, hold and repair buffers are not in these figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quadrant`` (plan)
     - ``quadrant``
     - ``beatrice`` (plan)
     - ``beatrice``
   * - Instances
     - 25,000
     - 29,772
     - 18,000
     - 15,688
   * - Logic cells (without buffers and ties)
     -
     - 29,017
     -
     - 14,776
   * - Flops
     - 4,200
     - 6,741
     -
     - 5,997
   * - Clock gates
     -
     - 43
     -
     - 81
   * - Padded cells
     -
     - 10,113
     -
     - 9,800
   * - Cell area as synthesized (um2)
     -
     - 552,605
     -
     - 384,981
   * - With scan flops and padding (um2)
     - 525,000
     - 724,211
     - 378,000
     - 543,161
   * - Per instance (um2)
     - 21.0
     - 24.3
     - 21.0
     - 34.6
   * - Setup slack by the layout estimate (ns)
     -
     - +0.10
     -
     - +0.06

``build/quadrant/synth.area``::

    instances                         29772
    logic cells                       29017
    flops                              6741
    clock gates                          43
    padded cells                      10113
    macros                                4
    cell area um2                    552605
    with scan and padding um2        724211
    per instance um2                   24.3
    rows at 66% um2                 1097290

Both levels stay well inside the instance counts of the limits (50,000 and 36,000). The whole design
has 4 x 29,772 + 15,688 = 134,776 instances against the 118,000 of the plan.

The early constraint check (``make early``) passed on both netlists, with ``sdc``, ``constrained`` and
``exceptions`` clean in both modes. ``make equiv`` proved both netlists equal to the RTL, with the
macros and the partitions compared at their pins. The top's proof covers two clocks, so it does not look
for glitches on clocks and resets.

Fit
---

The partition does not fit its floorplan. Its outline of 1274.88 x 1023.12 um holds 1,304,355 um2,
of which the four macros take 601,505 um2, which leaves 702,850 um2 for rows before any channel or
halo. The padded cells need 724,211 um2, which is 103% of that. At the 66% utilization of the
specification the partition would need 1,097,290 um2 of rows and 1.70 mm2 in all, 30% more than the
outline.

For the whole design the padded cells take 4 x 724,211 + 543,161 = 3,440,005 um2 and the 22 macros
3,309,921 um2. At 66% that is 8.52 mm2 against the 7 mm2 ceiling. Inside 7 mm2 the rows would run at
93% at least, before channels, the west strip and the memory channels of the top are taken out.

The excess comes from flops. The partition has 6,741 of them where the plan counted 4,200:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ``lane`` (two)
     - 2,374
   * - ``line_buffer``
     - 2,057
   * - ``quad_config``
     - 1,199
   * - ``frame_ctrl``
     - 655
   * - Port registers
     - 226
   * - ``window_sums``
     - 106
   * - ``rate_estimator`` (two)
     - 124

``line_buffer`` holds 2,057 bits where the plan counted the 832 of two rows of counts. It also carries
both pixels' charge through its first 18 entries and stores the neighbours' row 0 and column 0.
``quad_config`` holds the shadow and the active copy of the 16-segment weight table (1,024 bits). At
the top, ``out_align`` alone has 3,323 of the 5,997 flops, for its four 16-deep FIFOs of 48 bits.

Keeping every register by name, which the comparison with the RTL needs, accounts for little of this.
With the free register policy the partition has 6,470 flops and 703,466 um2, still 100% of its free
area.

A partition flop costs 70.8 um2 with scan and padding, so every 1,000 flops that leave the partition
save 0.28 mm2 over the four copies. The RTL supports only two lanes, and one lane would halve the frame
rate below the 222,000 frames per second that the limits require, so the sizing parameter cannot help.

Open
----

- The outline and utilization of the partition, and so the floorplan, must be decided again from these
  figures. This run does not decide it.
- The netlists were not simulated, and the testbench was not run on the RTL either, because it did not
  yet build (its C++ compile did not finish, once stopped after 26 minutes).
- The slack figures are estimates of synthesis, without a layout.
