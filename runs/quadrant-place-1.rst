Partition placement at the planned outline
==========================================

We ran the partition from the first synthesis of the complete RTL (29,855 instances, 6,650 flops)
through floorplan, scan replacement and grid into placement, at the planned outline of
1274.88 x 1023.12 um. The stages up to the grid passed. The memories stood in their column, the
grid vias were off the reserved tracks, and both supplies passed check_power_grid.

Global placement stopped before its first iteration::

   [INFO GPL-0019] Utilization:                   107.007 %
   [ERROR GPL-0301] Utilization 107.007 % exceeds 100% in region top-level.

The cells with their padding take 717,016 um2, and the rows hold 670,063 um2, so 46,953 um2 are
lacking before any clock tree or repair.

The cause is the cell area, not the floorplan. The partition has 6,650 flops against the 4,200 of the
plan, and a scan flop with its padding takes 70.8 um2, so the flops alone need 471,000 um2. The memory
column leaves 670,063 um2 of rows, and no arrangement of the same four macros in this outline leaves
much more, since the macros take 601,505 um2 of the 1,304,372 um2.

There is no fix inside the flow. The partition fits 66% at 1684.80 um wide (die 8.69 mm2, over the
7 mm2 limit), and one lane would bring it to about 67% of the planned rows. We kept the planned outline
as the flow's default and measured the rest of the flow on a study outline, in
`quadrant-place-2 <quadrant-place-2.rst>`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned budget
     - Measured
   * - Flops
     - 4,200
     - 6,650
   * - Cells with scan flops and padding (um2)
     - 525,000
     - 717,016
   * - Utilization of the rows
     - 66%
     - 107%

Not run: everything after global placement. The netlist was synthesized by the team's synthesis
script into a folder of our own, from the RTL of the same day. The synthesis record gives 6,741 flops
for a later RTL.
