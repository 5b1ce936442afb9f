Top sign-off of release 1.0, commit 4c6eac5: only the outline open
===================================================================

In the same ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` as run quadrant-signoff-5, in the clean
checkout of commit 4c6eac5, the top was built on the partition's views and signed off after the
partition's SIGNOFF PASS. The top's run took 19 minutes and ended::

    PASS  antenna      1 of 1 items passed, 31 s
    PASS  grid         7 of 7 items passed, 234 s
    PASS  slack        45 of 45 items passed, 500 s
    PASS  drc          3 of 3 items passed, 825 s
    PASS  gatesim      10 of 10 items passed, 848 s
    PASS  power        4 of 4 items passed, 888 s
    PASS  lvs          11 of 11 items passed, 894 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  mutants      2 of 2 items passed, 1122 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 9.4954e+06 (at most 7e+06) [open: 9.50 mm2 (4011.36 x 2367.12 um, 1.69:1) ...]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN beatrice (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The DRC and LVS kept the partitions as signed-off black boxes, since the partition's report said PASS
when the run started (levels). The antenna check passes: the ECO's diode at
``clkbuf_4_8__f__01094_/A`` (run beatrice-close-1) took the net that the flow's own check found on
this layout. The top is not signed off, because the outline misses 7 mm2.

Two clean checkouts before this one
-----------------------------------

- Commit e19fe99: the top's grid stage stopped on the rows kept under the north edge of the column
  channel (PSM-0069, VDD apart from the grid); that checkout was brought forward to 982ce64, whose
  straps join them, before the top's stages. Its top run ended SIGNOFF FAIL: antenna 288.33 over
  200 at ``clkbuf_4_8__f__01094_/A``, and the grid and IR checks failed on the three ECO diodes'
  supply pins, which were on no net. Both were fixed in the ECO (commit e6b8e90).
- Commit e6b8e90: 28 checks passed and the top's antenna check failed on the pending row alone
  (``nothing fails under the pending row beatrice:antenna:nets: remove the row``). Commit e70b2de
  removed that row and the project's own rows that its checks no longer needed. Every figure of that
  run equals this one's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - beatrice-signoff-7 (1cea11f)
     - beatrice-signoff-8 (4c6eac5)
   * - Die (um2)
     - 9,495,370
     - 9,495,370
   * - Cell area (um2)
     - 490,846
     - 481,801 (make check-utilization)
   * - Setup slack, slow corner (ns)
     - +0.421
     - +0.475
   * - Hold slack, fast corner (ns)
     - +0.097
     - +0.131
   * - Port skew of ``pix_clk``, slow corner (ns)
     - 0.184
     - 0.075 (``fab_clk`` 0.009)
   * - Static IR drop, VDD and VSS
     - 0.130% and 0.132%
     - 0.148% and 0.118%
   * - Power on the workload, steady frames (mW)
     - 384.2
     - 383.4
   * - Coverage, lines and branches
     - 100% and 99.8%
     - 100% and 99.8%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Antenna
     - 1 net
     - 0 nets

The worst setup path at the slow corner runs from output-buffer macro 3's ``B_DOUT[27]`` to its
capture flop. Power counts the four partitions at 88.3 mW each (run quadrant-signoff-5).

The project's own checks in the same ``make signoff`` all passed (14 of 14): rule report 0, 0 and 0 at
both levels, scan shift through all 12 chains, final equivalence of both levels, utilization 75.3% and
67.4% with padding, channels 38.40 and 38.64 um, and::

    flat-timing func slow setup: WNS +0.475 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    flat-timing func fast hold: WNS +0.090 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    flat-timing shift slow setup: WNS +3.194 ns, TNS 0.000 ns, 0 endpoints below 0.000 ns: pass
    clock-report pix_clk insertion: 2.725 ns over 30647 pins, limit 5.100 ns: pass
    clock-report pix_clk skew: 0.568 ns over 30647 pins, limit 0.700 ns: pass

Flat insertion of ``pix_clk`` is 0.085 ns later than on the release build of 1cea11f (2.640 ns), and
the top's ``fab_clk`` reaches its 110 flops at 0.646 to 0.660 ns against 0.470 to 0.481 ns before.
The cause was not traced; both stay well within their limits.
