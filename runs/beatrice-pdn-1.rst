Top grid and the partitions' strap pins
=======================================

The first top grid passed pdngen, but check_power_grid found each of the four partitions cut off from
the rest of VDD and VSS::

   [ERROR PSM-0069] Check connectivity failed on VDD.

Two things kept the straps apart. The abstract listed the partition's TopMetal1 straps as
obstructions as well as pins, and pdngen stops the top's straps short of any block in any case, so
the top's straps ended short of each partition. The abstract stage now drops TopMetal1 from the
obstructions, and the top's grid stage carries each strap pin of a partition over the whole die
height on TopMetal1. These shapes lie on the top's own straps, which run on the partitions' pitch and
phase.

The next run joined the partitions, but 272 rail pieces of VSS in the west strip stayed apart. The
strip's rows end 5.76 um from the die edge, short of the first VSS strap at 64.8 um. The strip now
has a narrow pair of its own (1.64 um straps at x = 1.02 and 4.30 um).

A study outline 1683.36 um wide had also left the east partitions' VDD apart, because its column pitch
(1721.76 um) is no multiple of the strap pitch (72.96 um). The top's floorplan stage now refuses such
an outline.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - Straps of the top alone
     - 4 partitions apart
     - 4 partitions and 272 rail pieces apart
   * - Strap pins carried over the die
     - connected
     - 272 rail pieces apart
   * - West strip pair added
     - connected
     - connected

Not checked: IR drop of the two levels together, and the join at the top's strap ends, which only a
routed DRC run will show.
