Top ECO with the changed trunk nets routed alone
================================================

Run eco-1 added the top's ECO stage, which resizes six clock leaf drivers and the buffers above them
and then routes every changed net again on all layers. Five of the changed nets belong to the
``pix_clk`` trunk, and they came back with wire on Metal2 and Metal3 in the west strip, where the
same build read zero before the ECO::

    FAIL  rules-beatrice-trunk: 51 shapes of 374 trunk nets below Metal4 outside pin access
          (Metal1 0.0 um, Metal2 40.1 um, Metal3 30.1 um)

Most of it (53.5 um) is on ``clknet_13_6__f_pix_clk``, whose load ``clkbuf_13_6__f_pix_clk`` grew
from ``sg13g2_buf_2`` to ``sg13g2_buf_16``.

Fix
---

The ECO stage (``flow/beatrice/eco.tcl``) now routes the trunk the way the trunk stage does:

- The changed trunk nets are routed first and alone, with every other net marked special and the
  routing layers set to Metal4 and Metal5. The trunk stage's own rounds (``finish_trunk``) then lift
  Metal3 hops and route again any net that is left low or in a short.
- The first try of this stopped in the detailed router with no access to the input of
  ``clkbuf_13_6__f_pix_clk`` (DRT-0073). The wires of other nets over the pin shut in the via stack
  that a route kept to Metal4 needs, which the trunk stage never meets because it routes before
  every other net. Every other net with wire below Metal4 within 2 um of a pin of a changed trunk net
  is therefore routed again too, after the trunk (248 nets).
- The rest is then routed with the trunk as ordinary nets. In a second try the trunk nets stayed
  special for this route, so that the router could not move them. They then lost their non-default
  spacing, and the new wires ran at the least spacing beside them. ``clknet_0_pix_clk`` kept its
  length of 1,099 um, but its wire capacitance went from 0.103 to 0.172 pF, and the whole tree
  reached its registers 80 ps later (partition pins at 0.943 ns instead of 0.864 ns). A trunk wire
  that this route moves below Metal4 is routed alone once more; here it moved none.
- A resized trunk cell whose pin lies under a Metal4 supply strap moves along its row, as in the
  trunk stage. None did on this build.

The route check of the ECO (``make check-eco-beatrice``, ``scripts/check_route.tcl``) read its
slack from the route stage's report, ``route_final_report.txt``, so it never saw the timing after
the ECO. It now reads the ECO's own ``eco_report.txt``.

Results
-------

Both columns start from a copy of the routed top of levels-2 and eco-1 (commit ad8e910) in
``build/topeco/``, with the partition's views of the same build, at two threads. The before column
is the ECO stage as committed in b971c47, which reproduces the figures of eco-1. The after column
is the new stage with the other flow scripts of commit 563abf3. The stage, the final stage,
``check-eco-beatrice`` and ``rule-report-beatrice`` ran through make with ``BEATRICE_OUT`` and
``QUADRANT_OUT`` in that folder, and flat timing and the clock report ran on the final views. The
new stage gave the same figures with the scripts of the later tree, whose top stages open their
corners through ``flow/common/corners.tcl``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (eco-1)
     - After
   * - Nets routed again (of them on the trunk)
     - 24 (5)
     - 272 (5), 248 of them cleared from trunk pins
   * - Trunk below Metal4 outside pin access
     - 51 shapes, 70.2 um
     - 0
   * - Shapes on reserved Metal5 tracks, padding violations
     - 0, 0
     - 0, 0
   * - Router violations, nets over the antenna ratio
     - 0, 0
     - 0, 0
   * - ECO setup slow, hold slow, hold fast (ns)
     - +0.43, +0.25, +0.08
     - +0.43, +0.24, +0.08
   * - Flat func setup slow, hold slow, hold fast (ns)
     - +0.430, +0.212, +0.041
     - +0.430, +0.208, +0.040
   * - Flat shift setup slow (ns)
     - +2.238
     - +2.238
   * - ``pix_clk`` flat insertion and skew (ns)
     - 2.847, 0.568
     - 2.851, 0.568
   * - Run time of the stage
     - 15 s
     - 21 s

From the ECO's log and the checks::

    nets routed again: 272, of them on the clock trunk: 5, cleared from trunk pins: 248
    trunk wires below Metal4 outside pin access: 0, nets in violations: 0
    trunk nets moved below Metal4 by the route of the rest: 0
    check_route beatrice: PASS
    pass  rules-beatrice-trunk: 0 shapes of 374 trunk nets below Metal4 outside pin access
          (Metal1 0.0 um, Metal2 0.0 um, Metal3 0.0 um)

The router still moved three trunk nets that the ECO did not change by up to 1 um each, as in
eco-1, and kept them on Metal4 and Metal5. Because the other nets are marked special while the trunk
is routed, we also ran the router's check alone over the whole ECO database: it found 0 violations,
and the wiring check found no open.

Not checked
-----------

The stage ran once more on a second build, the top placed with the tie cells of run tie-cells-1
and routed there. It changed four trunk nets and routed 162 nets again, and the rule report again
reads zero in all three counts.

No sign-off run was made on this layout, so the kit's DRC, LVS and the electrical and clock checks of
sign-off are unchecked here.
