Tests of the third design review
================================

The third design review (findings T1 to T8) left six of its cases without a test, for the RTL with
fewer flops: lanes that number their pixels with counters at W7, W9 and W12, ``quad_config`` without
a copy of the map request, and ``out_align`` FIFOs of 10. We wrote them from the specification and
the interface, and extended two that were already there. Each new check was then run once on a copy
of the RTL with a fault that it is meant to find. The RTL in ``rtl/`` is unchanged.

The tests
---------

.. list-table::
   :header-rows: 1
   :widths: 6 18 46 30

   * - Id
     - Where
     - What is checked
     - Mutated copy and result
   * - T1
     - ``+test=dwell``, ``+test=gains``
     - A dwell of 2 whose two frames each have a gap of 24 cycles at beat 300, with a read of map
       word 0 issued 100 cycles into the frame. The read must return the model's word before the
       frame's last beat, so it was served in the gap, and both frames and the next dwell must match
       the model. Every frame of ``gains`` now has a gap of 1 to 4 cycles at one of eight beats (1, 17,
       31, 100, 256, 494, 495, 511), and the run checks at the ports that all 22 had one
     - Lane counters that also restart when a map access of word 0 is taken. ``dwell`` fails at the
       first dwell of the new phase: ``output frame 24 differs from the model from word 0 on``
   * - T2
     - ``+test=dwell``
     - New weights and window written in one frame, ``COMMIT`` in the next (a dwell-1 frame, solver
       on with k = 1), and the commit frame 40 cycles after its last beat. The frame before must
       match the model word for word, ``COMMIT`` must read 1 in it and 0 after the commit frame, and
       ``STATUS`` must show ``short_gap``
     - Not run on a mutated copy, see below
   * - T3
     - ``frame_seq_tb``
     - ``frame_sync`` high for two cycles, a whole frame, and ``frame_sync`` 40 cycles after its last
       beat. The first frame gets 512 zero beats on every stream, the second is dropped, the third is
       accepted as held, and an assertion at every ``q_frame_sync`` requires 40 cycles since the last
       beat at the partition-side outputs
     - Completion of a cut frame one cycle later, with the gap counted from the real beats only.
       ``in_frame_sync 39 cycles after the last beat at the partition ports``
   * - T4
     - ``+test=framing``
     - Stream 0 nine cycles ahead of streams 1 to 3 without gaps: ``STATUS`` reads 0 and the output
       frame matches the model. Then ten ahead: ``STATUS`` reads ``lag_fill`` and ``excess``, and the
       output matches a model in which streams 1 to 3 start with one zero beat and lose their last
       beat, with ``out_bad``
     - Lag rule one cycle shorter (a stream more than 8 behind is filled). ``framing`` fails at the
       nine-ahead frame, where quadrants 1 to 3 read 0 at word 0. ``out_align`` at depth 9, with the
       broken-frame phase left out of the copy's bench, fails at the same frame: 511 words came and
       ``output frame 1 differs from the model from word 9 on``
   * - T5
     - ``+test=dwell``
     - After the test-mode reset in mid-frame, the first output frame has 512 words with
       ``out_last`` on word 511, counted at the port from the reset, and matches the model
     - Not run on a mutated copy
   * - T6
     - ``+test=bus``
     - Fabric reset while a map write waits for its lane in mid-frame. After the access in the first
       cycle, reads of ``MANUAL_GAIN`` 1 follow with no idle cycle, and after each ERROR reads of
       ``BRIDGE`` until ``pix_reset`` reads 0, which must then read busy. Reads up to the fifth
       ``fab_clk`` edge must end with ERROR and none after the ninth. The first read that gets
       through must wait, read the old value and end within 4.2 us of the release. The map half
       reads back with the posted value in the next frame
     - Not run on a mutated copy
   * - T7
     - ``+test=framing``
     - Streams skewed by 0, 3, 9 and 6 cycles, and a pixel reset 320 cycles into a dwell-1 frame,
       with 128 to 384 words of the output frame sent. No output frame may end and ``out_valid``
       must stay low until the next frame, and the next output frame must be 512 words from its first
       word and match the model
     - ``out_align`` pointers without reset. ``framing`` fails at the first frame after the reset:
       ``output frame 19 differs from the model from word 0 on``, with 0 in quadrants 0, 1 and 3
   * - T8
     - ``top_config_tb``
     - The frame start moved one pixel cycle a step over nine steps, in four phases of ``fab_clk``,
       so that ``pix_regs`` takes the ``COMMIT`` write from 4 cycles after to 5 cycles before the
       cycle in which ``frame_seq`` accepts the ``frame_sync`` (DWELL 0, so every frame starts a
       dwell). A write 2 or more cycles ahead must go to that frame, a later one must leave
       ``COMMIT`` at 1 and go to the next frame, judged by the weight table in each output frame
     - ``frame_seq`` taking ``commit_req`` in the cycle of acceptance. ``the frame used table 1``
       for a write 1 cycle ahead, twice

The mutated copies were built outside the repository, each with one change to a copy of ``rtl/``,
and run with the bench as it stands, except the copy with ``out_align`` at depth 9. That one fails
first in the broken-frame phase of ``framing``, whose lag fills also keep a stream 9 cycles behind
(``output frame 2 was cut after 511 words where it must come whole``), so we left that phase out of
its bench to see the new check fail on its own. The first failure stops a run, so a copy shows only
the first check that it breaks.

What the runs showed
--------------------

The fabric reset of T6 gives its last ERROR at the sixth ``fab_clk`` edge after the release, which is
one of the two cases that the interface states, and the first read that got through ended 3.28 us
after the release with 155 wait states::

    fabric reset: last ERROR at the fab_clk edge 6 after the release, first OKAY 3280 ns after it with 155 waits

The ``COMMIT`` sweep of T8 met every distance from 4 cycles after acceptance to 5 before. A
distance of 2 came only in two of the four ``fab_clk`` phases, which is why the sweep has four::

    COMMIT write 1 cycles ahead of the accepted frame_sync: pending
    COMMIT write 2 cycles ahead of the accepted frame_sync: taken
    COMMIT sweep: writes from -4 to 5 cycles before the frame_sync, 14 taken by that frame, 22 by the next

At ten cycles ahead (T4), streams 1 to 3 also set ``STATUS.excess``. Their 512th beat, counting the
zero beat, closes the frame, and their own last beat then comes with no frame open. The interface
rules give this, although the review's case names only ``lag_fill``.

Bench time
----------

Both figures come from ``signoff run signoff/beatrice.toml --only bench,coverage``, before on a copy
of the repository at the last commit and after on the working tree, with the machine at a load
average of 8 to 15 both times:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (ms)
     - Wall before (s)
     - Simulated after (ms)
     - Wall after (s)
   * - ``workload``
     - 1.98
     - 8.6
     - 1.98
     - 7.7
   * - ``dwell``
     - 4.34
     - 18.0
     - 4.41
     - 18.4
   * - ``framing``
     - 0.72
     - 3.4
     - 0.76
     - 3.1
   * - ``gains``
     - 0.51
     - 1.6
     - 0.51
     - 1.9
   * - ``bus``
     - 0.70
     - 2.6
     - 0.70
     - 2.6
   * - All
     - 8.25
     - 34.2
     - 8.36
     - 33.6

The new tests add 0.11 ms of simulated time, about 0.4 s at the simulator's 240 to 270 us a second,
which the spread of the machine's load hides. The margin to 40 s stays about 6 s. Both checks passed,
and coverage is unchanged (lines 100.0%, branches 99.8%)::

    PASS  bench        9 of 9 items passed, 1000 s
    PASS  coverage     4 of 4 items passed, 1007 s

Not run
-------

T2, T5 and T6 were not run on a mutated copy, so their checks are shown to pass only. A copy of the
top-level bench takes about 7 minutes to build, and the lane fault that T2 targets, counters that
restart at ``in_frame_sync``, also needs a port added to the lane. The mutant check of the sign-off
and the gate-level runs were not run with the new bench.
