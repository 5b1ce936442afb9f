Beatrice-HPC 1.0 release notes
==============================

Beatrice-HPC combines the counting and integrating readouts of a 64x64 hybrid pixel detector into
one calibrated value per pixel. It takes four 58-bit pixel streams, eight pixels a cycle at 128 MHz,
corrects each count for dead time, subtracts the offset from each charge and applies the pixel's and
the quadrant's gain, blends count and charge by a rate-indexed weight table, and sums the result over
1 to 256 dwell frames. A solver turns each quadrant's window sums into a new cross-calibration gain
before that quadrant's next frame. Results leave on a 192-bit valid/ready stream, and an AHB-Lite
slave on the fabric clock loads the maps and settings. At 512 beats and 64 idle cycles a frame the
block takes about 222,000 frames a second. It is built in IHP SG13G2 as the top ``beatrice`` with
four copies of the hardened partition ``quadrant`` and 22 SRAM macros.

Release 1.0 is commit 1cea11f, the commit whose clean checkout ran ``make signoff`` and
``make handoff`` for the figures on this page. Its layout is that of commit 083226b, to which it adds
only pending figures and layout pictures. The design is not signed off, because its outline of
9.50 mm2 misses the specification's 7 mm2 and one clock net of the top breaks the antenna rule. After three attempts at that limit the release goes on
from the best routed layout, and the miss stays listed with its cause (see Known limits and open
items). Beatrice-HPC interface gives the ports and registers, and Beatrice-HPC integration notes
tell how to place, supply, clock and test the block.

Views
-----

``make handoff`` writes 28 files into ``build/handoff/``, 403,009,669 bytes in all, and a
``MANIFEST`` with the size, sha256 and commit of each (run handoff-4).

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
     - Size (MB)
   * - ``beatrice.gds``, ``quadrant.gds``
     - layout of each level, merged with the kit's cells and macros
     - 76.0, 42.7
   * - ``beatrice.lef``, ``quadrant.lef``
     - abstracts, with the reserved Metal5 tracks cut out of the claim
     - 0.35, 0.18
   * - ``beatrice.v``, ``quadrant.v``
     - final netlists
     - 3.4, 4.9
   * - ``beatrice.{slow,typical,fast}.lib``
     - timing views of the top, one a corner
     - 1.9 each
   * - ``quadrant.{slow,typical,fast}.lib``
     - timing views of the partition, one a corner
     - 1.0 each
   * - ``beatrice.{slow,typical,fast}.spef``
     - parasitics of the top at each corner's RC
     - 37.8 each
   * - ``quadrant.{slow,typical,fast}.spef``
     - parasitics of the partition at each corner's RC
     - 50.9 each
   * - ``beatrice.func.sdc``, ``beatrice.shift.sdc``, ``quadrant.func.sdc``, ``quadrant.shift.sdc``
     - constraints of each mode as resolved on the final layout
     - 0.24 and 0.14 each
   * - ``constraints/``, six files
     - the committed constraints of both modes and of the timing views, for each level
     - below 0.01 each

Every read-back item of ``make check-handoff`` passes: LEF against DEF, Liberty against LEF, and the
GDS's cells, pins, outline and reserved tracks. The port timing of the views against flat timing
fails on four scan ports (see below).

Figures
-------

All figures come from the project's own checks on the layout of this commit, at the slow corner
(1.08 V, 125 C) with 5% OCV and extracted wires unless another corner is named. Flat timing and the
clock report are those of ``make signoff`` in the clean checkout, on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
     - Check
   * - Setup, functional mode, flat over both levels
     - 0 ns or more
     - +0.420 ns
     - ``make flat-timing``
   * - Hold, functional mode, slow and fast corners
     - 0 ns or more
     - +0.334 and +0.089 ns
     - ``make flat-timing``
   * - Setup, shift mode (25 MHz)
     - 0 ns or more
     - +3.338 ns
     - ``make flat-timing``
   * - Hold, shift mode, slow and fast corners
     - 0 ns or more
     - +0.334 and +0.089 ns
     - ``make flat-timing``
   * - ``pix_clk`` insertion delay and skew, flat over 30,647 clock pins
     - 5.1 ns and 0.7 ns
     - 2.640 ns and 0.605 ns
     - ``make clock-report``
   * - Trunk wire below Metal4, partition and top
     - 0
     - 11 shapes (14.9 um on Metal3) and 0
     - ``make rule-report-quadrant``, ``make rule-report-beatrice``
   * - Shapes on reserved Metal5 tracks, partition and top
     - 0
     - 0 on 693 tracks and 0 on 1,409 tracks
     - ``make rule-report-*``
   * - Padding violations, partition and top
     - 0
     - 0 and 0
     - ``make rule-report-*``
   * - Scan chains
     - every chain shifts
     - 8 partition chains of 3,229 flops, 3 top chains of 1,593 and 1 of 110, 30,721 flops
     - ``make scan-shift-quadrant``, ``make scan-shift-beatrice``
   * - Final netlists against the RTL
     - equivalent
     - equivalent at both levels
     - ``make equiv-final-quadrant``, ``make equiv-final-beatrice``
   * - Utilization with padding, partition and top logic
     - 66% or more
     - 75.3% and 62.5%
     - ``make check-utilization``
   * - Channels between partitions
     - 40 um or less
     - 38.40 um between the columns, 38.64 um between the rows
     - ``make check-utilization``
   * - Outline
     - 7 mm2 or less, about 1.6:1
     - 4011.36 x 2367.12 um, 9.495 mm2, 1.69:1
     - run handoff-4
   * - Partition outline
     -
     - 1493.76 x 1164.24 um
     - run handoff-4
   * - Port timing of the top's views against flat timing
     - within 25 ps
     - functional ports within 6.6 ps, ``scan_in[7:4]`` up to 36.7 ps
     - run handoff-4

Sign-off
--------

The sign-off command ran at both levels in that checkout (runs quadrant-signoff-4 and
beatrice-signoff-6, with ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quadrant``
     - ``beatrice``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 28 checks pass; goals (outline) and antenna fail
   * - Setup slack, slow corner
     - +0.547 ns
     - +0.421 ns
   * - Hold slack, fast corner
     - +0.062 ns
     - +0.097 ns
   * - Static IR drop, VDD and VSS
     - 0.164% and 0.165%
     - 0.130% and 0.132%
   * - Power, typical corner, steady frames of the workload
     - 88.3 mW
     - 384.2 mW with the four partitions
   * - Coverage, lines and branches
     - 100% and 99.5%
     - 100% and 99.8%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 17 of 20

The top's run failed SIGNOFF FAIL rather than SIGNOFF OPEN because the outline's row in
``signoff/pending`` had a key of the project's own; the rows now carry the command's keys
(``beatrice:goals:die_area_um2``, ``beatrice:antenna:nets``). The partition also passes the release bars
(``--release``: SIGNOFF PASS, 30 checks, run release-1); at the top they fail by rule while the outline
is listed.

Known limits and open items
---------------------------

The first four items stand in ``signoff/pending`` with their figures. The others miss no target of
the specification, but each limits what the release can be used for or how it can be rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Item
     - Figure and cause
     - Record
   * - Outline
     - 9.50 mm2 against 7 mm2, after three attempts (fewer flops in the RTL, the partition compacted
       from its own wiring, the top's organisation). The 22 macros take 3.31 mm2 and the padded
       cells 3.27 mm2 at synthesis, so macros and cells fill 6.9 mm2 before any channel or free row
     - outline-1
   * - Utilization of the top's logic rows
     - 62.5% with padding against 66%, and 60.5% at placement. The top's width is set by its macro
       column, whose band holds more rows than the top's logic needs
     - outline-1
   * - Antenna ratio of one top clock net
     - ``clknet_4_0__f__01093_`` reaches 229.7 on Metal4 at the input of ``clkbuf_leaf_4__01093_``
       against 200. The flow's own antenna check after the ECO read 0 nets; the mend is a diode at
       that pin in the ECO stage
     - beatrice-signoff-6
   * - Partition's trunk wire below Metal4
     - 11 shapes outside pin access, 14.9 um on Metal3, 13.9 um of them on ``clknet_5_24__f__00347_``,
       where the trunk stage's clean-up rounds left one Metal3 hop. They came with the 0.04 um move of
       the upper dwell memory, which cleared 14 Metal2 notches (M2.b) at its pins that sign-off's DRC
       had found on the layout before, whose trunk read 0
     - quadrant-signoff-3
   * - Global route residues
     - Each routing stage runs a global route before its repairs and an incremental one after them.
       In the partition both leave 2 tracks over capacity on 2 gcell edges, at the lower map
       memory's corner by the mouth of its channel. At the top the first leaves 2 tracks on 2 gcell
       edges, and the incremental one 78 tracks over the adjusted capacity on 64 gcell edges, nearly
       all in the west strip north of the row channel, where hold buffers of the stream inputs found
       sites only 100 to 190 um from their registers. Detailed routing leaves no violation at either
       level
     - beatrice-compact-3, quadrant-signoff-3
   * - The ECO's trunk fallback
     - When the ECO's route of the other nets moves a clock trunk net below Metal4, the ECO routes
       that net alone again with the other nets held in place and Metal2 and Metal3 blocked over the
       trunk's hops. A mending route of the whole design then follows it and clears the shorts that
       the fallback leaves. On this layout the fallback ran once for one net, its own route ended with
       313 violations, and the mending route left none, with no trunk wire below Metal4. The fallback
       remains a weakness for a top rebuilt with another placement, since the mending route is not
       bound to succeed
     - beatrice-compact-3, quadrant-signoff-3
   * - Port timing of ``scan_in[7:4]`` from the views
     - The top's Liberty views time the data of the four ``scan_in`` ports of ``u_quad2`` and
       ``u_quad3`` 22 to 37 ps later than flat timing, beyond the 25 ps tolerance of the read-back on
       8, 8 and 5 slacks at the slow, typical and fast corners, so ``make check-handoff`` fails. The
       cause is not found. Flat timing of the shift mode passes
     - handoff-4
   * - Mutant survivors
     - 5 at the partition (26 of 30 caught against a bar of 26, 19 of 20 against 14) and 6 at the
       top (27 of 30 against 26, 17 of 20 against 14). Ten are judged equivalent from the RTL, and
       one (``out_stage`` loading in cycles without a word) changes ``out_data`` only while
       ``out_valid`` is low. None of them was put into a copy of the RTL
     - mutants-3
   * - Bench time
     - The five bench runs took 33.6 s together at a load average of 8 to 15 with the tests of the
       third design review, and 37.0 s at about 8 with the watchdogs, against the bench limit of
       40 s. The margin of 3 to 6 s is thin on a busy machine
     - review-tests-1, mutants-3
   * - Supply pins over the partitions
     - The top's LEF gives supply pin shapes over the partitions only where their straps cross the
       channel between the rows. The straps lie on the top's pitch and phase, which the integration
       notes give for placing the chip's vias directly
     - Beatrice-HPC integration notes
