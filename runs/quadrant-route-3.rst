Clock trunk on Metal4 and Metal5, hold at both corners, final views
====================================================================

In quadrant-route-2 the rule report found 13.4 mm of the 66 mm of clock trunk below Metal4, nearly
all of it on Metal3 inside the corridor. The router keeps a clock net to its layer range only where
that range has room. Inside the corridor Metal5 is closed to the partition, and Metal4 runs the
other way, so every horizontal trunk wire there fell to Metal3.

We first opened one band of Metal5 in the corridor (12 tracks, y = 98.28 to 105.0 um) for the whole
route. That moved only 4.4 mm of trunk onto the band. The global router does not detour a net to the
band when Metal3 is free at its own height, and the signal nets took 2.7 mm of the band as well, so
7.6 mm stayed on Metal3.

The trunk is now routed in a stage of its own (``flow/quadrant/trunk.tcl``) between the clock tree
and the routing of the other nets. Every other net is marked special for that stage, and both
routers get Metal4 and Metal5 only, so inside the corridor the bands are the only way across. The
cells on the trunk are then fixed, so that the repairs and the legalization leave them in place.
With one band, the trunk stage left 64 shorts at crowded buffer pins, mostly near x = 600 to 700 um
and 1300 to 1400 um, and the full route mended them with 0.56 mm of Metal3. With two bands the
Metal4 runs down from the bands are half as long, and the trunk stage leaves at most one short. A
single band along the south edge, below the pins, left 119 shorts and cost 0.36 ns of setup.

The detailed route of all nets still moved trunk wires to make way for its own, and put 21 um of
short Metal3 jogs on them (the longest 6.7 um, on ``clknet_0__00367_``). The routing stage now marks
the trunk nets special for its detailed route, so that it keeps them exactly as the trunk stage left
them, and only a net that the trunk stage left with a short is routed again. The rule report then
finds 10.6 um below Metal4 outside pin access, all of it from the trunk stage::

    FAIL  rules-quadrant-trunk: 59 shapes of 265 trunk nets below Metal4 outside pin access (Metal1 0.0 um, Metal2 0.0 um, Metal3 10.6 um)
    pass  rules-quadrant-reserved: 0 Metal5 shapes on 718 reserved tracks of 0.21 um every 1.68 um
    pass  rules-quadrant-padding: 0 cells within 0.96 um of one of 10140 padded cells in the same row

These shapes are Metal3 segments of 0.48 to 1.44 um, and the vias and patches at their ends, each
on the way from a buffer pin to the first Metal4 wire, where the Metal4 track straight above the pin
was taken and the via stack steps one to three tracks aside. They reach just beyond the report's
1.0 um of pin access. Asking the router to keep its vias inside the pins on Metal1 to Metal3 did not
change them.

The two bands are y = 49.56 to 56.28 um and 148.68 to 155.40 um in the partition's R0 frame, four
reserved periods each. They take 24 of the corridor's free Metal5 tracks from the top, and the
abstract blocks them whole. The top reaches every signal pin straight across the neighbouring
corridor on Metal5, so no pin may stand at those heights either. In this run 20 pins do, 4 of the
stream inputs on the west edge and 16 of the edge exchange, configuration and sums on the east edge.
The pin placement must leave the bands out.

The first sign-off run on this layout (see Sign-off below) failed one electrical item::

    fail port_buffers: 66 ports meet logic with no buffer or pad between: cfg_in_data[0], cfg_in_data[10], cfg_in_data[11], cfg_in_data[12], cfg_in_data[13] and 61 more

Most inputs went straight to their flops and most outputs came straight from theirs. The clock tree
stage now runs ``buffer_ports`` before the tree (147 input and 171 output buffers). It leaves out
``pix_clk`` and the two scan controls, which case analysis holds constant in both modes.

The clock tree, routing and final stages now load the slow and the fast corner, so that hold is
repaired at both, and ``scripts/check_route.tcl`` judges setup at slow and hold at slow and fast.
The hold margin stays at 0.15 ns. The partition has no generated clock, so the mixing of corners on
a divided clock's latency does not arise here.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk below Metal4 outside pin access
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Flop arrival spread (ns)
     - Router violations
   * - quadrant-route-2
     - 13.4 mm
     - +0.49
     - +0.17
     - +0.02
     - 0.17
     - 0
   * - One band, open to all nets (trial)
     - 7.7 mm (estimate)
     - +0.21
     - +0.21
     - +0.05
     - 0.38
     - 0
   * - One band, trunk routed first
     - 0.56 mm (estimate)
     - +0.50
     - +0.30
     - +0.11
     - 0.21
     - 0
   * - Two bands, trunk routed first
     - 29.3 um
     - +0.32
     - +0.28
     - +0.10
     - 0.27
     - 0
   * - Two bands, trunk kept as routed
     - 8.2 um
     - +0.21
     - +0.27
     - +0.09
     - 0.28
     - 0
   * - Port buffers (final)
     - 10.6 um
     - +0.45
     - +0.28
     - +0.11
     - 0.23
     - 0

The trunk figures are the rule report's, except the two estimates, which come from
``trunk_layers.txt`` with its wider pin reach. The first two rows are from the netlist of
quadrant-route-2. The RTL of the configuration bus and the edge exchange changed during this work,
so the later rows are from new netlists, the last three from the committed RTL with 6,746 flops.

The stages of the last run, with slack at the slow corner unless the column says otherwise, on
estimated wires up to global routing and on extracted ones after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - Clock tree, before repair
     - -1.23
     -
     - -0.45
     - -0.18
   * - Clock tree, repaired
     - +0.49
     - 0
     - +0.37
     - +0.15
   * - Global route, before repair
     - -0.25
     - -0.34
     - +0.20
     - +0.03
   * - Global route, repaired
     - +0.48
     - 0
     - +0.40
     - +0.15
   * - Detailed route and final
     - +0.45
     - 0
     - +0.28
     - +0.11

Global routing ended 794 tracks over capacity, and detailed routing left no violation. After
routing, the flops are clocked between 1.62 and 1.85 ns and the memories between 1.50 and 1.58 ns at
the slow corner::

    clock arrival at flops (6746 pins): min 1.616 mean 1.730 max 1.847 spread 0.230 ns
    clock arrival at macros (6 pins): min 1.499 mean 1.531 max 1.579 spread 0.080 ns

The spread grows from about 0.09 ns after the tree to 0.23 to 0.28 ns after routing, because the
tree is balanced on straight wires and the trunk then detours to the bands. In the run before the
port buffers this set the worst path, from a dwell read capture flop clocked at 1.83 ns to a result
flop clocked at 1.48 ns, with 0.21 ns to spare. In the final run the worst path ends at a dwell read
capture flop, with 0.45 ns to spare.

The trunk by layer, from ``trunk_layers.txt`` of the final DEF, inside and outside the corridor::

    layer      inside um  outside um  access um
    Metal2           0.0         0.0        0.5
    Metal3           3.8         0.0       58.1
    Metal4       14844.4     18897.1        0.0
    Metal5        7304.6     28808.2        0.0
    trunk wire: 69916.8 um

All of the Metal5 inside the corridor lies in the two bands. At any x the trunk takes at
most 6 of the 12 tracks of the lower band and all 12 of the upper one.

The final stage writes ``final.odb``, ``final.def``, ``final.v`` (without fill cells),
``final.spef`` and ``final.gds``, and the views for the top are written from ``final.odb``: the
abstract, and one timing view a corner, each from its own session with only that corner loaded and
from ``constraints/quadrant.views.sdc``, which has no driving cell and leaves the scan inputs free.
The GDS merge checks every cell and every routing via::

    cells without a layout: 0
    routing vias: 315252 in the GDS, 315252 in the DEF
    gds merge: PASS

The timing views are written from nominal RC at every corner, while sign-off extracts the slow
corner at maximum RC and the fast corner at minimum RC, so the views' figures are estimates.

Sign-off
--------

We ran ``signoff run signoff/quadrant.toml -j 4`` twice, each on a copy of the partition's build
folder (``-D layout=FOLDER``), so that rebuilds during the run could not change its inputs. The first
run was on the layout with two bands and the trunk routed first, without port buffers. It failed
``electrical`` (the port buffers above) and ``drc``::

    fail rule/NW.b1: 160 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (429.92, 712.72) in quadrant, (424.89, 712.72) in quadrant, (505.42, 712.72) in quadrant and 157 more

All markers lie in the 1.68 um between the dwell pair and the map pair (y = 711.88 to 713.56 um),
where the NWells of the two memories face each other. A trial with the dwell pair two grid steps
(3.36 um) below the map pair passed the kit's NWell rules with no marker. That gap is set by the
floorplan and is not changed here. We stopped the first run during its mutant check, which depends
on the RTL alone and ran again in the second run. Every other check that it finished passed, among
them slack (42 items), clocks, sdc, lvs, routing, antenna, grid, ir and gatesim.

The second run was on the final layout, with the port buffers. It passed ``electrical`` (19 of 19)
and ``slack`` (42 items), and failed ``drc`` with the same 160 NW.b1 markers and no other rule:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.504
     - +0.321
   * - func, typical
     - +1.235
     - +0.181
   * - func, fast
     - +1.545
     - +0.097
   * - shift, slow
     - +23.619
     - +0.321
   * - shift, fast
     - +24.301
     - +0.097

Sign-off's hold at the fast corner (+0.097 ns) lies within 0.02 ns of the flow's (+0.11 ns), and its
setup at the slow corner, with maximum RC, is 0.05 ns better than the flow's nominal extraction.

The second run's verdict::

    SIGNOFF FAIL quadrant (not signed off): 27 passed; failed: mutants, drc, record; not applicable: frozen, rebuilt, levels, faults

``mutants`` caught 25 of the 30 mutants drawn over all modules, against a bar of 26, and passed the
control set. ``record`` failed because ``runs/signoff.csv`` has no row for the partition yet, which
needs a run with ``--record``. Both depend on the RTL, the testbench and the record, not on the
layout. The run took 81 minutes with four jobs, most of it in the DRC and the mutant check.

Not run here: the top-level check of the views against the partition, flat timing across both
levels, and the kit's density rules, which the sign-off DRC leaves out.
