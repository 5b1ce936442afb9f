Partition at the grown outline
==============================

The outline grew to 1493.76 x 1206.24 um (see the floorplan document for the derivation). The
column pitch of 1532.16 um is 21 strap pitches, and the height is 718 reserved periods. The memory
column stays at the west edge, but the map channel is now 110 um and the dwell channel 70 um, sized
for the 233 and 134 nets that the study run saw leave them.

In the first run the channels had no rows at all, and setup failed by 3.70 ns. The capture flops
drove up to 780 um of wire to the channel mouth with no place for a repeater, and the ties of the
macros' mask and BIST pins were legalized up to 723 um away::

   1    0.34    2.12    1.47    1.47 ^ g_lane[1].u_lane.u_map_mem.read_data[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   g_lane[1].u_lane.u_map_mem.u_macro/A_BM[12]    0.60    2.64   -2.05 (VIOLATED)

Each channel now keeps three rows next to each pin edge, for the capture flops and the ties, and
two repeater rows in its middle. The repeater rows are blocked during global placement and opened for
the repair, so that only repeaters land there. Setup met again with 0.35 ns to spare, and the
overflow fell to 73.

We then moved the signal pins off the inner edge. The streams (``in_*``) stand on the west edge
below the dwell memories, the results, sums, gains, configuration, edge exchange and scan on the east
edge, all on Metal3 within the corridor. The edge exchange and the configuration inputs take the
lowest 120 um of the east edge. At the top, a west partition's pins then face the corridor of its
neighbour, which the top crosses on Metal5 at the same height, since there is no layer for a jog
over a partition. Only ``pix_clk`` and ``pix_rst_n`` stay in the middle of the inner edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization (padding)
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Die above capacity
   * - Study outline, 45 um channels
     - 71.7%
     - +0.35
     - 0
     - 4,728
     - 3.3%
   * - Grown outline, channels without rows
     - 69.2%
     - -3.70
     - -73.05
     - 9,639
     - 4.2%
   * - Capture, tie and repeater rows in the channels
     - 69.0%
     - +0.35
     - 0
     - 73
     - 0.0%
   * - Pins on the west and east edges (final)
     - 69.0%
     - +0.35
     - 0
     - 195
     - 0.0%

A trial that put a strong output buffer (``sg13g2_buf_8``) on every output made no difference at the
top, and we left it out. The floorplan check passed on the final run, and it failed on the earlier
database with every pin on the inner edge (pin-sides and pin-order). Hold is shown before the clock
tree (-0.67 ns) and means little yet. Not run: clock tree and routing.
