# Beatrice-HPC

Beatrice-HPC is the hybrid counting-integrating pixel combiner of a STEM detector processor. It takes
the four 58-bit pixel streams of a 64x64 hybrid pixel detector, eight pixels a cycle at 128 MHz, corrects
each pixel's count for dead time, calibrates its charge, blends the two by a rate-indexed weight table,
and sums the result over 1 to 256 dwell frames. A cross-calibration solver keeps the four quadrants'
charge gains matched to their counts. The design is built in IHP SG13G2 as two levels: the partition
`quadrant` (32x32 pixels, two lanes, four SRAM macros), hardened once and placed four times, and the top
`beatrice` with the solver, a one-frame output buffer of six SRAM macros, and the AHB-Lite registers.

![The routed top: four partitions, the west strip of stream registers, and the east strip with the output buffer's six macros around the logic band](doc/images/beatrice-final.png)

![Revision 2.0's routed top, with single-port macros in the east strip and shorter partitions](doc/images/beatrice_sp-final.png)

## Status

Revision 2.0 is commit 782a9e2, a derivative of revision 1.1 for die cost. Its dwell and output-buffer
memories are single-port 256x64 macros behind the same wrappers, so its function, ports, registers and
throughput are revision 1.1's, and both its levels are built afresh with floorplans of their own
(runs sp-floorplan-1 and sp-signoff-1). Its die is 4140.48 x 2145.36 um, 8.88 mm2 at 1.93:1, against
1.1's 9.50 mm2: within the derivative's own goal of 8.90 mm2 and still over the specification's 7 mm2.
Revisions 1.0 and 1.1 stay as they are. The derivative's wrappers and their testbenches stand in
[derivative/](derivative/), and make builds a copy of revision 1.1's sources with them in.
**The design is not signed off**, since the 7 mm2 outline stays open for every top configuration.

A clean checkout of 782a9e2 ran `make signoff` with `--record` (41 steps passed, 0 failed) and
`make handoff check-handoff`, which rebuild all three revisions and their views (run sp-2.0-1).
Release 1.0's and revision 1.1's final DEFs came out byte for byte as recorded, and their verdicts as
at their runs. Revision 2.0's partition (`signoff/quadrant_sp.toml`)
ended **SIGNOFF PASS** with 29 checks, and its top (`signoff/beatrice_sp.toml`) **SIGNOFF OPEN** with
29 checks passed and only the 7 mm2 goal open. The table gives revision 2.0's figures beside revision
1.1's (runs sp-2.0-1 and eco-1.1-2).

| Target (specification) | Required | Revision 2.0 | Revision 1.1 | State of 2.0 |
|---|---|---|---|---|
| Outline | 7 mm2 or less, about 1.6:1; the derivative's own goal 8.90 mm2 | 8.88 mm2, 4140.48 x 2145.36 um, 1.93:1 | 9.50 mm2, 1.69:1 | **7 mm2 missed**, own goal met |
| Macros | (plan) 22 | 2.51 mm2: 8 map 512x64, 14 single-port 256x64 | 3.31 mm2 | |
| Pixel clock setup | >= 0 at 7.8125 ns | partition +0.482 ns, top +0.569 ns; flat +0.482 ns | +0.547, +0.072; flat +0.071 ns | met |
| Fabric clock setup | >= 0 at 20 ns | flat +6.849 ns | +3.086 ns | met |
| Hold | >= 0 at slow and fast | partition +0.049, top +0.087 ns at fast; flat +0.282 / +0.004 ns | +0.059, +0.131; flat +0.288 / +0.090 ns | met, thin flat at the fast corner |
| Scan shift mode | setup and hold >= 0 | flat +3.201 ns setup, +0.282 / +0.004 ns hold | +3.152 ns | met |
| Throughput | 222,000 frames/s | 222,236 frames/s | 222,236 | met |
| Utilization | 66% in partitions and top logic | partition 81.9%, top 74.0% | 75.3%, 67.6% | met |
| Channels between partitions | 40 um or less | 38.40 and 38.64 um | the same | met |
| Pixel clock insertion, skew (flat) | 5.1 ns, 0.7 ns | 2.684 ns, 0.581 ns over 32,572 pins | 2.729, 0.570 ns | met |
| Static IR drop | 1.5% a level | partition 0.174%, top 0.331% | 0.166%, 0.148% | met |
| Power, typical corner, steady workload | (no target) | 381.8 mW, 85.4 mW in each partition | 383.4 mW, 88.3 mW | |
| Routing | no overflow, no router violation | 0 violations; global route over the adjusted capacity with free tracks: partition 5 and 7 tracks, top 409 | partition 3 and 1, top 0 | **residues** |
| Mutants | 85% of 30, 70% of 20 | partition 27 of 30, 19 of 20; top 27 of 30, 15 of 20 | 26/19, 27/17 | met |
| Coverage | 90% of lines and branches | partition 100%, 99.6%; top 100%, 99.8% | 100%, 99.5% and 99.8% | met |
| Scan chains | every chain shifts | 8 of 3,328 flops, and 1,975, 1,975, 1,976 and 110 | 3,229; 1,593, 1,594, 1,593, 110 | met |
| Equivalence, four-state reset check | proved, no unknown control output | synthesized and final netlists of both levels; XCHECK PASS | the same | met |
| Hand-off views | read back | every view reads back; port timing of the views within 6.2 ps of flat timing (5.5, 6.2 and 4.6 ps at the slow, typical and fast corners) | within 5.0 ps | met |
| CI | about 30 minutes | 35.8 minutes on a loaded machine, 60 steps (ci-rehearsal-3) | 22.4 minutes | **over** |

### Revision 1.1 and release 1.0

Revision 1.1 is commit a05ea22. It is an ECO of release 1.0 (commit 4c6eac5): the gain solver limits
its state to 0.5 to 2.0 in a divided update, `STATUS` bit 8 (`gain_limit`) records a limited update,
and `ID` reads 0x4245_0101. Release 1.0's RTL, model, testbench and scripts stay as they are; the
revision is a patch in [eco/](eco/) that make applies to a copy, and a script that takes the patched
copy's synthesis into 1.0's routed top (run eco-1.1-1). The partition does not change.
**The design is not signed off**: its outline of 9.50 mm2 misses the specification's 7 mm2 after
three attempts (run outline-1), and that miss stands in [signoff/pending](signoff/pending) with its
figure and cause for both top configurations. Every other target is met, but for a residue of the
partition's global route (3 tracks over capacity before detailed routing, which leaves no violation).

A clean checkout of a05ea22 ran `make signoff` and `make handoff` (runs eco-1.1-2 and handoff-7).
The partition's sign-off ended **SIGNOFF PASS** with 29 checks, release 1.0's top **SIGNOFF OPEN**
with 29 checks passed and only the outline goal open, as at its release, and revision 1.1's own
configuration (`signoff/beatrice_eco.toml`) **SIGNOFF OPEN** with 32 checks passed and only the
outline goal open. Its frozen check holds the ports, pins, pin order, outline, placement and clock
tree of 1.0's routed top, and the ECO added 280 cells (at most 300), removed 72 dead ones and moved
none. With the release bars (run release-3) revision 1.1 passes every check but the outline goal
(SIGNOFF FAIL), since a release allows no open item.

The table gives revision 1.1's figures from those runs, and release 1.0's where they differ (1.0 in
runs quadrant-signoff-5, beatrice-signoff-8 and handoff-6). Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and the clock uncertainty on extracted wires, with hold also at the fast corner
(1.32 V, -40 C). All runs are in [runs/](runs/README.rst).

| Target (specification) | Required | Measured | Where | State |
|---|---|---|---|---|
| Pixel clock | 7.8125 ns (128 MHz), setup slack >= 0 | sign-off: partition +0.547 ns, top +0.072 ns (1.0: +0.475 ns); flat over both levels +0.071 ns on sign-off's parasitics | eco-1.1-2, `make flat-timing-eco` in `make signoff` | met |
| Fabric clock | 20 ns (50 MHz), setup slack >= 0 | +3.086 ns in the `fab_clk` group (1.0: +6.547 ns), flat over both levels on sign-off's parasitics | `make flat-timing-eco` in `make signoff` | met |
| Hold | >= 0 at slow and fast | sign-off: partition +0.059 ns, top +0.131 ns at the fast corner; flat +0.288 / +0.090 ns | eco-1.1-2, `make flat-timing-eco` | met |
| Scan shift mode (25 MHz) | setup and hold >= 0 | flat +3.152 ns setup, +0.288 / +0.090 ns hold | `make flat-timing-eco` | met |
| Gain timing budget | 53 of 65 cycles, margin 12 | unchanged: the limit acts in the update's own cycle | frame-start assertion in the RTL, bench `+test=gains` | met |
| Throughput | 222,000 frames/s | 222,236 frames/s | bench `+test=workload`, every sign-off run | met |
| ECO: cells moved, cells added | 0, at most 300 | 0 moved, 280 added (72 removed, 0 resized, 892 nets routed again) | sign-off's frozen figures, eco-1.1-2 | met |
| ECO: frozen start | ports, pins, pin order, outline, placement, clock tree of 1.0's routed top | 7 of 7 items pass, with the 72 swept cells and the new flop's clock pin excepted | eco-1.1-2 | met |
| Utilization | 66% in partitions and top logic | partition 75.3%, top 67.6% (1.0: 67.4%), padding counted | `make check-utilization-eco` | met |
| Outline | 7 mm2 or less, about 1.6:1 | 9.50 mm2, 4011.36 x 2367.12 um, 1.69:1, the same in 1.1's abstract as in 1.0's (9.93 mm2 before the three attempts) | outline-1, sign-off goal, handoff-7 | **missed** |
| Channels between partitions | 40 um or less | 38.64 um between rows, 38.40 um between columns | `make check-utilization-eco` | met |
| Pixel clock insertion delay, skew | 5.1 ns, 0.7 ns, flat over both levels | 2.729 ns, 0.570 ns over 30,648 clock pins on sign-off's parasitics (1.0: 2.725 ns, 0.568 ns) | `make clock-report-eco` | met |
| Static IR drop | 1.5% a level, 3% together | VDD: partition 0.166%, top 0.148%, together 0.314%; VSS: 0.164%, 0.118%, together 0.283% | eco-1.1-2 | met |
| Power | (no target) | 383.4 mW at the typical corner over the steady frames of `+test=workload`, with 88.3 mW in each partition | eco-1.1-2 | |
| Routing | no overflow, no router violation | 0 router violations at both levels and in the ECO; top's global route 0 tracks; partition's 3 tracks at the first route and 1 after the repairs (over the adjusted capacity, with free tracks) | eco-1.1-1, beatrice-close-1, quadrant-trunk-1 | **residue in the partition** |
| Antenna rule | every net within its ratio | 0 nets at both levels | eco-1.1-2 | met |
| Clock trunks on Metal4 and Metal5 | no trunk wire below Metal4 outside pin access | 0 at both levels; the ECO changed no trunk net | `make rule-report-*` | met |
| Reserved Metal5 tracks | zero shapes | 0 at both levels | `make rule-report-*` | met |
| Padding | zero violations | 0 at both levels, the new flop among 7,839 padded cells of the top | `make rule-report-eco` | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, among them drc, lvs, antenna, slack, electrical, gatesim, mutants | eco-1.1-2 (partition) | met |
| Sign-off, top | SIGNOFF PASS | revision 1.1: SIGNOFF OPEN, 32 checks pass, among them frozen, faults, equiv, rtl, drc and lvs with the partitions as signed-off black boxes, gatesim and mutants; the goals check is open on the outline. Release 1.0: SIGNOFF OPEN, 29 pass, the same goal open | eco-1.1-2 | **not met** |
| Coverage | 90% of lines and branches | lines 100% at both levels, branches 99.5% partition, 99.8% top | eco-1.1-2 | met |
| Mutants | 85% of 30, 70% of 20 | partition 26 of 30 and 19 of 20; top 27 of 30 and 17 of 20; the three planted faults of the limit are caught | eco-1.1-2 | met |
| Bench time | the five runs under 40 s together | 17.0 s in revision 1.1's sign-off run | eco-1.1-2 | met |
| Equivalence with the RTL | proved | synthesized and final netlists at both levels; revision 1.1's synthesized and final netlists against the patched RTL | `make equiv-*`, `make equiv-final-*`, `make equiv-eco-synth`, `make equiv-eco` | met |
| Scan chains | every chain shifts | 8 partition chains of 3,229 flops; top chains of 1,593, 1,594 (with the new flop) and 1,593, and 110, through the real partitions | `make scan-shift-*`, `make scan-shift-eco` | met |
| Hand-off views | read back | every view reads back; the top's Liberty port timing is within 5.0 ps of flat timing at every corner against 25 ps; 1.1's LEF keeps 1.0's outline, 555 pins and 1,410 Metal5 obstructions | handoff-7 | met |
| CI | about 30 minutes | 22.4 minutes with `make signoff` running beside it (commit 476513f) | ci-rehearsal-2 | met |

## Hand-off views

`make handoff` writes revision 2.0's views into `build/handoff-2.0/`, with its own abstract, outline and
generated pin table, and revision 1.1's into `build/handoff/`; `make check-handoff`
reads both back. Revision 1.1's top views come from its ECO database, with a generated `MANIFEST` of sizes, checksums and the commit (run
handoff-7), and `make check-handoff` reads them back and holds 1.1's abstract to 1.0's outline, pins
and Metal5 obstructions. Release 1.0's views stay buildable from the same checkout with
`make handoff check-handoff HANDOFF_TOP=build/beatrice HANDOFF_OUT=build/handoff-1.0 HANDOFF_CHECKS=build/handoff-1.0-checks`.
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

Closed: the specification, interface and design review (three reviews of the plan and one of
revision 1.1, with their tests in the bench); the reference model; the RTL at both levels; the
self-checking testbench and eight unit testbenches; constraints by mode; synthesis; both levels from
floorplan to GDS, with reset trees, clock trunks on Metal4 and Metal5 through the ECO, tie cells beside
their loads, and scan chains stitched by location; the ECO stage of the top with its antenna diodes and
port buffers; the top's utilization and global route; the rule report, flat timing, clock,
utilization, scan-shift and final-equivalence checks; the hand-off views and their read-back; the
integration and release notes. Revision 1.1: its patch of the RTL, model and benches, the ECO that
takes it into 1.0's routed top, its own sign-off configuration with the frozen start and its goals,
the project's own checks on it, its hand-off views and CI. Revision 2.0: the design review of its
memories (D1 to D16), the two wrappers with their access-order assertions, their unit testbenches
with eight planted faults, both levels built afresh with floorplans of their own, their sign-off
configurations, the project's own checks on both levels, its hand-off views, CI's third lane, and the
gap between the flow's timing and sign-off's taken apart (run sp-signoff-1).

Open in revision 2.0, beside the outline: the specification's 7 mm2 (8.88 mm2, pending row
`beatrice_sp:goals:die_area_um2`) and its 1.6:1 (1.93:1, since the east strip takes the wider macro
and the partitions are shorter); CI at 35.8 minutes on a loaded machine, over the about 30, with the
derivative's lane setting the time. Residues and weaknesses of 2.0 that miss no target: the global
route's residue over the adjusted capacity with free tracks, 5 and 7 tracks in the partition at the
map channel's mouth and 409 at the top in the east margin and the channel between the columns, where
release 1.0's top read zero (sp-floorplan-1); flat hold of +0.004 ns at the fast corner from
`scan_in[8]` and +0.030 ns from `out_ready` (1.1: +0.090 ns); some cells of the late repair under the
corridor's north edge, where global placement is now kept out; mutant survivors judged in sp-signoff-1,
among them `valid_w4` of lane 0 never reset, which the locked bench does not catch; `obuf_mem`'s
comment says that idle ports make every flag known, while `pair_open` and `high_unread` stay unknown
until the first write and read (the specification gives the behaviour). The partition's setup of
+0.482 ns and the top's +0.569 ns at sign-off stand against +0.79 ns in the flow's own report, for
the causes that sp-signoff-1 gives.

Open in revision 1.1 and release 1.0, with figures in [signoff/pending](signoff/pending) and the
[release notes](doc/release_notes.rst): the outline (9.50 mm2 against 7 mm2; the 22 macros take
3.31 mm2 and the padded cells 3.27 mm2 at synthesis), which revision 1.1 cannot change. Residues and
weaknesses that miss no target but are listed: revision 1.1's setup slack of +0.072 ns at the top,
on the solver's update path that now ends in the limit (1.0: +0.475 ns); one `gain_limit` flag for
all four quadrants (design review G5); the partition's global route, 3 tracks over capacity at its
first route and 1 after the repairs at the lower map memory's corner, without a router violation
(quadrant-trunk-1); the port buffer of `frame_sync`, which the ECO's legalizer puts 436 um from its
pin because the rows there are full (beatrice-close-1); the rows kept under the north edge of the
corridor, which placement also fills with output-stage logic (beatrice-close-1); 16 new cells of
revision 1.1 legalized more than 12 rows from their places, the farthest 280 um, in the full rows
around the solver (eco-1.1-1); and 5 mutant survivors at the partition and 6 at the top, each judged
from the RTL (mutants-3), where sign-off's draw held no mutant of the limit and three planted faults
stand in for them.

The RTL was changed after its freeze at commit a891c28 to take flops out (run synth-2), with the
changed plan reviewed first (design review, third review). Revision 1.1 leaves release 1.0's RTL as
it is and changes it only through its patch.

## Documents

- [Specification](doc/specification.rst): data flow, bit-exact processing, timing budgets, units, sizes
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Floorplan](doc/floorplan.rst): outline, macro and pin placement, grid and manufacturability rules
- [Design review](doc/design_review.rst): the cases that broke the plan and their fixes
- [Integration notes](doc/integration.rst) and [release notes](doc/release_notes.rst)
- [Runs](runs/README.rst): the table of runs and the record of each run that decided something

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA, KLayout, Verilator, Z3,
GNU patch and the `signoff` command, which is the project's sign-off, as installed on the team's
machines. The synthesis,
place-and-route, simulation and equivalence tools, and which of them runs each step, are described in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: lint, unit testbenches, the four-state check, synthesis, equivalence, the early constraint checks, and both levels through detailed routing with the route and ECO gates, the rule report's own test, scan shift and final equivalence, then revision 1.1's unit testbenches, ECO, route gate, equivalence, bench and coverage; beside them, sign-off's lock, design, bench, coverage and mutant checks at both levels; and in a third lane revision 2.0's wrapper testbenches and faults, unit testbenches, four-state check, synthesis, equivalence, both levels through detailed routing with their gates, scan shift, final equivalence, bench and coverage. CI does not run sign-off's mutants on 2.0 or either revision's sign-off of the layout, which `make signoff` runs |
| `make sim` | The top-level testbench's runs on the RTL |
| `make synth` | Synthesis of both levels into `build/` |
| `make route-quadrant route-beatrice` | The physical flow through detailed routing |
| `make final-quadrant abstract-quadrant final-beatrice` | Final databases, netlists, parasitics, GDS and the partition's views (LEF, Liberty per corner) |
| `make eco-final`, `make equiv-eco`, `make unit-eco` | Revision 1.1: the patched copy in `build/eco/src`, its synthesis, the ECO on 1.0's routed top and its final views, the final netlist's equivalence with the patched RTL, and the patched unit testbenches |
| `make sp-src`, `make synth-quadrant-sp synth-beatrice-sp`, `make route-quadrant-sp route-beatrice-sp`, `make final-beatrice-sp` | Revision 2.0: the copy of revision 1.1's sources with the single-port wrappers in `build/derivative/src`, its synthesis, and both levels through the flow into `build/quadrant_sp` and `build/beatrice_sp`; every flow and check target of a level runs for 2.0 as NAME-sp |
| `make unit-wrappers`, `make faults-wrappers`, `make unit-sp`, `make function-sp` | Revision 2.0's wrapper testbenches, the eight planted faults that each must fail its testbench, revision 1.1's unit testbenches on the copy, and sign-off's bench and coverage on the copy |
| `make timing-gap-eco`, `make timing-gap-sp` | A routed top timed with the flow's parasitics, with the LEF's via resistance, at the slow corner's maximum RC and with sign-off's (run sp-signoff-1) |
| `make signoff` | Both levels to GDS, the sign-off command on the partition and on release 1.0's top, the project's own checks on 1.0 (rule report, scan shift, final equivalence, flat timing, clock report, utilization), then revision 1.1's ECO, its sign-off and the same checks on it, then revision 2.0's wrapper testbenches and faults, four-state check, both levels, their sign-off and the same checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make handoff`, `make check-handoff` | The hand-off views into `build/handoff/`, and their read-back |

`build/` holds every result and is rebuilt from the committed files.
