Mutant checks with test-mode resets
===================================

The partition's draw stood at 25 of 30, one short of the bar. Most survivors at both levels were
pipeline valids and handshake flops that had lost their reset. In functional mode such a mutant is
hidden, because the synchronized reset always spans two clock edges and the flop loads a value that
reset drives from the stage before it.

In test mode (``scan_mode`` high, ``scan_en`` low) the reset synchronizers are bypassed, so a pulse
on ``pix_rst_n`` between two rising edges resets every pixel flop with no edge inside the reset. The
``dwell`` run now ends with a test-mode phase that does this twice over:

- In mid-frame, with bright pixels of saturated ``q_x`` in the lanes (beat 352, a word with the
  pixel gain of 4 that the limits phase wrote, is at W8) and with the output stalled, so that a word
  waits in the skid. The outputs must be at reset at once, ``out_valid`` must stay low, and STATUS,
  FRAME_COUNT, CTRL, GAIN, QSTAT and SAT_COUNT must read their reset values.
- In the cycle in which quadrant 0 registers a new gain (0x4C00), 55 edges after the last beat, and in
  the cycle on either side. The first frame after the reset must take the reset gain of 0x4000.

``scan_mode`` stays high for the two edges that refill the synchronizer, because dropping it earlier
would hold the domain in reset again through it. The clock gates are open in those two edges, so the
quadrant settings behind them are loaded from the configuration link. The bench therefore writes the
weights, window, shifts and dwell again and commits them before the frames that follow, which must
match the model. The phase adds 0.14 ms of simulated time to the run (3.29 ms to 3.43 ms), about
0.4 s at the simulator's usual 330 us/s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Bar
   * - ``quadrant``
     - all modules
     - 25 of 30
     - 26 of 30
     - 26
   * - ``quadrant``
     - control logic
     - 18 of 20
     - 19 of 20
     - 14
   * - ``beatrice``
     - all modules
     - 26 of 30
     - 26 of 30 (estimate)
     - 26
   * - ``beatrice``
     - control logic
     - 16 of 20
     - 17 of 20 (estimate)
     - 14

The partition's run caught ``gain_valid_q`` never reset, in the second test-mode pulse, where
quadrant 0 took the held gain of 0x4C00 into its first frame:

.. code-block:: text

   mismatch in output frame 33, word 0, quadrant 0, local row 0 column 0: expected 50788, got 59775
   BENCH FAIL output frame 33 differs from the model from word 0 on (512 words came)

It also caught ``valid_w8`` never reset, in the first pulse, through the saturated ``q_x`` of the
stale pixel:

.. code-block:: text

   BENCH FAIL QSTAT of quadrant 0 after the test-mode reset in mid-frame (0x0480) reads 0x00000001, expected 0x00000000

Two mutants were set aside by rule and redrawn (a map address bit and a dwell beat bit inverted). The
check itself ended FAIL only because ``quadrant:mutants:all`` in signoff/pending no longer fails, and
the row has to go.

The top's figures are estimates. Its draw is unchanged, since the RTL is, and each of its eight
survivors from the last whole run was run again alone on the new bench. Only ``out_stage``
``skid_valid`` never reset is now caught: after the pulse the stale skid word leaves on
``out_valid`` with no frame, which the output monitor reports. A whole run of the top's check was
started after the partition's and had not finished when this record was written.

Survivors
---------

No input at the ports shows these, for the reasons given.

- ``lane`` ``valid_w4`` never reset: the stale pixel that it lets through carries no frame flags and
  is outside the window, so it reaches neither the window sums nor the results, and its ``q_x``
  cannot saturate at the reset gain of 1.0. Its only effect is a
  dwell-memory update at a stale beat, which the first frame of the next dwell overwrites.
- ``frame_ctrl`` ``w0_dwell_last`` and ``issued`` never reset: each ``frame_sync`` loads them before
  any window is issued, and no window is issued before it, since ``shifted`` is reset.
- ``frame_ctrl`` ``edge_out_col_valid`` never reset: the neighbour counts column valids from
  ``frame_sync``, which clears the count, so a stale valid before the first frame is never used.
- ``lane`` ``~map_write`` stuck at 1 in ``access_read_1``, and ``~map_ack`` inverted in
  ``access_busy``: both add a second acknowledge two cycles after an access. The next access cannot
  reach the lane that soon, because the bridge sends it only after the first is acknowledged and
  seen on the fabric side.
- ``window_sums`` ``count_total[26]`` stuck at 0: a tap is at most 32,763, so the 1024 pixels of a
  frame sum to at most 33,549,312, half of the 26-bit limit. Its coverage is excluded for the same
  reason.
- ``out_buffer`` ``admitted`` never reset: the frame flag beside it is reset, so the first word after
  any reset reloads it before it is read.
- ``g_gain_register[q].gain_held`` never reset: its clock gate is open while reset is low, and in
  test mode during the two refill edges, and the solver's gain register then holds its reset value
  of 0x4000. Every reset therefore loads 0x4000 into it.
- ``out_stage`` clock-gate enable with ``skid_valid`` stuck at 1: it changes ``out_data`` only while
  ``out_valid`` is low, where the interface gives ``out_data`` no meaning.
- ``frame_seq`` ``~filling`` stuck at 1: the zero fill after an early ``frame_sync`` lasts at most 512
  cycles, and the dropped frame's own counters take its first 512 beats, so no excess beat meets it.
- ``quad_config`` ``sat_next[12]`` stuck at 0: SAT_COUNT has to pass 4096 in one quadrant, which
  takes four dwells of 65 saturated frames and would add about 3.3 s to the runs.

Checks
------

The bench passed at both levels, and coverage passed at both with the one exclusion above (at the
top 100.0% of lines and 99.8% of branches). On the loaded machine the five runs took 61 s in all in the
partition's run and 53 s in the top's (``dwell`` 15.8 s), against 40 s. The same five runs took
38.1 s on a quieter machine before this change, so they are now close to the 40 s limit.

Sign-off's gatesim check was not run. In its place the ``dwell`` run alone was run on the gate
netlists, from a random start and from all ones, and passed each time:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Random start
     - All ones
   * - top, synthesized (quadrants as RTL)
     - pass, 19 s
     - pass, 17 s
   * - top, final (quadrants as RTL)
     - pass, 23 s
     - pass, 22 s
   * - four synthesized quadrants in the top's RTL
     - pass, 94 s
     - pass, 80 s

The other four runs are unchanged and were not repeated on the netlists. The final quadrant netlist
was not simulated.
