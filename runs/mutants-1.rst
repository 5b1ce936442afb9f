Mutant checks of the first bench
================================

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and needs 85%
and 70% caught. The partition's draw covers its own modules through the top's bench.

The first top-level run caught 24 of 30 and 16 of 20, one short of the bar. Its survivors pointed at
three gaps in the bench: a write posted just after a short pixel-reset pulse (the fabric reset's hold
synchronizer stuck at 1, ``u_cfg_bridge.u_hold_sync``), a ``frame_sync`` in the first cycle after a
pixel reset (the reset synchronizer's bypass inverted), and a pixel reset while the output is stalled.
The ``bus`` run now tests all three, and the next run caught 26 of 30 and 16 of 20.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Verdict
   * - ``quadrant``
     - 26 of 30
     - 17 of 20
     - pass
   * - ``beatrice``, first bench
     - 24 of 30
     - 16 of 20
     - fail
   * - ``beatrice``, with the reset tests
     - 26 of 30
     - 16 of 20
     - pass

The top's survivors left, and why no input reaches them in functional mode:

- ``frame_seq`` ``~filling`` stuck at 1: the zero fill after an early ``frame_sync`` lasts at most 512
  cycles, and the dropped frame's own counters take its first 512 beats, so no excess beat meets it.
- ``out_buffer.admitted`` never reset, and the gain return register never reset: the first word after
  a reset reloads the one, and the other's clock gate is open during reset and loads 0x4000.
- ``cfg_bridge.issue`` inverted in the address path: the request address is stable from before the
  request until after the acknowledge.
- ``out_stage.skid_valid`` never reset: the synchronized reset spans at least two edges, and with
  ``out_valid`` low the skid empties on the first.
- The lane's ``~map_ack`` inverted in ``access_busy``: it repeats a map read at the same address when
  no pixel reads, and the second acknowledge comes after the request has dropped.
- ``out_stage`` clock-gate enable stuck: it changes ``out_data`` only while ``out_valid`` is low, where
  the interface gives ``out_data`` no meaning.
- ``quad_config`` ``SAT_COUNT`` bit 12 stuck at 0: it needs more than 4096 saturated results in one
  quadrant. A dwell test of four 65-frame dwells caught it (27 of 30), but added 3.3 s to the runs,
  and it was left out to keep the runs under 40 s.

The partition's survivors are ``window_sums``' 26-bit saturation, valid flops of the lane and of
``frame_ctrl`` that are never reset, a map-read select, and ``frame_ctrl.issued``. They were not
analysed further, since that level passes.

One run of the partition's check stopped with a crash of the check itself (a ``FileNotFoundError`` on
``mutants/proofs/spread104.blif``, which two proofs of the same survivor wrote and removed at once).
It stands in signoff/pending as a ``tool:`` row at both levels.
