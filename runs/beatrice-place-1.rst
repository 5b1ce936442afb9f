Top placement at the study outline
==================================

We placed the top on the study partition (1639.68 um wide, die 4080.00 x 2084.88 um), with the
partitions' abstract and a timing view written from the placed partition. The first run took a
netlist that we synthesized from the RTL of the same day, and the later runs the synthesis record's
``build/beatrice/synth.v``.

The first placement missed setup by 6.87 ns. The worst path ran inside the solver, through a long
string of buffers::

   Startpoint: u_gain_solver.pending[0]$_DFF_PP0_
   Endpoint: u_gain_solver.divisor3[27]$_DFFE_PP0P_
     1    0.14    0.86    0.82    4.30 ^ max_length14791/X (sg13g2_buf_1)
                                -6.87   slack (VIOLATED)

The placer had spread the solver, the registers and the output logic along the channels between the
partitions, toward the partitions' pins, so its paths grew by millimetres. A region that keeps them in
the top's strip does not serve, because this placer closes a region to every other cell. We now hold
the channels between the partitions and the corridor to 30% density during global placement and lift
the cap before legalization, which reads it as a full blockage. This cut the total negative slack to
a fifth, but the worst path stayed 4 to 8 ns short. It now runs from the output stage's skid flag to
the 192 ``out_data`` flops along the east pins (``u_out_stage.skid_valid`` to
``u_out_stage.out_data[141]``, -4.43 ns), a select of fanout 192 over 611 um of pins that the crowded
wires make longer still.

The global router found the top far over capacity. 28% of the die asks for more than detailed
routing can fill, and the tightest gcell, at (2822.4, 1065.6) um on the north-east partition's inner
edge, asks for thirteen times its tracks::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           77392        114886          148.45%             0 / 12 / 60429
   Metal3          132479        140560          106.10%            14 /  0 / 44950
   Total           933088        745432           79.89%            22 / 33 / 198636

Of the 20,000 most crowded edges in the report, 40% lie over the partitions' inner edges and
corridors, 21% in the channel between the rows, and 11% cross the buffer macros vertically, with 9%
more in the corridor and 4% in the margin beside the macros. These match the track counts of the floorplan document: about
710 signals cross the east column on 639 tracks, and about 500 reach the buffer macros past them on
276 vertical tracks. This is the overflow beside the macros that Design review B1 asks to look for,
and it remains.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Overflow
   * - Channels free
     - -6.87
     - -535.8
     - 24% of the die
   * - Channels held to 30% (final)
     - -4.43
     - -99.0
     - 198,636, 28% of the die
   * - Same, spread evenly at the cells' own density
     - -7.57
     - -166.6
     - 208,529, 29% of the die

The floorplan check passed (partition origins and orientations, buffer pairs, pin sides, chains 8 to
11 with 1,962, 1,962, 1,963 and 110 flops). Not run: the top at the planned outline, which needs a
placed partition of that outline, and everything after placement. The timing view of the partition
comes from its placement with ideal clocks, so paths into and out of it are estimates.
