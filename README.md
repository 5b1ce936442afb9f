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

The design is not signed off. Both levels are routed to GDS, the RTL is frozen, and each level has had
a sign-off run: the partition's whole run ended SIGNOFF FAIL on three checks, and the top's last run
passed every check it finished but was stopped during DRC (run beatrice-signoff-1). Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the clock uncertainty, on extracted wires, with hold also at the
fast corner. Sign-off figures come from runs quadrant-route-3 and beatrice-route-1 in
[runs/](runs/README.rst), whose partition still had its memory pairs one grid step apart. The route
checks, flat timing, clock, utilization and rule-report figures come from both levels built again
with the scripts of commit 6e879f1, where the pairs are two steps apart (run levels-1).

| Target (specification) | Required | Measured | Where | State |
|---|---|---|---|---|
| Pixel clock | 7.8125 ns (128 MHz), setup slack >= 0 | sign-off: partition +0.50 ns, top +0.40 ns; commit 6e879f1: partition +0.19 ns, top +0.53 ns, flat +0.34 ns | quadrant-route-3, beatrice-route-1, `make check-route-* flat-timing` | met |
| Fabric clock | 20 ns (50 MHz) | within the top's +0.40 ns | beatrice-route-1 | met |
| Hold | >= 0 at slow and fast | sign-off: partition +0.32 / +0.10 ns, top +0.15 / +0.03 ns; flat at 6e879f1 +0.23 / +0.06 ns | quadrant-route-3, beatrice-route-1, `make flat-timing` | met |
| Scan shift mode (25 MHz) | setup and hold >= 0 | each level alone passes; flat at 6e879f1 misses by 0.22 ns on 10 endpoints, the pix_rst_n recovery bound (7.8 ns) through both levels, which passed by 0.10 ns on the build before | `make flat-timing` | **not met** flat |
| Throughput | 222,000 frames/s | 222,236 frames/s | bench `+test=workload` on RTL | met |
| Utilization | 66% in partitions and top logic | 72.9% partition, 65.7% top, padding counted | `make check-utilization` | **top 0.3 points short** |
| Outline | 7 mm2 or less, about 1.6:1 | 9.93 mm2, 4049.28 x 2451.12 um, 1.65:1 | specification, RTL freeze | **missed**: the padded cells and macros fill 6.94 mm2 of 7 |
| Channels between partitions | 40 um or less | 38.64 um between rows, 38.40 um between columns | `make check-utilization` | met |
| Pixel clock insertion delay, skew | 5.1 ns, 0.7 ns, flat over both levels | 2.67 ns, 0.57 ns over 32,972 clock pins | `make clock-report` | met |
| Static IR drop | 1.5% a level, 3% together | partition pass; top 0.16% on the build before the last | quadrant-route-3, beatrice-route-1 | met so far; not run on the top's final build |
| Routing | no overflow, no router violation | partition 0 violations; top 977 of 1,664,857 tracks at global route, 0 violations, 0 antenna nets | quadrant-route-3, beatrice-route-1 | met |
| Clock trunks on Metal4 and Metal5 | no trunk wire below Metal4 outside pin access | partition 23.0 um of via steps at buffer pins (of 70 mm), top 26.0 um | `make rule-report-*` | **not met**, small residue |
| Reserved Metal5 tracks | zero shapes | partition 0; top 172, all the partition abstract's Metal5 obstructions drawn over the reserved tracks | `make rule-report-*` | **not met** at the top |
| Padding | zero violations | 0 at both levels | `make rule-report-*` | met |
| Sign-off, partition | SIGNOFF PASS | 27 checks pass; fail: mutants (25 of 30 against 26), drc (NW.b1, since mended), record (no row yet) | quadrant-route-3 | open |
| Sign-off, top | SIGNOFF PASS | on the levels-1 build, 17 checks pass, among them slack (setup +0.50 ns, hold +0.30 / +0.05 ns in both modes), electrical, routing, antenna, grid, structure, equivalence, crossings, bench and coverage; the run was stopped during DRC, so drc, lvs, gatesim, mutants, power, IR and levels are not judged on it; power and IR passed on the build of beatrice-route-1 | beatrice-signoff-1, beatrice-route-1 | open |
| Coverage | 90% of lines and branches | 100% of lines at both levels, branches 99.8% top, 99.5% partition | coverage-1 | met |
| Mutants | 85% of 30, 70% of 20 | partition 25 of 30 and 18 of 20; top 26 of 30 and 16 of 20 | coverage-1 | **partition one short** |
| Equivalence with the RTL | proved | synthesized and final netlists at both levels | `make equiv-*`, `make equiv-final-*` | met |
| Scan chains | every chain shifts | 2 partition chains of 3,373; 12 top chains through the real partitions | `make scan-shift-*` | met |

What is closed: the specification, interface and review table, with a review of the narrowed
links; the reference model; the full RTL at both levels, frozen; the self-checking testbench and
eight unit testbenches; constraints by mode; synthesis; both levels from floorplan to GDS with
partition views per corner; the rule report, flat timing, clock, utilization, scan-shift and
final-equivalence checks. What is open is listed with its figure in
[signoff/pending](signoff/pending): the outline, the partition's mutant draw, the rule report's
residues (trunk via steps, the abstract's obstructions over reserved tracks), the top's utilization,
the flat shift-mode reset recovery, the top's DRC, and the whole runs that record the figures in
`runs/signoff.csv`. Known weaknesses that miss no target: one scan
chain of the top (chain 8) serpentines 24 times across the die for 167 mm of scan wire, and the two
levels' flow scripts repeat their corner set-up and final stage rather than sharing them.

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
