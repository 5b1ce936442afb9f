Revision 2.0: sign-off from clean checkouts of 782a9e2
=====================================================

Two clean checkouts of commit 782a9e2 ran with the build folder linked to an empty cache folder. The
first ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff check-handoff``,
which rebuild release 1.0, the ECO of revision 1.1 and revision 2.0 at both levels. The second, begun
55 minutes later so that revision 2.0's verdicts and release runs would come sooner, ran only 2.0's
steps of ``make signoff`` (``final-quadrant-sp abstract-quadrant-sp signoff-quadrant-sp
final-beatrice-sp signoff-beatrice-sp`` with ``--record``, 5 threads), then ``make handoff
check-handoff`` and the release runs (run release-4). CI's rehearsal (ci-rehearsal-3) ran beside
both for its first 35 minutes.

First checkout
--------------

The first checkout rebuilt release 1.0 and revision 1.1 as recorded. Release 1.0's final DEF of the
top (md5 ``3a83b2dd09e503edac26470a8875ee18``), its partition's (``8e5b01b1dc6ba23a119aaa5b26c75a7e``)
and revision 1.1's ECO (``a074eaad65306f5d610b88c65fac999e``) came out byte for byte as in runs
eco-1.1-2 and handoff-7, and the verdicts as recorded:

.. code-block:: text

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN beatrice (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN beatrice_eco (not signed off): 32 passed; open: goals; not applicable: record
   SIGNOFF PASS quadrant_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its release 1.0 and revision 1.1 checks passed (rule reports, scan shift, final equivalence, flat
timing, clock reports and utilization), and so did revision 2.0's wrapper testbenches, its eight
planted faults and its four-state check. Its revision 2.0 levels gave the same final DEFs as the
second checkout (top md5 ``d2885e66551956379ba0a878e465d8ba``) and the same verdicts, and its whole run
ended ``41 passed, 0 failed`` after 187 minutes, with CI beside it for 36 of them. Its ``make handoff
check-handoff`` then took one minute and read back both revisions' views: revision 1.1's 28 files of
398,561,845 bytes as in run handoff-7, and revision 2.0's 28 files of 480,646,712 bytes, with the
port timing of 2.0's views within 5.5, 6.2 and 4.6 ps of flat timing at the slow, typical and fast
corners. Its ``runs/signoff.csv`` equals the second checkout's, which is the one committed.

Revision 2.0's levels
---------------------

Both checkouts and the session's build wrote the same final DEF of the partition (md5
``c5361fd7d28e2553078c44c66b96fb05``), and CI's build at four threads the same partition and the
same routed top, so the derivative's flow repeats exactly.

.. code-block:: text

   SIGNOFF PASS quadrant_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN beatrice_sp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Beside revision 1.1 (run eco-1.1-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1.1
     - Revision 2.0
   * - Macro area
     - 3.31 mm2
     - 2.51 mm2
   * - Partition outline
     - 1493.76 x 1164.24 um
     - 1493.76 x 1053.36 um
   * - Die outline
     - 4011.36 x 2367.12 um, 9.495 mm2
     - 4140.48 x 2145.36 um, 8.883 mm2
   * - Utilization with padding: partition, top
     - 75.3%, 67.6%
     - 81.9%, 74.0%
   * - Global route over the adjusted capacity: partition, top
     - 3 and 1, 0 tracks
     - 5 and 7, 409 tracks
   * - Setup: partition, top, flat (ns)
     - +0.547, +0.072, +0.071
     - +0.482, +0.569, +0.482
   * - Hold at the fast corner: partition, top, flat (ns)
     - +0.059, +0.131, +0.090
     - +0.049, +0.087, +0.004
   * - Power at the typical corner: top, each partition (mW)
     - 383.4, 88.3
     - 381.8, 85.4
   * - Static IR drop: partition, top
     - 0.166%, 0.148%
     - 0.174%, 0.331%

The project's own checks on revision 2.0 in the first checkout's ``make signoff``: rule report 0 trunk shapes below Metal4, 0 shapes on
reserved tracks, 0 padding violations at both levels; flat timing in both modes at both corners on
sign-off's parasitics (setup +0.482 ns, hold +0.282 and +0.004 ns, shift setup +3.201 ns,
``fab_clk`` +6.849 ns); ``pix_clk`` insertion 2.684 ns and skew 0.581 ns over 32,572 pins;
utilization 81.9% and 74.0% with channels of 38.40 and 38.64 um; scan shift through 8 partition
chains of 3,328 flops and the top's chains of 1,975, 1,975, 1,976 and 110 flops; the four-state
reset check; final equivalence with the derivative's RTL at both levels.

The top's power at the typical corner over the workload's steady frames is 381.8 mW against 383.4 mW
in revision 1.1, with each partition counted at 85.4 mW (1.1: 88.3 mW). The top's static IR drop is
0.331% (1.1: 0.148%) within its 1.5%, with the partition's 0.174% beside it. Sign-off's mutants at
the top caught 27 of 30 and 15 of 20 (limits 26 and 14). Among the control survivors is
``read_stage1`` of one ``dwell_mem`` stuck at 1, which reloads ``read_data`` and ``pair_high`` from
the macro's output on every edge. The top's bench cannot see it, because the kit's model keeps the
output until the next read. The wrapper testbench's case with a scrambled output is the kind of test
that catches it, but it was not run on this mutant. The other survivors are those of revision 1.1's
draw or of the same kinds (a reset left out of ``out_buffer.admitted``, a held gain register, the
frame sequencer's fill flag, a frame control's edge valid, and the lane's map acknowledge).

The thin flat hold at the fast corner lies on input ports with the constraints' minimum input delay
of 0 ns: ``scan_in[8]`` to ``u_cfg_bridge.cfg_wdata[27]`` (+0.004 ns) and ``out_ready`` to the output
stage (+0.030 ns). Sign-off times the top's ports against the clock tree and reads +0.087 ns.
