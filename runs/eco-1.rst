Top ECO for electrical and clock slew
=====================================

The top's whole sign-off run on the build of levels-2 (commit ad8e910) failed two checks that the
earlier builds had passed::

    FAIL  electrical   16 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer2152/A 2.524 ns (at most 2.507)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_rst_n
    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 183.41 ps (at most 150),
               u_frame_seq.lead_history[74]$_DFF_PN0_/CLK; 18 of 6062 pins over

The four slow pins are on a net of the tie tree: synthesis gives one ``sg13g2_tiehi`` to the unused
reset pins of many flops, and the repair spread that net over the die in chains of buffers, 1,016 of
them at the top. Timing takes these nets as constants and shows no slew on them, so the route
stage's repair could not see that ``rebuffer2087`` (``sg13g2_buf_1``) drove 1.6 mm (0.35 pF) from
the column channel to the west strip. ``pix_rst_n`` lost its port buffer when the reset synchronizer
was fixed beside the pin after global placement (run reset-tree-1). The clock misses are three leaves
in the west strip whose ``sg13g2_buf_2`` drove one flop 250 to 320 um away from the rest.

The top now has an ECO stage on the routed database (``flow/beatrice/eco.tcl``), between routing and
the final stage. It adds a buffer beside every input pin that still reaches logic directly, gives the
next larger buffer to each clock leaf whose registers see over 200 ps at the slow corner (and to the
buffer above it, which then drives more), and sizes every buffer below a tie cell for the routed
length of its net (750 um a unit of drive). Only new and resized cells move. The wires of every net
whose pins changed are removed and routed again, and the antenna check runs on the result.

A first version used the repair command for the slew, and on this database it moved a flop
(``u_frame_seq.lead_history[0]``) 260 um off its clock leaf to the die's edge, which broke the clock
slew on that leaf instead. The stage therefore sizes the cells by its own rules.

On the routed database of ad8e910 the stage added 1 port buffer, resized 6 clock buffers and 11 tie
buffers, and routed 24 nets again with 0 violations and 0 antenna nets, in 10 s. Sign-off's checks on
the result (``--only electrical,clocks,slack,routing,antenna,structure,equiv``, run from a copy of the
configuration that points at that build) all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO (whole run)
     - After the ECO
   * - electrical
     - 16 of 19
     - 19 of 19
   * - clocks
     - 14 of 16 (183 ps clock slew at typical)
     - 16 of 16 (129 ps)
   * - slack, setup slow / hold fast
     - 45 of 45
     - 45 of 45, +0.423 / +0.094 ns
   * - routing, antenna, structure, equiv
     - pass
     - pass

The whole run of the top on the ECO's build has not been made; drc, lvs, gatesim, power, ir and
levels were not run on it.

The project's own checks on the top after the ECO, built in ``build/`` from commit b971c47 with the
partition of ad8e910 (``make flat-timing clock-report check-utilization rule-report-quadrant
rule-report-beatrice``)::

    flat-timing func slow setup: WNS +0.430 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    flat-timing func fast hold: WNS +0.041 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    flat-timing shift slow setup: WNS +2.238 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    clock-report pix_clk insertion: 2.847 ns over 32972 pins, limit 5.100 ns: pass
    clock-report pix_clk skew: 0.568 ns over 32972 pins, limit 0.700 ns: pass
    check-utilization beatrice utilization: 65.8% with padding ... limit 66.0% or more: FAIL
    FAIL  rules-beatrice-trunk: 51 shapes of 374 trunk nets below Metal4 outside pin access
          (Metal1 0.0 um, Metal2 40.1 um, Metal3 30.1 um)
    pass  rules-beatrice-reserved: 0 Metal5 shapes on 1459 reserved tracks of 0.21 um every 1.68 um

The trunk shapes are on five nets in the west strip (53.5 um of them on ``clknet_13_6__f_pix_clk``),
the inputs of the clock buffers that the ECO resized. Their wires were removed and routed again with
the other changed nets on every layer, where the trunk stage routes trunk nets alone on Metal4 and
Metal5. The ECO has to do the same; until then the miss stands in signoff/pending.
