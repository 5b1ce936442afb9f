Partition trunk with no wire below Metal4
=========================================

On the release build (layout of 083226b) the rule report found 11 trunk shapes below Metal4 in the
partition, 14.9 um on Metal3, 13.9 um of them on ``clknet_5_24__f__00347_``::

    FAIL  rules-quadrant-trunk: 11 shapes of 281 trunk nets below Metal4 outside pin access (Metal1 0.0 um, Metal2 0.0 um, Metal3 14.9 um)

Cause
-----

Both nets that carry the shapes are children whose parent runs on past their buffer. The parent
``clknet_2_3_0__00347_`` comes down the corridor on Metal4 at x = 1341.02 um from its driver above
the corridor to two loads near the upper band, and passes the input of ``clkbuf_5_24__f__00347_`` on
its way. That buffer's loads lie on both sides of this wire (x = 1302 to 1362 um). Inside the
corridor the only way across another trunk net is a band, and global routing plans it so: the
child's guide runs down to the upper band, crosses on Metal5 and comes back up. The two pin gcells
of the child are neighbours, though, and detailed routing joined them by a wrong-way Metal4 run
through the parent, which it could not mend (one short on Metal4 at (1340.06, 176.30) um). The
clean-up rounds routed the same three nets again together, with the same guides, and got the same
short three times. The routing stage then routed the child on all layers, which gave the 13.9 um of
Metal3. The last 1.0 um is the same case: ``clknet_6_64__f_pix_clk`` hops on Metal3 under its parent
``clknet_5_19_0_pix_clk`` at (1390.46, 226.28) um, which ``lift_trunk_hops`` cannot lift because the
parent holds that Metal4.

So no Metal4 strap, neighbour pin or the hop rewrite is at fault, and the memory move of 083226b only
decided where such a pair falls.

Fix
---

``finish_trunk`` takes a fourth argument, the number of passes over crossing pairs, and the
partition's trunk stage gives it 2. A pair is found from the shorts of the router report and from
hops that lie under another trunk net's Metal4. The net to move is the child where one net feeds
the other's buffer, else the hop's own net. It is routed again alone, global and detailed, with
Metal2 and Metal3 blocked 0.3 um round the other net's Metal4, except within 1.0 um of its own pins
and 0.3 um of the other's pins. Detailed routing can then only follow its guide through the band.
The top calls ``finish_trunk`` with three arguments and runs as before.

On this build one pass was enough. ``clknet_5_24__f__00347_`` now runs 245 um on Metal4 and Metal5
through the upper band, and the trunk stage ends with nothing below Metal4 and no violation::

    trunk net clknet_5_24__f__00347_ routed again round clknet_2_3_0__00347_, 20 pieces of its Metal4 blocked below
    trunk wires below Metal4 outside pin access: 0, nets in violations: 0

The routing stage keeps all 289 trunk nets as routed (287 before). Nothing else changed: same
netlist, placement and clock tree, copied from the release build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release build (083226b)
     - quadrant-trunk-1
   * - Trunk below Metal4 after the trunk stage
     - 1 shape, short left on 3 nets
     - 0, no violation
   * - Trunk below Metal4 on the final database
     - 11 shapes, 14.9 um
     - 0
   * - Reserved tracks and padding (rule report)
     - 0 and 0
     - 0 and 0
   * - Global route overflow, trunk stage
     - 0
     - 0
   * - Global route overflow, routing stage, first and incremental
     - 2 and 2 tracks
     - 3 and 1 tracks
   * - Route check: setup slow, hold slow, hold fast (ns)
     - +0.57, +0.35, +0.11
     - +0.58, +0.36, +0.12
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0

``make check-floorplan-quadrant`` and ``make check-utilization`` (75.3% with padding) pass as before.

Overflow at the lower map memory
--------------------------------

The routing stage's global route still ends over capacity, at the gcell (777.6, 856.8) to
(784.8, 864.0) um, where the lower map memory's pin row (y = 860.34 um) lies inside the gcell, so that
half of it is over the macro. The edge holds the read data of lane 1 leaving the capture flops east
by the channel's lowest rows (``read_data[3]``, ``[19]``, ``[21]``, ``[25]``, ``[34]``, ``[47]``),
the buffers that drive the memory's data inputs from just east of its corner (``net2977``,
``net3036``, ``net3042``, ``net3045``, ``net3057``, ``net5590``) and one clock leaf. No fix was
made. The edges have free tracks and detailed routing closes with no violation.

Not checked
-----------

Sign-off's DRC on this GDS was started (``signoff run signoff/quadrant.toml --only drc``) and had
not finished when this record was written, so the Metal2 notches at the upper dwell memory's pins
are unchecked on this layout. The memory stands where it did (origin 445.91 um). The top was not
rebuilt on this partition.
