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

Release 1.0 is commit 4c6eac5. **The design is not signed off**: its outline of 9.50 mm2 misses the
specification's 7 mm2 after three attempts (run outline-1), and that miss stands in
[signoff/pending](signoff/pending) with its figure and cause. Every other target is met on this
layout, but for a residue of the partition's global route (3 tracks over capacity before detailed
routing, which leaves no violation).

The partition's whole sign-off run ended **SIGNOFF PASS** with 29 checks passed (run
quadrant-signoff-5). The top's run on the same build ended **SIGNOFF OPEN** with 29 checks passed and
only the outline goal open (run beatrice-signoff-8); its DRC and LVS kept the partitions as signed-off
black boxes. With the release bars (run release-2) the partition ends SIGNOFF PASS with 30 checks,
and the top passes 30 checks and fails on the outline goal alone (SIGNOFF FAIL), since a release
allows no open item.

All figures below come from that commit, built from a clean checkout by `make signoff` and
`make handoff` (runs quadrant-signoff-5, beatrice-signoff-8 and handoff-6), unless the table names
another run; the release runs of run release-2 compared their recorded figures with these and found
them equal. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the clock uncertainty on
extracted wires, with hold also at the fast corner (1.32 V, -40 C). All runs are in
[runs/](runs/README.rst).

| Target (specification) | Required | Measured | Where | State |
|---|---|---|---|---|
| Pixel clock | 7.8125 ns (128 MHz), setup slack >= 0 | sign-off: partition +0.547 ns, top +0.475 ns; flat over both levels +0.475 ns on sign-off's parasitics | quadrant-signoff-5, beatrice-signoff-8, `make flat-timing` in `make signoff` | met |
| Fabric clock | 20 ns (50 MHz), setup slack >= 0 | +6.547 ns in the `fab_clk` group, flat over both levels on sign-off's parasitics | `make flat-timing` in `make signoff` | met |
| Hold | >= 0 at slow and fast | sign-off: partition +0.059 ns, top +0.131 ns at the fast corner; flat +0.286 / +0.090 ns | quadrant-signoff-5, beatrice-signoff-8, `make flat-timing` in `make signoff` | met |
| Scan shift mode (25 MHz) | setup and hold >= 0 | flat +3.194 ns setup, +0.286 / +0.090 ns hold | `make flat-timing` in `make signoff` | met |
| Throughput | 222,000 frames/s | 222,236 frames/s | bench `+test=workload`, both sign-off runs | met |
| Utilization | 66% in partitions and top logic | partition 75.3%, top 67.4% (67.0% at placement), padding counted | `make check-utilization`, `make check-floorplan-beatrice` | met |
| Outline | 7 mm2 or less, about 1.6:1 | 9.50 mm2, 4011.36 x 2367.12 um, 1.69:1 (9.93 mm2 before the three attempts) | outline-1, sign-off goal | **missed** |
| Channels between partitions | 40 um or less | 38.64 um between rows, 38.40 um between columns | `make check-utilization` | met |
| Pixel clock insertion delay, skew | 5.1 ns, 0.7 ns, flat over both levels | 2.725 ns, 0.568 ns over 30,647 clock pins on sign-off's parasitics | `make clock-report` in `make signoff` | met |
| Static IR drop | 1.5% a level, 3% together | VDD: partition 0.166%, top 0.148%, together 0.314%; VSS: 0.164%, 0.118%, together 0.283% | quadrant-signoff-5, beatrice-signoff-8 | met |
| Power | (no target) | 383.4 mW at the typical corner over the steady frames of `+test=workload`, with 88.3 mW in each partition | beatrice-signoff-8, quadrant-signoff-5 | |
| Routing | no overflow, no router violation | 0 router violations at both levels; top's global route 0 tracks; partition's 3 tracks at the first route and 1 after the repairs (over the adjusted capacity, with free tracks) | beatrice-close-1, quadrant-trunk-1, route logs | **residue in the partition** |
| Antenna rule | every net within its ratio | 0 nets at both levels | quadrant-signoff-5, beatrice-signoff-8 | met |
| Clock trunks on Metal4 and Metal5 | no trunk wire below Metal4 outside pin access | 0 at both levels | `make rule-report-*` | met |
| Reserved Metal5 tracks | zero shapes | 0 at both levels | `make rule-report-*` | met |
| Padding | zero violations | 0 at both levels | `make rule-report-*` | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, among them drc, lvs, antenna, slack, electrical, gatesim, mutants | quadrant-signoff-5 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, among them drc and lvs with the partitions as signed-off black boxes, antenna, levels, slack, clocks, power, IR, gatesim and mutants; the goals check is open on the outline | beatrice-signoff-8 | **not met** |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.5% partition, 99.8% top | quadrant-signoff-5, beatrice-signoff-8 | met |
| Mutants | 85% of 30, 70% of 20 | partition 26 of 30 and 19 of 20; top 27 of 30 and 17 of 20 | quadrant-signoff-5, beatrice-signoff-8 | met |
| Equivalence with the RTL | proved | synthesized and final netlists at both levels | `make equiv-*`, `make equiv-final-*` | met |
| Scan chains | every chain shifts | 2 partition chains of 3,229 flops; top chains of 1,593 and 110 through the real partitions | `make scan-shift-*` | met |
| Hand-off views | read back | every view reads back; the top's Liberty port timing is within 5.0 ps of flat timing at every corner against 25 ps | handoff-6 | met |
| CI | about 30 minutes | 18.6 minutes (1,113 s) on an idle machine (commit f8d8130); 19.8 minutes with `make signoff` running beside it (commit e6b8e90) | ci-rehearsal-1 | met |

## Hand-off views

`make handoff` writes the views that chip integration receives into `build/handoff/`, with a generated
`MANIFEST` of sizes, checksums and the commit (run handoff-6), and `make check-handoff` reads them back.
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
their loads, and scan chains stitched by location; the ECO stage of the top with its antenna diodes and
port buffers; the top's utilization and global route; the rule report, flat
timing, clock, utilization, scan-shift and final-equivalence checks; the hand-off views and their
read-back; the integration and release notes.

Open, with figures in [signoff/pending](signoff/pending) and the
[release notes](doc/release_notes.rst): the outline (9.50 mm2 against 7 mm2; the 22 macros take
3.31 mm2 and the padded cells 3.27 mm2 at synthesis). Residues and weaknesses that miss no target but
are listed: the partition's global route, 3 tracks over capacity at its first route and 1 after the
repairs at the lower map memory's corner, without a router violation (quadrant-trunk-1); the port
buffer of `frame_sync`, which the ECO's legalizer puts 436 um from its pin because the rows there are
full (beatrice-close-1); the rows kept under the north edge of the corridor, which placement also
fills with output-stage logic (beatrice-close-1); a bench margin of 3 to 6 s under the 40 s limit on a
busy machine (review-tests-1); and 5 mutant survivors at the partition and 6 at the top, each judged
from the RTL (mutants-3).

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
