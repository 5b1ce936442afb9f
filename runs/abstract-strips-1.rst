Partition abstract with Metal5 claims between the reserved tracks (trial)
=========================================================================

The rule report of the routed top counts 172 Metal5 shapes on reserved tracks, all of them the
partition abstract's Metal5 obstructions: one above the corridor and the two trunk bands, drawn over
the reserved tracks that must stay free over the whole outline. We tried an abstract whose Metal5
claims are strips between the reserved tracks. The abstract writer merges obstructions that lie
within its bloat of each other, so at ``-bloat_factor 1`` the strips came out whole again, and at
``-bloat_factor 0`` they stayed apart (879 Metal5 rectangles in place of 333).

The top built on that abstract, with the scripts of commit 96bf934 and the same partition, stopped
before detailed routing::

    global route overflow: 11033 of 1665623 tracks (0.662%)
    [INFO GRT-9011] Tightest area (1584.0, 1281.6) (1612.8, 1310.4) um: 204% of what detailed routing can fill

against 977 tracks (0.059%) with the committed abstract (run beatrice-route-1). The tightest area is
at the east end of ``u_quad0``'s corridor, beside its pins, so the exact Metal5 shapes of the
partition's grid there leave the top fewer tracks than the bloated ones did. The cause was not traced
further in this session, and the committed abstract stays. The reserved-track count at the top stays
open in the pending list.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Metal5 rectangles
     - Top overflow at global route
   * - Committed (``-bloat_factor 1``, whole claims)
     - 333
     - 977 (0.059%)
   * - Strips between reserved tracks, ``-bloat_factor 0``
     - 879
     - 11,033 (0.662%)
