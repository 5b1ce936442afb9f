Revision 2.0 with the release bars
==================================

In the second clean checkout of 782a9e2 (run sp-2.0-1), after the runs with ``--record`` had written
revision 2.0's rows of ``runs/signoff.csv``, ``signoff run --release`` judged both derivative
configurations, each into a folder of its own (``--out build/release-quadrant_sp`` with 5 threads and
``--out build/release-beatrice_sp`` with 8).

.. code-block:: text

   SIGNOFF PASS quadrant_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   XXRELTOP

The partition passes every check with the release bars, the record check among them. XXRELTEXT
