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

The layouts and figures below are those of commit 48a9f53, for all three top configurations that
make builds; the commits after it add a unit test, a fix of make's stamps and documents, and change
no layout. Two faults of the top's RTL are mended in the sources that all three take: the gain solver takes both fields of `CTRL` when its
divider starts on a quadrant, so an update follows either the whole old or the whole new `CTRL`, and
the zero beats of a dropped frame's lagging stream set `STATUS.lag_fill`. Each mend has a test in
the solver's and the frame sequencer's benches that failed before it. Revision 2.0's top keeps rows
over the whole logic band. The tops were laid out again from the mended sources (run top-faults-1):
release 1.0 and revision 2.0 by new runs of their flows, revision 1.1 by its ECO on the new 1.0 top.
The partitions do not change. No ECO script, patch or metal change became unneeded, and none is kept
outside the build.

**The design is not signed off.** The 7 mm2 outline stays open for every top configuration, and
revision 2.0's top logic is 61.8% used against the specification's 66%. Both stand in
[signoff/pending](signoff/pending) with their figures and causes.

| Target (specification) | Required | Revision 2.0 | Revision 1.1 | Release 1.0 | State |
|---|---|---|---|---|---|
| Outline | 7 mm2 or less, about 1.6:1; 2.0's own goal 8.90 mm2 | 8.88 mm2, 4140.48 x 2145.36 um, 1.93:1 | 9.50 mm2, 4011.36 x 2367.12 um, 1.69:1 | as 1.1 | **7 mm2 missed**, 2.0's own goal met |
| Macros | (plan) 22 | 2.51 mm2: 8 map 512x64, 14 single-port 256x64 | 3.31 mm2 | as 1.1 | |
| Pixel clock setup at 7.8125 ns | >= 0 | partition +0.482, top +0.745; flat +0.482 ns | partition +0.547, top +0.232; flat +0.231 ns | partition +0.547, top +0.448; flat +0.448 ns | met |
| Fabric clock setup at 20 ns, flat | >= 0 | +6.145 ns | +4.940 ns | +6.518 ns | met |
| Hold at the fast corner | >= 0 | partition +0.049, top +0.083; flat +0.310 / +0.083 ns at slow and fast | partition +0.059, top +0.125; flat +0.331 / +0.090 ns | partition +0.059, top +0.119; flat +0.331 / +0.090 ns | met |
| Scan shift mode at 25 MHz, flat setup | >= 0 | +3.639 ns | +3.649 ns | +3.649 ns | met |
| Gain timing budget | 53 of 65 cycles | unchanged: `CTRL` is taken at the divider's load, the limit in the update's own cycle | as 2.0 | as 2.0 | met |
| Throughput | 222,000 frames/s | 222,222 frames/s at 128 MHz (576 cycles a frame); the testbench measures 222,236, since its clock toggles every 3.906 ns at 1 ps precision (7.812 ns) | as 2.0 | as 2.0 | met |
| Utilization, padding counted | 66% in partitions and top logic | partition 81.9%, top 61.8% | partition 75.3%, top 67.9% | partition 75.3%, top 67.6% | **2.0's top missed** |
| Channels between partitions | 40 um or less | 38.40 and 38.64 um | as 2.0 | as 2.0 | met |
| Pixel clock insertion, skew (flat) | 5.1 ns, 0.7 ns | 2.649 ns, 0.496 ns over 32,576 pins | 2.713 ns, 0.568 ns over 30,652 pins | 2.713 ns, 0.568 ns over 30,651 pins | met |
| Static IR drop, VDD | 1.5% a level | partition 0.174%, top 0.123% | partition 0.166%, top 0.128% | partition 0.166%, top 0.128% | met |
| Power, typical corner, steady workload | (no target) | 381.4 mW, 85.4 mW in each partition | 383.8 mW, 88.3 mW in each partition | 383.7 mW, 88.3 mW in each partition | |
| Routing | no overflow, no router violation | 0 router violations; global route over the adjusted capacity with free tracks: partition 5 and 7 tracks at the map channel's mouth, top 30 tracks on 30 edges | 0 router violations; the partition's residue of 3 and 1 tracks | as 1.1 | **residues** |
| ECO of revision 1.1 | 0 cells moved, at most 300 added, frozen start | | 296 cells added, 0 moved; frozen start 7 of 7 items | | met |
| Mutants | 85% of 30, 70% of 20 | partition 27 of 30, 19 of 20; top 27 of 30, 15 of 20 | partition 26 of 30, 19 of 20; top 27 of 30, 17 of 20 | top 27 of 30, 17 of 20 | met |
| Coverage | 90% of lines and branches | partition 100%, 99.6%; top 100%, 99.8% | top 100%, 99.8% | top 100%, 99.8% | met |
| Scan chains | every chain shifts | partition 8 of 3,328 flops; top 1,976, 1,977, 1,977 and 110 | top 1,594, 1,595 (with the new flop), 1,595 and 110 | partition 8 of 3,229; top 1,594, 1,594, 1,595 and 110 | met |
| Equivalence, four-state reset check | proved, no unknown control output | synthesized and final netlists of both levels; XCHECK PASS | synthesized and final netlists against the patched RTL | synthesized and final netlists of both levels | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | as 1.1 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, goals open on the 7 mm2 outline (8.90 mm2 goal met) | SIGNOFF OPEN, 32 checks pass (frozen, faults and rebuilt among them), goals open on the outline | SIGNOFF OPEN, 29 checks pass, goals open on the outline | **not met** |
| Hand-off views | read back | 28 views read back; port timing within 4.4, 4.5 and 4.7 ps of flat timing at slow, typical and fast | 28 views read back; port timing within 6.4, 4.9 and 3.9 ps; abstract equal to 1.0's outline, pins and Metal5 obstructions | buildable, not built in this run | met |
| CI | about 30 minutes | 32.0 minutes for 60 steps, 0 failed, in a fresh clone of 16405ed with an empty HOME (top-faults-1) | | | **over** |

The figures come from the sign-off command and the project's checks run one by one on that build
with 7 or 8 threads (run top-faults-1); `make signoff` was not run as a whole, nor from a
clean checkout, in this pass. The partitions' final DEFs are those of the earlier runs (md5
`8e5b01b1...` and `c5361fd7...`), signed off again in this pass. Timing is at the slow corner (1.08 V, 125 C) with 5%
OCV and the clock uncertainty on extracted wires, with hold also at the fast corner (1.32 V, -40 C).
Flat figures are from `make flat-timing`, `flat-timing-eco` and `flat-timing-sp` on sign-off's
parasitics. All runs are in [runs/](runs/README.rst).

Revision 2.0 is a derivative of revision 1.1 for die cost: its dwell and output-buffer memories are
single-port 256x64 macros behind the same wrappers, so its function, ports, registers and throughput
are revision 1.1's, and both its levels have floorplans of their own. Its sources are a copy of
revision 1.1's with the wrappers of [derivative/](derivative/) in. Revision 1.1 is an ECO of release
1.0: the gain solver limits its state to 0.5 to 2.0 in a divided update, `STATUS` bit 8
(`gain_limit`) records a limited update, and `ID` reads 0x4245_0101. It is a patch in [eco/](eco/)
that make applies to a copy of release 1.0's sources, and a script that takes the patched copy's
synthesis into 1.0's routed top. Release 1.0's `ID` reads 0x4245_0100.

## Hand-off views

`make handoff` writes revision 2.0's views into `build/handoff-2.0/`, with its own abstract, outline and
generated pin table, and revision 1.1's into `build/handoff/`; `make check-handoff`
reads both back (run top-faults-1). Revision 1.1's top views come from its ECO database, with a
generated `MANIFEST` of sizes, checksums and the commit, and `make check-handoff` holds 1.1's abstract
to 1.0's outline, pins and Metal5 obstructions. Release 1.0's views stay buildable from the same checkout with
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

Closed: the specification, interface and design review (three reviews of the plan, one of revision
1.1 and one of revision 2.0's memories, with their tests in the benches); the reference model; the RTL
at both levels with the mends of the solver's `CTRL` load and of `lag_fill` in dropped frames; the
self-checking testbench and eight unit testbenches, with a test of each mend; constraints by mode;
synthesis; both levels from floorplan to GDS, with reset trees, clock trunks on Metal4 and Metal5
through the ECO, tie cells beside their loads, and scan chains stitched by location; the top's ECO
stage with its antenna diodes, port buffers, buffers beside far-loaded partition outputs (revision
2.0) and buffers sized for sign-off's load; the rule report, flat timing, clock, utilization,
scan-shift and final-equivalence checks; the hand-off views and their read-back; the integration and
release notes. Revision 1.1: its patch of the RTL, model and benches, the ECO that takes it into 1.0's
routed top, its sign-off configuration with the frozen start and its goals, and the project's own
checks on it. Revision 2.0: the two wrappers with their assertions, testbenches and eight planted
faults, both levels with floorplans of their own, their sign-off configurations and the project's own
checks.

Open, with figures in [signoff/pending](signoff/pending): the 7 mm2 outline of every top
configuration (9.50 mm2 for release 1.0 and revision 1.1, which an ECO cannot change; 8.88 mm2 for
revision 2.0), and revision 2.0's top utilization (61.8% with padding at the routed stage, 59.1% at
placement, against 66%). The partitions set the die's height and the single-port macro's width sets
the east strip's, so the band between the output buffer's macros is 1,016 um tall, more than its logic
needs; a band of 850 um met 66% but moved the macros beside it away from the pairs, whose traffic then
overflowed the margins (run sp-floorplan-1).

CI takes 32.0 minutes in the rehearsal of this pass, over the about 30, with revision 2.0's lane
setting the time.

Residues and weaknesses that miss no target but are listed: the partition's global route
ends over the adjusted capacity with free tracks (release 1.0's partition 3 and 1 tracks at the lower
map memory's corner, revision 2.0's 5 and 7 at the map channel's mouth), and revision 2.0's top 30
tracks on 30 edges, with no router violation; the mutant survivors, each listed in the run records
(top-faults-1 for this pass: at 1.0's top `~filling` stuck at 1 in `frame_seq`'s `new_broken`, which a
scratch formal miter (not kept) showed equivalent, and `admitted`, `gain_held`, `edge_out_col_valid`, `access_busy` and
`skid_valid` as in mutants-3), among them revision 2.0's `valid_w4` never reset and `read_stage1`
stuck at 1, which the locked bench does not catch, and `obuf_mem`'s `waiting & even_read` stuck
at 1, which the wrapper bench catches and the top bench does not; `derivative/tb/run.sh` exits 0 on
`BENCH FAIL`, so make reads the bench's log; one `gain_limit` flag for all four quadrants (design
review G5); `obuf_mem`'s comment says that idle ports make every flag known, while `pair_open` and
`high_unread` stay unknown until the first write and read (the specification gives the behaviour);
and the flow's own timing report, which reads at nominal RC and the platform's via resistance, so it
reads the tops more optimistically than sign-off (run sp-signoff-1).

The RTL was changed after its freeze at commit a891c28 to take flops out (run synth-2), with the
changed plan reviewed first (design review, third review), and again at this pass for the two mends.
Revision 1.1 changes release 1.0's RTL only through its patch.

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
