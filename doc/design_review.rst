Design review
=============

The plan was reviewed twice from the requirements and the plan alone, and its changed version with
fewer flops once more. Each row below is a case that broke the plan as first written, with the fix that the specification now carries and the test or run
that covers it. Bench runs are named by their ``+test`` plusarg. Severity is high where data or framing
is lost for good, medium where it is lost for a bounded time or a bus stalls, and low where only a
margin shrinks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - ``q_cal`` = 60,000, cross gain 1.10, weight 0: ``q_x`` = 66,000 wrapped in u16.8, and 256 such
       frames overflow 24 bits
     - high
     - ``v`` is u18.6 and saturates, the 32-bit accumulator cannot wrap in 256 frames, the 24-bit
       output saturates and is counted
     - ``+test=dwell``
   * - O2
     - Loop filter with k = 8 and a ratio step from 1.000 to 1.010: the update 164 >> 8 is 0, so the
       gain never rises
     - medium
     - The filter state keeps 8 fraction bits beyond the gain, and the gain sent is the state rounded
     - ``gain_solver_tb``, steps of 0.5% and 1% both ways for k = 0 to 8
   * - O3
     - Dwell 1, ``out_ready`` low for 700 cycles: a read counter put ``out_last`` on the wrong word of
       every later frame
     - high
     - Only whole frames are framed; a frame meeting a full buffer is cut, and ``out_last`` and
       ``out_bad`` come from a per-frame record
     - ``+test=framing``
   * - O4
     - A map write at a frame start waited about 520 pixel cycles with the AHB bus stalled
     - medium
     - Map writes are posted
     - ``+test=bus``, wait cycles per write and the latency of a status read
   * - O5
     - With a fixed service order and 8 cycles of skew, the gain margin fell from 12 to 4 cycles
     - low
     - The solver serves quadrants in arrival order
     - RTL assertion in ``quadrant``; ``+test=gains`` at the 64-cycle gap with 0 and 8 cycles of skew
   * - L1
     - A fabric reset during a waiting map write lost it with OKAY, and the pixel side acted on stale
       held data later
     - high
     - Each side of the bridge takes both resets; accesses get ERROR until the bridge is idle
     - ``+test=bus``
   * - L2
     - A 511-beat frame on one stream paired quadrant 2's results of one frame with the others' of the
       frame before, for ever
     - high
     - Every quadrant receives exactly 512 beats a frame; the dwell ends with ``out_bad``
     - ``+test=framing``
   * - L3
     - ``rx1_valid`` stuck high: the map is read every cycle and a map access never completes
     - medium
     - The top drops beats with no frame open and passes at most 512 beats a frame with 40 idle cycles
       after it, so a map access waits at most 512 cycles. The plan's forced access after 576 cycles
       could then never act and is not built
     - ``+test=bus``
   * - L4
     - Dwell count changed from 256 to 4 at frame 10 took effect mid-dwell
     - medium
     - Dwell count, shifts, window limits and weight table apply only at a dwell start, after a commit
     - ``+test=dwell``
   * - L5
     - A count step on the centre line gave a rate 14 times too low, because each partition repeated
       its own edge pixels
     - medium
     - Quadrants are read from the centre outward and exchange row 0 and column 0; only the outer edge
       repeats pixels
     - ``+test=gains``
   * - B1
     - Three stacked macro pairs below the top's logic left about 300 vertical tracks for 330 to 530
       wires from quadrants 2 and 3
     - high
     - South partitions mirrored (MX); the top's logic in a band between one macro pair above and two
       below
     - Global route of the placed top, overflow beside the macros: 917 of 1,665,827 tracks at the
       route stage, the largest shares beside the east strip's macros and at the channel mouths, and
       0 violations after detailed routing (run levels-2)
   * - B2
     - The partitions reached the west edge, so no top cell could buffer the 238 west ports
     - high
     - A strip of top area about 10 um wide along the west edge
     - Electrical items of the top's timing sign-off; the floorplan check on pin sides. The whole run
       on ad8e910 found ``pix_rst_n`` without a port buffer after the reset synchronizer moved beside
       its pin, which the ECO stage mends, 19 of 19 items (runs beatrice-signoff-2, eco-1)
   * - B3
     - TopVia1 pads landed on reserved Metal5 tracks above one rail in four
     - high
     - Such stacks land between reserved tracks and step to the rail on Metal4
     - The partition grid with reserved tracks blocked; check_power_grid and the rule report: sign-off's
       grid check passes at both levels, and the rule report finds 0 shapes on reserved tracks at
       both (runs quadrant-signoff-1, beatrice-signoff-2, levels-2)
   * - B4
     - 4,200 padded scan flops and 21,000 other cells need 72 to 75% of the partition's free area, not
       66%
     - high
     - Budget 21 um2 an instance; LANES and the outline follow from the first synthesis
     - First synthesis run record
   * - B5
     - 1024 um partitions put the north row off the 0.42 um Metal5 pitch, so reserved tracks missed
       the top's by 1.12 um
     - high
     - Partitions 1023.12 um (609 x 1.68) and channels 38.64 um (23 x 1.68); MX origin offset computed
     - Floorplan check on origins and heights; the rule report on the merged top, 0 shapes on 1,459
       reserved tracks with the partition abstract cut at each of them (runs abstract-strips-2,
       levels-2)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Dwell 1, stream 0 loses its last 40 beats: the other quadrants' 40 unpaired results overflow
       their 16-deep alignment FIFOs, and the zero pixels made at the next ``frame_sync`` collide with
       the next frame. An early ``frame_sync`` that cuts all four streams does the same
     - high
     - Framing moved to the top (``frame_seq``): a stream more than 8 cycles behind the leader gets zero
       beats at once; an early ``frame_sync`` completes the short streams and drops the frame that it
       announces, in all quadrants
     - ``+test=framing``
   * - R2
     - Dwell 1, stream 3 eight cycles late: a dwell-count write that lands between two quadrants'
       frame starts puts them a frame apart for ever; a half-written weight table can take effect
     - high
     - Settings are shadowed and loaded by a commit that the top gives to one frame and marks to all
       four quadrants
     - ``+test=dwell``
   * - R3
     - A fabric reset clears pixel-side bridge flops asynchronously while ``pix_regs`` samples them,
       so another setting can be overwritten
     - high
     - Each side takes the other domain's reset through a synchronizer and clears synchronously; an
       access issued to a partition finishes and its acknowledge is discarded
     - ``+test=bus``; crossings check of the sign-off
   * - R4
     - A packer that takes one word a frame leaves hundreds of one-word frames, more than the frame
       record holds, so ``out_last`` marks are lost
     - high
     - A frame is admitted only with a free word and a free record, else dropped whole; a cut frame
       marks its last stored word
     - ``+test=framing``
   * - R5
     - A write in the first cycle after ``fab_rst_n`` rises is lost with OKAY while the synchronizer
       still holds the slave in reset
     - high
     - ``ahb_hreadyout`` is low during the slave's internal reset; an address phase in that time is
       recorded by a flop without reset and answered with ERROR
     - ``+test=bus``

Review of the narrowed buses
----------------------------

The top's placements overflowed global routing, and the fix changed the partition's ports. The
change was reviewed like the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The top placed from a fresh synthesis (run beatrice-place-4) overflows global routing by 20,731
       tracks on 9,294 gcell edges (1.2%), almost all in the 38.4 um channel between the partition
       columns, where about 190 edge-exchange and configuration wires pass between the rows on 96
       usable tracks
     - high
     - Point-to-point links that carry only what the receiver uses. A partition sends 46 edge wires,
       each to one neighbour, instead of a 36-bit word to all three, and takes 46 instead of 108. Its
       configuration link has 17 wires in and 9 out instead of 47 (46 shared by all four) and 33
     - Open: global route of the top placed with the new partition pins. Function: ``+test=gains``,
       ``+test=bus``, unit testbenches of ``quadrant`` and ``cfg_bridge``
   * - N2
     - Without a beat index a receiver must count the edge words. A 511-beat or 513-beat stream passed
       on to a partition would shift every later row-0 or column-0 pixel of the neighbour by one
     - medium
     - The counts restart at every ``in_frame_sync``, and the top's framing passes exactly 512 beats
       after each one, so every neighbour sends exactly 16 row and 32 column words a frame
     - ``+test=framing`` (511-beat and 513-beat frames, early ``frame_sync``, lagging stream)
   * - N3
     - A fabric reset while the bridge sends a three-word map write: if the bridge stopped sending at
       the clear, the quadrant would keep part of a request and never answer, and the bridge would wait
       for that answer for ever
     - high
     - An issued request is always sent whole, and a cycle without ``cfg_in_valid`` ends a request at
       the quadrant
     - ``cfg_bridge`` unit testbench (fabric reset one pixel cycle before a map write is issued, with
       the quadrant models counting cut requests); ``+test=bus``
   * - N4
     - The corner pixel in four nibbles arrives 4 cycles later. With its neighbour 10 cycles behind, the
       last nibble is usable 16 cycles after our beat 0 and needed 27 cycles after it
     - low
     - None needed, 11 cycles of margin remain (row words 12, column words 0 as before)
     - ``quadrant`` unit testbench, a frame with every neighbour 10 cycles behind a stream without gaps

Review of the narrowed buses, second pass
-----------------------------------------

A second pass over the narrowed links worked each case through the RTL as built. None of the five
failed there, so the RTL is unchanged. Each case now has a test, and the rule that the RTL already
follows is stated in the specification or the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A posted write of 0x1234_5678 to quadrant 2, lane 0, word 7, half 0, with ``fab_rst_n`` falling
       between words 1 and 2 on the link: if the fabric-side hold flops were cleared at once and word 2
       built from them, the half would become 0x0000_5678 with OKAY
     - medium
     - None needed. The hold flops have no reset and only the request flag is cleared, word 0 is sent
       from them in the cycle that the pixel side takes the request, and words 1 and 2 from the pixel
       side's own copy. Stated under ``cfg_bridge`` in the specification and under Fabric-domain reset
       in the interface
     - ``cfg_bridge_tb``, ``fab_rst_n`` asserted at 11 half-cycle steps from 2 pixel cycles before to
       3 after the issue: the half holds the posted value in the 10 trials that issued the write and the
       old value in the one that did not
   * - M2
     - Stream 0 eight cycles ahead of stream 1: the word of row y + 2 is already in quadrant 1's input
       register when the window of pixel (y, 0) reads rows y - 1 to y + 1. A receiver of three words,
       or one that took the newest word from the input register, would give wrong column-0 neighbours
       in rows 1 to 30
     - medium
     - None needed. The receiver keeps four words by row count and takes the input register only for
       row y + 1. The lead bound, 12 cycles of margin at a lead of 10, is added to the margin table
     - ``quadrant_tb``, a frame with every neighbour 10 cycles ahead of a stream without gaps, every
       rate checked against the detector
   * - M3
     - ``SAT_COUNT`` at 0x00FF: an answer whose byte 0 is taken in one cycle and byte 1 after the
       counter stepped to 0x0101 reads 0x01FF, a value that the counter never held. A map read answered from
       the capture flops could mix two words in the same way
     - low
     - None needed. ``quad_config`` copies the 32 bits into its answer register in one cycle and sends
       the bytes from that copy. Stated in the interface under Configuration link
     - ``config_link_tb``, 400 reads of ``SAT_COUNT`` through the bridge while it counts (27 of them
       across a carry into the high byte), and 64 map reads while the capture flops change every cycle
   * - M4
     - The map-load figures, 1.54 ms and 1.86 ms for 8,192 writes, are 24.06 and 29.06 pixel cycles a
       posted write, so the link costs 5 cycles a write on the bus and not the stated 3
     - low
     - Text corrected. The 3 cycles hold from issue to acknowledge in the bridge (9 against 6), and the
       handshake's crossings turn them into 5 to 6 pixel cycles a write on the bus. The specification
       gives the measured periods under Partition links
     - ``top_config_tb``, 8,192 map halves written back to back: 1.863 ms, 227.4 ns a write. The same
       bench on the RTL before the narrowed links, without its link monitor, gave 1.538 ms
   * - M5
     - Stream 3 eight cycles late and a commit pending: if each quadrant loaded its shadow set at its
       own first pixel, a broadcast ``WEIGHT`` write that lands between quadrant 0's first pixel and
       quadrant 3's would leave them on different tables for the whole dwell
     - medium
     - None needed. All four quadrants receive ``in_frame_sync`` in the same cycle and load their
       active sets two cycles later, and the bridge sends a broadcast write on all four links in the
       same cycle. The interface said "at that frame's first pixel" and now states the load cycle
     - ``top_config_tb``, 64 commit frames with stream 3 eight cycles late, the frame start moved one
       cycle a step so that the write reaches the quadrants from 11 cycles before to 52 cycles after
       ``in_frame_sync``. Every output frame uses one table in all four quadrants. A write that reaches
       quadrant 0 three or more cycles before ``in_frame_sync`` joins the commit, and a later one never
       does

Changes made since the plan
---------------------------

The fixes of the second review changed the architecture. These changes were reviewed in the same way
against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason and effect
   * - Stream checking moved from each partition's ``frame_ctrl`` into the top's ``frame_seq``
     - Only the top sees all four streams, which R1 needs. Partitions lose ``res_bad`` and ``stat_*``
       and gain the frame flags ``first``, ``last``, ``hold`` and ``commit``
   * - A frame whose ``frame_sync`` comes fewer than 40 cycles after the last beat is dropped
     - The partition's window lag (29 cycles) must drain before the next frame's flags arrive. Frames
       with 40 to 63 cycles keep the old gains, as the plan says for short gaps
   * - No forced map access
     - With the framing in the top, the map port is free within 512 cycles in every case, so the forced
       access of L3 is unreachable logic and is left out
   * - Each partition sends its row 0, column 0 and corner pixel on a link of its own to the neighbour
       that uses it, without a beat index
     - Review finding N1. The receiver counts the words from ``in_frame_sync``. The partition's edge
       ports are now ``edge_out_*`` and ``edge_in_*``
   * - Each partition has its own configuration link from the bridge, which carries a request 16 bits
       a cycle and its answer a byte a cycle
     - Review finding N1. No configuration net is shared by two partitions. In the bridge a read takes
       4 pixel cycles more and a write 3, which makes back-to-back posted writes 5 to 6 pixel cycles
       slower on the bus (finding M4). The top's ports and registers behave as before

Third review
------------

The flop reductions in the specification (Size and outline, the ``out_align`` and ``quad_config``
paragraphs, and the counters and frame flags of Lane pipeline) were reviewed from the requirements,
the specification and the interface alone, before their RTL changes. Cycles are counted at the
partition's input register. L is the cycle of a frame's last beat there, s that of the next
``in_frame_sync``, and a(k) that of beat k.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The changed lane carries the beat number only to W0 and gives counters to W9 and W12 alone. The
       W7 tap still needs the frame's first pixel, where the quadrant gain is taken, and its last,
       which closes the window sums and starts the 53-cycle gain budget. The plan gives it neither,
       so a lane built from the text takes no gain and sends no sums. The restart event is not named
       either. Restarting on ``in_frame_sync`` fails at a 40-cycle gap, because s = L + 40 finds the
       last pixels of the frame before between W8 and W13, and they would be written to words 0 to 4
     - high
     - A third 9-bit counter at W7. All three restart when a valid pixel of beat 0 is at W0, the cycle
       in which the frame flags load and W1 to W13 are empty, and each counts valid pixels at its own
       stage. A stage's first pixel is then a valid pixel at count 0, and W7's last is count 511.
       Neither ``in_frame_sync`` nor a map access of word 0 restarts them. The lane saves 109 flops
       instead of 118
     - ``+test=gains``, a gap of 1 to 4 cycles inside every frame, which the run confirms at the
       ports (the RTL's gain assertion at every frame start). ``+test=dwell``, map reads of word 0
       in a gap of 24 cycles inside both frames of a dwell of 2, with that dwell and the next checked
       against the model
   * - T2
     - A frame whose ``frame_sync`` comes 40 cycles after the last beat can start a dwell and take a
       commit. With the specification's bound of 32 cycles for the last window, the frame before
       reads the weight table at W9 in L + 41 and the active set loads at s + 2 = L + 42, one cycle
       later. Gain timing counts the same lag as 29 cycles, so with 32 its margin is 9, not 12
     - low
     - One figure for the last window's lag, used in Partition, Gain timing and Lane pipeline. From
       the Partition text it is 29 (the window of beat 494 twelve cycles after beat 511, then one a
       cycle). State that W9 is the last stage that reads an active setting, so the load comes at
       least 4 cycles after the last read at a 40-cycle gap and 28 at 64
     - ``+test=dwell``, a commit frame 40 cycles after a dwell-1 frame, with a new weight table and
       window and the solver on (k = 1), and the frame before checked word for word against the model
   * - T3
     - ``frame_sync`` high for two cycles, then a whole frame, then ``frame_sync`` 40 cycles after its
       last beat. The first frame is completed with 512 zero beats while the second, dropped, takes
       the real beats. If the completion starts one cycle later than the dropped frame's first beat
       could come, its last zero beat reaches the partitions after the dropped frame's last beat, and
       the partitions see 39 cycles before the next ``in_frame_sync``, below their port rule of 40
     - low
     - ``frame_seq`` measures the gap of every ``frame_sync`` from the last beat that it passed to the
       partitions, inserted zero beats included, and the completion of a cut frame starts in the
       cycle after the early ``frame_sync``
     - ``frame_seq_tb``, this sequence, with an assertion of at least 40 cycles from the last beat to
       ``in_frame_sync`` at the unit's partition-side outputs
   * - T4
     - Stream 3 exactly 9 cycles behind the others for a whole frame. The interface's prose fills a
       stream more than 8 cycles behind, but its formula first fills at 10, because at 9 the stream
       has a beat of its own in the cycle that the rule looks at. No zero beat is inserted and
       neither ``lag_fill`` nor the broken flag is set, while ``out_align`` holds 10 results with no
       entry to spare. The ``out_align`` paragraph repeats the prose (8 under the stream rules)
     - low
     - Write the rule as the formula acts, a stream more than 9 cycles behind. The top's bound on the
       skew of beat k at the partitions is then 9 in every case, and the partition's port rule keeps
       its 10
     - ``+test=framing``, stream 0 nine cycles ahead of the others without gaps in a dwell-1 frame
       (``STATUS`` reads 0, every word as the model), then ten ahead (``lag_fill`` and ``excess``,
       and the output as the model with one zero beat ahead of streams 1 to 3)
   * - T5
     - Test-mode reset in mid-frame. In the two edges with the gates open every register behind a
       clock gate loads its input, and the plan rewrites only the settings afterwards. A counter or
       pointer whose enable is in its gate steps twice. The lane's dwell counters would stand at 2,
       and without T1's restart every later result would go to word k + 2 with ``res_last`` on beat
       509. ``out_align``'s write pointers stepped the same way would put two stray words ahead of the
       next output frame
     - medium
     - Only data registers that are written before they are read sit behind clock gates (settings,
       FIFO and line-buffer entries, capture registers). Counters, pointers, valid bits, state and the
       lane's frame flags take their enables in logic. The lane's counters also recover at the next
       beat 0 at W0 (T1)
     - ``+test=dwell``, the test-mode reset in mid-frame, then the first output frame after it
       checked: 512 words, ``out_last`` on word 511, values as the model
   * - T6
     - Fabric reset while a map write waits for its lane in mid-frame. The lane reads the request with
       no copy, so the bridge stays busy until the quadrant answers, up to 512 pixel cycles plus the
       link after the clear (about 4.2 us, 210 fabric cycles). The reset has cleared ``BRIDGE.busy``,
       so software that polls it sees 0, and every pixel-domain access in that time ends with ERROR.
       The interface says only "in the first cycles"
     - low
     - The interface states what the bridge does: an access ends with ERROR while
       ``BRIDGE.pix_reset`` reads 1 (five or six fabric cycles after the release in the unit
       testbench), and after that waits with ``HREADYOUT`` low until the bridge is idle, at most
       4.2 us after ``fab_rst_n`` rises. ``BRIDGE.busy`` reads 1 while the pixel side finishes an
       access issued before the reset
     - ``+test=bus``, this case, then reads of the pixel domain with no idle cycle until the first
       OKAY: ERROR up to the sixth ``fab_clk`` edge after the release, ``BRIDGE`` busy once
       ``pix_reset`` reads 0, the first OKAY 3.28 us after the release, and the half read back with
       the posted value
   * - T7
     - Pixel reset with results in ``out_align`` and an output frame half sent. The reset list names
       the output buffer but not ``out_align`` or ``out_stage``, and the interface does not say what
       the packer sees. FIFO pointers that kept their values would pair stale results with the next
       frame's for good
     - low
     - Name ``out_align`` and ``out_stage`` in the pixel reset. The interface states that an output
       frame cut by a pixel reset ends without ``out_last`` and that the first word after the reset
       starts a new output frame
     - ``+test=framing``, this reset with streams skewed by 0, 3, 9 and 6 cycles and an output frame
       half sent, then one whole output frame checked from its first word
   * - T8
     - ``COMMIT`` written in the cycle in which ``frame_seq`` accepts the ``frame_sync`` of a frame
       that starts a dwell. With a dwell of 256 frames the two possible outcomes lie 256 frames apart,
       and Requests that meet gives neither
     - low
     - Add the row: the commit is pending from the cycle after the write, so it goes to the next frame
       that starts a dwell, and ``COMMIT`` reads 1 until then
     - ``top_config_tb``, the ``COMMIT`` write moved one cycle a step across that ``frame_sync``, in
       four phases of ``fab_clk``, from 4 cycles after it to 5 before. Writes 2 or more cycles
       ahead go to that frame, later ones to the next frame, with ``COMMIT`` at 1 until then
   * - T9
     - The Flops table starts from the first synthesis (6,741 and 5,997 flops) and Planned size from
       the narrowed one (6,746 and 6,062), so the planned 4,839 flops of ``beatrice`` miss the 65
       that the narrowed links added. The 0.15 mm2 of die does not follow from the figures given.
       The partitions' rows shrink by 4 x 19,750 / 0.69 = 114,000 um2, about 0.24 mm2 with the top's
       81,990 um2 at 67%
     - low
     - Start the Flops table from the narrowed synthesis (``beatrice`` 6,062 planned as 4,904) and
       derive the die saving from the rows, or leave it out
     - Flop count per unit in the run record of the next synthesis, against the table

These cases were worked through the changed plan and hold.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Case
     - Cycle count
     - Covered by
   * - Commit at a 64-cycle gap, ``frame_sync`` at L + 64 and beat 0 at L + 65
     - The active set loads at s + 2 = L + 66. The last pixel of the frame before reads it at W9 in L + 38, and the
       new frame first reads it at W3 in a(17) + 13 = L + 95 or later, 28 and 29 cycles away. A stream
       9 cycles late only moves its first read later
     - ``+test=dwell``
   * - Frame flags loaded at W0, at a 40-cycle gap, with gaps inside either frame, and for a frame
       completed by the top
     - The frame before leaves W13 by L + 45, and the next frame's first window reaches W0 at
       a(17) + 10, at least s + 28 = L + 68, so 23 cycles separate them. Gaps only add, and a completed
       frame has 512 beats and ends as any other
     - ``+test=framing``, ``+test=dwell``
   * - Dwell counters against the beat of every window
     - ``frame_ctrl`` issues exactly 512 windows a frame in beat order and a pixel always wins the map
       port, so the count of valid pixels at W9 and W12 equals the beat at every window
     - ``+test=dwell``, ``+test=framing``
   * - Edge exchange with every neighbour 8, 9 and 10 cycles behind
     - Row word margin 14, 13 and 12 cycles, column word of the row below 2, 1 and 0, last corner nibble
       13, 12 and 11. A neighbour's last column word (beat 496) is in by a(496) + 12, long before the
       next ``in_frame_sync``
     - ``quadrant_tb`` (10 behind), ``+test=framing`` (T4, 8 and 9)
   * - Edge exchange with every neighbour 8, 9 and 10 cycles ahead
     - The word of row y + 3 replaces that of row y - 1 14, 13 and 12 cycles after its last read
     - ``quadrant_tb`` (10 ahead)
   * - ``out_align`` at the skew bound, with gaps on one stream only, the flush of the last 17 results
       and a frame cut by an early ``frame_sync``
     - The lag fill keeps beat k of every stream within 9 cycles of the earliest, and so result k,
       including the last 17, which follow beat 511 one a cycle. A FIFO then holds at most the results
       written in the last 10 cycles, and its eleventh write comes only in the cycle in which word k
       leaves. An early ``frame_sync`` completes all short streams one beat a cycle in parallel, which
       keeps their difference of at most 9 beats. ``out_buffer`` never stalls ``out_align``
     - ``+test=framing`` (T4)
   * - Pixel reset while a map read waits
     - ``map_req``, the lane and both sides of the bridge clear in the same cycle, the read ends with
       ERROR, and the request fields that the lane reads without a copy are unused until the next
       request
     - ``+test=bus``
   * - Fabric reset in the middle of a configuration request
     - The pixel side sends words 1 and 2 from its own copy and stays busy until the answer, so the
       fields that the lane reads stay fixed for the whole wait of up to 512 cycles (T6 for the bus)
     - ``cfg_bridge_tb``, ``+test=bus``
   * - Pixel reset in mid-frame with the alignment FIFOs partly full
     - Every pixel flop clears, the first frame after the release starts a dwell, and the lane's
       counters start at 0 (T7 for the output port)
     - ``+test=framing``
   * - Test-mode reset, ``scan_mode`` high
     - The reset reaches the flops at once and the outputs fall without an edge. The synchronizer is
       full after two edges, so ``scan_mode`` can fall without a second reset. The lane's frame flags
       reload at the next beat 0 at W0 (T5 for gated counters)
     - ``+test=dwell``

Review of revision 1.1
----------------------

Revision 1.1 limits the solver's state to 0.5 to 2.0 and adds ``STATUS.gain_limit``. Before its RTL
patch was written, the change was worked through the specification, the interface and the change
alone: each bound from both sides at k = 0 and k = 8, an out-of-range ``MANUAL_GAIN`` handed to the
solver, a W1C of the flag in the cycle of a limited update, a pixel reset around that update, and the
gain budget with four sums arriving together. ``Gu`` below is the state after the filter update and
before the limit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``MANUAL_GAIN`` 0x1000 with the solver off, then on: a case-2 frame sends 0x1000 with the
       solver on, and the first case-3 frame at a ratio of exactly 1.0 jumps to 0x2000 in one frame
       and sets the flag at k = 4 and k = 8
     - low
     - The specification says that the limit acts in case 3 alone, that case 2 sends the unlimited
       gain, and that the flag reports a limited state, not a ratio out of range. At k = 0 and 1 the
       filter alone can bring such a state inside the range, and nothing is limited
     - ``+test=gains``, handover from 0x1000 and 0xC000
   * - G2
     - A W1C of bit 8 posted near the last quadrant's limited update: from the ports the update's
       cycle is only bounded by the budget, so the bit may read either value
     - low
     - The interface lists bit 8 under ``STATUS``, a set wins over a clear in the same cycle as for
       the other flags, and the order of a write and a gain update within 90 cycles of a frame's last
       beat is free
     - ``+test=gains``, W1C before and after a limited update
   * - G3
     - The change reads "margin 12" two ways: extra cycles in the update count once in the
       quadrant's own row, or in every queued row (53 + 4e)
     - low
     - The limit takes no extra cycle: it acts in the cycle of the update, so the budget stays at
       53 of 65 cycles
     - Frame-start assertion in the RTL, ``+test=gains`` at the 64-cycle gap
   * - G4
     - ``Gu`` exactly on a bound (ratio 0x8000 at k = 0): "the limit changed" leaves the flag
       undefined, and a clamp written with ``>=`` would set it
     - low
     - The flag sets for ``Gu`` < 0x20_0000 or ``Gu`` > 0x80_0000, strictly
     - ``gain_solver_tb``, ``+test=gains``, ratios 0x8000, 0x8001, 0x2000 and 0x1FFF at k = 0
   * - G5
     - One flag for four quadrants: after a one-frame excursion of quadrant 2 and a quadrant 0
       resting at 0x8000 unlimited, software cannot tell which quadrant was limited
     - medium
     - None: the change defines one bit, ``STATUS[8]``. Software reads ``GAIN`` q right after the
       flag sets, and a limited quadrant reads exactly 0x2000 or 0x8000 until its next update. The
       case stays a known limit of revision 1.1
     - Listed in the release notes
   * - G6
     - The change does not say how its new flop is reset, enabled and scanned
     - low
     - ``STATUS[8]`` is a padded scan flop on the synchronized pixel reset with its enable in logic,
       and takes its place in chain 9 after ``STATUS[0]``
     - Scan shift through every chain, four-state check after reset

These cases were worked through and hold: each bound at k = 0 and k = 8, where the bounds round to
exactly 0x2000 and 0x8000 and a ratio one step beyond a bound always sets the flag; a pixel reset one
cycle before, in or after a limited update, which leaves ``G`` at 0x40_0000, ``GAIN`` at 0x4000 and
``STATUS`` at 0; and an in-range state that the filter does not move, which never sets the flag.

Review of revision 2.0
----------------------

Revision 2.0 replaces the eight dwell macros and the six output-buffer macros with the kit's single-port
256x64 macro, which takes the macros from 3.31 to 2.51 mm2. Everything outside the wrappers ``dwell_mem``
and ``obuf_mem`` stays as in revision 1.1, and so do their ports and the cycle timing at them. Macro word
w holds address 2w in its low half and 2w + 1 in its high half. A wrapper reads an even address from the
macro and keeps the word in a read pair register for the odd address that follows. It collects an even
write in an open pair and writes the macro when the odd word closes the pair, giving way to a read. We
worked the cases below edge by edge from the requirements, the Beatrice-HPC specification and interface,
run outline-1 and the change itself, before any RTL. Edges are those of the wrapper ports. In
``dwell_mem`` a read sampled at edge e has its data after e + 2, and the lane writes that pixel at e + 3.
In ``obuf_mem`` a read at e may be captured from e + 1 on, and a word is read two or more edges after its
write.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``dwell_mem`` at full rate. At edge e pixel p is read and pixel p - 3 written. For even p the
       read needs the macro at e + 1, and the write of p - 3 closes pair (p - 4, p - 3), which wants the
       same edge, so the read goes first and the pair waits. At e + 1 pixel p - 2 enters the open pair.
       If the waiting pair is still held there, the macro writes p - 2 in place of p - 4 at e + 2.
     - High
     - The closing write loads the whole pair into the flops that drive DIN, which hold it through the
       wait, so the open pair is free at e + 1. Reads and writes then alternate on every edge, 256 of
       each in 515 edges a frame, and every pair but the last two is written one edge late.
     - ``dwell_mem_sp_tb`` +test=full_rate
   * - D2
     - ``dwell_mem`` with gaps in the lane's stream. A gap of odd length moves the meeting of read and
       write to the other edge of each pair, and a gap can split a read pair or a write pair for any
       number of edges.
     - None, holds
     - Even reads are at least two edges apart, because the odd read comes between, and pairs close at
       least two edges apart. So a waiting pair is always written at the next edge, and one waiting pair
       is the bound. Both pixels of a pair are written after both are read, so no write reaches a word
       between its two reads, and ``dwell_mem`` needs no forwarding.
     - ``dwell_mem_sp_tb`` +test=random_gaps
   * - D3
     - The macro output held across writes. At full rate 2w is read at e, the macro reads word w at e +
       1 and writes pair w - 2 at e + 2, and 2w + 1 is loaded into ``read_data`` at e + 3. With gaps any
       number of writes come between. In ``obuf_mem`` a capture may come long after its read while pairs
       are written. Only the kit's behavioural model says that DOUT holds on a write.
     - High, if the macro does not hold DOUT
     - No word is taken from DOUT later than the edge after the macro read. ``dwell_mem`` loads
       DOUT[63:32] into a 32-bit high-half register at e + 2, and the odd read takes its word from
       there. ``obuf_mem`` keeps the whole word in its 64-bit read pair register, which forwarding needs
       anyway (D7), and ``read_data`` takes it at capture.
     - ``dwell_mem_sp_tb`` +test=dout_scramble, ``obuf_mem_sp_tb`` +test=dout_scramble and +test=stall
   * - D4
     - First and last frames of a dwell, and dwells back to back. The wrapper timing assumed 64 idle
       cycles between frames, but the quadrant takes a frame 40 cycles after the last beat (marked
       ``hold``), and the lane then sees only 41 edges between a frame's last pixel and the next frame's
       first.
     - Low
     - Nothing needs the 64 cycles. Frames reach the lane whole, because the top completes a cut frame,
       so the last pair closes with pixel 511 and is written at the next edge. The first frame of a
       dwell only writes and never waits, and the last frame runs as any other.
     - ``dwell_mem_sp_tb`` +test=dwell_cycle
   * - D5
     - Pixel reset in ``dwell_mem`` with a pair open, a pair waiting or a read in flight. The open half
       and the waiting pair are lost, and a reset asserted just before an edge may cut the access in
       progress.
     - None, holds
     - A pixel reset restarts the dwell position in ``frame_seq``, so the first frame after it starts a
       dwell and writes every word before the next frame reads one. The reset clears the flags (macro
       enables, waiting flag, read stages) and no data register.
     - ``dwell_mem_sp_tb`` +test=reset_mid
   * - D6
     - ``obuf_mem`` built like ``dwell_mem``, with every macro input in flops. A read sampled at e then
       reaches the macro at e + 1 and its word comes 5.3 ns later, but the port allows the capture at
       e + 1, which would load the word before.
     - High
     - The read reaches the macro at its own edge, as port B did in 1.1, through one multiplexer. ADDR
       takes the read's word or the waiting pair's, and MEN, WEN and REN follow from the even read and
       the waiting flag. DIN comes from the waiting pair's flops. If that path misses timing, the
       wrapper must instead read one pair ahead from its own copy of the read word.
     - ``obuf_mem_sp_tb`` +test=capture_next, sign-off setup on the macro's ADDR, MEN, WEN and REN pins
   * - D7
     - ``obuf_mem`` nearly empty. Word 2w is written at t and read at t + 2 while its pair is still
       open, or 2w + 1 came at t + 1 and the pair waits at t + 2 because the read takes the port. The
       macro returns the word of the lap before. Forwarding decided at capture fails after a stall,
       because by then the pair is in the macro and nothing matches, and the captured word is stale.
     - High
     - Forward at the read edge into the read pair register. The low half comes from the waiting pair,
       or else the open pair, when either holds the word. The high half comes from an odd write to the
       word in the same edge, or else the waiting pair. A forwarded half is marked so that DOUT does not
       replace it at t + 3, and a capture at t + 3 takes DOUT[31:0] only for a low half not forwarded.
     - ``obuf_mem_sp_tb`` +test=near_empty
   * - D8
     - The odd word written after the even read. 2w is read at t + 2 from the open pair, 2w + 1 is
       written at t + 5 and its pair goes to the macro at t + 6, and 2w + 1 is read at t + 7. Nothing
       waits then, so forwarding does not act, and the read pair register still holds the stale high
       half read at t + 2. A frame that starts at an odd address after a cut (D10) meets the same.
     - High
     - The read pair register follows the write side. An odd write to its word, while that word's odd
       half is unread and not in the edge of the odd read, also loads the high half, ahead of DOUT.
       After the odd read nothing changes the register until the next even read.
     - ``obuf_mem_sp_tb`` +test=split_write
   * - D9
     - ``obuf_mem`` full. ``out_buffer`` may write an address as soon as its old word is read, in the
       next edge or even the same one, while the capture of the old word waits. Forwarding or following
       that write would give the new lap's word to the old read.
     - High
     - A write in the edge of an even read is forwarded only for the odd half, which is unread and so
       belongs to the same lap. The even half is never forwarded from the write port, and following the
       odd half stops at the odd read.
     - ``obuf_mem_sp_tb`` +test=full_wrap
   * - D10
     - ``obuf_mem`` nearly full, a frame cut after an even address 2w. The buffer is full, so macro word
       w holds the unread old 2w + 1 in its high half, and the pair stays open until the next admitted
       frame writes 2w + 1, for as long as ``out_ready`` stays low. A flush of the open half at an idle
       gap without the mask would overwrite the unread word.
     - High
     - Neither wrapper writes half words, and BM is tied to all ones. A pair stays open until its own
       odd word comes, which pointer order always brings, and reads of 2w meanwhile take it from the
       open pair (D7). Only a reset leaves a pair open for good, and its words are written again before
       they are read. A frame cut after an odd address closes its pair and needs nothing.
     - ``obuf_mem_sp_tb`` +test=cut_even
   * - D11
     - Port budget, and 576-cycle frames with ``out_ready`` always high. A frame takes 256 reads and 256
       writes of the macro in either wrapper, against at least 552 cycles. In ``obuf_mem`` the reader
       then runs two edges behind, every even read takes the port while its own pair waits, and every
       edge of the 512-cycle burst is used.
     - None, holds
     - In any two consecutive edges at most one even read and one closing write come, so a pair is
       written one or two edges after it closes, in the order that pairs close, and no write is lost or
       overtaken. One open, one waiting and one read pair are all the storage. In the burst each even
       read takes both halves from the waiting pair.
     - ``obuf_mem_sp_tb`` +test=stream
   * - D12
     - Scan mode and the hold of the read data. With ``scan_mode`` high the capture clock gate of
       ``obuf_mem`` is open, so ``read_data`` loads on every edge. In 1.1 it reloaded DOUT, which held
       the last word read.
     - None, holds
     - ``read_data`` selects DOUT only in the edge after a macro read and the read pair register
       otherwise, so it still shows the last read's word on every edge. Only data registers sit behind
       gates, and the flags take their enables in logic. ``dwell_mem`` has no ``scan_mode`` input, so
       all its registers hold by logic enables.
     - ``obuf_mem_sp_tb`` +test=scan_hold
   * - D13
     - ``obuf_mem`` has no reset port. At a pixel reset ``out_buffer`` sets both pointers to 0 while the
       wrapper's flags run on. At power-up in four-state simulation a flag updated only inside an ``if``
       keeps its X, because an unknown condition skips the branch, so ``waiting`` and MEN stay unknown
       and the macro model may spoil every word.
     - Medium
     - The wrapper needs no reset and keeps its ports. In reset ``out_buffer`` reads nothing, so a
       waiting pair is written within an edge, and the open pair and read pair are replaced by the write
       and read of address 0, each before any word they hold is read again. Each flag's next state is an
       expression that idle inputs make known, so the flags are known by the first write and read, and
       the unknown accesses before them hit no stored word.
     - ``obuf_mem_sp_tb`` +test=power_up and +test=reset_mid, the four-state reset check at sign-off
   * - D14
     - Timing of the 256x64 macro. Its 5.33 ns clock-to-output, 5.6 ns with the 5% derate, leaves about
       1.7 ns of the 7.8125 ns period after 0.23 ns of uncertainty and 0.32 ns of scan-flop setup,
       before wire and skew. A write can now follow a read at the next edge, and each dwell capture flop
       is clocked one buffer after its macro.
     - Low
     - A multiplexer after DOUT stands only in front of a capture flop, at most two levels deep with
       selects from flops. No address compare, port or macro input is driven from DOUT. ``dwell_mem``
       drives every macro input from flops, because its read has a cycle to spare. ``obuf_mem`` drives
       DIN from flops and the rest through one multiplexer (D6), which starts 3.9 ns into the cycle if
       ``out_ready`` reaches ``read_enable``.
     - Sign-off setup at the slow corner from DOUT and into the macro pins, hold from DOUT at the fast
       corner
   * - D15
     - Flops of the wrappers. The decisions need 184 flops in each ``dwell_mem`` and 223 in each
       ``obuf_mem``, 2,810 in the chip and about 0.20 mm2 with scan twins and padding, against the
       0.80 mm2 that the macros save. The wrappers of 1.1 held at least their 448 read data flops.
     - Low
     - The derivative's floorplan counts them: 368 flops (26,100 um2) a partition and 1,338 (94,700 um2)
       in the top.
     - Synthesis of the derivative, flops per wrapper
   * - D16
     - Access order. Each wrapper relies on the pair order at its ports, and ``obuf_mem`` cannot see the
       pointer reset of ``out_buffer``, so an assertion on the whole address order would fire at every
       pixel reset.
     - None
     - ``dwell_mem`` asserts, outside reset, that an odd read follows the even read of its word, that an
       odd write closes the open pair of its word and an even write finds none open, that no read
       addresses the open or waiting pair's word, and that no even read comes while a pair waits.
       ``obuf_mem`` asserts the first two rules without the one on even writes, and that no pair closes
       while another waits and is not written in that edge.
     - ``dwell_mem_sp_tb`` +test=bad_order, ``obuf_mem_sp_tb`` +test=bad_order

Two points changed when the RTL was written. The even and odd words of a macro word are interleaved by
bit (bit i of the even word in macro bit 2i and of the odd word in bit 2i + 1) instead of standing in
the low and high halves. In halves, every data net of a wrapper ran about 400 um along the pin row,
and the partition's first placement overflowed its global route in the dwell channel. The rule on
reads in D16 holds for even reads only. An odd read may meet the open pair of its own word, since its
pixel was read with the even one before the even one was written. The stronger assertion fired in
the lane's unit testbench at a gap between the two reads.
