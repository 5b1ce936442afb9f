Port timing of the partitions' scan inputs
==========================================

Runs handoff-3 and handoff-4 found the top's Liberty view timing the data of ``scan_in[7:0]`` later
than flat timing, by up to 36.7 ps at the slow corner on the mirrored south row, with no cause. The
cause is the layout. Each of these eight ports drives 92 to 274 fF of wire on its own before its first
buffer, and a Liberty pin can carry that wire only as a lumped capacitance. The views and the
comparison are correct, so neither was changed, and ``check-handoff`` keeps failing on the release
build until the top's layout buffers these ports beside their pins. Two trial ECOs on a copy of the
release's routed top show the fix, and the check then passes at every corner.

We first ran ``make handoff check-handoff`` with four threads on copies of the release build (commit
1cea11f, layout of 083226b) in a build folder of this run, with every stage database given to make as
old. It took 48 s and gave the figures of handoff-4 to the tenth of a picosecond::

    port-timing slow: 1100 slacks of 551 ports compared, view minus flat mean -0.3 ps, worst -36.7 ps, 8 beyond 25 ps, 0 ports in one only: FAIL
    port-timing typical: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst +32.4 ps, 8 beyond 25 ps, 0 ports in one only: FAIL
    port-timing fast: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst -27.6 ps, 5 beyond 25 ps, 0 ports in one only: FAIL

Cause
-----

We timed ``scan_in[7]`` at the slow corner in three sessions, all on the comparison's constraints.
Flat timing reads both netlists and the corner's SPEF. The second session reads the top with the
partition's Liberty view and the top's SPEF, as the top's view is written. The third times the top's
Liberty view alone in the check's wrapper.

.. list-table::
   :header-rows: 1

   * - ``scan_in[7]``, slow, handoff-5
     - Setup slack
     - Hold slack
     - Port driver delay, setup and hold path
   * - Flat timing
     - 7.7391 ns
     - -0.5102 ns
     - 585 and 446 ps
   * - Top on the partition's view
     - 7.7396 ns
     - -0.5108 ns
     - 585 and 446 ps
   * - Top's Liberty view
     - 7.7024 ns
     - -0.4757 ns
     - 635 and 496 ps

The first two agree within 0.6 ps. So the partition's view is correct at these pins, and so are its
clock latency, the SPEF of the mirrored copies and the free ``scan_en`` and ``scan_mode``. The
difference arises when the top's session is written out as a Liberty view, and it begins at the
port's driver (``sg13g2_buf_2`` in the comparison)::

    flat   0.2737    0.8677    0.5845    0.5845 ^ scan_in[7] (in)
                     0.8836    0.0984    0.6829 ^ rebuffer10351/A (sg13g2_buf_1)
    view   0.2737    0.8667    0.6351    0.6351 ^ scan_in[7] (in)
                     0.8667    0.0000    0.6351 ^ u_block/scan_in[7] (beatrice)

Flat timing sees the wire's resistance between the driver and the 274 fF, which shields part of the
load, so the driver takes 585 ps. On the view the same 274 fF sits at the pin and the driver takes
635 ps. That is 50 ps later on both checks, and the view's check arcs take back 14 ps of setup and
15 ps of hold. To separate the two, we timed every port from an ideal ramp instead of a driver. Then
hold agrees within 3 ps on every input, but the setup arcs of the eight ports still read 7 to 14 ps
early at a 0.1 ns ramp and 7 to 33 ps early at 0.87 ns, the most on ``scan_in[7]``. Both effects grow
with the port's wire.

The ports' wires are long because of where the pins stand. ``scan_in[7:0]`` stand on the north edge
of the die, above the channel between the partition columns (chains 0, 1, 4 and 5) and beside the
corridor (chains 2, 3, 6 and 7). The chains enter each partition on its east edge 243 um above its
inner edge. The channel and corridor have rows only level with the partitions' signal pins, so repair
placed the first buffer of each port there, 916 to 926 um from the pin for the north row and 1,381 to
1,566 um for the mirrored south row. The ECO adds a port buffer only where a port reaches a cell other
than a buffer, so these eight ports kept the whole wire. The top's own chains (``scan_in[11:8]``) have
their first buffer 235 to 268 um away, and every input under 35 fF agrees within 3.1 ps at every
corner.

.. list-table::
   :header-rows: 1

   * - Port, handoff-4 build
     - View pin capacitance
     - View minus flat, setup and hold, slow
   * - ``scan_in[7]``, ``scan_in[6]``
     - 274 and 264 fF
     - -36.7 and +34.5, -33.8 and +31.7 ps
   * - ``scan_in[5]``, ``scan_in[4]``
     - 257 and 213 fF
     - -30.0 and +27.9, -35.6 and +33.2 ps
   * - ``scan_in[3:0]``
     - 92 to 136 fF
     - -14.1 to -8.8 and +12.6 to +7.5 ps
   * - ``frame_sync``
     - 57 fF
     - -6.6 and +5.7 ps
   * - ``scan_in[11:8]``
     - 29 to 33 fF
     - 1.0 ps or less

A Liberty view can't carry the resistance of a port's wire, so a chip timer that reads these views
will see the ports as the view shows them. A buffer beside each pin is the cure.

Proposed layout change
----------------------

The layout scripts of the top were not edited. We propose two changes.

The ECO counts a buffer as the port's own only when it stands within 200 um of the pin. In the port
buffer loop of the top's ECO script, after the loads are collected::

    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || (!$direct && $nearest <= [um $port_buffer_reach])} {
      continue
    }

with ``set port_buffer_reach 200`` before the loop, in place of the test of ``direct`` alone. On the
release's routed top the loop then places 14 buffers instead of 1: the eight partition chains, the
four top chains, ``frame_sync`` (605 um) and ``pix_rst_n`` as before.

The floorplan also keeps the top rows of the column channel, so that a buffer can stand beside the
west chains' pins, where no row is within 877 um today. In the floorplan's clearing of the channel and
corridor, the upper band stops 20 um below the die edge::

    clear_channel_rows $x0 $edge_rows_high $x1 [expr {$height - 20}] 0 0

This keeps four rows in each. The east chains' buffers already find rows in the east strip, within
55 um below and 130 um east of their pins.

Trials
------

We ran the top's ECO and final stages on a copy of the release's ``route.odb``, from a copy of the
committed flow scripts (commit b3d8625, the release's flow) with the ECO script edited in the build
folder, and then ``make handoff check-handoff`` on the result, with the
partition's views, netlist and SPEF of the release unchanged. ``make -n`` showed nothing but the
hand-off and the top's GDS merge of the trial to be built. Trial 1 has the ECO change alone. Trial 2
adds the four channel rows inside the ECO, before the port buffers, as a stand-in for the floorplan
change. Those rows have no supply rails, so trial 2 is no valid layout. Each trial's ECO took about
a minute, and each hand-off with its check about a minute.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - handoff-4
     - handoff-5 trial 1
     - handoff-5 trial 2
   * - Pin capacitance, ``scan_in[0,1,4,5]``
     - 97 to 257 fF
     - 80 to 87 fF
     - 5 to 7 fF
   * - Pin capacitance, ``scan_in[2,3,6,7]``
     - 92 to 274 fF
     - 22 to 26 fF
     - 22 to 26 fF
   * - ``scan_in[7:4]``, worst
     - -36.7 ps
     - -10.6 ps
     - -1.8 ps
   * - ``scan_in[3:0]``, worst
     - -14.1 ps
     - -11.0 ps
     - -1.9 ps
   * - Functional ports, worst (``frame_sync`` setup)
     - -6.6 ps
     - -5.9 ps
     - -5.9 ps
   * - Slacks beyond 25 ps, slow, typical, fast
     - 8, 8, 5
     - 0, 0, 0
     - 0, 0, 0
   * - Worst at slow, typical, fast
     - -36.7, +32.4, -27.6 ps
     - -11.0, -8.9, -7.7 ps
     - -5.9, -4.8, -4.4 ps

In trial 1 the west chains' buffers were legalized to the top of the channel's kept rows, 877 um
from their pins, so those four ports still drive 80 to 87 fF and read about 11 ps. In trial 2 every
partition chain reads under 2 ps and the check passes with the margin of the other ports::

    port-timing slow: 1100 slacks of 551 ports compared, view minus flat mean -0.3 ps, worst -5.9 ps, 0 beyond 25 ps, 0 ports in one only: pass
    port-timing typical: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst -4.8 ps, 0 beyond 25 ps, 0 ports in one only: pass
    port-timing fast: 1100 slacks of 551 ports compared, view minus flat mean -0.2 ps, worst -4.4 ps, 0 beyond 25 ps, 0 ports in one only: pass

Both trials kept the stage's own figures of the release (+0.41 ns setup at slow, +0.28 and +0.09 ns
hold at slow and fast, 0 router violations and 0 nets over the antenna ratio after the ECO). Flat
timing of the shift mode on both trials reads +3.321 ns setup and +0.336 ns hold at slow and +0.071 ns
hold at fast, as on the release, and every read-back item of the hand-off passed in both trials.

Not checked
-----------

Neither trial went through DRC, LVS or sign-off's antenna check, and trial 2's rows have no rails.
The floorplan change was not run, since it rebuilds the whole top. ``frame_sync`` has the same cause at
57 fF, with its buffer 585 um from its pin even in trial 2, and reads 5.9 ps, within the tolerance.
The early setup arcs that the view writes for a long port wire were measured but not explained further,
since a buffer at the pin removes them. The typical corner is checked only by the comparison.
