Flat checks on the routed partition and the placed top
======================================================

Three make targets now measure what sign-off does not judge across the hierarchy. ``flat-timing``
links the top's netlist with the four partition instances expanded into the partition's netlist,
reads each level's parasitics (the partition's once for each instance) and times setup and hold in
both modes at the slow corner, and hold again at the fast corner. ``clock-report`` gives the
insertion delay and skew of ``pix_clk`` to every register and macro clock pin of both levels.
``check-utilization`` gives the utilization of the partition and of the top's logic, and the
channels between the partitions. Each prints its figures against the limit, writes a report to
``build/checks/`` and exits non-zero on a miss, and also when it cannot run (a missing netlist,
SPEF or Liberty file, a SPEF that it cannot read whole, an annotation report that it cannot
parse, no partition instance, a clock that reaches no register or a top without a clock tree).
Figures that rest on estimated parasitics, on ideal clocks or on nets without parasitics are
printed, but the check fails on them.

The scripts read each level's ``final.v``, ``final.spef`` and ``final.odb`` from the flow's final
stage. That SPEF is extracted at nominal RC, so its capacitance is scaled by 1.12 for the slow
corner and by 0.88 for the fast one, which are sign-off's maximum and minimum RC. With
``QUADRANT_SIGNOFF`` or ``BEATRICE_SIGNOFF`` set to a sign-off output folder, the scripts read
``layout/final.v``, ``parasitics/<corner>.spef`` and ``layout/final.def`` there instead, unscaled.

Definitions
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measure
     - Limit
   * - Setup
     - Worst slack of every late check, recovery, clock gating and set_max_delay included, at the
       slow corner with maximum RC and the constraints' 5% derates
     - 0 ns or more
   * - Hold
     - Worst slack of every early check, removal included, at the slow and fast corners
     - 0 ns or more
   * - Insertion delay
     - Latest late arrival of ``pix_clk`` at a register or macro clock pin of either level, from
       the clock edge at the port, with the constraints' port driver (func, slow corner)
     - 5.1 ns or less
   * - Skew
     - Latest less earliest of those arrivals, memories included
     - 0.7 ns or less
   * - Utilization
     - Standard-cell area with two sites of padding each side of every padded master, over the
       row area outside hard placement blockages. Fill and decap cells do not count, ties and
       antenna diodes do
     - 66% or more
   * - Channel
     - Gap between two partitions that overlap along the channel and have no partition between them
     - 40 um or less

Utilization is the measure of the floorplan check and of the floorplan's derivation, and the
report gives the figure without padding too.

Inputs
------

Only the routed partition (quadrant-route-2) and the placed top (beatrice-place-4) exist, so copies
of both were turned into the scripts' inputs in ``build/checks/dev/``. The partition's netlist was
written from ``route.odb`` and its parasitics extracted with the platform's rules, which are the
rules sign-off uses. The top's netlist was written from ``place.odb`` and its parasitics estimated
from placement. Each run then took::

    make flat-timing Q=build/checks/dev/quadrant B=build/checks/dev/beatrice \
      FLAT_ESTIMATE="top wires from placement"

A flat run takes about 10 s on 4 threads, and the utilization check about 5 s a level.

The top has no clock tree yet. Its ``pix_clk`` net reaches 1,743 register clock pins directly, and
a propagated clock through it arrived 9.6 ns late at the port and 41 ns late at the partitions'
root buffers. So the flat run keeps clocks ideal at both levels while the top has no tree, as the
placement stage does, and the clock report refuses to run. To see the propagated case once, a
trial tree was built on a copy of the placed top in ``build/checks/trial/``, with the partition's
timing view written from the routed partition (its tree's latency as ``max_clock_tree_path``), a
cluster size of 8 and a skew limit of 0.3 ns, and no repair after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed top, ideal clocks
     - Trial tree on a copy
     - Limit
   * - Setup, func, slow (ns)
     - -0.265
     - -0.322
     - 0
   * - Hold, func, slow (ns)
     - -0.676
     - -0.586
     - 0
   * - Hold, func, fast (ns)
     - -0.277
     - -0.238
     - 0
   * - Setup, shift, slow (ns)
     - -1.333
     - -1.332
     - 0
   * - Hold, shift, slow and fast (ns)
     - -0.676, -0.277
     - -0.586, -0.238
     - 0
   * - ``pix_clk`` insertion delay (ns)
     - cannot run
     - 3.227
     - 5.1
   * - ``pix_clk`` skew (ns)
     - cannot run
     - 0.627
     - 0.7
   * - Utilization, ``quadrant`` (routed)
     - 71.3%
     - 71.3%
     - 66%
   * - Utilization, ``beatrice``
     - 66.6%
     - 69.0%
     - 66%
   * - Channels between columns, between rows (um)
     - 38.40, 38.64
     - 38.40, 38.64
     - 40

None of these is a sign-off figure, and the scripts fail on that alone::

    flat-timing func slow setup: WNS -0.265 ns, TNS -2.908 ns, 19 endpoints below 0.000 ns: FAIL
    flat-timing func slow: FAIL, the top's parasitics are estimates, clocks are ideal, 2540 loaded nets lack parasitics
    clock-report pix_clk: CANNOT RUN, the top has no clock tree yet
    check-utilization beatrice channel u_quad0 u_quad1: column channel 38.40 um wide, limit 40.00 um: pass

The estimate leaves 2,540 loaded nets of the top without parasitics (the repair's ``rebuffer``
nets and the memories' tie nets), so its wire delays are optimistic there.

With the trial tree, the partitions' flops are clocked at 2.80 to 2.99 ns and their memories at
2.60 to 2.62 ns, the top's flops at 3.06 to 3.23 ns and its memories at 2.87 to 2.97 ns. The top's
own flops end up the latest, 0.24 ns after the partitions' latest flops::

    u_quad0 registers          6741    2.795    2.895    2.977
    top registers              5887    3.062    3.137    3.227
    clock-report pix_clk skew: 0.627 ns over 32887 pins, limit 0.700 ns: pass

What the flat view shows
------------------------

In shift mode, ``scan_mode`` bypasses the reset synchronizers, so ``pix_rst_n`` reaches every
pixel-domain flop of both levels directly under its 7.8 ns bound. Flat, that bound is missed by
1.33 ns at the top's output stage and by 0.77 ns at the partitions' clock gates.

Inside quadrant 3, ``u_window_sums.sum_count[0]`` drives its own adder and the output port
``sum_count[0]``. Flat, the top's unbuffered wire to ``g_sum_register[3]`` adds 0.23 pF to that net,
the flop's clock to output grows to 1.35 ns, and the adder's path misses by 0.27 to 0.32 ns. The
partition alone, with its port load of 20 fF, meets it. The same can happen at every output port
that is also read inside the partition, until the top buffers these wires next to the pins.

Hold fails at the data inputs of the output-buffer macros (-0.68 and -0.59 ns at the slow corner,
-0.28 and -0.24 ns at the fast one), whose hold time is 0.92 ns at the slow corner. The top has had
no hold repair yet.

The flat script agrees with the partition's own route report. The partition in a one-instance top,
timed by ``constraints/quadrant.func.sdc`` with nominal RC, gave +0.488 ns of setup and +0.158 ns
of hold, against +0.49 and +0.17 in ``route_final_report.txt``. With the slow corner's maximum RC
the setup slack is +0.252 ns. The partition's tree alone, measured the same way, reaches its flops
at 1.48 to 1.66 ns and its memories at 1.29 ns (skew 0.377 ns).

Failing on bad inputs
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - ``flat_timing.tcl``
     - Partition in a one-instance top, ``SETUP_SLACK_LIMIT=0.3``
     - FAIL, WNS +0.252 ns below 0.300 ns, exit 1
   * - ``flat_timing.tcl``
     - ``QUADRANT_SPEF_fast`` pointing at a missing file
     - CANNOT RUN, PARTITION_SPEF is missing, exit 2
   * - ``flat_timing.tcl``
     - The partition's SPEF with ``*DIVIDER |``
     - CANNOT RUN, the file uses the divider '|', exit 2
   * - ``clock_report.tcl``
     - Partition in a one-instance top, ``SKEW_LIMIT=0.3``
     - FAIL, skew 0.377 ns over 6747 pins, exit 1
   * - ``clock_report.tcl``
     - The placed top
     - CANNOT RUN, the top has no clock tree yet, exit 2
   * - ``check_utilization.tcl``
     - The placed top with the east column moved to a 41 um channel by
       ``tests/cases/wide_channel.tcl``
     - FAIL on both column channels (41.00 um), exit 1
   * - ``check_utilization.tcl``
     - ``UTILIZATION_LIMIT=72``, the partition read as DEF from sign-off's early layout folder
     - FAIL, 69.0% against 72.0%, exit 1

Not checked
-----------

No sign-off run has written a routed layout and its SPEFs yet, so the sign-off branch was only
exercised by the utilization check's DEF read. A sign-off SPEF whose names hold slashes comes with
another divider, and the flat run refuses it. The flow's final stages have not run yet at either
level, so their ``final.v``, ``final.spef`` and ``final.odb`` were stood in for by the copies
above. Port budgets follow the mean clock arrival over the registers of both levels in the flat
run, where the top's own sign-off run counts only its own, so port slacks can differ by the
difference of those means.
