Beatrice-HPC release notes
==========================

Beatrice-HPC combines the counting and integrating readouts of a 64x64 hybrid pixel detector into
one calibrated value per pixel. It takes four 58-bit pixel streams, eight pixels a cycle at 128 MHz,
corrects each count for dead time, subtracts the offset from each charge and applies the pixel's and
the quadrant's gain, blends count and charge by a rate-indexed weight table, and sums the result over
1 to 256 dwell frames. A solver turns each quadrant's window sums into a new cross-calibration gain
before that quadrant's next frame. Results leave on a 192-bit valid/ready stream, and an AHB-Lite
slave on the fabric clock loads the maps and settings. At 512 beats and 64 idle cycles a frame the
block takes 222,222 frames a second at 128 MHz. It is built in IHP SG13G2 as the top ``beatrice`` with
four copies of the hardened partition ``quadrant`` and 22 SRAM macros.

Mended build
------------

Commit 48a9f53 mends two faults of the top's RTL in the sources of every configuration. The gain
solver takes both fields of ``CTRL`` that an update follows, ``solver_on`` and ``filter_shift``, when
its divider starts on a quadrant's sums, so a ``CTRL`` write near a gain update acts wholly on that
update or wholly on the next. The zero beats that a dropped frame's lagging stream receives set
``STATUS.lag_fill``, as those of an accepted frame do. Revision 2.0's top keeps rows over the whole
logic band, so its top logic reads 61.8% with padding, which misses the specification's 66%. The tops
were laid out again (release 1.0 and revision 2.0 by new runs of their flows, revision 1.1 by its ECO
on the new 1.0 top), and the partitions are unchanged (run top-faults-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 1.1
     - Revision 2.0
   * - Sign-off of the top
     - SIGNOFF OPEN, 29 pass; outline open
     - SIGNOFF OPEN, 32 pass; outline open
     - SIGNOFF OPEN, 29 pass; 7 mm2 outline open
   * - Setup at sign-off, top; flat
     - +0.448; +0.448 ns
     - +0.232; +0.231 ns
     - +0.745; +0.482 ns
   * - Hold at the fast corner, top; flat
     - +0.119; +0.090 ns
     - +0.125; +0.090 ns
     - +0.083; +0.083 ns
   * - ``fab_clk`` group and shift mode, flat setup
     - +6.518, +3.649 ns
     - +4.940, +3.649 ns
     - +6.145, +3.639 ns
   * - ``pix_clk`` insertion and skew, flat
     - 2.713 and 0.568 ns
     - 2.713 and 0.568 ns
     - 2.649 and 0.496 ns
   * - Top utilization with padding
     - 67.6%
     - 67.9%
     - 61.8%, **missed** (66%)
   * - Power, typical corner
     - 383.7 mW
     - 383.8 mW
     - 381.4 mW
   * - Static IR drop of the top, VDD
     - 0.128%
     - 0.128%
     - 0.123%
   * - Top scan chains
     - 1,594, 1,594, 1,595, 110
     - 1,594, 1,595, 1,595, 110
     - 1,976, 1,977, 1,977, 110
   * - ECO of revision 1.1
     -
     - 296 cells added, 0 moved; ``STATUS[8]`` follows ``reg_rdata[19]`` in chain 9
     -
   * - Port timing of the views against flat timing
     - not built in this pass
     - within 6.4 ps
     - within 4.7 ps

The partitions' sign-off ended SIGNOFF PASS with 29 checks at both revisions, with the figures below.
The sections that follow describe each release as it was made, with the figures of its own commit.

Release 2.0
-----------

Revision 2.0 is a derivative of revision 1.1 for die cost. The eight dwell memories and the six
output-buffer memories are single-port 256x64 macros (0.093 mm2) in place of two-port 512x32 ones
(0.151 mm2), behind the same wrappers ``dwell_mem`` and ``obuf_mem`` with the same ports and cycle
timing, so function, ports, registers, ID (0x4245_0101) and throughput are revision 1.1's. The 22
macros take 2.51 mm2 in place of 3.31 mm2. Both levels are built afresh from a copy of revision 1.1's
sources with the two wrappers of ``derivative/rtl``, with floorplans of their own (Beatrice-HPC
floorplan, Revision 2.0). The die is 4140.48 x 2145.36 um, 8.883 mm2 at 1.93:1, within the
derivative's own goal of 8.90 mm2 and still over the specification's 7 mm2, so the design is not
signed off. At 782a9e2, revisions 1.0 and 1.1 stayed as they were and were rebuilt from the same
checkout.

The wrappers were worked through before their RTL (Beatrice-HPC design review, Review of revision
2.0). A wrapper reads an even address from the macro and keeps the odd word for the next read, holds
an even write until the odd one closes the pair, and writes the pair at the first edge that no read
takes. The output buffer's wrapper reads in its own edge and forwards a word that is not yet in the
macro. No half word is written. Two unit testbenches compare each wrapper with a model of revision
1.1's port timing under gaps, backpressure, cut frames, resets and a scrambled macro output, and each
of eight planted faults fails its testbench. Revision 1.1's unit testbenches and top testbench pass on
the derivative's sources unchanged.

A clean checkout of 782a9e2 ran ``make signoff`` and ``make handoff`` (run sp-2.0-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1.1
     - Revision 2.0
   * - Die, partition
     - 4011.36 x 2367.12 um (9.495 mm2), 1493.76 x 1164.24 um
     - 4140.48 x 2145.36 um (8.883 mm2), 1493.76 x 1053.36 um
   * - Macros
     - 3.31 mm2
     - 2.51 mm2
   * - Sign-off of the partition
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Sign-off of the top
     - SIGNOFF OPEN, 32 checks pass; goals open on the outline
     - SIGNOFF OPEN, 29 checks pass; goals open on the 7 mm2 outline, the 8.90 mm2 goal met
   * - Setup at the slow corner: partition, top, flat
     - +0.547, +0.072, +0.071 ns
     - +0.482, +0.569, +0.482 ns
   * - Hold at the fast corner: partition, top; flat at slow and fast
     - +0.059, +0.131; +0.288, +0.090 ns
     - +0.049, +0.087; +0.282, +0.004 ns
   * - ``fab_clk`` group and shift mode, flat setup
     - +3.086, +3.152 ns
     - +6.849, +3.201 ns
   * - ``pix_clk`` insertion and skew, flat
     - 2.729 and 0.570 ns
     - 2.684 and 0.581 ns over 32,572 pins
   * - Utilization with padding: partition, top
     - 75.3%, 67.6%
     - 81.9%, 74.0% on the rows outside two lanes of the band; with every row 61.8%, missed (Mended
       build)
   * - Power at the typical corner, steady frames: top, each partition
     - 383.4, 88.3 mW
     - 381.8, 85.4 mW
   * - Static IR drop: partition, top
     - 0.166%, 0.148%
     - 0.174%, 0.331%
   * - Throughput, testbench (its clock is 7.812 ns at 1 ps precision; 222,222 frames/s at 128 MHz)
     - 222,236 frames/s
     - 222,236 frames/s
   * - Scan chains
     - 8 of 3,229 flops; 1,593, 1,594, 1,593, 110
     - 8 of 3,328 flops; 1,975, 1,975, 1,976, 110
   * - Port timing of the views against flat timing
     - within 5.0 ps
     - within 5.5, 6.2 and 4.6 ps

Revision 2.0's views are in ``build/handoff-2.0`` beside 1.1's, with an abstract, outline and pin
table of their own (Beatrice-HPC integration notes, Revision 2.0). With the release bars (run
release-4) the partition passes 30 checks and the top fails only the 7 mm2 goal, with 30 checks passed.

Known limits of revision 2.0, beside those of 1.1 and 1.0 below:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Item
     - Figure and cause
     - Record
   * - Top utilization
     - 61.8% with padding against 66% with rows over the whole band (Mended build). The partitions
       set the die's height and the macro the east strip's width, so the band is taller than its
       logic needs; a band of 850 um met the figure but its pairs' traffic overflowed the margins
     - top-faults-1, sp-floorplan-1
   * - Outline and aspect
     - 8.88 mm2 at 1.93:1 against 7 mm2 at about 1.6:1. The macros and the padded cells at the
       utilizations that route need 7.34 mm2 before any channel, strip or corridor. The east strip
       takes the single-port macro's 784.48 um width and the partitions are shorter, so the die is
       wider for its height
     - sp-floorplan-1
   * - Global route residue
     - Over the adjusted capacity, on edges with free tracks: 5 and 7 tracks in the partition at the
       map channel's mouth, and at the top 409 at 782a9e2 and 30 with every band row (Mended build).
       Detailed routing leaves no violation
     - sp-floorplan-1, top-faults-1
   * - Flat hold at the fast corner
     - +0.004 ns from ``scan_in[8]`` and +0.030 ns from ``out_ready`` at 782a9e2, with the
       constraints' zero minimum input delay; +0.083 ns in the mended build
     - sp-2.0-1, top-faults-1
   * - Flow against sign-off
     - The flow's reports time at nominal RC and with the platform's via resistance of 2 ohm (the
       LEF's is 20 ohm), so they read the top at +0.79 ns where sign-off reads +0.569 ns
     - sp-signoff-1
   * - Mutant of lane 0's ``valid_w4`` never reset
     - Survives the bench of revision 1.1, which is locked and was not changed
     - sp-signoff-1
   * - CI time
     - 35.8 minutes on a loaded machine, with revision 2.0's lane setting it
     - ci-rehearsal-3

Release 1.1
-----------

Revision 1.1 is commit a05ea22, an ECO of release 1.0. In a divided gain update the solver now limits
the state ``G`` to 0x20_0000 to 0x80_0000 (gain 0.5 to 2.0), since a ratio more than two times off
means a wrong calibration rather than a drift. ``STATUS`` bit 8, ``gain_limit``, is set by every
such update that the limit changed, and ``ID`` reads 0x4245_0101. The manual gain is never limited,
and the limit takes no cycle, so the gain timing budget stays at 53 of 65 cycles. Beatrice-HPC
specification (Gain solver) and Beatrice-HPC interface give the rules.

The change was made as a released block is changed. At a05ea22, release 1.0's RTL, model, testbench
and scripts stayed as they were, and make rebuilt 1.0's routed top from them byte for byte (final DEF
md5 ``3a83b2dd09e503edac26470a8875ee18``). The revision's RTL, model and testbench changes are one patch,
``eco/revision-1.1.patch``, which make applies to a copy. The copy is synthesized, and the ECO script
takes the changed registers' cones into 1.0's routed database: 280 cells added, 72 dead cells swept,
none moved, and 892 nets routed again, on Metal1 to Metal5 and the base layers of the new cells
(run eco-1.1-1). The partition does not change. The design is still not signed off, because the
outline of 9.50 mm2, which an ECO cannot change, misses the specification's 7 mm2.

A clean checkout of a05ea22 ran ``make signoff`` and ``make handoff`` (runs eco-1.1-2 and handoff-7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 1.1
   * - Sign-off of the top
     - SIGNOFF OPEN, 29 checks pass; goals open on the outline
     - SIGNOFF OPEN, 32 checks pass (with frozen, faults and rebuilt); goals open on the outline
   * - Frozen start: ports, pins, pin order, outline, placement, clock tree
     -
     - 7 of 7 items pass; 280 cells added (at most 300), 0 moved
   * - Setup slack of the top at the slow corner, sign-off and flat
     - +0.475 and +0.475 ns
     - +0.072 and +0.071 ns
   * - Hold slack, sign-off at the fast corner and flat at slow and fast
     - +0.131, +0.286 and +0.090 ns
     - +0.131, +0.288 and +0.090 ns
   * - ``fab_clk`` group, flat
     - +6.547 ns
     - +3.086 ns
   * - ``pix_clk`` insertion and skew, flat
     - 2.725 and 0.568 ns
     - 2.729 and 0.570 ns over one pin more
   * - Top utilization with padding
     - 67.4%
     - 67.6%
   * - Power, typical corner
     - 383.4 mW
     - 383.4 mW
   * - Static IR drop of the top, VDD and VSS
     - 0.148% and 0.118%
     - 0.148% and 0.118%
   * - Scan chain 9
     - 1,593 flops
     - 1,594 flops, with ``STATUS[8]`` after ``STATUS[0]``
   * - Port timing of the views against flat timing
     - within 5.0 ps
     - within 5.0 ps

The partition's sign-off, unchanged, ended SIGNOFF PASS with 29 checks in the same run. With the
release bars (run release-3) revision 1.1 passes every check but the outline goal, so it ends SIGNOFF
FAIL. The hand-off holds 1.1's top views, built from the ECO's database. Its abstract keeps 1.0's
outline, 555 pins and 1,410 Metal5 obstructions, which ``make check-handoff`` compares, so 1.1 drops
into a chip floorplan made for 1.0. Release 1.0's views stay buildable (README, Hand-off views).

Known limits of revision 1.1, beside those of 1.0 below:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Item
     - Figure and cause
     - Record
   * - Setup slack of the top
     - +0.072 ns at sign-off. The limit's compare and select follow the solver's update adder, which
       release 1.0 built as a slow chain where it had slack. The ECO's synthesis aims at 6.0 ns and
       takes the compare from its own faster adder, which took the ECO's own figure from -0.72 to
       +0.25 ns, and the new cells are sized. Sign-off's extraction and uncertainty leave +0.072 ns
     - eco-1.1-1
   * - One flag for four quadrants
     - ``STATUS.gain_limit`` does not say which quadrant was limited. A limited quadrant reads exactly
       0x2000 or 0x8000 in ``GAIN`` q until its next update
     - design review G5
   * - Placement of the new cells
     - 16 of the new cells were legalized more than 12 rows from their places, the farthest 280 um,
       since the rows around the solver are full. The repair of slew after routing added four buffers
       on four such nets
     - eco-1.1-1
   * - Mutants of the limit
     - Sign-off's draw of 30 and 20 mutants held none in the limit or the flag. Three planted faults
       (a bound moved, the upper limit acting on the bound, the lower limit's flag lost) stand in,
       and the bench catches each
     - eco-1.1-2
   * - A W1C of the flag in the update's own cycle
     - The set wins, as for the other flags. From the ports the cycle cannot be hit, so only a unit
       testbench of the top forces it
     - design review G2

Release 1.0
-----------

Release 1.0 is commit 4c6eac5, the commit whose clean checkout ran ``make signoff`` and
``make handoff`` for the figures on this page. It replaces the earlier candidate, commit 1cea11f,
whose top missed the utilization target and the antenna rule and whose partition kept trunk wire on
Metal3. The design is not signed off, because its outline of 9.50 mm2 misses the specification's
7 mm2. After three attempts at that limit the release goes on from the best routed layout, and the
miss stays listed with its cause (see Known limits and open items). Every other target is met, but
for a residue of the partition's global route (3 tracks over capacity before detailed routing, which
leaves no violation).
Beatrice-HPC interface gives the ports and registers, and Beatrice-HPC integration notes tell how to
place, supply, clock and test the block.

Views
~~~~~

``make handoff`` writes 28 files into ``build/handoff/``, 394,976,119 bytes in all, and a
``MANIFEST`` with the size, sha256 and commit of each (run handoff-6).

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
     - Size (MB)
   * - ``beatrice.gds``, ``quadrant.gds``
     - layout of each level, merged with the kit's cells and macros
     - 74.2, 42.8
   * - ``beatrice.lef``, ``quadrant.lef``
     - abstracts, with the reserved Metal5 tracks cut out of the claim
     - 0.33, 0.18
   * - ``beatrice.v``, ``quadrant.v``
     - final netlists
     - 3.3, 4.9
   * - ``beatrice.{slow,typical,fast}.lib``
     - timing views of the top, one a corner
     - 1.8 each
   * - ``quadrant.{slow,typical,fast}.lib``
     - timing views of the partition, one a corner
     - 1.0 each
   * - ``beatrice.{slow,typical,fast}.spef``
     - parasitics of the top at each corner's RC
     - 35.7 each
   * - ``quadrant.{slow,typical,fast}.spef``
     - parasitics of the partition at each corner's RC
     - 50.9 each
   * - ``beatrice.func.sdc``, ``beatrice.shift.sdc``, ``quadrant.func.sdc``, ``quadrant.shift.sdc``
     - constraints of each mode as resolved on the final layout
     - 0.26 and 0.14 each
   * - ``constraints/``, six files
     - the committed constraints of both modes and of the timing views, for each level
     - below 0.01 each

Every read-back item of ``make check-handoff`` passes: LEF against DEF, Liberty against LEF, and the
GDS's cells, pins, outline and reserved tracks. The port timing of the views agrees with flat timing
within 5.0, 3.0 and 2.6 ps at the slow, typical and fast corners, against a tolerance of 25 ps.

Figures
~~~~~~~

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
     - +0.475 ns
     - ``make flat-timing``
   * - Hold, functional mode, slow and fast corners
     - 0 ns or more
     - +0.286 and +0.090 ns
     - ``make flat-timing``
   * - Setup, shift mode (25 MHz)
     - 0 ns or more
     - +3.194 ns
     - ``make flat-timing``
   * - Hold, shift mode, slow and fast corners
     - 0 ns or more
     - +0.286 and +0.090 ns
     - ``make flat-timing``
   * - ``pix_clk`` insertion delay and skew, flat over 30,647 clock pins
     - 5.1 ns and 0.7 ns
     - 2.725 ns and 0.568 ns
     - ``make clock-report``
   * - Trunk wire below Metal4, partition and top
     - 0
     - 0 and 0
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
     - 75.3% and 67.4%
     - ``make check-utilization``
   * - Channels between partitions
     - 40 um or less
     - 38.40 um between the columns, 38.64 um between the rows
     - ``make check-utilization``
   * - Outline
     - 7 mm2 or less, about 1.6:1
     - 4011.36 x 2367.12 um, 9.495 mm2, 1.69:1
     - run handoff-6
   * - Partition outline
     -
     - 1493.76 x 1164.24 um
     - run handoff-6
   * - Port timing of the top's views against flat timing
     - within 25 ps
     - within 5.0 ps at every corner, 1,100 slacks of 551 ports
     - run handoff-6
   * - Global route overflow in the routing stage, partition and top
     - none
     - 3 tracks (1 after the repairs, with free tracks) and 0
     - route logs, runs quadrant-trunk-1 and beatrice-close-1
   * - Antenna, partition and top
     - every net within its ratio
     - 0 and 0 nets
     - sign-off's antenna check

Sign-off
~~~~~~~~

The sign-off command ran at both levels in that checkout (runs quadrant-signoff-5 and
beatrice-signoff-8, with ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quadrant``
     - ``beatrice``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 29 checks pass; goals open on the outline
   * - Setup slack, slow corner
     - +0.547 ns
     - +0.475 ns
   * - Hold slack, fast corner
     - +0.059 ns
     - +0.131 ns
   * - Static IR drop, VDD and VSS
     - 0.166% and 0.164%
     - 0.148% and 0.118%
   * - Power, typical corner, steady frames of the workload
     - 88.3 mW
     - 383.4 mW with the four partitions
   * - Coverage, lines and branches
     - 100% and 99.5%
     - 100% and 99.8%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 17 of 20

The static IR drop of the two levels adds up to 0.314% on VDD and 0.283% on VSS against 3%. With the
release bars (run release-2) the partition ends SIGNOFF PASS with 30 checks and its record compared,
and the top passes 30 checks and fails on the outline goal alone (SIGNOFF FAIL), since a release allows
no open item.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline stands in ``signoff/pending`` with its figure. The others miss no target of the
specification, but each limits what the release can be used for or how it can be rebuilt.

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
   * - Partition's global route residue
     - The partition's routing stage ends its first global route 3 tracks over capacity on 3 gcell
       edges, and its incremental one after the repairs 1 track over the adjusted capacity on one
       gcell edge with free tracks, at the lower map memory's corner by the mouth of its channel.
       Detailed routing leaves no violation. The top reads zero
     - quadrant-trunk-1
   * - Port buffer of ``frame_sync``
     - The ECO gives every input with a far load a buffer near its pin, but the legalizer puts
       ``frame_sync``'s 436 um from it, since the rows near that pin are full. The port's timing in
       the views agrees with flat timing within the tolerance
     - beatrice-close-1
   * - Rows under the north edge of the corridor
     - Kept for the port buffers of the scan pins, they also took part of the output stage at
       placement, where the leaf clock buffer then needed an antenna diode; the ECO shifted 27 cells
       to seat it
     - beatrice-close-1
   * - The ECO's trunk fallback
     - When the ECO's route of the other nets moves a clock trunk net below Metal4, the ECO routes
       that net alone again with the other nets held in place and Metal2 and Metal3 blocked over the
       trunk's hops, and a mending route of the whole design follows. On this layout it ran for three
       nets and left no violation and no trunk wire below Metal4. The mending route is not bound to
       succeed on a top rebuilt with another placement
     - beatrice-signoff-8
   * - Clock insertion of the top
     - ``pix_clk`` reaches the partitions' clock pins at 0.923 to 0.933 ns and ``fab_clk`` the top's
       flops at 0.646 to 0.660 ns, about 0.1 and 0.17 ns later than on the candidate 1cea11f; the
       flat insertion is 2.725 ns against 5.1 ns. The cause was not traced
     - beatrice-signoff-8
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
