Partition grid and the reserved Metal5 tracks
=============================================

The first partition grid was built with the reserved-track keep-outs already in place, and pdngen
then laid no via between the rails and the TopMetal1 straps::

   [WARNING PDN-0178] Remaining channel (0.0000, -0.2200) - (1274.8800, 1020.8200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen leaves out every via that meets an obstruction, and the 0.21 um keep-outs every 1.68 um meet
most stacks. We moved the keep-outs after the grid and moved the Metal5 part of each stack that lands
on or beside a reserved track to the height midway between two of them, with a Metal4 jog back to the
rail (Design review, B3). In the next run check_power_grid failed on VSS, with 609 pieces cut off
from the rest, the largest at (53.755, 7.250) to (55.685, 7.870) um::

   [ERROR PSM-0069] Check connectivity failed on VSS.

Each was the small Metal5 patch that pdngen adds between the Via4 and TopVia1 pads, left at the rail's
height under a reserved track. The patches now move with their vias, and both nets passed
check_power_grid.

The partition's first abstract also showed rails and grid vias half outside the die at its south
edge, because the rows began at y = 0. The rows now start and end one reserved period (1.68 um)
inside the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Vias on reserved tracks
     - check_power_grid
   * - Keep-outs before the grid
     - none laid
     - rails unconnected
   * - Stacks moved, patches left
     - 0
     - VSS: 609 parts cut off
   * - Stacks and patches moved
     - 0
     - VDD and VSS connected

The floorplan check counts the supply shapes on Metal5 within 0.345 um of a reserved track's centre
and finds none. Not checked: the DRC deck on the jogs, and IR drop.
