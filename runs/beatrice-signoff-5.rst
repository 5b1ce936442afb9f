Top sign-off passes on the ECO's build
======================================

The top's whole run was made again on the same build as beatrice-signoff-4 (commit b971c47, the
partition signed off in quadrant-signoff-2), with ``--record`` because the recorded power had moved
for the reason given there. It took 25 minutes and ended::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed, 1488 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beatrice: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.423 ns at the slow corner, hold +0.094 ns at the fast one, 590,260 um2 of cells, 163.5 mW
with the four partitions' own power, mutants 26 of 30 and 17 of 20. The partitions and the kit's
two-port memory were checked as black boxes, and the DRC left out the kit's extra rules (over 10,000
cells) and density.

The sign-off command judges none of three targets that this build misses: the outline (9.93 mm2
against 7 mm2), the top's utilization (65.8% against 66%) and the trunk layer rule, which the ECO broke
on five trunk nets (run eco-1). Each stands in signoff/pending.
