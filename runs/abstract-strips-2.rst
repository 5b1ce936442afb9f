Partition abstract with the reserved tracks cut out of its Metal5 claims
========================================================================

The partition abstract still claims every layer, but on Metal5 each claim is now cut at every
reserved track, so the top and the chip see those tracks open over the partitions. The abstract
script writes the LEF as before and then runs ``flow/common/lef_strips.py``, which splits each Metal5
obstruction into strips. A cut reaches 0.315 um to each side of a track centre. That is the keep-out's
half width of 0.105 um plus the Metal5 spacing of 0.21 um, so a 0.2 um bus wire on the track clears
the strips by 0.215 um. The partition's own Metal5 keeps that spacing from its keep-outs, and its
nearest shapes lie 0.32 um from a track centre, so the strips still cover all of its metal. The script
checks this on every Metal5 wire, via and pin of the routed partition, supply nets included, and
stops if a shape reaches into a cut::

    partition Metal5 shapes: 33237, of which 0 within 0.315 um of a reserved track
    Metal5 obstructions: 333 rectangles cut into 1039, clear of 718 reserved tracks by 0.315 um on each side

With a cut of 0.33 um as a test, the same check finds 12,708 shapes, the partition's signal wires
beside the reserved tracks. The top needs no setting of its own, because its keep-outs on the
reserved tracks already run over the whole die, partitions included.

Both levels were built in a folder of their own from the netlists and the flow scripts of run
levels-1 (commit 6e879f1). The partition came out identical to that of levels-1, so only the top
changed.

Why the trial overflowed
------------------------

The trial of run abstract-strips-1 left gaps of exactly the keep-out width of 0.21 um. We built the
top again on an abstract with those gaps, with the same partition and scripts, and its global route
overflowed 456 tracks, none of them over a partition. Note that the trial's LEF, like the committed
one, blocks each of Metal1 to Metal4 with a single rectangle, so the strips opened no gaps on the
lower layers either. The trial's log ends with::

    Error: route.tcl, 94 global route overflow of 11033 tracks is past the limit for detailed routing

while the committed ``route.tcl`` raises that error on line 93. The trial's top therefore ran with a
routing script that was not the committed one. About 70% of its overflow lay in the channels between
the partitions. That script could not be recovered, so the cause is not traced further.

We kept the wider cut. With gaps of 0.21 um a bus wire on the track lies 0.005 um from the strips,
which a router takes as a spacing fault, so the track would be free by the rule report and still
unusable.

Results
-------

The route check, the rule report and the flat checks are the project's own (``make
check-route-beatrice``, ``rule-report-beatrice``, ``flat-timing`` and ``clock-report``). The sign-off
lines are ``--only macros`` and ``--only slack,electrical`` on the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Committed abstract (levels-1)
     - Cut of 0.315 um
     - Cut of 0.105 um
   * - Metal5 obstruction rectangles
     - 333
     - 1,039
     - 1,039
   * - Global-route overflow before detailed routing
     - 940 of 1,664,136 (0.056%)
     - 1,008 of 1,665,213 (0.061%)
     - 456 of 1,665,797 (0.027%)
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - Setup, slow (route check)
     - +0.53 ns
     - +0.40 ns
     - +0.37 ns
   * - Hold, slow and fast (route check)
     - +0.18 and +0.08 ns
     - +0.14 and +0.05 ns
     - +0.14 and +0.06 ns
   * - Trunk below Metal4 outside pin access
     - 28 shapes, 26.0 um
     - 13 shapes, 10.7 um
     - not run
   * - Shapes on reserved Metal5 tracks
     - 172
     - 0
     - not run
   * - Padding violations
     - 0
     - 0
     - not run
   * - Sign-off macros check
     - not run
     - 11 of 11 items pass
     - not run
   * - Sign-off slack, worst setup and hold
     - +0.502 and +0.054 ns (beatrice-signoff-1)
     - +0.361 and +0.066 ns
     - +0.365 and +0.087 ns
   * - Sign-off electrical
     - 19 of 19 items pass (beatrice-signoff-1)
     - 17 of 19, one pin over its load
     - 17 of 19, one pin over its load
   * - Flat setup, func slow and shift slow
     - +0.340 and -0.221 ns
     - +0.340 and -0.087 ns
     - not run
   * - Flat hold, slow and fast
     - +0.234 and +0.063 ns
     - +0.267 and +0.048 ns
     - not run
   * - ``pix_clk`` insertion and skew, flat
     - 2.669 and 0.568 ns
     - 2.994 and 0.697 ns
     - 2.919 and 0.608 ns

Most of the overflow in every build is on Metal2, much of it in the channel between the partition
columns. In the
build with the 0.315 um cut, 258 of the 970 tracks in the congestion report of the last global route
lie over the partitions, on vertical edges inside the corridors that have no capacity and carry one
wire each. That compares with 5 of 1,209 in levels-1, none of 836 with the narrow cut and 3,405 of
11,033 in the trial. Detailed routing left no violation there.

The figures other than the reserved-track count move because global placement is driven by routing
estimates that see the abstract. The top therefore places differently, and its clock tree comes out
with 1,044 buffers in 18 levels instead of 1,245 in 16. The flow itself is repeatable: a second build
on the same abstract gave the same routed DEF, byte for byte. The worst setup path in every build is
a read of an output-buffer macro in the east strip, far from the partitions.

The flat skew of 0.697 ns leaves 3 ps to its limit of 0.7 ns. The top's tree reaches the clock pin
of ``u_quad0`` 0.16 ns before those of the other three partitions (a spread of 0.158 ns over the four
pins at the clock-tree stage, against 0.037 ns in levels-1)::

    u_quad0 macros                6    2.297    2.384    2.429
    u_quad3 registers          6746    2.640    2.756    2.994
    clock-report pix_clk skew: 0.697 ns over 32972 pins, limit 0.700 ns: pass

The build with the narrow cut, whose tree balanced the four pins within 0.023 ns, shows that the
spread comes from the tree that the builder finds on the new placement and not from the strips
themselves. It still leaves the skew target with almost no margin in this build, so the next build of
the top must be checked against it.

Sign-off's electrical check fails on one net, which no check of the flow sees, because the flow
extracts at nominal capacitance and sign-off at 1.12 times that::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew10930/X 316.5 fF (at most 300)

``load_slew10930`` is an ``sg13g2_buf_1`` that the repair put in the channel between the partition
columns. It drives 1,498 um of Metal5 across the corridor of ``u_quad1`` to a gate in the east strip.
The repair keeps 20% of the limit in hand on the global-route estimate, and this net's extracted load,
283 fF at nominal capacitance, is more than the estimate left room for. The build with the narrow cut
has one such net as well, a ``sg13g2_buf_1`` driving 1,050 um of Metal5 across the corridor of
``u_quad3`` (302.6 fF), while the build of levels-1 had none. So the repair's margin is too thin for
long corridor crossings, and it must be mended before this top is signed off.

Not checked
-----------

Only the macros, slack and electrical checks of sign-off were run on this top, so DRC, LVS, antennas,
the power grid and IR drop of sign-off on this layout are open. The macros check compares the LEF with the one
that the layout was made with, and the cover of the partition's metal rests on the abstract script's
own check above. No bus was routed on the reserved tracks over a partition. The rule report and flat
timing were not run on the build with the narrow cut, which was made only to find the cause of the
trial's overflow.
