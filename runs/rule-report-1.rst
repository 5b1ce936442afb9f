First rule report
=================

``scripts/rule_report.tcl`` reads a routed database and counts what breaks the three manufacturability
rules. Every count must be zero. We ran it on a copy of the routed partition that quadrant-route-2
records, and on the placed top, since the top has no routed database yet. Each run takes a few
seconds.

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk shapes below Metal4 outside pin access
     - Shapes on reserved Metal5 tracks
     - Cells in the padding
   * - ``quadrant``, routed
     - 1,389 (Metal2 383 um, Metal3 13,042 um)
     - 0 (718 tracks)
     - 0 (10,113 padded cells)
   * - ``beatrice``, placed
     - not run, no clock wire yet
     - 4 (1,459 tracks)
     - 0 (9,721 padded cells)
   * - ``quadrant`` with one fault of each kind
     - 1,390
     - 1
     - 1

How the rules are read
----------------------

A clock port is an input whose net reaches the clock pin of a register, a clock gate or a memory through
buffers and inverters. From there we follow the tree through buffers, inverters and clock gates. A clock
net is trunk when at least one of its loads carries the tree on, which is a buffer, an inverter or a
partition's clock pin, because the partition's own trunk starts at that pin. A net whose loads are all
register, clock-gate or memory clock pins is a leaf. In the partition this gives 257 trunk nets and 972
leaf nets out of 1,229. Note that a net that feeds a clock gate and buffers is trunk.

Pin access is any shape on Metal1 to Metal3 that lies inside the box of a pin of its own net, grown by
1.0 um on every side. That takes in the via stack on a cell pin and a jog of two tracks to the next free
Metal4 track. Wire segments, vias and patches outside pin access are all counted, and the report gives
their length by layer.

The reserved tracks are the database's own Metal5 tracks that lie 2 modulo 4 pitches above the die's
south edge, the same rule the flow uses for its keep-outs. The script fails if the two sets differ.
Every Metal5 shape is checked against the 0.21 um band of each track: signal and supply wires, the
Metal5 layer of every via, port pins, and the pins and obstructions in the abstract of every instance.
The level's own obstructions are not counted, because they are routing blockages and not metal. In the
partition the nearest Metal5 edge is 0.21 um from a band.

A scan flop, a clock gate or a cell with five or more signal pins must have no other standard cell
within 0.96 um on either side in its row. Fill and decap cells have no signal pins and use no track
above Metal1, so they may sit in the padding (19,529 of them do in the partition). Every other cell
counts, antenna diodes included.

Trunk wire in the partition
---------------------------

The partition fails the trunk rule, as quadrant-route-1 found by hand::

    FAIL  rules-quadrant-trunk: 1389 shapes of 257 trunk nets below Metal4 outside pin access
          (Metal1 0.0 um, Metal2 383.2 um, Metal3 13042.4 um)
    pass  rules-quadrant-reserved: 0 Metal5 shapes on 718 reserved tracks of 0.21 um every 1.68 um
    pass  rules-quadrant-padding: 0 cells within 0.96 um of one of 10113 padded cells in the same row

Of the 13.4 mm below Metal4, 12.96 mm (702 of 812 wire segments) lie inside the corridor along the inner
edge. Metal4 is the vertical layer and the corridor is closed to the partition's Metal5 signals, so a
trunk that runs east or west there has no allowed layer. The longest segment is 273 um of Metal3
(``clknet_leaf_0_pix_clk`` at y = 104.6 um). The other 463 um lie above the corridor in 110 segments of
at most 24 um. Half of that length is on the nets from a clock gate to the first buffer below it (nets
``_00329_`` to ``_00349_``). The fix belongs to the clock tree and routing of the partition, which is
being reworked.

Reserved tracks at the top
--------------------------

The top has four shapes on reserved tracks, one for each partition::

    instance shape  (120.960 1510.320) (1614.720 2451.120) over 560 reserved tracks  u_quad0 (quadrant)

This is the Metal5 obstruction that the partition's abstract draws from the top of the corridor
(265.44 um) to the north edge, so that the top crosses a partition only in the corridor. It also covers
the reserved tracks, which must stay open for the chip's buses over the whole outline. We propose that
the abstract leaves the reserved tracks out of that obstruction (strips between them). The top's own
keep-outs already keep its router off those tracks. The other 1,324 Metal5 shapes of the four abstracts,
the grid pads in the corridors, clear the top's reserved tracks in both the R0 and the MX row, which
confirms that the partitions' tracks fall on the top's.

Test on a broken copy
---------------------

``make rule-report-test`` copies the routed partition with one fault of each kind
(``tests/cases/rule_report/break_rules.tcl``): a 20 um Metal3 path on the root net of ``pix_clk`` in the
middle of the die, a 2 x 0.84 um VDD pad on the reserved track at y = 603.96 um, and an inverter one
site east of a scan flop. It then reports on both databases and requires each count to rise::

    pass  rule-report-test-trunk: 1389 before, 1390 with the fault
    pass  rule-report-test-reserved: 0 before, 1 with the fault
    pass  rule-report-test-padding: 0 before, 1 with the fault
    pass  rule-report-test-exit: the report exited with 1 on the broken copy

A copy without the Metal5 track grid and with ``pix_clk`` disconnected failed both rules with "cannot
run", and a missing database fails before anything is read.

Not checked
-----------

The trunk rule at the top waits for its clock tree and routing. At the top the script sees only what
the partition's abstract carries, so the partition's own wires are covered by the partition's report
alone. The checks read the database, not the GDS. CI runs the test on every routed partition, but not
the report itself, which the partition fails today. No ``final.odb`` exists yet, so both targets read
``route.odb``.
