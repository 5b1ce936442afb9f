Revision 2.0 with the release bars
==================================

In the second clean checkout of 782a9e2 (run sp-2.0-1), after the runs with ``--record`` had written
revision 2.0's rows of ``runs/signoff.csv``, ``signoff run --release`` judged both derivative
configurations, each into a folder of its own (``--out build/release-quadrant_sp`` with 5 threads and
``--out build/release-beatrice_sp`` with 8).

.. code-block:: text

   SIGNOFF PASS quadrant_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL beatrice_sp (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The partition passes every check with the release bars, the record check among them. The top
passes 30 checks, the record check among them, and fails only the goals check: the die of 8,882,820
um2 meets the derivative's own goal of 8.90 mm2 and misses the specification's 7 mm2, which a release
allows no pending row for. So revision 2.0 is not released, as revision 1.1 was not (run release-3).
