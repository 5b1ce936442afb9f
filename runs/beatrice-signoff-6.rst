Top sign-off of release 1.0 fails on the outline and one antenna
================================================================

The top's whole run followed the partition's SIGNOFF PASS (run quadrant-signoff-4) in the same clean
checkout, at commit 1cea11f, with ``--record``. It took 33 minutes and ended::

    PASS  lvs          11 of 11 items passed, 1632 s
    PASS  slack        45 of 45 items passed, 693 s
    PASS  power        4 of 4 items passed, 1583 s
    PASS  ir           2 of 2 items passed, 1717 s
    PASS  mutants      2 of 2 items passed, 1957 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  antenna      0 of 1 items passed, 616 s
            fail nets: 1 nets break an antenna rule: clknet_4_0__f__01093_ on Metal4 at
            clkbuf_leaf_4__01093_/A (ratio 229.69, at most 200.00)
    FAIL  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL beatrice (not signed off): 28 passed; failed: antenna, goals

The DRC and LVS kept the partitions as signed-off black boxes, since the partition's report said PASS
when the run started (levels). The goal that fails is the outline, ``die_area_um2`` 9.4954e+06 against
at most 7e+06; the throughput goal passes at 222,236 frames a second.

Two causes. The outline stood in ``signoff/pending`` under the key ``outline``, which the sign-off
command takes for one of the project's own; its keys are NAME:CHECK:ITEM, so the row is now
``beatrice:goals:die_area_um2``. The antenna miss is new: the clock net of the gated clock ``_01093_``
climbs to Metal4 over a long run into the input of its leaf buffer. The flow's own antenna check after
the ECO read 0 nets, and the command's check is stricter. It is listed as
``beatrice:antenna:nets``, and the mend is a diode at that pin in the ECO stage, which needs the top
built and signed off again. Run beatrice-signoff-7 repeats this run with both rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - beatrice-signoff-5 (b971c47)
     - beatrice-signoff-6 (1cea11f)
   * - Die (um2)
     - 9,925,271
     - 9,495,370
   * - Cell area (um2)
     - 590,260
     - 490,846
   * - Setup slack, slow corner (ns)
     - +0.423
     - +0.421
   * - Hold slack, fast corner (ns)
     - +0.094
     - +0.097
   * - Top's clock latency and skew (ns)
     - 2.584 and 0.265
     - 2.304 and 0.288
   * - Port skew, pix_clk, slow corner (ns)
     - 0.121
     - 0.184
   * - Static IR drop, VDD and VSS
     - 0.170% (worst rail)
     - 0.130% and 0.132%
   * - Power on the workload (mW)
     - 163.5 (whole run)
     - 384.2 (steady frames)
   * - Coverage, lines and branches
     - 100% and 99.8%
     - 100% and 99.8%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20

Power counts the four partitions at 88.3 mW each (run quadrant-signoff-4) and is taken over the
workload's steady frames. The project's own checks in the same ``make signoff`` passed for scan shift,
final equivalence, flat timing and the clock report, and failed where ``signoff/pending`` lists them
(the partition's rule report, the top's utilization).
