# Beatrice-HPC

Beatrice-HPC is the hybrid counting-integrating pixel combiner of a STEM detector processor. It takes
the four 58-bit pixel streams of a 64x64 hybrid pixel detector, eight pixels a cycle at 128 MHz, corrects
each pixel's count for dead time, calibrates its charge, blends the two by a rate-indexed weight table,
and sums the result over 1 to 256 dwell frames. A cross-calibration solver keeps the four quadrants'
charge gains matched to their counts. The design is built in IHP SG13G2 as two levels: the partition
`quadrant` (32x32 pixels, two lanes, four SRAM macros), hardened once and placed four times, and the top
`beatrice` with the solver, a one-frame output buffer of six SRAM macros, and the AHB-Lite registers.

![The routed top: four partitions with the wires over their corridors, the west strip of stream registers, and the east strip with the output buffer's six macros around the logic band](doc/images/beatrice-final.png)

## Status

Both levels pass the sign-off command, each with SIGNOFF PASS, and three targets of the specification
are still missed, so the design is not ready for release. Both levels are routed to GDS, the RTL is frozen, and the figures below come
from the partition built with the scripts of commit ad8e910 and the top built with those of commit
b971c47, which adds an ECO stage on the top's routed database to the same layout. The partition's whole
sign-off run ended SIGNOFF PASS with 30 checks passed (run quadrant-signoff-2). The top's whole run on the ECO's build ended SIGNOFF PASS with 30 checks passed, its figures recorded in
`runs/signoff.csv` (run beatrice-signoff-5). The missed targets are the outline (9.93 mm2 against
7 mm2), the top's utilization (65.8% against 66%) and the trunk layer rule at the top after the ECO
(51 shapes on Metal2 and Metal3). The command checks none of them. Timing is at the slow corner (1.08 V, 125 C) with
5% OCV and the clock uncertainty, on extracted wires, with hold also at the fast corner. The route
checks come from the build of ad8e910 before the ECO (run levels-2), and the flat timing, clock,
utilization and rule-report figures from both, before and after the ECO (runs levels-2 and eco-1). All runs are in
[runs/](runs/README.rst).

| Target (specification) | Required | Measured | Where | State |
|---|---|---|---|---|
| Pixel clock | 7.8125 ns (128 MHz), setup slack >= 0 | sign-off: partition +0.499 ns, top +0.423 ns; flat +0.430 ns after the ECO | quadrant-signoff-2, beatrice-signoff-5, levels-2 | met |
| Fabric clock | 20 ns (50 MHz) | within the top's slack | beatrice-signoff-5 | met |
| Hold | >= 0 at slow and fast | sign-off: partition +0.080 ns, top +0.094 ns at the fast corner; flat +0.212 / +0.041 ns after the ECO | quadrant-signoff-2, beatrice-signoff-5, levels-2 | met |
| Scan shift mode (25 MHz) | setup and hold >= 0 | flat +2.238 ns setup (the pix_rst_n recovery bound of 7.8 ns, now through reset trees), +0.212 / +0.041 ns hold after the ECO | `make flat-timing`, levels-2, eco-1 | met |
| Throughput | 222,000 frames/s | 222,236 frames/s | bench `+test=workload` on RTL | met |
| Utilization | 66% in partitions and top logic | 72.7% partition, 65.8% top, padding counted | `make check-utilization`, levels-2, eco-1 | **top 0.2 points short** |
| Outline | 7 mm2 or less, about 1.6:1 | 9.93 mm2, 4049.28 x 2451.12 um, 1.65:1 | specification, RTL freeze | **missed**: the padded cells and macros fill 6.94 mm2 of 7 |
| Channels between partitions | 40 um or less | 38.64 um between rows, 38.40 um between columns | `make check-utilization` | met |
| Pixel clock insertion delay, skew | 5.1 ns, 0.7 ns, flat over both levels | 2.85 ns, 0.57 ns over 32,972 clock pins after the ECO | `make clock-report`, eco-1 | met |
| Static IR drop | 1.5% a level, 3% together | partition and top pass sign-off's ir check | quadrant-signoff-2, beatrice-signoff-5 | met |
| Routing | no overflow, no router violation | partition and top 0 violations, 0 antenna nets; top 917 of 1,665,827 tracks at global route | levels-2, eco-1, beatrice-signoff-5 | met |
| Clock trunks on Metal4 and Metal5 | no trunk wire below Metal4 outside pin access | partition 0 shapes (72.7 mm of trunk); top 0 before the ECO, and 51 shapes (70.2 um on Metal2 and Metal3) after it, on five trunk nets that the ECO routed again with the other nets | `make rule-report-*`, levels-2, eco-1 | **not met** at the top after the ECO |
| Reserved Metal5 tracks | zero shapes | 0 at both levels, with the partition abstract's Metal5 obstructions cut at each reserved track | `make rule-report-*`, levels-2 | met |
| Padding | zero violations | 0 at both levels | `make rule-report-*` | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, among them drc, lvs, slack, electrical, gatesim, mutants and record | quadrant-signoff-2 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, among them drc and lvs with the partitions as signed-off black boxes, levels, slack, electrical, clocks, power (163.5 mW with the partitions), IR, gatesim and mutants; record wrote the figures (N/A) | beatrice-signoff-5, beatrice-signoff-2 and -4 | met |
| Coverage | 90% of lines and branches | 100% of lines at both levels, branches 99.8% top | quadrant-signoff-2, beatrice-signoff-5 | met |
| Mutants | 85% of 30, 70% of 20 | partition 26 of 30 and 19 of 20; top 26 of 30 and 17 of 20 | quadrant-signoff-2, beatrice-signoff-5 | met |
| Equivalence with the RTL | proved | synthesized and final netlists at both levels, the top's after the ECO | `make equiv-*`, `make equiv-final-*` | met |
| Scan chains | every chain shifts | 2 partition chains of 3,373; 12 top chains through the real partitions | `make scan-shift-*` | met |

What is closed: the specification, interface and review table, with a review of the narrowed
links; the reference model; the full RTL at both levels, frozen; the self-checking testbench and
eight unit testbenches; constraints by mode; synthesis; both levels from floorplan to GDS with
partition views per corner, reset trees, clock trunks on Metal4 and Metal5, and scan chains stitched
by location; the ECO stage of the top; the rule report, flat timing, clock, utilization, scan-shift
and final-equivalence checks. What is open is listed with its figure in
[signoff/pending](signoff/pending). Known weaknesses that miss no target: the top's global routing
overflow moves by thousands of tracks with small changes of placement (from about 900 to 5,900 in
the builds of levels-2), most of it where the channel between the partition rows opens into the east
strip and where the two channels cross; synthesis gives one tie cell to many flops' unused reset pins,
so the top carries 1,016 buffers below tie cells across the die; some partition pins stand at the
heights of the partition's trunk bands, so the top's wires to them jog; the bench's runs took 55 s
together on the loaded machine against sign-off's 40 s (a note in its report); and the two levels' flow
scripts repeat their corner set-up and final stage rather than sharing them.

RTL freeze is declared at commit a891c28 with the outline of the specification's RTL freeze section:
4049.28 x 2451.12 um (9,925,271 um2) for the top and 1493.76 x 1206.24 um for the partition. Later RTL
changes need a reason from a report, a review or a failing test.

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
| `make ci` | The test command: lint, unit testbenches, the four-state check, sign-off's lock, design, bench, coverage and mutant checks at both levels, synthesis, equivalence, the early constraint checks, and both levels through detailed routing with the route gate, scan shift and final equivalence |
| `make sim` | The top-level testbench's runs on the RTL |
| `make synth` | Synthesis of both levels into `build/` |
| `make route-quadrant route-beatrice` | The physical flow through detailed routing |
| `make final-quadrant abstract-quadrant final-beatrice` | Final databases, netlists, parasitics, GDS and the partition's views (LEF, Liberty per corner) |
| `make signoff` | Both levels to GDS, the sign-off command at each level, and the project's own checks (rule report, scan shift, final equivalence, flat timing, clock report, utilization) |

`build/` holds every result and is rebuilt from the committed files. Open items and their figures
stand in [signoff/pending](signoff/pending).
