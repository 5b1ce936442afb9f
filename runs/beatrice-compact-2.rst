Top floorplan: a narrower west strip, a narrower east margin and fewer rows in the row channel
===========================================================================================

Every run here builds the top from the synthesized netlist with fewer flops and copies of the
compacted partition's views (1493.76 x 1164.24 um), as the reference build (``top1``) of
commit 09697f7 does. ``top1`` is 4049.28 x 2367.12 um and passes route, ECO and the rule report,
but the utilization check reads 58.6% with padding on the final database.

Where the rows go
-----------------

Sorted by region on the final database of ``top1``, with the channel between the partition rows
taken apart from the west strip, the rows and the cells with padding are:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Filled
   * - West strip
     - 90,384
     - 66,957
     - 74%
   * - Channel between the partition rows
     - 122,936
     - 7,361
     - 6%
   * - East strip
     - 676,837
     - 453,616
     - 67%
   * - Channel between the columns
     - 17,211
     - 7,738
     - 45%
   * - Corridor
     - 15,831
     - 5,271
     - 33%

The west strip is not oversized in rows. Measured by x alone it seems to hold 30%, because the rows
of the row channel start at the west edge and run east to the band. Those rows lie under a
placement blockage until the routing stage, which removes every blockage, so the check on the
final database counts all 122,936 um2 of them as logic rows. They hold the trunk and reset buffers
and the antenna diodes of the inner-edge pins, and nothing between the pin groups.

Inside the strip the north part (streams 0 and 1 and the frame sequencer) holds 44,344 um2 and the
south part 22,613 um2, yet both had 386.4 um of rows. On the routed DEF at most 207 wires cross a
line across the strip (90 on Metal2, 122 on Metal4, at y = 1210 um, 46 of them ``stream_data``).
East of the macros at most 86 wires run north to south, in a 55.63 um margin.

What changed
------------

- The west strip is 97.92 um wide, which fills the 2.81 usable vertical tracks per um to 75% with
  207 wires. The top's straps follow the partition's phase, so only the site grid binds this
  width.
- Its rows reach 646.80 um north of the row channel and 329.28 um south, sized from each part's
  cells at 70%, and the fences of the stream registers follow.
- The east margin (``read_margin``) is 40.32 um, so the east strip is 766.56 um.
- In the row channel, rows stay within 100 um of each group of inner-edge pins, and one row stays
  along the middle for the trunk and the reset repeaters. With 40 um (run ``r1``) the trunk stage
  moved ``clkbuf_leaf_1_pix_clk`` off its row and stopped (DPL-0033).

Run ``r2`` has the first three changes and ``r3`` all four.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top1``
     - ``r2``
     - ``r3``
   * - Die
     - 4049.28 x 2367.12 um, 9.59 mm2
     - 4011.36 x 2367.12 um, 9.50 mm2
     - same as ``r2``
   * - Utilization with padding, placement
     - 59.7% on 838,414 um2
     - 60.6% on 826,559 um2
     - 60.5% on 826,559 um2
   * - Utilization with padding, final database
     - 58.6% on 923,199 um2
     - 59.2% on 911,344 um2
     - 62.5% on 860,831 um2
   * - Setup at placement
     - +0.35 ns
     - +0.31 ns
     - -0.06 ns (``scan_out[8]``)
   * - Overflow at placement, routing stage
     - 0, 5
     - 0, 8
     - 0, 1
   * - Setup, hold slow and fast after routing
     - +0.43, +0.19, +0.06 ns
     - +0.49, +0.23, +0.10 ns
     - +0.46, +0.28, +0.10 ns
   * - Router violations after routing, after ECO
     - 0, 0
     - 0, 9
     - 0, 16
   * - Rule report
     - pass
     - 3 Metal5 shapes on reserved tracks
     - pass

The negative slack of ``r3`` at placement is the output delay of ``scan_out[8]``, whose chain ends
on a frame-sequencer flop in the west strip, 3.3 mm from its pin. The chain order comes from the
placement, and routing closed the path at +0.46 ns.

The routing stage of ``r2`` overflows where the west strip meets the row channel, at the crossing
of the two channels and at the west edge of the band::

    capacity:15 usage:17 congestion:2 (3139.2000, 1296.0000) - (3146.4000, 1303.2000)
    capacity:19 usage:20 congestion:1 (93.6000, 1173.6000) - (100.8000, 1180.8000)
    capacity:16 usage:17 congestion:1 (1591.2000, 1195.2000) - (1605.6000, 1202.4000)

These are the places that ``top1`` overflowed, and no change here was aimed at them.

Not met and not checked
-----------------------

The utilization target is missed in both runs (62.5% at best, 60.5% at placement). The ECO stage
left shorts against cell obstructions in both runs, where it routed the ``pix_clk`` trunk again. In
``r3`` they lie on ``clknet_12_2_0_pix_clk`` at ``clkbuf_13_14__f_pix_clk`` (x = 48 um, in the west
strip) and on ``clknet_leaf_1_pix_clk`` at ``u_quad1_clock_delay11430`` (x = 2383 um, at the east
partitions' clock pins). In ``r2`` they lie at x = 36 to 40 um, y = 1748 um, on
``clknet_12_6_0_pix_clk`` and four signal nets beside it, and that trunk net also takes a reserved
Metal5 track. The cause was not found. Zero overflow at the routing stage is not met. The final stage and its GDS ran,
but sign-off, flat timing and the clock report were not run. The west strip's busiest line in
``r3`` carries 242 wires (88% of its usable tracks), more than the 207 of ``top1`` that set its
width.
