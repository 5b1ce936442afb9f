Both levels built from one commit, with the own checks
======================================================

After the partition's memory pairs moved two grid steps apart (NW.b1), both levels were built again
from the scripts of commit 6e879f1, the top on the partition's new views, and the project's own checks
were run on the pair. This is the build that the README's route-check, flat-timing, clock,
utilization and rule-report figures come from. Sign-off's DRC and slack checks on the partition
built the same way (``--only drc,slack``) both pass, so the 160 NW.b1 markers are gone::

    PASS  slack        42 of 42 items passed, 174 s
    PASS  drc          3 of 3 items passed, 1968 s

The whole sign-off runs are still those of quadrant-route-3 and beatrice-route-1.

.. list-table::
   :header-rows: 1

   * - Check
     - ``quadrant``
     - ``beatrice``
   * - Global-route overflow before detailed routing
     -
     - 940 of 1,664,136 tracks (0.056%)
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - Setup, slow (route check)
     - +0.19 ns
     - +0.53 ns
   * - Hold, slow and fast (route check)
     - +0.30 and +0.09 ns
     - +0.18 and +0.08 ns
   * - Utilization with padding
     - 72.9%
     - 65.7% (limit 66%)
   * - Trunk below Metal4 outside pin access
     - 76 shapes, 23.0 um
     - 28 shapes, 26.0 um
   * - Shapes on reserved Metal5 tracks
     - 0
     - 172, the partition abstract's obstructions
   * - Padding violations
     - 0
     - 0

Flat, across both levels (``make flat-timing``, ``make clock-report``)::

    flat-timing func slow setup: WNS +0.340 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    flat-timing func slow hold: WNS +0.234 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    flat-timing func fast hold: WNS +0.063 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    flat-timing shift slow setup: WNS -0.221 ns, TNS -0.972 ns, 10 endpoints below 0.000 ns: FAIL
    flat-timing shift slow hold: WNS +0.234 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    flat-timing shift fast hold: WNS +0.063 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    clock-report pix_clk insertion: 2.669 ns over 32972 pins, limit 5.100 ns: pass
    clock-report pix_clk skew: 0.568 ns over 32972 pins, limit 0.700 ns: pass

The shift-mode miss is the recovery of partition flops from ``pix_rst_n``, which ``scan_mode`` brings
past the reset synchronizers, against the 7.8 ns bound on asynchronous inputs::

   2.001 ^ rebuffer12591/X (sg13g2_buf_16)
   2.233 ^ u_pix_reset.u_bypass/X (sg13g2_mux2_2)
   4.211 ^ rebuffer7593/X (sg13g2_buf_16)
   4.377 ^ u_quad2/rebuffer4279/X (sg13g2_buf_8)
   5.096 ^ u_quad2/load_slew6136/X (sg13g2_buf_1)
   7.041 ^ u_quad2/fanout6187/X (sg13g2_buf_1)
   7.554 ^ u_quad2/load_slew6193/X (sg13g2_buf_1)
  -0.221   slack (VIOLATED) at u_quad2/u_quad_config.map_addr[6]

The top delivers the reset to the partition pin at 4.2 ns, and inside the partition the repairs have
strung about 20 weak buffers (sg13g2_buf_1 and buf_2) in a chain on the reset net, which takes
another 3.6 ns. Each level passes alone, because the partition's view gives its reset arcs at
nominal RC and the top is timed on that view. On the build before (flat-timing-1's scripts, the
build of beatrice-route-1) the same path passed by 0.099 ns. The fix is a proper buffer tree on the
partition's reset net in place of the chain, and it is open.

Not run on this build: the whole sign-off runs, and the scan-shift and final-equivalence checks
(which CI runs).
