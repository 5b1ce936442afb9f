Scan chains stitched by sector
==============================

Chain 8 of the top crossed the die 24 times and carried 167 mm of scan wire (run scan-shift-1). We
traced this to the order of the stitching steps and changed how the flops are shared out and
ordered. The runs below use the flow of commit bd06995 with only ``flow/common/scan.tcl`` changed,
and the top is built against the existing partition views.

Cause
-----

The old stitching sorted the flops of each clock by x and cut the list into equal parts before it
looked at any other position. The top's pixel clock has 5952 flops in two places 3.2 mm apart: 687
in the west strip (stream registers and frame sequencer) and the rest in the east strip. Chain 8, the
westmost third, therefore took all of the west strip and the western 1297 flops of the east strip.
Each chain was then ordered as a loop, out along the flops west of its median x and back along the
others, each half as a serpentine of 30 um bands sorted by x. The median of chain 8 lay in the east
strip, so every band between y = 800 and 1700 um held flops of both strips and ran from one to the
other. That gave the 24 crossings and 109 hops over 200 um.

The clock domains and the fixed ends were not the cause. Each chain already took one clock, and
chains 8 to 11 all have their ports within 17 um of each other on the north edge above the corridor.
Chains 0 to 7 go straight from their ports to the partitions' scan pins and are stitched inside the
partition, so they do not bound the top's own chains.

Fix
---

The flops of one clock are now shared out by their bearing from the mean position of that clock's
scan ports. They are sorted by angle, starting after the widest empty angle so that no group wraps
round the ports, and cut into equal counts, so each chain takes one sector of the die. Each sector
is then ordered as a closed tour through its flops and its own ports, built by nearest neighbour and
shortened by 2-opt and Or-opt moves between each flop's ten nearest flops. Distances are Manhattan.
The tour is opened at the ports. If its last flop is the first stage of a synchronizer, the chain is
shifted the other way round, and only when both ends are such stages does the last flop trade places
with the nearest ordinary one before it. The whole stitch takes about one second at either level.

For chain 8 this gives one trip out to the west strip and one back. The pixel chains keep 1984 flops
each, and the partition's two chains 3373 each, so the shift length stays set by the partitions.

Results
-------

Scan wire is the Manhattan length from ``scan_in`` through every flop to ``scan_out``, taken from the
flop centres in ``place.odb``. A crossing is a hop across the channel between the partition columns.
The column "at stitching" is the length that the stitch itself reports on the first global placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Before (mm)
     - After (mm)
     - At stitching (mm)
     - Crossings before, after
     - Hops over 200 um before, after
   * - ``beatrice`` 8
     - 166.9
     - 99.4
     - 40.0
     - 24, 2
     - 109, 106
   * - ``beatrice`` 9
     - 65.2
     - 63.2
     - 25.8
     - 0, 0
     - 70, 55
   * - ``beatrice`` 10
     - 64.2
     - 41.6
     - 23.9
     - 0, 0
     - 67, 14
   * - ``beatrice`` 11
     - 2.7
     - 2.4
     - 1.6
     - 0, 0
     - 0, 0
   * - ``beatrice`` total
     - 299.0
     - 206.6
     - 91.3
     -
     -
   * - ``quadrant`` 0
     - 104.4
     - 83.2
     - 40.7
     - 0, 0
     - 66, 55
   * - ``quadrant`` 1
     - 68.7
     - 82.1
     - 41.7
     - 0, 0
     - 4, 46

The top through the final stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Global route overflow (tracks)
     - 940
     - 1010
   * - Global route wire (mm)
     - 4053
     - 4040
   * - Hold buffers inserted (clock tree and routing stages)
     - 1702
     - 1447
   * - Router violations
     - 0
     - 0
   * - Setup, hold slow, hold fast after routing (ns)
     - +0.53, +0.18, +0.08
     - +0.46, +0.03, +0.01
   * - Flat ``pix_clk`` skew and insertion (ns)
     - 0.568, 2.669
     - 0.677, 3.268

With the new chains the top passes ``check-floorplan-beatrice``, ``check-route-beatrice``,
``scan-shift-beatrice`` (12 chains, 0 mismatches in 16 snapshots), ``equiv-final-beatrice``
(equivalent) and ``flat-timing`` in both modes at both corners (worst hold +0.001 ns at the fast
corner). Sign-off's crossings check passed 9 of 9 items::

    PASS  crossings    9 of 9 items passed, 39 s

A partition built to routing with the new chains passes ``check-floorplan-quadrant``,
``check-route-quadrant`` (setup +0.55 ns, hold +0.08 ns at the fast corner, overflow 1018 against 751),
``scan-shift-quadrant`` and ``equiv-final-quadrant``.

Where the length goes
---------------------

The chains are ordered on the first global placement, and the timing-driven placement that follows
runs the spreading again from there. Flops move by hundreds of microns, so the chains lose more than
half of their order: chain 8 is 40 mm at stitching and 99 mm once placed, and the partition's chains
double. Stitching after the timing-driven placement keeps the order. In a trial with a scratch copy of
both placement scripts, with the stitch moved below the timing-driven ``global_placement`` and nothing
else changed, we measured:

.. list-table::
   :header-rows: 1

   * - Stitched after
     - ``beatrice`` 8 to 11 (mm)
     - ``beatrice`` total (mm)
     - ``quadrant`` 0 and 1 (mm)
     - Top overflow
   * - First placement
     - 99.4, 63.2, 41.6, 2.4
     - 206.6
     - 83.2, 82.1
     - 1010
   * - Timing-driven placement
     - 39.8, 48.8, 37.6, 2.0
     - 128.2
     - 41.2, 43.0
     - 665

That top routed with 0 violations, +0.51 ns setup and +0.11 ns hold at the fast corner. The partition
trial was taken to placement only. The placement scripts should stitch at that point.

Failed and unchecked
--------------------

The first run with the new chains, before Or-opt was added, stopped at global routing with an
overflow of 5725 tracks. After the clock tree the pixel reset path from ``u_pix_reset`` to the
``pix_rst_n`` pins of ``u_quad0`` and ``u_quad2`` missed its 7.8 ns bound by 0.23 ns, because the
top's flops came out 0.16 ns later on the tree. The setup repair then placed 1917 buffers, 401 of
them in the channel between the partition rows. In the run with Or-opt the reset paths (recovery at
``u_out_stage`` and the bound at ``u_quad1/pix_rst_n``) still missed by 0.16 ns after the tree, but
the repair there resized cells and placed no buffers, and the routing stage closed the last 0.04 ns
with 354 buffers. The chain order changes the timing-driven placement only indirectly, and the reset
paths have little margin in every run, so the overflow and the flat skew (0.677 ns against 0.7 ns)
will move with any change to the placement.

The top was built against the existing partition views, which still hold the old partition chains.
Sign-off's other checks were not run, so shift-mode timing of the new chains rests on the flat
timing check alone.
