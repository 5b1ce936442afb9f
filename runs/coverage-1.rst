Coverage and mutant survivors of the top-level bench
====================================================

The sign-off's coverage check left 16 branches of the RTL unreached by the five bench runs, and its
last mutant check left 15 mutants alive. Most of the gaps were behaviours that the bench never
drove: no fabric reset while the bridge was idle, acknowledging or flushing, no pixel reset while an
access waited behind a posted write, no stream leading from the southern half, no map read of
quadrant 0, and no settings that push the lane's arithmetic to its limits. Two of the survivors
were in that group. Most of the others change nothing that the ports can show.

What we added
-------------

All new checks sit in the existing runs, so the run list is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - New phase
     - What it checks
   * - ``dwell``
     - limits
     - Rate shift 3 and dead-time shift 0, so most rates and most ``f`` saturate. Weights above
       1.0 by themselves and through the slope of segment 15. Charges of 64,000 to 65,535 with 32
       pixels a quadrant at a pixel gain of 0xFFFF, so ``q_x`` saturates at a cross gain of 1.1 and
       the window's charge sum passes 2^26. The solver then divides by the saturated sum, and the
       frame after it uses that gain. Streams 0 and 1 are 8 and 5 cycles late. ``QSTAT`` and
       ``SAT_COUNT`` are cleared by writes at the end.
   * - ``framing``
     - stuck frame_sync
     - ``frame_sync`` high for 65,540 cycles. The first cycle opens a frame that is filled with
       zero pixels and ends with ``out_bad``, each later one is an early ``frame_sync``, and
       ``DROP_COUNT`` must stop at 0xFFFF. Zero pixels give zero results whatever the map holds,
       so this runs while the maps load and costs almost no run time.
   * - ``bus``
     - map read-back
     - Ten words of quadrant 0, both lanes and halves, read back while idle and from inside a
       frame, each after pixel reads of other words.
   * - ``bus``
     - fabric resets
     - A reset with the bridge idle in mid-frame, after which ``BRIDGE.error`` must read 0. On a
       bus where a default slave answers other transfers, an address phase in each of the two
       cycles after the release must end with ERROR. 41 resets placed 12 to 212 ns after a posted
       write, so that some meet the pixel side while it acknowledges. Two resets in a row while
       quadrant 0 still holds a map write, which must land and be read back.
   * - ``bus``
     - pixel resets
     - A 16-cycle reset with a read queued behind a posted map write, and a 2.5 ns pulse with a
       write queued behind one. Both queued accesses must end with ERROR and both map writes must
       be lost. After the pulse, ``out_valid`` must stay low at the two edges that the reset
       synchronizer still holds, ``frame_sync`` comes at the third edge, and that frame and the
       two after it must match the model.

The shared bus is a bench option. By default HREADY is the slave's own HREADYOUT, as before.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``beatrice``
     - 98.7%
     - 96.5%
     - 100.0%
     - 99.8%
   * - ``quadrant``
     - 99.4%
     - 95.4%
     - 100.0%
     - 99.5%

The "after" figures are from the RTL with the narrowed partition links, which moved the line numbers.
The top's check printed::

    PASS  coverage     4 of 4 items passed, 378 s
            note: 2 of 663 points left out, in window_sums: the count sum cannot saturate: ...
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.8% by the design's own bench alone, which is what binds at a release

One branch stays open at both levels::

    rtl/quad_config.sv:245  quad_config  cond_then  sat_count <= sat_next[16] ? 16'hFFFF : sat_next[15:0];

It is reachable, but not in the bench's time. A result saturates only when its accumulator reaches
2^30, and ``v`` is at most 0xFFFFFF, so it takes a dwell of at least 65 frames. Filling
``SAT_COUNT`` takes 64 such dwells, 4,160 frames or about 60 s of simulation, against 40 s for all
runs together.

One branch is excluded at both levels, in signoff/beatrice.toml and signoff/quadrant.toml. The count
sum in ``window_sums`` cannot saturate: a tap is ``c_corr >> 6``, at most
``((8191 * 0xFFFF) >> 8) >> 6`` = 32,763, so a frame's 1024 pixels sum to at most 33,549,312, half
of the 26-bit limit.

Survivors
---------

We put five of the survivors back into a copy of the RTL by hand, one at a time, and ran the runs
that could see them. For the partition's modules the two that the new bench catches were also placed
in ``u_quad0`` alone, as the partition's check places them, and were caught there too. The other
ten are judged from the RTL.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run
     - Verdict
   * - ``frame_ctrl`` ``delay_valid`` never reset
     - ``bus``, failed
     - Caught by the pulse. The reset lasts only the synchronizer's two edges, so eight stale
       valid bits are still in the delay line when the next frame starts, and that output frame
       loses its ``out_last``.
   * - ``lane`` ``access_take`` stuck at 0 in ``map_read``
     - ``bus``, failed
     - Caught by the map read-back. The bus read never enables the macro and returns the last
       word that a pixel read.
   * - ``lane`` ``valid_w4`` never reset
     - ``bus``, passed
     - Cannot be caught. Its source is reset, and the synchronized reset spans at least two edges,
       so it loads 0 at the first.
   * - ``frame_ctrl`` ``issued`` never reset
     - ``bus``, passed
     - Cannot be caught. Nothing is issued while ``shifted`` and ``delay_valid`` are cleared, and
       the next frame's ``frame_sync`` clears ``issued`` before it counts again.
   * - ``out_buffer`` ``admitted`` never reset
     - ``bus``, passed
     - Cannot be caught. ``in_frame`` is reset, so the first word after a reset is judged as a
       frame's first word and reloads ``admitted``.
   * - ``lane`` ``valid_w8`` never reset
     -
     - Cannot be caught, as for ``valid_w4``.
   * - ``beatrice`` ``gain_held`` never reset
     -
     - Cannot be caught. Its clock gate is open during reset and loads the solver's reset gain,
       0x4000, at the first edge.
   * - ``out_stage`` ``skid_valid`` never reset
     -
     - Cannot be caught. ``out_valid`` is low in reset, so the skid empties at the first edge.
   * - ``out_stage`` ``skid_valid`` stuck at 1 in the output gate's enable
     -
     - Cannot be caught. It changes ``out_data`` only while ``out_valid`` is low, where the
       interface gives it no meaning.
   * - ``window_sums`` ``count_total[26]`` stuck at 0
     -
     - Cannot be caught, for the bound given above.
   * - ``frame_seq`` ``~filling`` stuck at 1 in ``new_broken``
     -
     - Cannot be caught. During a fill the beats go to the dropped frame's counters, which need
       512 beats, and a fill lasts at most 511 cycles after its early ``frame_sync``.
   * - ``lane`` ``~map_ack`` inverted in ``access_busy``, and ``~map_write`` stuck at 1 in
       ``access_read``
     -
     - Cannot be caught. Each gives one more acknowledge two cycles after the first, when the
       request has dropped, and the next request comes a whole bridge round trip later.
   * - ``cfg_bridge`` ``issue`` inverted in the request data path
     -
     - Cannot be caught in the RTL that had it, because the held request is stable from before the
       request until after the acknowledge. The bridge now sends its requests a byte at a time,
       so this path has changed.
   * - ``quad_config`` ``sat_next[12]`` stuck at 0
     -
     - Not caught. It needs 4,096 saturated results in one quadrant, so four dwells of 65 frames
       (260 frames, about 4 s of run time).

Mutant checks
-------------

One mutant check was run at each level with the new bench, on the RTL with the narrowed partition
links.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Verdict
   * - ``beatrice``, before
     - 26 of 30
     - 16 of 20
     - pass
   * - ``beatrice``, with the new bench
     - 26 of 30
     - 16 of 20
     - pass
   * - ``quadrant``, before
     - 26 of 30
     - 17 of 20
     - pass
   * - ``quadrant``, with the new bench
     - 25 of 30
     - 18 of 20
     - fail

The top's figures are the same as before, but from another draw, since the draw follows the RTL's
text. Its eight survivors are all in the table above or of the same kind::

    note: survivor 1 (all): rtl/quad_config.sv:233: u_quad2.u_quad_config.sat_next[12] stuck at 0 (Yosys's $add, pin Y, bit 12 of 17)
    note: survivor 2 (all): rtl/frame_seq.sv:140: '~filling' stuck at 1, in the logic of u_frame_seq.new_broken
    note: survivor 8 (all): rtl/out_buffer.sv:99: u_out_buffer.admitted is never reset
    note: survivor 11 (all): rtl/beatrice.sv:431: g_gain_register[3].gain_held is never reset
    note: survivor 92 (control): rtl/frame_ctrl.sv:116: u_quad0.u_frame_ctrl.edge_out_col_valid is never reset
    note: survivor 94 (control): rtl/lane.sv:70: '~map_ack' inverted, in the logic of u_quad1.g_lane[1].u_lane.access_busy
    note: survivor 95 (control): rtl/out_stage.sv:65: u_out_stage.skid_valid stuck at 1 in 'skid_valid || in_valid', in the logic of u_out_stage.u_out_gate.enable
    note: survivor 106 (control): rtl/out_stage.sv:34: u_out_stage.skid_valid is never reset

The new one, ``edge_out_col_valid`` never reset, is like ``valid_w4``: it loads ``accept``, which
is 0 while its frame is closed by the reset, at the first edge of the reset.

The partition's check fails by one mutant. Its new draw holds five survivors over all modules, and
none of them can be seen at a port::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    note: survivor 7 (all): rtl/quadrant.sv:72: gain_valid_q is never reset
    note: survivor 8 (all): rtl/window_sums.sv:80: u_window_sums.count_total[26] stuck at 0 as the condition of 'count_total[26] ? 26'h3FF_FFFF : count_total[25:0]', in the logic of u_window_sums.sum_count
    note: survivor 17 (all): rtl/lane.sv:230: g_lane[0].u_lane.valid_w4 is never reset
    note: survivor 23 (all): rtl/lane.sv:71: '~map_write' stuck at 1, in the logic of g_lane[0].u_lane.access_read_1
    note: survivor 28 (all): rtl/frame_ctrl.sv:68: u_frame_ctrl.w0_dwell_last is never reset
    note: survivor 106 (control): rtl/lane.sv:448: g_lane[0].u_lane.valid_w8 is never reset
    note: survivor 107 (control): rtl/frame_ctrl.sv:165: u_frame_ctrl.issued is never reset

``gain_valid_q`` loads the top's gain valid, which is reset, at the first edge of the reset.
``w0_dwell_last`` is loaded at every ``frame_sync``, which comes before the first pixel that reads
it. Both were put back by hand as above and the ``bus`` and ``dwell`` runs passed. The other three
are in the table above. Each of the partition's seven survivors is a flop whose reset the
synchronizer's two edges make redundant, logic that the formats never reach, or an acknowledge that
comes when nothing waits for it. A draw that holds five such mutants over all modules fails whatever
the bench does. Neither check crashed, so the pending rows for the check's crash had nothing under
them in these runs.

Run time and what was not run
-----------------------------

All runs together now simulate 11.5 ms, against 9.7 ms before. The new phases account for about
0.25 ms of that. The rest comes from the configuration link, which makes each of the five map loads
take 1.86 ms of simulated time instead of 1.54 ms. Each run loads all 8,192 map halves once, and
that load is most of every run's time. The sign-off's bench check reported 49 s of run time in all,
against 45 s before these tests, both with four runs at a time on a shared machine. The budget is
40 s, so the bench is over it.

Not run: the gate-level runs of the sign-off, and a second mutant draw at either level. The
survivors marked as judged from the RTL were not simulated.

