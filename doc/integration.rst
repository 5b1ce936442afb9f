Beatrice-HPC integration notes
==============================

Beatrice-HPC is handed to chip integration as one hard block, ``beatrice``, in IHP SG13G2. It holds
four copies of the hardened partition ``quadrant`` (``u_quad0`` to ``u_quad3``), six two-port SRAM
macros of the output buffer and the top's own logic, and it is read on the chip as a macro with its
own LEF, Liberty and GDS. What the block does at its ports and registers is in Beatrice-HPC interface.
This page tells the integration engineer how to place, supply, clock, constrain and test it.

``make handoff`` builds every view below into ``build/handoff/``, the partition's from its final stage
and the top's from revision 1.1's ECO database, and so builds both levels and the ECO first in a clean
checkout. ``make check-handoff`` reads the views back with the tools of chip integration. The figures
on this page are those of release 1.0, commit 4c6eac5, whose hand-off is run handoff-6, unless the
next section gives revision 1.1's. Each figure that comes from the layout names that run or the
project's own check that measured it on the same layout. Take positions and sizes from the generated
pin table and the LEF of the hand-off you hold.

Revision 1.1
------------

Revision 1.1 (commit a05ea22, hand-off run handoff-7) is an ECO of release 1.0 inside the block. Its
outline, its 555 pins with their shapes, and its Metal5 obstructions with the reserved tracks are
those of 1.0, and ``make check-handoff`` compares 1.1's LEF with 1.0's on all three, so a chip
floorplan, power grid and bus plan made for 1.0 take 1.1 unchanged. What changes for integration:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Revision 1.1
   * - ``ID`` at 0x0000
     - 0x4245_0100
     - 0x4245_0101
   * - ``STATUS`` bit 8, ``gain_limit``
     - reads 0
     - sticky, W1C, set by a divided gain update that the limit of 0.5 to 2.0 changed
   * - Scan chain 9 (``scan_in[9]`` to ``scan_out[9]``)
     - 1,594 flops
     - 1,595 flops: ``u_pix_regs.status[8]`` follows ``u_pix_regs.reg_rdata[19]``; 30,726 flops in all
   * - ``pix_clk`` insertion and skew, flat
     - 2.713 ns and 0.568 ns over 30,651 clock pins
     - 2.713 ns and 0.568 ns over 30,652 clock pins
   * - Port timing of the Liberty views against flat timing
     - not built in the last pass (within 5.0, 3.0 and 2.6 ps at 4c6eac5)
     - within 6.4, 4.9 and 3.9 ps at the slow, typical and fast corners (run top-faults-1)

Timing views, netlist, parasitics, GDS and resolved constraints of the top must all come from the same
revision. The partition's views are the same in both. Release 1.0's views are built with
``make handoff check-handoff HANDOFF_TOP=build/beatrice HANDOFF_OUT=build/handoff-1.0
HANDOFF_CHECKS=build/handoff-1.0-checks``.

Revision 2.0
------------

Revision 2.0 (hand-off in ``build/handoff-2.0``) is a derivative of revision 1.1 with single-port
dwell and output-buffer memories, built afresh at both levels for a smaller die. Its ports, their
names and directions, its timing budgets, registers and ID (0x4245_0101) are revision 1.1's. Its
outline, pin positions, Metal5 obstructions and power grid are its own, so a chip floorplan made for
1.0 or 1.1 must be redone for it. ``make handoff`` builds revision 1.1's views and 2.0's from the same
checkout, and ``make check-handoff`` reads both back. Take 2.0's positions from its own generated
pin table and its own LEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1.1
     - Revision 2.0
   * - Outline
     - 4011.36 x 2367.12 um (9.495 mm2, 1.69:1)
     - 4140.48 x 2145.36 um (8.883 mm2, 1.93:1)
   * - Partition
     - 1493.76 x 1164.24 um
     - 1493.76 x 1053.36 um
   * - Memories
     - 8 map 512x64, 14 two-port 512x32
     - 8 map 512x64, 14 single-port 256x64
   * - Scan chains 0 to 7 (each partition's two)
     - 3,229 flops each
     - 3,328 flops each
   * - Scan chains 8 to 11
     - 1,594, 1,595, 1,595 and 110 flops
     - 1,976, 1,977, 1,977 and 110 flops
   * - Pins
     - 555 in the LEF, 553 in the pin table
     - the same names, sides and layers, at other positions

The rules of this page stand for revision 2.0 as for 1.0: the origin on the Metal5 grid and a
multiple of 1.68 um, R0 or MX, the supply straps on TopMetal1 at the same pitch, and the same
constraints. The figures of the layout that the rest of this page gives are release 1.0's and revision
1.1's, and revision 2.0's are in Beatrice-HPC release notes (Release 2.0). Revision 2.0's pins, generated
from its hand-off LEF and resolved constraints:

.. include:: integration_pins_2.0.rst

Outline
-------

The block is a rectangle with its origin at the south-west corner of its die. It is 4011.36 x
2367.12 um (9.495 mm2, 1.69:1), and the hand-off's LEF and the final DEF agree on it (run handoff-6).
The partitions inside are 1493.76 x 1164.24 um each. All vertical sizes of the block are multiples
of 1.68 um (four Metal5 pitches), so the block must be placed with its origin on the chip's Metal5
track grid and its y origin on a multiple of 1.68 um from the chip's first Metal5 track, R0 or MX
only. Any other placement moves the reserved tracks (see below) off the chip's.

The cells at the die edge reach past the outline on two base layers, by 0.24 um on NWell (31/0) and
0.07 um on pSD (14/0) (run handoff-6). The routing and pin layers stay inside. Keep the neighbours'
wells at the kit's spacing from the outline plus that overhang.

Pins
----

Signal pins sit on the west edge (pixel streams, ``pix_clk``, ``pix_rst_n``), the east edge (output
stream) and the north edge (AHB-Lite, ``fab_clk``, ``fab_rst_n``, frame sync, scan). West and east pins
are on Metal3, north pins on Metal2 and Metal4, each at least two tracks from the next. Position is the
pin's centre along its edge, y for the west and east edges and x for the north edge, measured from the
block's origin. The budgets are those of the block's own constraints (see Constraints). Input and
output delays count from the mean clock arrival at the block's registers, which the resolved SDC
names as a reference pin. The table below is generated from the hand-off LEF and SDC by
``make integration-pins``.

.. include:: integration_pins.rst

Every functional input goes to a buffer next to its pin and is captured in a flop of the top, except
``out_ready`` and the AHB address phase, which pass some logic first. Every functional output comes
from a flop through a buffer next to its pin. ``scan_en`` fans out through a buffer tree to every
partition and flop. Every other input whose nearest load stands more than 200 um from its pin, as the
scan inputs of the partitions' chains, gets a buffer of its own near the pin, so that the chip drives
the pin and not the wire across the block (``frame_sync``'s buffer stands 436 um away, run
beatrice-close-1).

Power
-----

The supply pins are the block's TopMetal1 straps, ``VDD`` and ``VSS``. TopMetal2 belongs to the chip,
and the chip's TopMetal2 grid lands on these straps with TopVia2.

.. list-table::
   :header-rows: 1

   * - Element
     - Layer
     - Place
   * - Straps, the supply pins
     - TopMetal1, vertical
     - 2.2 um wide every 72.96 um, ``VDD`` centred at x = 43.20 um and ``VSS`` 36.48 um east of each,
       over the whole height west and east of the partitions and in the channel between the
       partition columns
   * - Partition straps
     - TopMetal1
     - the partitions' own, on the same pitch and phase. The LEF shows them as pin shapes only where
       they cross the channel between the rows (y = 1167.52 to 1199.60 um)
   * - West strip pair
     - TopMetal1
     - ``VDD`` and ``VSS`` 1.64 um wide, centred at x = 10.82 and 14.10 um
   * - Grid below
     - Metal5 and Metal1
     - the block's own, joined to the straps inside the block

The chip's TopMetal2 should cross every strap, horizontally, at a pitch no coarser than the straps'
own, so that no strap is fed from one end only. Over the partitions the LEF gives supply pin shapes
only in the channel between the rows, although the partitions' straps run their full height. A power
router that lands only on pin shapes will therefore feed those straps through the block's own grid. To
feed them directly, place the TopVia2 over a partition on its straps by the pitch and phase in the
table above. The static IR-drop limit of 3% per rail is shared between the block's levels as 1.5% in
the partition and 1.5% in the top, and sign-off checks each level against its share. The 3% is
therefore taken by the block, and whatever the chip's grid drops down to the straps comes on top of it
and must fit the chip's own budget.

TopMetal1 over the block carries only the straps. The LEF does not claim the rest of TopMetal1, so
that TopVia2 can reach the strap pins, and the chip must keep its own wiring off TopMetal1 over the
block.

Routing over the block
----------------------

The block claims Metal1 to Metal5 over its whole outline, except every fourth Metal5 track, which is
kept free for chip buses. Metal5 tracks lie at y = 0.42 k um from the block's south edge, and the
reserved ones at y = 0.84 + 1.68 n um (1,409 tracks, run handoff-6). The LEF cuts its Metal5
obstruction at each reserved track, 0.315 um to each side (half the 0.21 um keep-out and the layer's
spacing). A chip bus may cross the block on these tracks in the east-west direction, over the
partitions and the top alike, and on TopMetal2 anywhere. The GDS holds no Metal5 shape on a reserved
track at either level (run handoff-6), and the rule report finds none on the routed databases.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Insertion as built, slow corner
     - In the Liberty, slow corner
   * - ``pix_clk``
     - west, 1183.56 um
     - 7.8125 ns (128 MHz), 40 ns in shift
     - 2.725 ns from the pin to the latest flop, 0.568 ns skew over 30,647 clock pins, flat over
       both levels on sign-off's parasitics (``make clock-report`` in ``make signoff``)
     - ``max_clock_tree_path`` 2.43 ns and ``min_clock_tree_path`` 1.89 ns at an ideal edge (run
       handoff-6)
   * - ``fab_clk``
     - north, 3271.68 um
     - 20 ns (50 MHz), 40 ns in shift
     - 0.646 to 0.660 ns at the top's 110 flops (final report of the top)
     - 0.56 and 0.55 ns at an ideal edge (run handoff-6)

The two clocks are asynchronous, and the block crosses between them only through its own
synchronizers. The clock tree ends inside the block, so the chip must balance its own registers that
talk to the block against the insertion above, not against the pin. The Liberty of each corner gives
the clock tree paths at that corner, which a timer reads as the latency behind the pin.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in
their own domain. Each may be used alone. The timing of a reset pin is bounded by one pixel period
(7.8 ns, ``set_max_delay``), not by a clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears alone
     - What keeps running
   * - ``pix_rst_n``
     - partitions, solver, output buffer, pixel-side registers (to their reset values) and both
       sides of the configuration bridge. ``out_valid`` is low, beats and ``frame_sync`` are ignored,
       and every AHB access to the pixel domain ends with ERROR until the bridge has recovered
     - the AHB slave and the fabric-side registers
   * - ``fab_rst_n``
     - AHB slave, fabric-side registers and both sides of the bridge. ``ahb_hreadyout`` is low until
       the slave leaves reset
     - the pixel domain with its settings, and frames pass unchanged

Note that the slave drives ``ahb_hreadyout`` low during its reset, where AMBA asks for high, so that
no transfer completes while it cannot act on it. The bus fabric must not wait for the block's
``ahb_hreadyout`` while ``fab_rst_n`` is low.

Scan
----

Every flop is a scan flop, and each chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length (flops)
   * - 0 to 7, two in each partition (quadrant q: 2q and 2q + 1)
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``pix_clk``
     - 3,229 each
   * - 8 to 10, the top's pixel domain
     - ``scan_in[10:8]``, ``scan_out[10:8]``
     - ``pix_clk``
     - 1,593 each
   * - 11, the top's fabric domain
     - ``scan_in[11]``, ``scan_out[11]``
     - ``fab_clk``
     - 110

The lengths are those that ``make scan-shift-beatrice`` shifted through on the final netlists (30,721
flops in 12 chains). The tester drives both clock pins at 40 ns (25 MHz). ``scan_mode`` is held high
for the whole test, which holds every clock gate open and passes the reset pins straight to the flops,
so ``pix_rst_n`` and ``fab_rst_n`` must stay high while the chains shift and capture. ``scan_en`` high
shifts every chain by one bit on each rising clock edge, and ``scan_en`` low captures. ``scan_in`` is
sampled on the rising edge and ``scan_out`` changes after it, with 10 ns each way against the mean
clock arrival in the shift mode. A load of the longest chain takes 3,229 cycles (129 us). The two
domains' chains may shift together, since no chain crosses. In functional operation ``scan_mode`` and
``scan_en`` must be tied low, because a register behind an open clock gate loads on every edge.
``make scan-shift-beatrice`` runs a shift through every chain on the final netlist.

Drivers and loads
-----------------

The block is timed with every input driven by an ``sg13g2_buf_2`` and every output loaded with 20 fF,
in both modes (``constraints/beatrice.func.sdc``, ``constraints/beatrice.shift.sdc``, and the port
entries of ``signoff/beatrice.limits.toml``). A stronger driver or a lighter load only helps. A chip
wire to a pin that loads an output beyond 20 fF, or an input driven more weakly than an
``sg13g2_buf_2``, must be timed on the chip with the Liberty views, which hold the arcs over the
slew and load of their tables.

Constraints
-----------

Each mode has its own file. The committed files source a helper of the sign-off command that finds
the register at the mean clock arrival, so the hand-off also carries each mode as the timer resolves
it on the final layout, with that register named. The timing views are written from a third file
that has no driving cell and leaves ``scan_en`` and ``scan_mode`` free, so that one view serves both
modes.

Rule report
-----------

The manufacturability rules (clock trunks on Metal4 and Metal5 only, padding of scan flops, clock
gates and cells with five or more signal pins, and free reserved Metal5 tracks) are checked on each
level's last routed database by ``make rule-report-quadrant`` and ``make rule-report-beatrice``
(``flow/checks/rules.mk``), which write ``rule_report.rpt`` beside the database. Each rule must read
zero. On this layout each does:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``quadrant``
     - ``beatrice``
   * - Trunk wire below Metal4 outside pin access
     - 0 shapes on 281 trunk nets
     - 0 shapes on 261 trunk nets
   * - Metal5 shapes on reserved tracks
     - 0 on 693 tracks
     - 0 on 1,409 tracks
   * - Cells within the padding of a padded cell
     - 0 cells, around 9,839 padded cells
     - 0 cells, around 7,802 padded cells

Views and their use
-------------------

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Contents
     - Step of chip integration
   * - ``beatrice.lef``
     - abstract of the block: outline, pins, supply straps, claims on Metal1 to Metal5 with the
       reserved tracks cut out
     - floorplan, placement, power planning and routing
   * - ``beatrice.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - timing model of the block at each corner, each written with that corner alone, with its
       port arcs and clock tree paths
     - synthesis and timing of the chip
   * - ``beatrice.gds``
     - the block merged with the partitions, the kit's cells and the macros, standing alone
     - GDS merge, DRC and LVS of the chip
   * - ``beatrice.v``
     - final netlist of the top, with the partitions as ``quadrant`` and the memories as the
       kit's masters
     - LVS, gate-level simulation, flat timing
   * - ``quadrant.v``, ``quadrant.lef``, ``quadrant.*.lib``, ``quadrant.gds``
     - the partition as the top uses it, with a timing view at each corner
     - flat timing and hierarchical LVS
   * - ``*.slow.spef``, ``*.typical.spef``, ``*.fast.spef``
     - parasitics of each level at each corner
     - flat timing with the netlists
   * - ``beatrice.func.sdc``, ``beatrice.shift.sdc``, ``quadrant.*.sdc``
     - constraints of each mode, resolved on the final layout
     - timing of the block in the chip's context
   * - ``constraints/``
     - the committed constraint files, with the reason of each exception
     - review of the block's constraints
   * - ``MANIFEST``
     - size, sha256 and the commit that built each file, generated
     - receipt of the hand-off

The SPEF of each corner is the flow's extraction at nominal RC with its capacitance scaled by 1.12
at the slow corner and 0.88 at the fast one, the factors with which sign-off derives its corners.
The timing views of both levels are written on the same scaled SPEF of their corner, so a timer that
reads the block by its views sees the parasitics of flat timing.

Open items
----------

The block is not signed off while the outline is missed. That item stands in ``signoff/pending``
with its figure; the others miss no target and are listed for use.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run or check
   * - Outline against the specification's 7 mm2 at about 1.6:1
     - 9.50 mm2 (4011.36 x 2367.12 um, 1.69:1) after three attempts. The 22 macros take 3.31 mm2
       and the padded cells 3.27 mm2 at synthesis
     - outline-1
   * - Partition's global route
     - 3 tracks over capacity at the first global route of its routing stage and 1 after the
       repairs, at the lower map memory's corner, with free tracks there; detailed routing leaves no
       violation
     - quadrant-trunk-1
   * - Port buffer of ``frame_sync``
     - legalized 436 um from its pin, since the rows near the pin are full; the port's timing in
       the views agrees with flat timing within the tolerance
     - beatrice-close-1
   * - Port timing of the views against flat timing
     - within 5.0, 3.0 and 2.6 ps at the slow, typical and fast corners over 1,100 slacks of 551
       ports, against a tolerance of 25 ps
     - handoff-6
