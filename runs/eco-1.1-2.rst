Revision 1.1: whole sign-off from a clean checkout
===================================================

A clean checkout of commit a05ea22 ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, with its
build folder empty at the start. That rebuilt both levels of release 1.0 from their RTL to GDS, ran
the sign-off command on the partition, on release 1.0's top and on revision 1.1's configuration, and
the project's own checks on 1.0 and on 1.1. It ended::

    SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN beatrice (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN beatrice_eco (not signed off): 32 passed; open: goals; not applicable: record
    22 passed, 0 failed

The top's final DEF of release 1.0 came out again as the release's (md5
``3a83b2dd09e503edac26470a8875ee18``), and the ECO's final DEF as in every build of this revision
(``a074eaad65306f5d610b88c65fac999e``), so the figures below are those of the layout that CI and the
development build also wrote.

Revision 1.1's configuration
----------------------------

Lines of its report::

    PASS  rebuilt      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 72 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  bench        9 of 9 items passed
    PASS  coverage     4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 9.4954e+06 (at most 7e+06) [open: revision 1.1 keeps release 1.0's outline, ...]
    PASS  faults       3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (beatrice)
     - Revision 1.1 (beatrice_eco)
   * - Setup slack, slow corner
     - +0.475 ns
     - +0.072 ns
   * - Hold slack, fast corner
     - +0.131 ns
     - +0.131 ns
   * - Static IR drop, VDD and VSS
     - 0.148% and 0.118%
     - 0.148% and 0.118%
   * - Power, typical corner
     - 383.4 mW
     - 383.4 mW
   * - Coverage, lines and branches
     - 100% and 99.8%
     - 100% and 99.8%
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Cells added, removed, resized, moved
     -
     - 280, 72, 0, 0
   * - Nets routed again
     -
     - 892

The goals on the frozen figures pass: ``cells_moved`` 0 (at most 0) and ``cells_added`` 280 (at most
300). The bench's five runs took 17.0 s together (workload 3.8 s, dwell 8.6 s, framing 1.4 s, gains 2.1 s,
bus 1.2 s), against 40 s.
Sign-off's draw of mutants held none in the limit or its flag, so the three planted faults stand in
for them, and the bench catches each: the upper limit acting on the bound and the lower bound moved
in ``+test=gains`` (``STATUS after bounds exactly at k = 0 (0x010c) reads 0x00000100, expected
0x00000000``), the lower limit's flag lost in ``+test=dwell``. The survivors are the six of release
1.0 (run mutants-3).

Own checks on revision 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Revision 1.1
   * - Rule report of the top: trunk, reserved tracks, padding
     - 0, 0, 0
     - 0 shapes of 261 trunk nets, 0 on 1,409 tracks, 0 cells near 7,839 padded cells
   * - Flat timing, functional: setup slow, hold slow and fast
     - +0.475, +0.286, +0.090 ns
     - +0.071, +0.288, +0.090 ns
   * - Flat timing, shift: setup slow
     - +3.194 ns
     - +3.152 ns
   * - ``fab_clk`` group, flat setup
     - +6.547 ns
     - +3.086 ns
   * - ``pix_clk`` insertion and skew
     - 2.725 and 0.568 ns over 30,647 pins
     - 2.729 and 0.570 ns over 30,648 pins
   * - Utilization of the top's rows with padding, channels
     - 67.4%, 38.40 and 38.64 um
     - 67.6%, 38.40 and 38.64 um
   * - Scan shift, top chains 8 to 11
     - 1,593, 1,593, 1,593, 110
     - 1,593, 1,594, 1,593, 110, 0 mismatches against the chain order
   * - Final netlist against the RTL
     - equivalent
     - equivalent to the patched RTL

The ``fab_clk`` group lost 3.5 ns to ID's new decode between the bus pins and the slave (run
eco-1.1-1), and keeps 3.1 ns of its 20 ns period.

Before this run
---------------

The same command in a clean checkout of db4bb2b gave the same three sign-off verdicts and figures,
but 21 passed and 1 failed: ``scan-shift-eco`` could not read the ECO's chain list
(``scan_chains.txt:1: cannot read 'chain'``), which the ECO wrote one word a line. Commit a05ea22
writes the new flop as one line after its register. In that checkout ``make eco-final
scan-shift-eco`` then gave SCAN PASS with chain 9 at 1,594 flops and the same final DEF, and this run
repeats the whole command on a05ea22.
