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

The design is not signed off. Both levels are placed on a grown outline; nothing is routed yet. The
figures below come from commit 5195375 and the runs named in [runs/](runs/README.rst); timing figures
are from placement at the slow corner (1.08 V, 125 C) with 5% OCV and the clock uncertainty, with
ideal clocks.

| Target (specification) | Required | Measured | Where | State |
|---|---|---|---|---|
| Pixel clock | 7.8125 ns (128 MHz), setup slack >= 0 | +0.35 ns partition, +0.25 ns top | placement | met when placed, not routed |
| Fabric clock | 20 ns (50 MHz) | in the top's +0.25 ns | placement | met when placed, not routed |
| Throughput | 222,000 frames/s | 222,236 frames/s | bench `+test=workload` on RTL | met |
| Hold, fast corner | >= 0 | not measured | | open: no clock tree yet |
| Utilization | 66% in partitions and top logic | 69.0% partition, 66.6% top, padding counted | placement | met |
| Outline | 7 mm2 or less, about 1.6:1 | 9.93 mm2, 4049.28 x 2451.12 um, 1.65:1 | floorplan | **missed**: the padded cells and macros fill 6.94 mm2 of 7 |
| Channels between partitions | 40 um or less | 38.64 um between rows, 38.40 um between columns | floorplan | met |
| Pixel clock insertion delay, skew | 5.1 ns, 0.7 ns | not measured | | open: no clock tree yet |
| Static IR drop | 1.5% a level, 3% together | not measured | | open |
| Rule report (trunk layers, reserved tracks, padding) | zero | padding and reserved-track keep-outs checked on the placed levels | floorplan check | open: no routed database |
| Global-route overflow | routable | 195 of 797,350 tracks partition, 21,066 of 1,699,988 top | placement | open at the top |
| Sign-off lock, design, bench | pass | pass at both levels | `signoff --only lock,design,bench` | met |
| Mutants | 85% of 30, 70% of 20 | partition 26 of 30 and 17 of 20; top 26 of 30 and 16 of 20 | `signoff --only mutants` | met; the check itself can crash (a `tool:` row in signoff/pending) |
| Equivalence, synthesized netlist to RTL | proved | proved at both levels | `make equiv-*` | met |

What is closed: the specification, interface and review table; the reference model; the full RTL at
both levels; the self-checking testbench; constraints by mode; synthesis; the floorplan, power grid,
scan stitching and placement of both levels. What is open: the outline (missed, see the
specification's Size and outline), the top's routability, and everything
from clock-tree synthesis on: routing, GDS, the partition abstract per corner, the full sign-off, the
rule report and the project's own flat-timing, clock and IR scripts. [signoff/pending](signoff/pending)
lists each open item with its figure.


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
