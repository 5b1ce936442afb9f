Top on the grown partition: streams and corridors
=================================================

We placed the top on the grown partition (1493.76 x 1206.24 um). The first runs used a die of
3870.48 x 2451.12 um, with a 10.08 um west strip and 100 um buffer pair channels, and the partition
pins still on its inner edge. Setup missed by 2.35 ns and the router found 19% of the die over
capacity, with the worst gcell at thirteen times its tracks.

The first cause was the stream registers. The two register stages between the stream ports and the
partitions had no rows near the west edge, so the placer spread them from x = 78 to 3205 um, and the
streams of the east partitions crossed the die to the east strip and came back::

   stream_data$_DFF_P_       232  x      278    1747    3205
   rx_data_q$_DFF_P_         232  x       78    1517    3190

With those flops fenced near the west edge for global placement, setup came to -0.30 ns and the
overflow to a third. The second cause was that a wire cannot jog up or down over a partition: the
abstract blocks Metal1 to Metal4 everywhere and Metal5 outside the corridor. A west partition's
results, sums and settings left its inner edge, ran along the channel between the rows and had to
climb into the east partition's corridor through the 38.4 um channel between the columns. The
partition pins therefore moved to its west and east edges within the corridor
(`quadrant-place-3 <quadrant-place-3.rst>`_), and the stream ports to the heights of the stream pins.

That left the repeaters. The repair drops repeaters over the partitions, and legalization moved them
into the nearest rows, which were those of the channel between the rows::

   415  sg13g2_buf                                   (no partition pin)
    42  sg13g2_buf u_quad2/res_data
    37  sg13g2_buf u_quad0/res_data

That channel is now under a placement blockage, kept for the trunk of ``pix_clk``, the corridor keeps
a 20.16 um column of rows for repeaters, and every repeater beside an east partition is moved level
with the partition pin that its wire comes from before legalization. The overflow fell to 27,584.
Fencing the frame sequencer's flops alone, without its logic, left its gates in the east strip and
missed setup by 57 ns. The fence now also takes the logic in front of those flops, and, as one box,
only the west strip, which we widened to 120.96 um to hold it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Die above capacity
   * - Study outline (beatrice-place-1)
     - -4.43
     - -99.0
     - 198,636
     - 28%
   * - Grown outline, pins on the inner edge
     - -2.35
     - -70.5
     - 175,427
     - 19.3%
   * - Stream registers fenced in the west
     - -0.30
     - -2.4
     - 64,733
     - 9.2%
   * - Partition pins on the west and east edges
     - -0.57
     - -0.9
     - 56,515
     - 7.3%
   * - Repeaters level with the partition pins
     - -2.58
     - -4.4
     - 27,584
     - 7.3%
   * - Fence of the west strip with the frame sequencer
     - -0.62
     - -1.7
     - 17,636
     - 6.8%

The worst path of the last run came from the reset synchronizer in the east strip to the west
partitions' ``pix_rst_n``, which the partition's timing model asks for 3.57 ns before the clock. A
trial that fenced the synchronizer between the partitions instead ended 2.75 ns short, because the
repair built the reset tree from weak buffers, and we left the synchronizer free. Not run: clock tree
and routing. The top's view of the partition is its placed timing model, an estimate before its clock
tree.
