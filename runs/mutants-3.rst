Mutant survivors and bench run time
===================================

The last whole sign-off runs left five mutants alive at the partition (four of 30 over all modules,
one of 20 in control logic, run quadrant-signoff-2) and seven at the top (four of 30, three of 20, run
beatrice-signoff-5). Both levels passed their bars. The unchanged bench, run by the sign-off's bench
check on a nearly idle machine, took 47 s in its five runs, and the check warned that over 40 s the
gate-level and mutant checks that repeat them become slow.

Survivors
---------

Only one survivor can be seen at the ports: ``SAT_COUNT`` passing 4096. The others are flops that
lose their reset where every later read is preceded by a load, logic that the framing rules never
reach, and acknowledges that come when nothing waits for them. The RTL's scan ports carry no chain
(the chains are stitched in the layout), so they cannot show a flop either.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level, number
     - Mutant
     - Verdict
   * - top 1
     - ``quad_config`` ``sat_next[12]`` stuck at 0 (``u_quad2``)
     - Caught by the new saturation phase of ``+test=dwell``. ``SAT_COUNT`` of a quadrant must pass
       4096, and the mutant turns 4096 into 0
   * - partition 8
     - ``window_sums`` ``count_total[26]`` stuck at 0
     - Equivalent. A tap is ``c_corr >> 6``, at most ``((8191 * 0xFFFF) >> 8) >> 6`` = 32,763, so the
       1024 pixels of a frame sum to at most 33,549,312, half of the 26-bit limit. The sum restarts
       at every frame's first pixel
   * - partition 17
     - ``lane`` ``valid_w4`` never reset
     - Equivalent. In functional mode the reset spans two edges and ``valid_w4`` loads the reset
       ``valid_w3``. After a test-mode pulse the stale pixel goes on with every flag at 0: it is
       outside the window, gives no result, and its ``q_x`` cannot saturate because ``gain_active``
       is back at 1.0 and ``q_cal`` is below 2^24. It only adds to one dwell word, which the first
       frame after the reset overwrites, since every frame after a reset starts a dwell
   * - partition 23
     - ``lane`` ``~map_write`` stuck at 1 in ``access_read_1``
     - Equivalent. A map write gets a second acknowledge two cycles after the first, when
       ``map_req`` has already dropped. A new request needs the write's answer to go out first, so
       it reaches the lane at the earliest three cycles after the stray acknowledge
   * - partition 28
     - ``frame_ctrl`` ``w0_dwell_last`` never reset
     - Equivalent. It is read only with a window, and no window is issued after a reset before a
       ``frame_sync`` has loaded it
   * - partition 107
     - ``frame_ctrl`` ``issued`` never reset
     - Equivalent. ``shifted`` and ``delay_valid`` are reset, so nothing is issued before the next
       ``frame_sync``, which clears ``issued``
   * - top 2
     - ``frame_seq`` ``~filling`` stuck at 1 in ``new_broken``
     - Equivalent. An excess beat while filling needs the dropped frame's counter of that stream at
       512. That counter restarts at the early ``frame_sync`` and steps at most once a cycle, so it
       reaches 512 after 512 cycles at the soonest, while the fill completes the old frame in at most
       512 cycles and ends then
   * - top 8
     - ``out_buffer`` ``admitted`` never reset
     - Equivalent. ``in_frame`` is reset, so the first word after a reset is judged as a frame's
       first word and loads ``admitted`` before anything reads it
   * - top 11
     - ``g_gain_register[3].gain_held`` never reset
     - Equivalent. Its clock gate is open while the synchronized reset is low, and in test mode for
       the two edges that ``scan_mode`` must stay high, so it loads the solver's reset gain of
       0x4000 at the first edge. Before that edge neither ``GAIN`` nor the quadrant can take it,
       because the quadrant takes a gain only with its reset valid
   * - top 92
     - ``frame_ctrl`` ``edge_out_col_valid`` never reset (``u_quad0``)
     - Equivalent. After a test-mode pulse the neighbour counts one stray column word, but its count
       restarts at the next ``in_frame_sync``, and the slot that the stray word filled is written
       again by row 0's word before any window reads it
   * - top 94
     - ``lane`` ``~map_ack`` inverted in ``access_busy`` (``u_quad1``)
     - Equivalent. A map read is taken a second time at the same address in a cycle without a pixel
       read, and its acknowledge comes after ``map_req`` has dropped, as for partition 23. A pixel
       read still goes first
   * - top 95
     - ``out_stage`` output gate enable with ``skid_valid`` stuck at 1
     - Not visible under the interface. The output register then also loads in cycles without a
       word, which changes ``out_data`` only while ``out_valid`` is low, where the interface gives
       ``out_data`` no meaning. A test that held ``out_data`` there would test the implementation,
       not the contract

The mutated ``quad_config`` was put into a copy of the RTL (in all four quadrants), and the ``dwell``
run on that copy failed at the end of the new phase::

    SAT_COUNT after the dwell of 256: 1024 1024 1024 1024
    dwell done at 3050.9 us, 262 frames accepted so far
    BENCH FAIL SAT_COUNT of quadrant 0 (0x0484) reads 0x00000000, expected 0x00001000

A result saturates only when its dwell sum reaches 2^30, and ``v`` is below 2^24, so a dwell needs
at least 65 frames, and an output frame adds at most 1024 to a quadrant's count. Four saturating
output frames are the least that reach 4096. The dwell of 256 now gives the first 1024: its charges
were raised from 59,000 to 61,000 to 60,000 to 61,500, and the run's maps have no masked pixel, so
every pixel saturates, where about 1015 did before. Three dwells of 67 frames follow, with weight 0 and
a cross gain of 0xFFFF, so that ``v`` is ``q_x``, at least 16.3 million with charges from 64,000. The
first of those frames still has the cross gain of 1.1. The new phase adds 201 frames (0.90 ms).

Bench time
----------

Each run loaded all 8,192 map halves through the bus before its first frame, 1.86 ms of the 2.0 to
3.4 ms that a run simulates. The build (about 4 minutes on 4 cores) is not counted, and a profile of
the runs showed the time in the design's evaluation, not in the bench. The throughput figure needs
only a few frames, because the driver sends one every 576 cycles, and the 24 frames of the workload
take 0.11 ms. Note that the workload run spends 1.86 of its 1.98 ms loading maps, and the power check of
both levels' last runs took the whole run (``workload_ns`` 1,980,683), so their power figures rest
mostly on an idle datapath.

Two runs still load dense maps: ``workload``, whose activity gives the power, and ``dwell``, whose
long dwells saturate every pixel. ``gains``, ``framing`` and ``bus`` now load sparse maps, a cross
along the detector's centre lines that costs 1,696 bus writes instead of 8,192. Pixels are lit only
in the band of local rows 0 and 1 and columns 0 and 1 (124 a quadrant). The words of row 2 and
columns 2 and 3 are written too, with their pixels dark, so a pixel whose word is unknown is dark and
has a dark neighbourhood. Its ``v`` is then 0 and its rate 0, which keeps it out of the window
whenever ``WIN_LO`` is at least 1. The bench fails a frame that runs on sparse maps with the solver on and
``WIN_LO`` at 0, and a map read of a word that was not written. The three sparse runs also pass on the
RTL from random contents and from all ones (``+verilator+rand+reset+2`` with seeds 7 and 1234, and
``+verilator+rand+reset+1``), as the gate-level runs start, so the unwritten words stay unseen. The
band keeps both centre lines and their neighbours for the centre-line test. The words that the bus run writes, reads back and resets
around were moved onto the band, and the centre-line test now needs 119 window pixels instead of 900,
so that some frames have too few, one has exactly enough and the others more.

Figures from ``signoff run --only bench,coverage`` on a copy of the repository at a50bc81 with the new
bench (its RTL is that of the survivors above), four runs at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (ms)
     - Wall before (s)
     - Simulated after (ms)
     - Wall after (s)
   * - ``workload``
     - 1.98
     - 7.2
     - 1.98
     - 7.7
   * - ``dwell``
     - 3.43
     - 13.7
     - 4.34
     - 17.1
   * - ``framing``
     - 2.08
     - 9.6
     - 0.72
     - 3.2
   * - ``gains``
     - 1.98
     - 7.5
     - 0.51
     - 2.2
   * - ``bus``
     - 2.17
     - 8.6
     - 0.70
     - 2.5
   * - All
     - 11.64
     - 46.7
     - 8.25
     - 32.9

The "before" runs were made with the machine nearly idle (load average 0.6) and the "after" runs
with a load average of 5 to 10, at 223 to 274 us of simulated time a second against 250 to 273. The
partition's own check of the same five runs took 33.5 s. The check no longer prints its warning::

    PASS  bench        9 of 9 items passed, 692 s
    PASS  coverage     4 of 4 items passed, 690 s

Coverage is unchanged at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``beatrice``
     - 100.0%
     - 99.8%
     - 100.0%
     - 99.8%
   * - ``quadrant``
     - 100.0%
     - 99.5%
     - 100.0%
     - 99.5%

The branch left open is still ``SAT_COUNT`` saturating at 0xFFFF (``quad_config.sv:245``), which needs
65,535 saturated results in one quadrant, 64 output frames of 1024.

The watchdogs were set to about twice each run's length (1.0 ms for ``gains``, 1.5 ms for
``framing`` and ``bus``, 4 ms for ``workload`` and 8 ms for ``dwell``), so that a hung run ends
sooner. The sign-off figures in this record (bench, coverage, mutants) come from the bench just
before that change. The five runs were repeated with it, built as the
sign-off builds them and four at a time, and passed in 37.0 s together at a load average of about 8
(``dwell`` 20.2 s). So the margin to 40 s is thin on a busy machine. A profile of the ``dwell`` run
puts about 2% of the time in the bench and its model, and the rest in the design.

Mutant check
------------

Both levels' mutant checks were run again on the same copy. The draw follows the RTL's text, so each
holds the same mutants as before. At the top only the first survivor changed its verdict::

    PASS  mutants      2 of 2 items passed, 817 s
    1,all,caught,test=dwell,"rtl/quad_config.sv:233: u_quad2.u_quad_config.sat_next[12] stuck at 0 ..."

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Bar
   * - ``beatrice``
     - all modules
     - 26 of 30
     - 27 of 30
     - 26
   * - ``beatrice``
     - control logic
     - 17 of 20
     - 17 of 20
     - 14
   * - ``quadrant``
     - all modules
     - 26 of 30
     - 26 of 30
     - 26
   * - ``quadrant``
     - control logic
     - 19 of 20
     - 19 of 20
     - 14

The partition keeps its five survivors, all judged equivalent above. One of its caught mutants, the
lane's ``~w0_valid`` inverted in ``access_take`` (number 102), now hangs the ``gains`` run instead of
failing it, which also counts as caught. No mutant that the dense bench caught was lost to the sparse
maps. The checks took 817 s at the top and 912 s at the partition, against 1,488 s and 5,972 s before.

Not run
-------

The survivors other than the first are judged from the RTL, and none of them was put into a copy.
The gate-level runs of the sign-off were not run. The new bench was also run, outside the sign-off
command, on the partition RTL with fewer flops that is being changed in the working tree, and its
five runs passed.

The third design review adds tests to ``dwell``, ``framing`` and ``bus`` for the RTL with fewer
flops. They are not in this bench, and they will need a share of the margin that the sparse maps left.
