Reset trees at both levels
==========================

On the levels-1 build the flat shift mode missed its 7.8 ns bound on ``pix_rst_n`` by 0.221 ns at
10 partition flops. With ``scan_mode`` high the reset synchronizers are bypassed, so the path runs
from the top's pin through ``u_pix_reset.u_bypass`` to every reset pin of both levels. Each level
built a slow net of its own, and each passed alone.

At the top, the placer put ``u_pix_reset`` in the band at x = 3,280 um, 3.3 mm east of the pin at
the middle of the west edge. The four partitions' reset pins stand in the channel between the rows,
at x = 877 and 2,410 um, right beside that pin. The reset therefore crossed the die twice, 2.0 ns
east through 15 buffers, nearly all ``sg13g2_buf_16``, and 2.2 ns back, and reached ``u_quad2`` at
4.2 ns. Inside the partition, the repair had made the 1,589 loads of ``pix_rst_n`` into chains of
370 buffers, 235 of them ``sg13g2_buf_1``, and the farthest flop saw the reset 3.42 ns after the
pin. The partition's own check passed with 0.68 ns because its budget gives the top 3.0 ns, and
the top only checked itself against the partition's view::

   4.211 ^ rebuffer7593/X (sg13g2_buf_16)
   4.377 ^ u_quad2/rebuffer4279/X (sg13g2_buf_8)
   7.041 ^ u_quad2/fanout6187/X (sg13g2_buf_1)
   7.782 ^ u_quad2/u_quad_config.map_addr[6]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
  -0.221   slack (VIOLATED)

Fix
---

Both levels now build the reset net as a tree clustered by location (``flow/common/reset_tree.tcl``)
after global placement. The script removes whatever buffers the net had, halves its loads across
the longer side of their box until no group holds more than 8, and puts a buffer at the centre of
each group, level by level, until the root can stand beside the driver. A buffer is sized by the
span of what it drives (``sg13g2_buf_4`` up to 150 um, ``sg13g2_buf_8`` up to 500 um,
``sg13g2_buf_16`` beyond), and a load more than 600 um away gets ``sg13g2_buf_16`` repeaters along
the rows first and then across them. The tree's cells and nets are then set dont_touch, because the
repair otherwise resized the new buffers down and strung 48 small ones into the tree again.

In the partition the tree has 301 buffers in four levels, rooted beside the pin. At the top the
synchronizer's three cells are fixed beside the pin once global placement is done. A chain of
``sg13g2_buf_16`` runs from beside the bypass mux along the channel between the rows, with a buffer
at each pair of partition pins. The top's own flops hang off two trees, one for the west strip
(223 loads) rooted beside the mux, and one for the east strip and its corridor (1,319 loads)
rooted where the channel ends and fed by the east pair's buffer, so that no tree wire crosses a
partition.

Three steps of the top's flow needed changes for the tree:

- The channel between the rows is blocked for placement, and fixed cells under a blockage fail
  ``check_placement``. The blockage is now rebuilt round the five tree cells in the channel, open
  only on their own rows. Left open over the channel's full height, the gaps drew 134 repair
  buffers into the channel, and the route stage's global route overflowed 17,644 tracks. The clock
  stage rebuilds its blockage the same way.
- Fixed at the pin before the first placement, the synchronizer drew its neighbours along the
  channel, and the placement's global route overflowed 2,506 tracks against 1,176 with the move
  after global placement, which the flow now does. Its two flops keep their place in the scan
  chain from the first placement, so chain 8 makes one trip to the west strip and back.
- The diodes at the partition pins connect to held nets, so the routing stage lifts the hold for
  that connection, and hands the tree back to the antenna repair after the last timing repair.

Results
-------

Both levels were built from the scripts of the levels-1 build with these changes, the top on the
new partition's views. The figures before are those of levels-1.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Flat shift, slow, worst path from ``pix_rst_n``
     - -0.221 ns (10 endpoints)
     - +4.53 ns (recovery +4.84 ns)
   * - Flat shift, slow, setup WNS (all paths)
     - -0.221 ns
     - +2.135 ns (a bridge crossing)
   * - Flat shift, hold, slow and fast
     - +0.234 and +0.063 ns
     - +0.253 and +0.094 ns
   * - Flat func, slow, setup WNS
     - +0.340 ns
     - +0.161 ns
   * - Flat func, hold, slow and fast
     - +0.234 and +0.063 ns
     - +0.253 and +0.094 ns
   * - ``pix_rst_n`` at the partition pins (top, flat)
     - 4.2 ns
     - 0.8 ns (west pair), 1.27 ns (east pair)
   * - Partition, pin to farthest reset pin
     - 3.42 ns
     - 1.17 ns
   * - Partition, recovery from its port (3.0 ns budget, func)
     - +0.68 ns
     - +2.91 ns
   * - ``quadrant`` route check: setup, hold slow, hold fast
     - +0.19, +0.30, +0.09 ns
     - +0.41, +0.33, +0.11 ns
   * - ``beatrice`` route check: setup, hold slow, hold fast
     - +0.53, +0.18, +0.08 ns
     - +0.53, +0.20, +0.11 ns
   * - Router violations, unrouted nets (both levels)
     - 0, 0
     - 0, 0
   * - Top global-route overflow
     - 940 of 1,664,136
     - 996 of 1,664,769
   * - ``pix_clk`` insertion and skew
     - 2.669 and 0.568 ns
     - 2.603 and 0.544 ns
   * - Utilization with padding, ``quadrant`` and ``beatrice``
     - 72.9% and 65.7%
     - 73.4% and 66.3%

The partition's figures against its port are from its final database at nominal RC, the flat
figures at 1.12 times nominal capacitance. The worst path from ``pix_rst_n`` is now a clock-gate
enable that ``u_quad_config`` derives from the reset. The worst recovery at a flop is at the top's
output stage, and the worst partition flop has 5.14 ns::

   0.315 ^ u_pix_reset.u_bypass/X (sg13g2_mux2_2)
   1.265 ^ reset_partitions_east/X (sg13g2_buf_16)
   1.435 ^ u_quad3/reset_tree_root/X (sg13g2_buf_16)
   2.437 ^ u_quad3/u_quad_config.g_weight[9].weight[31]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   5.135   slack (MET)

The top delivers the reset 1.7 ns inside the partition's 3.0 ns budget, so the budget split stands.

The flat functional setup lost 0.18 ns. Its worst path is the same as before, inside every
partition, from a map word's capture flop at the memory pins to ``tau_rate_low_w4[15]``, and has no
reset on it. In the partition alone this endpoint went from +0.607 to +0.415 ns, because the
repair buffered the map word's fanout differently (a chain of ``sg13g2_inv_1`` and ``sg13g2_inv_2``
where there was one ``sg13g2_buf_1`` with 1.27 ns of slew). It still passes, and it is left open.

``scan_en`` has a buffer tree at both levels, from the repair after placement with its case lifted,
and it was left as it is. With the case lifted, the partition's 6,789 scan-enable pins have at most
0.80 ns of slew and 19.45 ns of shift-mode slack. At the top the scan-enable pins have at most
0.78 ns of slew, and the partitions' ``scan_en`` pins 0.09 to 0.10 ns. Both modes hold ``scan_en``
by case analysis, so no timing check covers it.

The rule report is unchanged in kind. Trunk wire below Metal4 is 43 shapes and 7.7 um in the
partition and 21 shapes and 20.7 um at the top, reserved-track shapes at the top are still the 172
of the partition abstract's obstructions, and padding is clean at both levels.

Not run on this build: the whole sign-off runs, the early checks, the scan-shift simulation and
the final equivalence check.
