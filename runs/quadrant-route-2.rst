Partition routed with the memory pairs apart
============================================

The first routing run (quadrant-route-1) left 52 router violations, all Metal4 shorts between VDD and
VSS at y = 713.56 um, where lane 1's map memory stood directly on lane 0's dwell memory. The two
memory types bring their Metal4 supply pins to that edge at different x positions, so abutting them
shorts the supplies. The floorplan now puts the dwell pair one grid step (1.68 um) lower, and the
floorplan check fails on memories of different kinds that touch. It failed on the old placed
partition::

    FAIL  floorplan-quadrant-macros-legal: 4 macros inside the die, fixed and apart:
          g_lane\[0\].u_lane.u_dwell_mem.u_macro touches g_lane\[1\].u_lane.u_map_mem.u_macro

CI now runs the partition through detailed routing, and ``scripts/check_route.tcl`` fails on an
unrouted net, a router violation or negative slack that signoff/pending doesn't list. On the old
routed database it failed as it should::

    FAIL  route-quadrant-drc: 52 violations left by the router

The flow from synthesis (commit cfa0e9c) gave::

    pass  route-quadrant-unrouted: 0 signal nets with two or more pins and no wire
    pass  route-quadrant-drc: 0 violations left by the router
    pass  route-quadrant-setup: worst setup slack 0.49 ns at the slow corner
    pass  route-quadrant-hold: worst hold slack 0.17 ns at the slow corner
    clock arrival at flops (6741 pins): min 1.423 mean 1.521 max 1.597 spread 0.174 ns
    clock arrival at macros (6 pins): min 1.229 mean 1.231 max 1.235 spread 0.006 ns

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Hold, slow (ns)
     - Router violations
   * - quadrant-route-1, pairs abutting
     - +0.43
     - +0.20
     - 52
   * - Pairs 1.68 um apart
     - +0.49
     - +0.17
     - 0

Not run on this database: hold at the fast corner (a trial with the same floorplan gave +0.012 ns, in
a session with the fast libraries alone), sign-off, the rule report and IR drop. The clock trunks are
not yet on Metal4 and Metal5 alone inside the corridor (see quadrant-route-1).
