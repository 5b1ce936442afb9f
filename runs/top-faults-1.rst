Two faults of the top's RTL, and revision 2.0's band with every row
===================================================================

Two faults of the top's RTL gave wrong results for legal input, in release 1.0 and so in revisions
1.1 and 2.0, which are built from it. This record covers their mends and tests, revision 2.0's band
with its rows put back, and the layout pass that took all three tops through sign-off again on the
build of commits f7ef9c7 and later, with 7 or 8 threads. The partitions do not change.

The faults
----------

``gain_solver`` took ``solver_on`` into ``divide_mode`` when the divider started on a quadrant, but
read ``filter_shift`` only at the filter step, nine cycles later. A ``CTRL`` write in between gave
an update with the old ``solver_on`` and the new k (GAIN 0 read 0x3FEA where 0x2A3F or 0x6000 were
legal). The divider's load now takes k with ``solver_on`` (``divide_shift``), and the filter step
uses it. The gain timing does not move.

``frame_seq`` advanced a dropped frame's counts by zero beats for a stream more than 9 cycles behind
(``drop_step``), but ``ev_lag_fill`` came from the accepted frame's fills alone. Those steps
(``drop_lag``) now raise it too. Nothing else changes for a dropped frame.

The tests were written by a helper that did not write the mends, from the interface (Requests that
meet; Pixel streams and frames) and the specification (Gain solver):

.. list-table::
   :header-rows: 1

   * - Bench
     - Test
     - Present RTL
     - Mended RTL
   * - ``gain_solver_tb``
     - One ``CTRL`` write swept over every cycle from the sums' arrival to the last gain, in three
       cases (solver on at k = 0 to off at k = 8; on at 6 to off at 4; on at 6 to on at 4); each
       gain must be the update under the whole old or the whole new ``CTRL``
     - FAIL, 72 mixed updates (144 errors), the first 0x3FEA against 0x2A3F or 0x6000
     - PASS, 98 updates under the old ``CTRL`` and 62 under the new
   * - ``frame_seq_tb``
     - The issue's two dropped frames (after an early ``frame_sync``, and after a gap of 30
       cycles), stream 3 15 cycles behind: six ``lag_fill`` events, no beat at the quadrants, no
       broken frame
     - FAIL, 2 of 158,144 checks (0 lag fill events, expected 6)
     - PASS

Both ran in Verilator and in the simulator, on release 1.0's sources and on revision 1.1's patched
copy. The third solver case cannot catch this fault, because a late k with an unchanged on bit is
the whole new ``CTRL``; it passes on the present RTL and holds the mend. The frame test's checks of
``ev_broken`` and ``dwell_bad`` were not seen to fail; its check of beats at the quadrants failed on
a scratch mutant. Revision 1.1's patch and its three planted faults were re-based on the mended
solver, context only.

Revision 2.0's band
-------------------

The band's two lanes of 120 um without rows held the top's utilization at 74.0% only by the
measure's denominator. With every row back the top reads 61.7% with padding at the routed stage and
59.1% at placement, against 66%. Both misses are listed in ``signoff/pending``, whose rows the
project's utilization and floorplan checks now read as open; without the rows both checks failed on
this layout.

The layout pass
---------------

Release 1.0's and revision 2.0's tops were run again from synthesis; revision 1.1's ECO ran on the
new 1.0 top. Synthesis of 1.0's top gave 13,105 instances and 4,893 flops (4 more, for k), 445,600
um2 with scan and padding.

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Fix
   * - Revision 2.0, rows back
     - Flow: setup +0.99 ns, 0 router violations. Sign-off electrical: 6 pins over the slew limit and
       5 over the capacitance limit, all on ``u_quad0``'s outputs, up to 457 fF against 300 fF and
       2.9 ns of slew at the far end
     - The repair had left the first load of these outputs in the corridor, 1,550 um away over the
       east partition. The top's ECO stage gives each partition output whose nearest load stands
       more than 400 um away a buffer just outside the partition's edge (60 buffers, the farthest
       70 um from its pin)
   * - Revision 2.0, partition output buffers
     - Electrical: ``rebuffer14813/X`` 334 fF against 300 fF
     - A sg13g2_buf_1 drove 1,312 um, 0.299 pF at nominal RC. A buffer whose load at sign-off's
       1.12 times the capacitance would pass 90% of its limit takes the next size that keeps under
       it (one cell; none on release 1.0, whose final DEF stayed md5 ``110cbbe0...``)
   * - Revision 1.1, ECO on the new 1.0 top
     - 296 cells added, setup +0.41 ns. Sign-off electrical: ``clkbuf_leaf_125_pix_clk`` drives 9
       flops against the fan-out limit of 8
     - The new flop had joined status[0]'s leaf, and every status register's leaf holds 8. It now
       takes the clock of the nearest flop of the tree whose leaf has room and follows that flop in
       its chain. With the clock alone from such a leaf, the chain's next link missed hold by 25 ps
       at the fast corner

The makefiles had made the revisions' source copies anew at each make call for revision 2.0, since
their stamps hashed the caller's own ``TOP_RTL``. One sign-off run of revision 1.1 failed on a copy
deleted under it, and a rebuild of the partitions' stages after ``flow/common/settings.tcl`` changed
left their GDS newer than their sign-off reports, so the tops' LVS found no clean partition. Both
partitions were signed off again; their final DEFs had not changed (md5 ``8e5b01b1...`` and
``c5361fd7...``). Release 1.0's top was signed off before its ECO stage gained the two steps above,
and the rebuild after them left its final DEF byte for byte the same (md5 ``110cbbe0...``).

Sign-off
--------

Each configuration ran with ``--record`` on the build of 48a9f53 (release 1.0's top on that of
7be165c, with the same final DEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quadrant``
     - ``quadrant_sp``
     - ``beatrice`` (1.0)
     - ``beatrice_eco`` (1.1)
     - ``beatrice_sp`` (2.0)
   * - Verdict
     - PASS, 29
     - PASS, 29
     - OPEN, 29 pass, goals
     - OPEN, 32 pass, goals
     - OPEN, 29 pass, goals
   * - Setup, slow (ns)
     - +0.547
     - +0.482
     - +0.448
     - +0.232
     - +0.745
   * - Hold, fast (ns)
     - +0.059
     - +0.049
     - +0.119
     - +0.125
     - +0.083
   * - Power (mW)
     - 88.3
     - 85.4
     - 383.7
     - 383.8
     - 381.4
   * - IR drop, VDD
     - 0.166%
     - 0.174%
     - 0.128%
     - 0.128%
     - 0.123%
   * - Mutants, all and control
     - 26/30, 19/20
     - 27/30, 19/20
     - 27/30, 17/20
     - 27/30, 17/20
     - 27/30, 15/20
   * - Coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.6%
     - 100%, 99.8%
     - 100%, 99.8%
     - 100%, 99.8%

Before the pass, revision 1.1's top read +0.072 ns and revision 2.0's +0.569 ns at sign-off. The
ECO of 1.1 added 296 cells (at most 300) and moved none, and its frozen check passed all 7 items.

New mutant survivors of this draw: ``'~filling'`` stuck at 1 in ``frame_seq``'s ``new_broken`` at
every top. It is equivalent: while a cut frame is filled, no stream of the dropped frame can reach
512, so no beat is excess then (a scratch SymbiYosys run proved the invariant and a miter of the
present and mutated module by k-induction; the files were not kept). The frame sequencer's bench
gained a test of the rule nearby, which catches the neighbouring mutant of ``frame_full_next``. At
revision 2.0's top, ``'waiting & even_read'`` stuck at 1 in ``obuf_mem`` survives the locked top bench,
and the wrapper bench catches it (``BENCH FAIL``, a macro write that no pair asks for). The other
survivors are those of the earlier draws (mutants-3, sp-signoff-1).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
     - 2.0
   * - Flat setup, functional and shift (ns)
     - +0.448, +3.649
     - +0.231, +3.649
     - +0.482, +3.639
   * - Flat hold, slow and fast (ns)
     - +0.331, +0.090
     - +0.331, +0.090
     - +0.310, +0.083
   * - ``fab_clk`` group, flat setup (ns)
     - +6.518
     - +4.940
     - +6.145
   * - ``pix_clk`` insertion, skew (ns)
     - 2.713, 0.568
     - 2.713, 0.568
     - 2.649, 0.496
   * - Top utilization with padding
     - 67.6%
     - 67.9%
     - 61.8% (open)
   * - Top scan chains
     - 1,594, 1,594, 1,595, 110
     - 1,594, 1,595, 1,595, 110
     - 1,976, 1,977, 1,977, 110

The rule reports, scan shift through every chain, final equivalence at both levels, and revision
2.0's wrapper benches, eight planted faults and four-state check passed. ``make handoff
check-handoff`` read back revision 1.1's and 2.0's 28 views each; the port timing of the views lies
within 6.4 ps (1.1) and 4.7 ps (2.0) of flat timing at every corner, against 25 ps.

``make timing-gap-eco`` and ``make timing-gap-sp`` time the routed tops with the flow's parasitics,
with the LEF's via resistance, with those scaled to sign-off's maximum RC, and with sign-off's
parasitics: revision 1.1 reads +0.38, +0.39, +0.13 and +0.23 ns, revision 2.0 +0.99, +0.98, +0.69 and
+0.74 ns.

A CI rehearsal of 16405ed (``.ci/run`` in a fresh clone with an empty HOME, beside the timing-gap
runs above) passed 60 steps with 0 failed in 32.0 minutes; the longest steps were the sign-off
function checks, 1,216 s at both levels, 1,059 s on revision 2.0 and 1,022 s on revision 1.1.

Not run in this pass: ``make signoff`` as a whole or from a clean checkout, the release bars
(``--release``), and release 1.0's hand-off views.
