# Beatrice-HPC

Beatrice-HPC is the hybrid counting-integrating pixel combiner of a STEM detector processor. It takes
the four 58-bit pixel streams of a 64x64 hybrid pixel detector, eight pixels a cycle at 128 MHz, corrects
each pixel's count for dead time, calibrates its charge, blends the two by a rate-indexed weight table,
and sums the result over 1 to 256 dwell frames. A cross-calibration solver keeps the four quadrants'
charge gains matched to their counts. The design is built in IHP SG13G2 as two levels: the partition
`quadrant` (32x32 pixels, two lanes, four SRAM macros), hardened once and placed four times, and the top
`beatrice` with the solver, a one-frame output buffer of six SRAM macros, and the AHB-Lite registers.

![The placed top: four partitions, the west strip of stream registers, and the east strip with the output buffer's six macros around the logic band](doc/images/beatrice-place.png)

## Status

The design is not signed off. The partition is routed, and the top is placed on a grown outline. The
figures below come from commit cfa0e9c and the runs named in [runs/](runs/README.rst). Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV and the clock uncertainty: on extracted wires for the routed
partition, and with ideal clocks for the placed top.

| Target (specification) | Required | Measured | Where | State |
|---|---|---|---|---|
| Pixel clock | 7.8125 ns (128 MHz), setup slack >= 0 | +0.49 ns partition (routed), +0.35 ns top (placed) | quadrant-route-2, beatrice-place-4 | met so far; the top is not routed |
| Fabric clock | 20 ns (50 MHz) | within the top's +0.35 ns | placement | met so far |
| Hold | >= 0 at slow and fast | partition +0.17 ns slow; +0.012 ns fast in a trial run | quadrant-route-1, -2 | partition only |
| Throughput | 222,000 frames/s | 222,236 frames/s | bench `+test=workload` on RTL | met |
| Utilization | 66% in partitions and top logic | 69.0% partition, 66.6% top, padding counted | floorplan check | met |
| Outline | 7 mm2 or less, about 1.6:1 | 9.93 mm2, 4049.28 x 2451.12 um, 1.65:1 | floorplan | **missed**: the padded cells and macros fill 6.94 mm2 of 7 |
| Channels between partitions | 40 um or less | 38.64 um between rows, 38.40 um between columns | floorplan | met |
| Pixel clock insertion delay, skew | 5.1 ns, 0.7 ns, flat over both levels | partition alone: 1.42 to 1.60 ns at the flops, 0.17 ns spread | quadrant-route-2 | open: the top has no tree yet |
| Clock trunks on Metal4 and Metal5 | no trunk wire below Metal4 | 13.0 mm of 66 mm on Metal3 in the partition's corridor | quadrant-route-1 | **not met** |
| Reserved Metal5 tracks, padding | zero shapes, zero violations | keep-outs and padding hold on both placed levels | floorplan check | open: no rule report on routed databases |
| Static IR drop | 1.5% a level, 3% together | not measured | | open |
| Routing | no overflow, no router violation | partition 0 violations; top 20,731 overflowed tracks of 1,699,988 at global route | quadrant-route-2, placement | open at the top |
| Sign-off lock, design, bench | pass | pass at both levels | `signoff --only lock,design,bench` | met |
| Mutants | 85% of 30, 70% of 20 | partition 26 of 30 and 17 of 20; top 26 of 30 and 16 of 20 | `signoff --only mutants` | met; the check itself can crash (a `tool:` row in signoff/pending) |
| Equivalence, synthesized netlist to RTL | proved | proved at both levels | `make equiv-*` | met |

What is closed: the specification, interface and review table; the reference model; the full RTL at
both levels; the self-checking testbench; constraints by mode; synthesis; the floorplan, power grid,
scan stitching and placement of both levels; the partition's clock tree and routing. What is open:
the outline (missed, see the specification's Size and outline), the clock-trunk layers inside the
partition's corridor, the top's routability, and from the top's clock tree on: its routing, GDS, the
partition's views per corner, the full sign-off, the rule report and the project's own flat-timing,
clock and IR scripts. [signoff/pending](signoff/pending) lists each open item with its figure.

## Documents

- [Specification](doc/specification.rst): data flow, bit-exact processing, timing budgets, units
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Floorplan](doc/floorplan.rst): outline, macro and pin placement, grid and manufacturability rules
- [Design review](doc/design_review.rst): the cases that broke the plan and their fixes
- [Runs](runs/README.rst): the table of runs and the record of each run that decided something

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the `signoff`
command, which is the project's sign-off, as installed on the team's machines. The synthesis,
place-and-route, simulation and equivalence tools, and which of them runs each step, are described in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, sign-off's lock, design and bench checks at both levels, synthesis, equivalence, the early constraint checks, and the flow as far as it goes |
| `make sim` | The top-level testbench's runs on the RTL |
| `make synth` | Synthesis of both levels into `build/` |
| `make place-quadrant place-beatrice` | The physical flow through placement |
| `make signoff` | The whole sign-off run at both levels |

`build/` holds every result and is rebuilt from the committed files. Open items and their figures
stand in [signoff/pending](signoff/pending).
