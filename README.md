# Beatrice-HPC

Beatrice-HPC is the hybrid counting-integrating pixel combiner of a STEM detector processor. It takes
the four 58-bit pixel streams of a 64x64 hybrid pixel detector, eight pixels a cycle at 128 MHz, corrects
each pixel's count for dead time, calibrates its charge, blends the two by a rate-indexed weight table,
and sums the result over 1 to 256 dwell frames. A cross-calibration solver keeps the four quadrants'
charge gains matched to their counts. The design is built in IHP SG13G2 as two levels: the partition
`quadrant` (32x32 pixels, two lanes, four SRAM macros), hardened once and placed four times, and the top
`beatrice` with the solver, a one-frame output buffer of six SRAM macros, and the AHB-Lite registers.

![The routed top: four partitions, the west strip of stream registers, and the east strip with the output buffer's six macros around the logic band](doc/images/beatrice-final.png)

## Status

Release 1.0 is commit 1cea11f. **The design is not signed off**: its outline of 9.50 mm2 misses the
specification's 7 mm2 after three attempts (run outline-1), the top's logic rows are 62.5% used against
66%, one top clock net breaks the antenna rule, and the partition's clock trunk keeps 11 short
shapes on Metal3. All four stand in [signoff/pending](signoff/pending) with their figures and causes.

The partition's whole sign-off run ended **SIGNOFF PASS** with 29 checks passed (run
quadrant-signoff-4). The top's run on the same build passed 28 checks and failed two: the outline goal
(9.50 mm2 against 7 mm2), whose pending row had been written under a key that the sign-off command does
not read, and the antenna rule on one clock net (ratio 229.7 against 200), so it ended SIGNOFF FAIL
(run beatrice-signoff-6). Run again with both items listed under the command's own keys, the top ends
**SIGNOFF OPEN** with 28 checks passed and the same figures (run beatrice-signoff-7). The partition also passes the release bars
(SIGNOFF PASS, 30 checks, its record compared, run release-1); at the top they fail by rule while the
outline is listed.

All figures below come from that commit, built from a clean checkout by `make signoff` and
`make handoff` (runs quadrant-signoff-4, beatrice-signoff-6 and handoff-4), unless the table names another run. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV and the clock uncertainty on extracted wires, with hold also
at the fast corner (1.32 V, -40 C). All runs are in [runs/](runs/README.rst).

| Target (specification) | Required | Measured | Where | State |
|---|---|---|---|---|
| Pixel clock | 7.8125 ns (128 MHz), setup slack >= 0 | sign-off: partition +0.547 ns, top +0.421 ns; flat over both levels +0.420 ns on sign-off's parasitics | quadrant-signoff-4, beatrice-signoff-6, `make flat-timing` in `make signoff` | met |
| Fabric clock | 20 ns (50 MHz), setup slack >= 0 | +5.43 ns in the `fab_clk` group (the flow's timer on the final SPEF, slow corner) | top's final database | met |
| Hold | >= 0 at slow and fast | sign-off: partition +0.062 ns, top +0.097 ns at the fast corner; flat +0.334 / +0.089 ns | quadrant-signoff-4, beatrice-signoff-6, `make flat-timing` in `make signoff` | met |
| Scan shift mode (25 MHz) | setup and hold >= 0 | flat +3.338 ns setup, +0.334 / +0.089 ns hold | `make flat-timing` in `make signoff` | met |
| Throughput | 222,000 frames/s | 222,236 frames/s | bench `+test=workload`, both sign-off runs | met |
| Utilization | 66% in partitions and top logic | partition 75.3%, top 62.5% (60.5% at placement), padding counted | `make check-utilization`, `make check-floorplan-beatrice` | **missed at the top** |
| Outline | 7 mm2 or less, about 1.6:1 | 9.50 mm2, 4011.36 x 2367.12 um, 1.69:1 (9.93 mm2 before the three attempts) | outline-1, sign-off goal | **missed** |
| Channels between partitions | 40 um or less | 38.64 um between rows, 38.40 um between columns | `make check-utilization` | met |
| Pixel clock insertion delay, skew | 5.1 ns, 0.7 ns, flat over both levels | 2.640 ns, 0.605 ns over 30,647 clock pins on sign-off's parasitics | `make clock-report` in `make signoff` | met |
| Static IR drop | 1.5% a level, 3% together | VDD: partition 0.164%, top 0.130%, together 0.294%; VSS: 0.165%, 0.132%, together 0.297% | quadrant-signoff-4, beatrice-signoff-6 | met |
| Power | (no target) | 384.2 mW at the typical corner over the steady frames of `+test=workload`, with 88.3 mW in each partition | beatrice-signoff-6, quadrant-signoff-4 | |
| Routing | no overflow, no router violation | 0 router violations at both levels; global route 2 tracks at each level's first route, and after the repairs 2 in the partition and 78 (over the adjusted capacity, with free tracks) at the top | quadrant-compact-3, beatrice-compact-3, route logs | **residue** |
| Antenna rule | every net within its ratio | partition 0; top 1 clock net at 229.7 against 200 | beatrice-signoff-6 | **missed at the top** |
| Clock trunks on Metal4 and Metal5 | no trunk wire below Metal4 outside pin access | top 0; partition 11 shapes (14.9 um on Metal3) | `make rule-report-*` | **missed in the partition** |
| Reserved Metal5 tracks | zero shapes | 0 at both levels | `make rule-report-*` | met |
| Padding | zero violations | 0 at both levels | `make rule-report-*` | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, among them drc, lvs, slack, electrical, gatesim, mutants | quadrant-signoff-4 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, among them drc and lvs with the partitions as signed-off black boxes, levels, slack, clocks, power, IR, gatesim and mutants; goals (outline) and antenna are open | beatrice-signoff-7, -6 | **not met** |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.5% partition, 99.8% top | quadrant-signoff-4, beatrice-signoff-6 | met |
| Mutants | 85% of 30, 70% of 20 | partition 26 of 30 and 19 of 20; top 27 of 30 and 17 of 20 | quadrant-signoff-4, beatrice-signoff-6 | met |
| Equivalence with the RTL | proved | synthesized and final netlists at both levels | `make equiv-*`, `make equiv-final-*` | met |
| Scan chains | every chain shifts | 2 partition chains of 3,229 flops; top chains of 1,593 and 110 through the real partitions | `make scan-shift-*` | met |
| Hand-off views | read back | every view reads back; the top's Liberty port timing of `scan_in[7:4]` is up to 36.7 ps from flat timing against 25 ps | handoff-4 | **residue** |
| CI | about 30 minutes | 32.5 minutes on the loaded machine (commit 55d58fe) | fresh-clone rehearsal | met |

## Hand-off views

`make handoff` writes the views that chip integration receives into `build/handoff/`, with a generated
`MANIFEST` of sizes, checksums and the commit (run handoff-3), and `make check-handoff` reads them back.
[Integration notes](doc/integration.rst) tell how to place, supply, clock, constrain and test the block,
and the [release notes](doc/release_notes.rst) list its views, figures and limits.

| View | Files |
|---|---|
| Layout | `beatrice.gds` (merged with the partitions and macros, stands alone), `quadrant.gds` |
| Abstracts | `beatrice.lef` for the chip, `quadrant.lef` as the top uses it |
| Timing | `beatrice.{slow,typical,fast}.lib`, `quadrant.{slow,typical,fast}.lib`, one corner a session |
| Netlists | `beatrice.v`, `quadrant.v`, macros as instances of the kit's masters |
| Parasitics | `beatrice.{slow,typical,fast}.spef`, `quadrant.{slow,typical,fast}.spef` |
| Constraints | each mode's SDC at both levels, as committed and as resolved on the layout |

## Closed and open

Closed: the specification, interface and design review (three reviews, the last of the changed plan
with fewer flops, with its tests in the bench); the reference model; the RTL at both levels; the
self-checking testbench and eight unit testbenches; constraints by mode; synthesis; both levels from
floorplan to GDS, with reset trees, clock trunks on Metal4 and Metal5 through the ECO, tie cells beside
their loads, and scan chains stitched by location; the ECO stage of the top; the rule report, flat
timing, clock, utilization, scan-shift and final-equivalence checks; the hand-off views and their
read-back; the integration and release notes.

Open, with figures in [signoff/pending](signoff/pending) and the
[release notes](doc/release_notes.rst): the outline (9.50 mm2 against 7 mm2; the 22 macros take
3.31 mm2 and the padded cells 3.27 mm2 at synthesis); the top's utilization (62.5%); the antenna ratio of one top clock net (229.7 against 200, which the
ECO stage should mend with a diode at its pin); the partition's 11 trunk shapes on Metal3, which the
trunk stage's rounds left when the upper dwell memory moved 0.04 um (quadrant-signoff-3); the top's
incremental global route after its repairs, which exceeds the adjusted capacity by 78 tracks in the
west strip where hold buffers of the stream inputs land away from their registers, and the partition's,
by 2 tracks at a memory corner, both without a router violation (runs beatrice-compact-3,
quadrant-compact-3); the top's Liberty port timing of `scan_in[7:4]`, up to 36.7 ps from flat timing
against a 25 ps tolerance (handoff-4); and a bench margin of 3 to 6 s under
the 40 s limit on a busy machine (review-tests-1).

The RTL was changed after its freeze at commit a891c28 to take flops out (run synth-2), with the
changed plan reviewed first (design review, third review).

## Documents

- [Specification](doc/specification.rst): data flow, bit-exact processing, timing budgets, units, sizes
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Floorplan](doc/floorplan.rst): outline, macro and pin placement, grid and manufacturability rules
- [Design review](doc/design_review.rst): the cases that broke the plan and their fixes
- [Integration notes](doc/integration.rst) and [release notes](doc/release_notes.rst)
- [Runs](runs/README.rst): the table of runs and the record of each run that decided something

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA, KLayout, Verilator and the
`signoff` command, which is the project's sign-off, as installed on the team's machines. The synthesis,
place-and-route, simulation and equivalence tools, and which of them runs each step, are described in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, unit testbenches, the four-state check, synthesis, equivalence, the early constraint checks, and both levels through detailed routing with the route and ECO gates, the rule report's own test, scan shift and final equivalence; beside them, sign-off's lock, design, bench, coverage and mutant checks at both levels |
| `make sim` | The top-level testbench's runs on the RTL |
| `make synth` | Synthesis of both levels into `build/` |
| `make route-quadrant route-beatrice` | The physical flow through detailed routing |
| `make final-quadrant abstract-quadrant final-beatrice` | Final databases, netlists, parasitics, GDS and the partition's views (LEF, Liberty per corner) |
| `make signoff` | Both levels to GDS, the sign-off command at each level (the partition first), and the project's own checks (rule report, scan shift, final equivalence, flat timing, clock report, utilization); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make handoff`, `make check-handoff` | The hand-off views into `build/handoff/`, and their read-back |

`build/` holds every result and is rebuilt from the committed files.
