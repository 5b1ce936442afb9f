Scan shift and final equivalence, first runs
============================================

Both levels pass both checks on their final netlists (``final.v``) from the RTL of commit a891c28.
The same checks had passed earlier on the routed partition and the placed top of commit 3c8f3b2,
with the top taken through ``SCAN_SOURCE_beatrice``, before the top was routed.

For the shift, each level's netlist is written from its last database and ``scripts/scan_bench.py``
generates the design part of ``tb/scan/scan_shift_tb.sv`` from ``scan_chains.txt``. The simulator
runs it at zero delay with the kit's cell and SRAM models, all flops starting unknown, both clocks at
40 ns and every functional input left unknown. At the top, all four partitions are the partition's
own final netlist, so chains 0 to 7 are checked through the real partitions, flop by flop against the
partition's chain list. For the equivalence, the netlist is written again without fill, decap and
antenna cells and without ``scan_out``, and the prover holds ``scan_en`` and ``scan_mode`` at 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and database
     - Chains (flops)
     - Shift
     - Equivalence with the RTL
     - Run time (s), shift and equivalence
   * - ``quadrant``, ``final.v``, a891c28
     - 0: 3373, 1: 3373 (6746)
     - pass
     - equivalent
     - 9, 10
   * - ``beatrice``, ``final.v``, a891c28
     - 0 to 7: 3373, 8 to 10: 1984, 11: 110 (6062 own)
     - pass
     - equivalent
     - 27, 10
   * - ``quadrant``, ``route.odb``, 3c8f3b2
     - 0: 3370, 1: 3371 (6741)
     - pass
     - equivalent
     - 5 to 11, 14 to 21
   * - ``beatrice``, ``place.odb``, 3c8f3b2
     - 0 to 7: 3370 and 3371 in turn, 8: 1962, 9: 1962, 10: 1963, 11: 110 (5997 own)
     - pass
     - equivalent
     - 14 to 32, 5 to 9

The proofs left out 155 antenna and decap cells in the partition and 1286 at the top. The run times
of repeated runs vary with the load on the machine. The bench's lines for the routed top::

    chain 0: 3373 flops listed, pattern at scan_out after 3373 cycles
    ...
    chain 10: 1984 flops listed, pattern at scan_out after 1984 cycles
    chain 11: 110 flops listed, pattern at scan_out after 110 cycles
    flop values against the chain order: 0 mismatches in 16 snapshots
    SCAN PASS

Damaged inputs
--------------

To see the checks fail, copies of the routed partition of 3c8f3b2 were damaged by a few odb edits in
a scratch folder, each with the original chain list beside it, and the targets were pointed at them
through ``SCAN_SOURCE_quadrant``.

.. list-table::
   :header-rows: 1

   * - Damage
     - Shift
     - Equivalence
   * - Chain 1: ``SCD`` of position 1000 disconnected
     - fail, chain 1 pattern never seen, positions 1000 onwards unknown
     - refused, an open ``SCD`` pin
   * - Chain 1: position 1000 fed from position 990
     - fail, chain 1 pattern after 3362 cycles against 3371 listed
     - not run
   * - Chain 0: positions 500 and 501 trade places
     - fail, 18 mismatches at positions 500 and 501, lengths still right
     - not run
   * - ``D`` inputs of two flops exchanged
     - not run
     - not equivalent, first difference at ``edge_out_count[11]``

The swap shows why the bench compares every flop with its listed position. A chain with two flops
exchanged still has the listed length and passes the pattern on unchanged.

One routed top in the build folder had been placed against an older abstract of the partition, in
which ``cfg_in_data`` had 8 bits instead of 16. The prover refused its netlist for that pin width,
but the shift passed, because the simulator left the upper eight bits of each ``u_quad`` pin open
without a word. The gate-level runs now use the simulator's Verilator lints, which refuse the four
connections (8 bits to a 16-bit port). Truncation stays unchecked there, because the kit's two-port
SRAM model assigns 40 bits to 32.

What is not covered
-------------------

The shift runs at zero delay, so shift timing is left to sign-off's timing in the ``shift`` mode. A
race between clock-tree branches would show as a short chain, and none did. Capture with
``scan_mode`` at 1 and ``scan_en`` at 0 is covered by neither check, and the proof says nothing
about the ``scan_mode`` paths of the clock gates and reset synchronizers.

Chain order at the top
----------------------

A scratch script, not kept, measured how far the chains run from the chain lists and the placed
positions (the Manhattan distance between the centres of successive flops), on the routed databases
of a891c28. Chain 8 holds the west strip's 687 stream and frame-sequencer flops together with the
western part of the east strip's band. Its serpentine sorts each 30 um band by x, so every band that
has flops in both strips crosses the die, 24 times in all, with hops of 3.2 to 3.5 mm over the
partitions.

.. list-table::
   :header-rows: 1

   * - Chain
     - Total hop length (mm)
     - Longest hop (mm)
     - Hops over 200 um
   * - ``quadrant`` 0
     - 102
     - 0.65
     - 82
   * - ``quadrant`` 1
     - 60
     - 0.23
     - 1
   * - ``beatrice`` 8
     - 167
     - 3.46
     - 112
   * - ``beatrice`` 9
     - 60
     - 0.55
     - 56
   * - ``beatrice`` 10
     - 69
     - 0.64
     - 69
   * - ``beatrice`` 11
     - 2.7
     - 0.14
     - 0
