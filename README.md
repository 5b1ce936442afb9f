# Beatrice-HPC

Beatrice-HPC is the hybrid counting-integrating pixel combiner of a STEM detector processor. It takes
the four 58-bit pixel streams of a 64x64 hybrid pixel detector, eight pixels a cycle at 128 MHz, corrects
each pixel's count for dead time, calibrates its charge, blends the two by a rate-indexed weight table,
and sums the result over 1 to 256 dwell frames. A cross-calibration solver keeps the four quadrants'
charge gains matched to their counts. The design is built in IHP SG13G2 as two levels: the partition
`quadrant` (32x32 pixels, two lanes, four SRAM macros), hardened once and placed four times, and the top
`beatrice` with the solver, a one-frame output buffer of six SRAM macros, and the AHB-Lite registers.

![Placed partition](doc/images/quadrant-place.png)

STATUS_TABLE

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
