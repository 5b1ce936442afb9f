Top sign-off on the build of ad8e910
====================================

The first whole ``signoff run signoff/beatrice.toml --record`` of the top that finished, on the top
built from commit ad8e910 (run levels-2) with the partition's views of the same build. It took
110 minutes, 95 of them in the DRC deck, and ended::

    SIGNOFF FAIL beatrice (not signed off): 25 passed; failed: clocks, electrical, record;
    open: drc, lvs, levels; not applicable: frozen, rebuilt, faults

Passed: lock, design, size, structure, equiv, placement, crossings, bench, antenna, parasitics,
slack (45 of 45, setup +0.423 ns at the slow corner, hold +0.098 ns at the fast one), corners, grid,
constrained, exceptions, sdc, rtl, routing, coverage (100% of lines, 99.8% of branches), power
(20.5 mW, the partitions from their views), macros, ir, gatesim and mutants (26 of 30, 17 of 20).

The failures and open items::

    FAIL  electrical   16 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer2152/A 2.524 ns (at most 2.507)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_rst_n
    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 183.41 ps (at most 150),
               u_frame_seq.lead_history[74]$_DFF_PN0_/CLK; 18 of 6062 pins over
    OPEN  lvs          11 of 12 items passed
          error inside/quadrant: nothing shows that this macro is clean: give its SPICE as netlist,
          or give its gds and sign that off first
    OPEN  drc          3 of 4 items passed
          fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
          (All features are on a drawing grid of 5 nm)' at (2435.53, 2293.38) in beatrice ...
    OPEN  levels       0 of 1 items passed
          fail quadrant: no run of its own has judged this GDS
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row beatrice:record: remove the row

Electrical and clocks are mended by the ECO stage of run eco-1. Record failed on its own pending row,
which the run's figures made stale; the row is gone and ``runs/signoff.csv`` holds the figures.

The partition's whole run on the same build (quadrant-signoff-1) had not finished when this run
started, and its report then failed record, so this run could take neither the partition's DRC and
LVS nor its verdict: hence lvs inside/quadrant and levels. The same cause gives the DRC markers. The
deck reports 8,192 ``metal1_pin_Offgrid`` markers, all in the 500 um tiles that hold the partitions'
map memories (``RM_IHPSG13_1P_512x64_c2_bm_bist``). The first, at local (782.41, 33.60) um of the
memory in ``u_quad1``, is a corner of a 0.6 um ``VDD!`` pin box that the kit's layout draws from x = 1 nm
in a subcell mirrored at x = 783.010 um, so its edges land 1 nm off the 5 nm grid. Read with KLayout,
the kit's GDS of that memory holds 256 Metal1 pin boxes off the grid. Eight such memories with four
corner markers a box make exactly 8,192, so every marker is on the kit's memory and none on the
project's own layout. The memory is placed only inside the partition, so the top's deck read it flat
with the partition, whereas the partition's own run kept it a black box and passed. The kit's two-port
memory, placed at the top too, was a black box here as well. The wells part and every other rule of
the deck read 0 markers.

Not judged on this run: faults (none listed), the kit's extra DRC rules (left out at this size) and
density.
