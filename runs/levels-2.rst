Both levels with reset trees, trunk pin clearance, strip abstract and new chains
===============================================================================

Five changes made on their own builds (runs reset-tree-1, trunk-steps-1, abstract-strips-2,
scan-chains-1 and mutants-2) were put together at commit ad8e910, with two more found while
joining them:

- A trunk buffer that the corridor alignment had already fixed could not then be moved clear of a
  grid strap (ODB-0359 in the partition's trunk stage). The pin clearance now frees a FIRM cell for
  its own move and skips cells that are truly fixed.
- The buffer in front of each partition's clock pin, which brought the flat skew under 0.6 ns on
  levels-1, made it 0.724 ns on the first joint build, whose tree reached the partition pins at
  1.11 ns instead of 0.89 ns. The top's clock stage now estimates the flat spread with and without
  the buffers and keeps them only where it is narrower. On this build it estimated 0.678 ns with
  and 0.415 ns without, and removed them.

Stitching the chains after the timing-driven placement, instead of between the two placements,
was tried on the same build and kept: the partition's chains are 38.0 and 40.1 mm and the top's
84.0 mm in all at stitching. Without it, the first joint build's top went from 1,124 tracks of
global overflow to 5,901 once the clock delay buffers were removed. With it, the top routed with
917.

The own checks ran on a build made from a copy of the flow scripts of ad8e910
(``FLOW_DIR=build/int3/flow``). Both levels were then built again in ``build/`` from the committed
scripts, and their final DEFs are byte for byte the same as that build's. The whole sign-off runs
of both levels are on this build.

.. list-table::
   :header-rows: 1

   * - Check
     - levels-1 (6e879f1)
     - This build (ad8e910)
   * - Partition route check: setup, hold slow, hold fast
     - +0.19, +0.30, +0.09 ns
     - +0.47, +0.33, +0.08 ns
   * - Top route check: setup, hold slow, hold fast
     - +0.53, +0.18, +0.08 ns
     - +0.43, +0.26, +0.08 ns
   * - Top global overflow before detailed routing
     - 940
     - 917
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - Flat func setup, hold slow, hold fast
     - +0.340, +0.234, +0.063 ns
     - +0.429, +0.223, +0.045 ns
   * - Flat shift setup, hold slow, hold fast
     - -0.221, +0.234, +0.063 ns
     - +2.238, +0.223, +0.045 ns
   * - ``pix_clk`` insertion and skew, flat
     - 2.669 and 0.568 ns
     - 2.838 and 0.568 ns
   * - Trunk below Metal4 outside pin access
     - 76 shapes (23.0 um), 28 shapes (26.0 um)
     - 0 and 0
   * - Shapes on reserved Metal5 tracks
     - 0 and 172
     - 0 and 0
   * - Padding violations
     - 0 and 0
     - 0 and 0
   * - Utilization with padding, partition and top
     - 72.9% and 65.7%
     - 72.7% and 65.8%
   * - Scan shift through every chain, final-netlist equivalence
     - pass at both levels
     - pass at both levels

From ``make flat-timing clock-report check-utilization rule-report-quadrant rule-report-beatrice``::

    flat-timing shift slow setup: WNS +2.238 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    clock-report pix_clk skew: 0.568 ns over 32972 pins, limit 0.700 ns: pass
    pass  rules-beatrice-trunk: 0 shapes of 374 trunk nets below Metal4 outside pin access
    pass  rules-beatrice-reserved: 0 Metal5 shapes on 1459 reserved tracks of 0.21 um every 1.68 um
    check-utilization beatrice utilization: 65.8% with padding (58.7% without), 27875 cells of
    590112 um2 and 661004 um2 with padding on 1005210 um2 of rows, limit 66.0% or more: FAIL

The flat skew is now set by the top's registers (2.838 ns at the latest) against the east
partitions' memories (2.270 ns), and the partitions' registers fall inside the top's window. The
top's rows stay 0.2 points short of 66%, and the top's global overflow still moves by thousands of
tracks with small changes of placement, most of it where the channel between the rows opens into
the east strip and where the two channels cross.
