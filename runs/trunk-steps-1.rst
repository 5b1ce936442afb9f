Trunk stacked straight to Metal4 at its pins
============================================

On the levels-1 build the rule report still found trunk wire below Metal4 at both levels::

    FAIL  rules-quadrant-trunk: 76 shapes of 256 trunk nets below Metal4 outside pin access (Metal1 0.0 um, Metal2 0.0 um, Metal3 23.0 um)
    FAIL  rules-beatrice-trunk: 28 shapes of 359 trunk nets below Metal4 outside pin access (Metal1 0.0 um, Metal2 0.0 um, Metal3 26.0 um)

Causes
------

In the partition most of the shapes are Metal3 steps of 1.44 um beside a trunk buffer's pin. Inside the
corridor the grid joins every four rails to a TopMetal1 strap through a Metal4 strap 1.84 um wide and
23 um tall, one every 36.48 um. A trunk cell placed under such a strap has no Metal4 track over its
pin, so the router climbs to Metal3 and walks to the first free track three tracks away, just past the
report's 1.0 um of pin access. For example, the input of ``clkbuf_leaf_102_pix_clk`` spans x = 565.26
to 565.71 um, right under the VSS strap from 564.52 to 566.36 um, and its stack steps over to a Via3 at
566.88 um. In the levels-1 placement 53 trunk cells had a pin under a strap.

The other shapes in the partition are hops of 0.48 um on Metal3 between two Via3 on adjacent Metal4
tracks, far from any pin. They appear where a trunk net runs against Metal4's direction inside the
corridor and then turns to the vertical, or moves over by one track. The router never makes that turn
on Metal4 itself. Where the run passes under a grid strap the hop grows to 2.88 um. The last 10.6 um
came from two nets that the trunk stage left shorted in the crowded clock gates of the line buffer
(``_00366_`` against ``clknet_leaf_8_pix_clk``). The routing stage routes such nets again on all
layers. Here the corridor gives a trunk no layer on which one net can cross the vertical Metal4 of
another, because Metal5 is open only in the two bands.

At the top the trunk stage itself leaves no shape below Metal4. The 28 shapes come from the routing
stage, which moved 24 trunk cells in the west strip to make room for antenna cells and repairs and
then routed their nets again together with the other nets.

Fix
---

The trunk stage of both levels now does three more things (``flow/common/clock_trunk.tcl``):

- Before routing, every trunk cell with a pin under grid Metal4 moves along its row by the fewest
  sites (ten at most) that give each of its trunk pins a free Metal4 track, 0.45 um clear of the strap
  (52 cells in the partition, 31 at the top). In the partition, where a trunk net inside the corridor
  has a single load, that load first moves until its input pin lies under the driver's output track,
  so that a clock gate reaches its root buffer straight down on Metal4 (18 buffers). Moved cells are
  FIRM, and the legalizer moves the cells that they overlap.
- After routing, each Metal3 hop whose two Via3 serve nothing else is rewritten as a Metal4 wire,
  where Metal4 keeps 0.24 um from the grid and the other trunk nets (12 hops).
- A hop that has no room on Metal4, and every trunk net within 6 um of a short, is routed again alone,
  with Metal2 and Metal3 blocked over the hop and the strap that it passes under, for at most three
  rounds. The last round's violations replace ``trunk_drc.rpt``, which the routing stage reads.

At the top the trunk cells are then held FIRM and the trunk nets marked dont_touch, so that the
routing stage neither moves the cells nor routes the nets again. It holds to this only in part, as the
results show.

Results
-------

Both builds use the committed scripts of every other stage, on the same synthesized netlists. The
partition runs from the same placement and clock tree. The top run before the fix reads the partition
built before it, and the top run after the fix reads the partition built after it.

.. list-table::
   :header-rows: 1

   * - Check
     - ``quadrant`` before
     - ``quadrant`` after
     - ``beatrice`` before
     - ``beatrice`` after
   * - Trunk below Metal4 outside pin access
     - 76 shapes, 23.0 um
     - 2 shapes, 1.0 um
     - 28 shapes, 26.0 um
     - 2 shapes, 2.2 um
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Setup, slow (ns)
     - +0.19
     - +0.41
     - +0.53
     - +0.49
   * - Hold, slow (ns)
     - +0.30
     - +0.38
     - +0.18
     - +0.17
   * - Hold, fast (ns)
     - +0.09
     - +0.10
     - +0.08
     - +0.04
   * - Global route overflow (tracks)
     - 751
     - 751
     - 940
     - 516

Measured flat across both levels at the slow corner (``make clock-report``), ``pix_clk`` reaches its
32,972 clock pins in at most 2.669 ns with 0.568 ns of skew before the fix, and in 2.720 ns with
0.567 ns after it, against limits of 5.1 and 0.7 ns. The partition's reserved-track and padding counts
stay at zero. The one wire left in it is a Metal3 hop of 0.96 um on ``clknet_leaf_8_pix_clk`` at
(1258.94, 191.00) um. The trunk stage left that net in a short after its three rounds, and the routing
stage routed it again on all layers::

    FAIL  rules-quadrant-trunk: 2 shapes of 256 trunk nets below Metal4 outside pin access (Metal1 0.0 um, Metal2 0.0 um, Metal3 1.0 um)

At the top the trunk stage leaves no shape, and the routing stage still changes two things on nets
that it should keep. In the run above it redid the way into the input of the buffer at (3299.52,
402.78) um on ``clknet_13_14__f_pix_clk`` and joined it to the next Metal4 wire on Metal3::

    FAIL  rules-beatrice-trunk: 2 shapes of 321 trunk nets below Metal4 outside pin access (Metal1 0.0 um, Metal2 0.0 um, Metal3 2.2 um)

In a trial of the same top stage on the partition built before the fix, its antenna cure cut a Metal4
run of ``clknet_10_8_0_pix_clk`` with a 12.2 um bridge on Metal2 (7 shapes). That net already carries
a diode, and the trunk stage's repair could not cure it (GRT-0243). So dont_touch does not hold the
router off these nets. The routing stage of the top should mark the trunk nets special for its detailed
route, as the partition's routing stage does, and the trunk stage should cure the trunk's antennas
with Metal5 jumpers or more diodes before it hands over.

The top's hold at the fast corner fell from +0.08 to +0.04 ns. Its global route went from 940 to 516
tracks over capacity, but that figure moves far with small changes in the partition. With the first
partition built with the pin moves but without the stub alignment, whose clock insertion differed
from the one before by 14 ps, the top's clock tree came out with 1,195 buffers in place of 1,245, and
global routing ended 7,931 tracks over capacity (7,798 with the trunk stage before the fix), past the
limit for detailed routing.

Not checked
-----------

Neither level reaches zero, so the rule stays open at both. No sign-off run was made on either
layout, so the kit's DRC, the antenna check and the electrical checks of sign-off are unchecked. The
rewritten hops were checked by the router alone (``detailed_route -check_only`` on the trunk stage's
database found only the opens of the nets not yet routed). Recovery on the reset tree, which missed
when the top's trunk cells were last fixed, was seen only through the worst setup slack of the route
check.
