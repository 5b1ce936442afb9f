Floorplan check: macro legality and supplies
============================================

The floorplan check that CI runs on each placed level gained two items: every macro must lie inside
the die, be fixed and overlap no other macro, and every supply pin of every instance must sit on a
supply net. On the placed databases of commit 5195375 both levels pass::

    pass  floorplan-quadrant-macros-legal: 4 macros inside the die, fixed and apart
    pass  floorplan-quadrant-supplies: 0 supply pins off a supply net
    pass  floorplan-beatrice-macros-legal: 10 macros inside the die, fixed and apart
    pass  floorplan-beatrice-supplies: 0 supply pins off a supply net

To see the items fail, a copy of the placed partition had one memory's VDD! pin disconnected and a
second memory moved onto it and left unfixed. The check then exits 1::

    FAIL  floorplan-quadrant-macros: memory column from the north edge, ...
    FAIL  floorplan-quadrant-macros-legal: ... u_dwell_mem.u_macro overlaps ... u_map_mem.u_macro, ...
    FAIL  floorplan-quadrant-supplies: 1 supply pins off a supply net: ... u_dwell_mem.u_macro/VDD!
    check_floorplan quadrant: FAIL (3)

Standard-cell legality is left to the placement stage's own check and to sign-off's placement check.
