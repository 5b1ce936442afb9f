Tie cells clustered beside their loads
======================================

Synthesis gives each level one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for about 6,000 pins: the
unused reset pins of the flops, the memories' BIST, mask and delay pins, and a few constant flop
inputs. The timing-driven placement and the repair then split these two nets into trees of buffers
and inverters. At the top, 1,010 buffers hung below 1,538 tie cells and one net of them spanned
3.3 mm, so the ECO of run eco-1 had to make 11 of them larger before sign-off's slew check passed.
Such a buffer serves no function.

Fix
---

A new step, ``flow/common/tie_cells.tcl``, runs at the end of the place stage of both levels, once
the cells are legal. It removes every tie cell with the buffers and inverters below it, and gives
each load the constant that it saw, counting the inversions on its way. The loads of each constant
are split across the longer side of their box until no group has more than 8 loads (the Liberty
fanout limit) or spans more than 100 um. Each group gets one tie cell at its centre, and only the
new tie cells are then legalized, so that the repeaters aligned with the partition pins stay in
place. Tie cells and tie nets are dont_touch, which keeps every later repair off them. The step
skips a tie that reaches a port or a net that is already dont_touch (none on this build).

The first version ran right after global placement. Legalization then moved some loads far from their
tie, for example four output flops of ``u_out_stage`` at the top that ended 500 um apart, so the
step now waits for the legal placement.

Results at placement
--------------------

Both levels were placed in ``build/topeco/`` from the power-grid databases of levels-2 (commit
ad8e910), with the flow scripts of commit 563abf3 and the new step. The before columns are the
placements of that build. The lengths are half perimeters of the tie net's pins.

.. list-table::
   :header-rows: 1

   * - Check
     - ``quadrant`` before
     - ``quadrant`` after
     - ``beatrice`` before
     - ``beatrice`` after
   * - Tie cells
     - 800
     - 855
     - 1,538
     - 941
   * - Buffers and inverters below tie cells
     - 968
     - 0
     - 1,010
     - 0
   * - Tie loads, most on one tie cell
     - 5,979, 8
     - 5,979, 8
     - 5,997, 8
     - 5,997, 8
   * - Longest tie net (um)
     - 880.7
     - 113.4
     - 3,292.7
     - 104.0
   * - Farthest load from its tie cell or buffer (um)
     - 863.6
     - 78.3
     - 3,287.1
     - 73.0
   * - Setup WNS, hold WNS with ideal clocks (ns)
     - +0.35, -0.67
     - +0.35, -0.67
     - +0.35, -0.62
     - +0.35, -0.62
   * - Global route overflow at placement (tracks)
     - 1,276
     - 610
     - 590
     - 572
   * - Rows used, with padding
     - 69.4%
     - 68.9%
     - 66.9%
     - 65.4%

From the place logs::

    tie cells removed: 800 with 968 buffers and inverters below them, kept: 0
    tie cells added: 855 for 5979 loads, at most 8 each within 100 um
    tie cells removed: 1538 with 1010 buffers and inverters below them, kept: 0
    tie cells added: 941 for 5997 loads, at most 8 each within 100 um

The repairs of the later stages name the tie cells that they would have changed (135 of them in the
partition's clock tree stage, 253 in the top's) and leave them alone.

Through routing
---------------

The partition went on through the clock tree, trunk and routing stages with the same scripts. Its
route check passes (setup +0.51 ns, hold +0.36 ns at slow and +0.07 ns at fast, against +0.47,
+0.33 and +0.08 ns on levels-2), global routing overflowed 328 tracks against 1,054, and the rule
report reads zero in all three counts. The routed partition still has 855 tie cells and no buffer
below them. Its longest tie net grew to 119.9 um, since the clock tree stage moved some loads.

The top did not route with the committed clock tree stage. Its global route overflowed 4,532 tracks,
past the limit of a thousandth of the tracks (1,662). The worst of it lay in the channel between the
partition columns, where it meets the channel between the rows, with the tightest gcell at (1641.6,
1339.2) um asking for 178% of what detailed routing can fill::

    Error: route.tcl, 99 global route overflow of 4532 tracks is past the limit for detailed routing

The placement is the same as before for every cell but the ties. The clock tree differs, though
(1,518 buffers on ``pix_clk`` in place of 1,208), and the setup repair of the clock tree stage, which
on levels-2 took its buffering pass back, this time kept it. It removed 2,585 buffers and inserted
1,892, among them the repeaters in the column channel that the place stage had aligned with the
partition pins. Of the 628 cells in that channel, 253 stood level with their partition pin after the
clock tree on levels-2. Here 475 cells remained and 87 stood level, so the wires between the
partition pins and their repeaters ran along the channel. The tie step itself moves no cell but the
ties, and a first version that left every cell free to move in the last legalization overflowed
5,354 tracks in the same place.

As a trial, outside the committed scripts, the clock tree stage's setup repair was run with
``-skip_buffer_removal -skip_buffering``. The column channel then kept 257 aligned cells, and the top
routed with the tie cells:

.. list-table::
   :header-rows: 1

   * - Check
     - ``beatrice`` levels-2
     - With tie cells, committed clock tree stage
     - With tie cells, trial clock tree stage
   * - Global route overflow (tracks)
     - 917
     - 4,532, stopped
     - 611
   * - Route check: setup, hold slow, hold fast (ns)
     - +0.43, +0.26, +0.08
     -
     - +0.38, +0.18, +0.05
   * - Router violations
     - 0
     -
     - 0
   * - ECO: buffers below tie cells, trunk nets changed
     - 1,016, 5
     -
     - 0, 4
   * - Rule report after the ECO
     - 51 trunk shapes (eco-1)
     -
     - 0, 0, 0
   * - Tie cells and buffers below them in the final database
     - 1,538 and 1,016
     -
     - 941 and 0
   * - Rows used with padding at the final stage
     - 65.8%
     -
     - 64.2%

The trial is not part of this change. The clock tree stage needs to keep the aligned repeaters (for
example with those two options, or by marking them dont_touch in the place stage) before the tie
step can land at the top.

Not checked
-----------

The top's utilization falls by 1.6 points, to 64.2% of the rows, because the tie trees' cells counted
as used area. That is further below the 66% target, which signoff/pending already lists at 65.8%.
The partition's final stage, views and the flat checks were not run with the tie cells, and no
sign-off run was made on either level. The longest tie net of the routed top is 343 um, because the
clock tree stage moved one of its loads 300 um after placement. The pin-band item of the partition's
floorplan check fails on this placement and on the levels-2 placement alike, with the check script of
the current tree.
