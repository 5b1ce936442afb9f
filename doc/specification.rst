Beatrice-HPC specification
==========================

Beatrice-HPC combines the counting and integrating readouts of a 64x64 hybrid pixel detector into one
calibrated value per pixel and sums it over 1 to 256 dwell frames. It is built in IHP SG13G2 as two
levels: the partition ``quadrant``, hardened once and placed four times (``u_quad0`` to ``u_quad3``),
and the top ``beatrice``, which holds the cross-calibration solver, the output buffer, the registers and
the wiring between them. Each quadrant serves 32x32 pixels with two lanes, so eight pixels enter in
every pixel clock cycle. Ports and registers are specified in Beatrice-HPC interface.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Logic
   * - ``pix_clk``
     - 7.8125 ns (128 MHz)
     - 0.23 / 0.05 ns
     - Partitions, ``frame_seq``, solver, pixel-side registers, output path
   * - ``fab_clk``
     - 20 ns (50 MHz)
     - 0.6 / 0.05 ns
     - AHB-Lite slave, fabric-side registers, fabric side of the bridge

The two clocks are asynchronous, and only the configuration bridge crosses between them. Every crossing
and asynchronous input is bounded by one pixel period (7.8 ns). There are two modes. In ``func`` the
clocks run as above. In ``shift`` the tester drives both clock ports at 40 ns (25 MHz), ``scan_en``
shifts every chain, and ``scan_mode`` holds the clock gates open and passes the reset inputs straight
to the flops past their synchronizers. Every flop is a scan flop, and each chain stays in one clock
domain: two chains in each partition, three for the top's pixel domain and one for its fabric domain.

With ``scan_mode`` high and ``scan_en`` low, a low pulse on ``pix_rst_n`` between two rising edges
resets every pixel flop at once, and ``out_valid``, ``out_last`` and ``out_bad`` are low without a
clock edge. ``scan_mode`` must then stay high for two ``pix_clk`` edges while the reset synchronizer
refills. During those edges every register behind a clock gate loads its input. So only data
registers that are written before they are read sit behind clock gates (settings, FIFO and
line-buffer entries, capture registers). Counters, pointers, valid bits, state and the lane's frame
flags take their enables in logic, so those edges change them only as any functional cycle would. The
quadrant settings must be written again before frames are sent, and the pixel-side registers take
their reset values. The testbench's ``dwell`` run checks this in
mid-frame and in the cycle in which a quadrant takes a new gain.

``pix_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. A reset of one domain alone acts as follows.

- Pixel reset: the partitions, ``frame_seq``, the solver, ``out_align``, the output buffer,
  ``out_stage`` and the pixel-side registers return to their reset values, and both sides of the bridge
  are cleared. ``out_valid`` is low, beats and ``frame_sync`` are ignored, and every AHB access to the
  pixel domain ends with ERROR until the bridge has recovered. The fabric-side registers and the fabric
  clock's logic run on.
- Fabric reset: the AHB slave, the fabric-side registers and both sides of the bridge are cleared, and
  the slave holds ``ahb_hreadyout`` low until its own reset ends. An access that the pixel side has
  already passed to a quadrant finishes there, and its acknowledge is discarded. The pixel domain keeps
  running with its settings, and frames pass unchanged.

Beatrice-HPC interface gives the bus-level detail of both cases.

Data flow
---------

Each stream carries one quadrant, two horizontally adjacent pixels a beat, in rows from the detector's
centre outward. Quadrant 0 is north-west, 1 north-east, 2 south-west and 3 south-east. Local row ``y``
and column ``x`` of quadrant q map to detector row ``Y`` and column ``X`` as follows:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - Y
     - X
   * - 0
     - 31 - y
     - 31 - x
   * - 1
     - 31 - y
     - 32 + x
   * - 2
     - 32 + y
     - 31 - x
   * - 3
     - 32 + y
     - 32 + x

So a quadrant's row 0 and column 0 lie on the detector's centre lines, and the pixels on both sides of a
quadrant boundary arrive within the stream skew of each other.

In the top, ``frame_seq`` checks the four streams against the frame rules and passes whole frames of
512 beats to the quadrants, with the dwell flags of each frame. In each quadrant, ``frame_ctrl`` counts
beats and rows and emits one window a beat, ``line_buffer`` and ``rate_estimator`` give each pixel its
3x3 rate, and two ``lane`` pipelines compute each pixel's value and sum it over the dwell. The last
frame of a dwell sends its 512 results to the top, where ``out_align`` pairs the four quadrants' results
of each beat, ``out_buffer`` holds one output frame, and ``out_stage`` drives the output port. Once a
frame, each quadrant sends its window sums to ``gain_solver``, which returns a new quadrant gain before
that quadrant's next frame.

Processing
----------

All arithmetic is unsigned fixed point unless marked signed. ``>>`` truncates (floor for signed values),
and ``sat(x, n)`` limits x to ``2^n - 1``. The reference model implements exactly these formulas.

Rate
~~~~

The rate ``r`` (17 bits) of a pixel is the sum of the counts of its 3x3 neighbourhood on the detector.
A neighbour in another quadrant is that quadrant's real pixel. Only at the detector's outer edge is a
missing neighbour replaced by the nearest pixel of the same row or column (the edge pixel repeated).

Per pixel
~~~~~~~~~

With the pixel's ``count`` (13 bits) and ``charge`` (16 bits), its map word
``{mask, 15 spare bits, gain[15:0], offset[15:0], tau[15:0]}``, the active settings and the quadrant's
active gain ``gq``:

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Formula
   * - ``f``
     - u2.14
     - ``sat(0x4000 + ((tau * r) >> (12 + tau_shift)), 16)``
   * - ``c_corr``
     - u18.6
     - ``(count * f) >> 8``
   * - ``q0``
     - u16
     - ``charge - offset``, or 0 where ``offset > charge``
   * - ``q_cal``
     - u18.6
     - ``(q0 * gain) >> 8``
   * - ``q_x``
     - u18.6
     - ``sat((q_cal * gq) >> 14, 24)``; saturation sets ``QSTAT.qx_sat``
   * - ``rs``
     - u17
     - ``sat(r << rate_shift, 17)``
   * - ``s``, ``t``
     - u4, u8
     - ``rs[16:13]``, ``rs[12:5]``
   * - ``w``
     - u1.15
     - ``w0[s] + ((slope[s] * t) >> 8)`` (signed), limited to 0 .. 0x8000
   * - ``v``
     - u18.6
     - ``q_x + ((w * (c_corr - q_x)) >> 15)`` (signed product), limited to 0 .. 0xFFFFFF
   * - in window
     - 
     - ``WIN_LO <= r <= WIN_HI``

A masked pixel (``mask`` = 1) has ``v`` = 0 and is never in the window. The lane zeroes its count and
charge, so it sets no flag, ``QSTAT.qx_sat`` included. A weight of 0 gives the charge
alone and 0x8000 the count alone.

Dwell sum and output
~~~~~~~~~~~~~~~~~~~~

Each pixel has a 32-bit accumulator in its lane's dwell memory. In the first frame of a dwell
``acc = v``, later ``acc = acc + v``. With ``v`` below 2^24, 256 frames cannot wrap it. In the last frame
the result is ``sat(acc >> 6, 24)``, the integer part, and each saturated result adds to ``SAT_COUNT``.

Window sums
~~~~~~~~~~~

Over the pixels of one frame of one quadrant that are in the window:

- ``sum_count = sat(sum of (c_corr >> 6), 26)``
- ``sum_charge = sat(sum of (q_cal >> 6), 26)``
- ``sum_pixels`` = their number (0 to 1024)

Gain solver
~~~~~~~~~~~

Each quadrant has a filter state ``G``, u2.22, which resets to 1.0 (0x40_0000). For each frame's sums
of quadrant q, in the order in which they arrive:

1. If the solver is off, ``G = MANUAL_GAIN[q] << 8``, and the gain sent is ``MANUAL_GAIN[q]``.
2. Otherwise, if the frame was broken in stream q, ``sum_pixels < MIN_PIXELS`` or ``sum_charge`` = 0,
   ``G`` is unchanged.
3. Otherwise ``ratio = sat((sum_count << 14) / sum_charge, 16)`` (u2.14, quotient truncated),
   ``Gu = G + (((ratio << 8) - G) >> k)`` with the signed difference and k = ``min(filter_shift, 8)``,
   and ``G`` takes ``Gu`` limited to 0x20_0000 to 0x80_0000 (gain 0.5 to 2.0). A ``Gu`` below or above
   the range sets ``STATUS.gain_limit``. A ``Gu`` on a bound is not limited and sets nothing.
4. In cases 2 and 3 the gain sent is ``sat((G + 128) >> 8, 16)``, the state rounded to u2.14.

Each update takes the solver's on bit and k from ``CTRL`` as it stands when the divider takes the
quadrant's sums, so an update follows either the whole old ``CTRL`` or the whole new one.

The limit came with revision 1.1, an ECO of release 1.0, whose state was never limited. A ratio more
than two times off means that a quadrant's calibration is wrong rather than that its gain drifted,
and following it would spread that fault across the image. The limit acts in case 3 alone. A state
loaded from ``MANUAL_GAIN`` keeps its value, also through case-2 frames after the solver is turned
on, which send that unlimited gain. The first case-3 update is then limited wherever ``Gu`` stays
outside the range: with ``MANUAL_GAIN`` = 0x1000 and a ratio of exactly 1.0, ``Gu`` is 0x13_0000 at
k = 4, so the gain goes from 0x1000 to 0x2000 and the flag sets, while at k = 0 the state goes straight
to 1.0 and nothing is limited. The bounds round to exactly 0x2000 and 0x8000, and
the limit acts in the cycle of the update, so the gain timing below is unchanged. The flag is one
bit for all four quadrants. Software that needs the quadrant reads ``GAIN`` q, where a limited
quadrant reads 0x2000 or 0x8000 until its next update.

One gain is sent to each quadrant for each frame, and ``GAIN[q]`` shows it. Because the state keeps 8
fraction bits beyond the gain, small steps converge: with k = 8, a ratio step from 1.000 to 1.010
(0x4000 to 0x40A3) moves ``G`` by 163 in the first frame, and the gain sent from 0x4000 to 0x4001,
where a filter without the extra bits would not move at all.

Gain timing
~~~~~~~~~~~

A quadrant takes the last gain that it received at the first pixel of each frame that is not marked
``hold``, at the tap (W7), and keeps it for the whole frame. With a gap of 64 cycles or more this is the
gain computed from the frame before. A frame whose ``frame_sync`` came 40 to 63 cycles after the last
beat of the frame before is marked ``hold`` and keeps the gain of the frame before it.

The budget, counted in pixel cycles from the moment that a quadrant's last pixel passes the window-sum tap (W7):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Window sums complete (two adder stages)
     - 2
   * - Sums registered out of the partition and into the top
     - 1
   * - Wait for at most three other quadrants' divisions
     - 3 x 12
   * - Own division and filter update
     - 12
   * - Two return registers to the tap
     - 2
   * - Total
     - 53

The solver as built takes 12 cycles for one quadrant and takes a new quadrant every 9 cycles, so four
sums that arrive together leave at 12, 21, 30 and 39 cycles, 9 cycles inside the budget above.

The next frame's first pixel passes the tap at least 65 cycles after the last one did, because a
frame's first window comes at least 29 cycles after its first beat and its last window 29 cycles after
its last beat, and at least 64 idle cycles separate the frames. The margin is 12 cycles. A quadrant
whose stream is s cycles late also starts its next frame s cycles later, so skew only adds to the
margin. An assertion in the RTL checks at every frame start that a gain update has arrived since the
last pixel of the frame before, unless the frame is marked ``hold``.

Size and outline
----------------

The first synthesis (run record synth-1) sized both levels with every flop counted as its scan twin
and two sites of padding on each side of every scan flop, clock gate and cell with five or more signal
pins (review finding B4):

.. list-table::
   :header-rows: 1

   * - Level
     - Instances (plan)
     - Instances
     - Flops
     - Cell area with scan and padding (um2)
   * - ``quadrant``
     - 25,000
     - 29,772
     - 6,741
     - 724,211
   * - ``beatrice``
     - 18,000
     - 15,688
     - 5,997
     - 543,161

With the narrowed partition links (see Partition links), the same synthesis gives 29,869 instances,
6,746 flops and 726,602 um2 for ``quadrant``, and 15,635 instances, 6,062 flops and 546,682 um2 for
``beatrice``.
The RTL with fewer flops (see Flops, run synth-2) gives 29,691 instances, 6,458 flops and
706,353 um2 for ``quadrant``, and 13,106 instances, 4,889 flops and 445,406 um2 for ``beatrice``.
The layout is built from that netlist.

Planned size
~~~~~~~~~~~~

The requirements estimate 25,000 instances a partition and 18,000 in the top. The partition came out
19% larger and the top 13% smaller, and the flop reductions below take a little off both:

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Synthesized
     - Planned (estimate)
     - Sign-off ``cells``
   * - ``quadrant``
     - 25,000
     - 29,869
     - 29,600
     - 50,000
   * - ``beatrice``
     - 18,000
     - 15,635
     - 14,480
     - 36,000
   * - Whole design
     - 118,000
     - 135,111
     - 132,880
     -

The planned figures are the size we build to. The ``cells`` figures of the sign-off limits are twice
each level's estimate and act only as a ceiling, because sign-off fails a synthesis of more than 1.5
times that figure.

``LANES`` stays at 2. The partition's 29,869 instances lie nearer the plan's 25,000 than the roughly
19,000 of one lane, and one lane would halve the frame rate below the 222,000 frames a second that
the requirements ask for.

Flops
~~~~~

A flop with its scan twin and padding takes 70.8 um2, so every flop taken out of the partition saves
283 um2 over the die. The partition has 60% more flops than the plan's 4,200, and the top's
``out_align`` holds more than half of the top's. The changed plan removes the flops that carry
nothing a later stage needs. The counts per unit are taken from the synthesis with the narrowed
partition links:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops (synthesized)
     - Planned
     - Change
   * - ``lane`` (two)
     - 2,374
     - 2,156
     - beat number and frame flags, see Lane pipeline
   * - ``quad_config``
     - 1,249
     - 1,206
     - no copy of a map request, see Partition
   * - ``line_buffer``
     - 2,065
     - 2,065
     -
   * - ``frame_ctrl``
     - 667
     - 667
     -
   * - Port registers, ``window_sums``, ``rate_estimator``
     - 391
     - 391
     -
   * - ``quadrant``
     - 6,746
     - 6,485
     - 18,480 um2 less a partition
   * - ``out_align``
     - 3,323
     - 2,165
     - FIFOs 10 deep, see Top
   * - Rest of ``beatrice``
     - 2,739
     - 2,739
     -
   * - ``beatrice``
     - 6,062
     - 4,904
     - 81,990 um2 less

Over the die that is 2,202 flops and 0.156 mm2 of padded cells. The other large units keep their
flops, for these reasons:

- ``line_buffer`` holds 2,065 bits where two rows of counts are 832. The rest is the charges of the
  beats between arrival and window (28 entries of 32 bits, counting the delay line in ``frame_ctrl``)
  and the neighbours' row 0, column 0 and corner pixel (484 bits). A charge cannot be used before the
  rate of its window is known. A neighbour could send its row 0 again when we need it, but its stream
  may trail or lead ours by 10 cycles. A word sent early enough for a trailing neighbour then arrives
  up to 20 cycles early for a leading one, and the receiver still has to hold the whole row of 16
  words.
- ``frame_ctrl`` is mostly its ten-stage delay line (580 flops), which lets a neighbour trail by 10
  cycles. Streams aligned in the top would remove it, and ``out_align``'s FIFOs with it, about 1,900
  flops more than this plan. But that puts 2,320 flops of alignment buffer at the west edge, where the
  west strip's rows hold at most about 900 padded flops at 66%, and it changes the partition's skew rule and
  the timing of every edge link. It needs a floorplan change and its own review.
- ``quad_config`` keeps its shadow and active sets (552 bits each). Settings can differ per quadrant
  (quadrant registers at 0x0400 + 0x100 q), so shadows in the top would need four sets, the same 2,208
  flops. Their commit would also send 35 words over each configuration link, which does not fit the
  30 cycles between an accepted ``in_frame_sync`` and the first window of that frame at W0.

Outline
~~~~~~~

As built, the die is 4011.36 x 2367.12 um (9.495 mm2, 1.69:1) and the partition 1493.76 x
1164.24 um. The Beatrice-HPC floorplan derives each size. In short:

.. list-table::
   :header-rows: 1

   * - Part
     - Size (um)
     - How it follows
   * - Memory channels
     - 112.56 and 85.68
     - the nets that leave by the mouth (236 and 180) at 90% of the global router's 2.36 tracks per
       um, on the 1.68 um grid
   * - Partition width
     - 1493.76
     - 21 strap pitches of 72.96 less the 38.40 channel between the columns
   * - Partition height
     - 1164.24
     - the memory column (2 x 191.34 + 112.56 + 3.36 + 2 x 219.77 + 85.68 = 1023.82) and an inner
       strip of at least 139.04 for the 65 stream pins, rounded up to 693 x 1.68. Its rows (1,016,596
       um2) hold more than the 977,671 um2 that the cells ask for, so the pins set the height.
   * - Partition corridor
     - 258.72
     - the east pins up to 247.38 and 10 um for the top's wires above them, on the 1.68 um grid
   * - Die height
     - 2367.12
     - 2 x 1164.24 and the 38.64 channel between the rows
   * - Strips from west to east
     - 97.92, 1493.76, 38.40, 1493.76, 120.96, 766.56
     - west strip, partition, column channel, partition, corridor, east strip
   * - West strip
     - 97.92
     - 207 wires across it at 75% of 2.81 usable vertical tracks per um
   * - East strip
     - 766.56
     - the buffer macro (685.49) with a 40.32 um margin on each side, rounded up to the site
   * - Top band
     - 811.78
     - the die height less two stacks of a macro pair, a 3.36 gap and a macro, centred on the
       channel between the rows
   * - Rows, used with padding
     - 1,016,596 and 876,246 um2
     - 75.1% in the partition and 61.6% at the top

The requirements' 7 mm2 at about 1.6:1 would be a die of 3346.56 x 2091.60 um (1245 reserved
periods high and 6972 sites wide). Its partitions would be (2091.60 - 38.64) / 2 = 1026.48 um tall, and
the memory column alone takes 1023.82 um of that, where the stream pins need 139.04 um below it. The
area does not fit either. The 22 macros take 3.31 mm2, because the two-port macro is 0.151 mm2 by its
LEF and not the 0.10 mm2 of the first estimate. The cells with scan flops and padding take 3.27 mm2
at synthesis (4 x 706,353 + 445,406 um2) and 3.59 mm2 in the routed build (4 x 763,080 + 539,452
um2). So macros and cells fill 6.90 mm2 before any channel, halo or free row, and at the 75% that the
partition routes at, the cells alone need 4.79 mm2 of rows. One lane would halve the frame rate. So the
7 mm2 outline stays missed with this architecture. Run outline-1 records the three attempts at it
(fewer flops in the RTL, the partition compacted from its own wiring, and the top's organisation),
and the miss is listed among the open items.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the narrowed partition links. Later RTL changes need a reason from a report, a
review or a failing test, and the flop reductions above have theirs in the flop table of run synth-1.
The outline as built from that RTL with the flop reductions is:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``beatrice``
     - 4011.36
     - 2367.12
     - 9,495,370
   * - ``quadrant``
     - 1493.76
     - 1164.24
     - 1,739,095

This is 9.495 mm2 at 1.69:1. Both levels route with no router violation. The global route of the
routing stage overflows 3 tracks in the partition and 1 at the top, with setup at +0.57 ns and
+0.51 ns on the route check. The requirements' 7 mm2 stays missed and is listed among the open
items.

Units
-----

Top
~~~

``frame_seq`` (pixel clock) counts the beats of each stream and applies the rules of the interface
page. It forwards accepted beats, inserts zero beats, drops excess beats and dropped frames, and sends
every quadrant the same ``in_frame_sync`` with the flags ``first``, ``last``, ``hold`` and ``commit``.
It measures the gap of each ``frame_sync`` from the last beat that it passed to the quadrants,
inserted zero beats included, or that a stream brought to a dropped frame. When a ``frame_sync``
comes early, the completion of the cut frame starts in the next cycle, one zero beat a cycle on every
short stream. Take ``frame_sync`` high for two cycles and then a whole frame: the first frame is
completed with zero beats while the second, dropped, takes the real beats, and the next
``frame_sync`` is measured from whichever of the two ends later. So the quadrants always see at least
40 cycles between their last beat and the next ``in_frame_sync``.
It keeps the active dwell count and the dwell position, gives a pending commit to the next frame that
starts a dwell, and tells the solver which streams were broken in each frame, and ``out_buffer``
whether each dwell was bad. The commit travels with ``in_frame_sync``, which every quadrant receives in
the same cycle whatever the skew of the streams, and each quadrant loads its active set from it two
cycles later. A quadrant must not load at its own first pixel instead: with stream 3 eight cycles late,
a broadcast weight write that lands between quadrant 0's first pixel and quadrant 3's would leave the
two on different tables for the whole dwell. The data path from the port flops to the quadrants has two
flop stages, and the control path uses only the registered valid bits, so the data never passes through
logic in the top.

``ahb_slave`` (fabric clock) decodes the bus, holds ``ID`` and ``BRIDGE``, and passes every other access
to ``cfg_bridge``.

``cfg_bridge`` carries one access at a time into the pixel domain by a request and acknowledge
handshake with held data. The request and acknowledge cross in ``sync_2ff`` synchronizers. Each side
takes its own domain's reset asynchronously and learns of the other domain's reset through a
synchronizer of its own, which it applies as a synchronous clear. The pixel side takes the fabric reset
through a ``sync_2ff``. The fabric side cannot sample the pixel reset itself, which after its
synchronizer may last only two pixel cycles (15.6 ns, less than a fabric period). It takes instead the
pixel side's ready flag, which the pixel reset clears and which stays low until the fabric side has
seen it low. So a reset of one domain never changes a flop of the other
domain asynchronously, and a request from before a reset is never acted on or acknowledged after it.
On the pixel side, the bridge passes an access to ``pix_regs`` directly, or sends it 16 bits a
cycle to one or all quadrants, each over its own link, and counts the bytes of their answers. An
access already issued to a quadrant when the clear comes is still sent whole and allowed to finish,
and its answer is discarded before the bridge reports idle. If the bridge stopped sending at the
clear, the quadrant would never answer and the bridge would wait for ever.

What is sent must also survive the clear. The fabric side holds the write flag, address and data of
an access in flops without reset, and the fabric reset clears only its request flag. In the cycle
that the pixel side takes a request, it sends word 0 from those held flops and copies the write flag,
address and data into flops of its own, and words 1 and 2 come from that copy. The held flops change
only when the fabric side starts a new access, which it cannot do before the pixel side has seen the
reset and become ready again. So a fabric reset never changes crossing data at a pixel sampling
edge. If the held flops were cleared at once instead, a write of 0x1234_5678 whose reset fell between
words 1 and 2 would reach the quadrant as 0x0000_5678, with OKAY on the bus.

``pix_regs`` (pixel clock) holds the pixel-side registers, counters and manual gains.

``gain_solver`` (pixel clock) has one radix-4 divider (two quotient bits a cycle) and the loop filters.
It queues the four quadrants' sums in arrival order and serves one at a time.

``out_align`` keeps a FIFO of 10 results for each quadrant and emits a 192-bit word in the first cycle
in which all four hold one. A full FIFO still takes a write in a cycle in which a word leaves, because
the write then lands in the entry being read out. The depth follows from the skew of the results. Every
quadrant sends result k at the same lag after its beat k + 17 reached it (after beat 511 for the last
17 results), and the top's framing gives every quadrant its beat k at most 9 cycles after the earliest
one (9 in every case, since the fill acts only on a stream more than 9 cycles behind). So take quadrant
0 writing result k in cycle t and quadrant 3 in cycle t + 9, with no gaps. Quadrant 0 writes results k
to k + 9 in cycles t to t + 9. Quadrant 3's FIFO holds a result from cycle t + 10, and in that cycle
word k leaves while quadrant 0 writes result k + 10 into its FIFO of 10. From then on it stays at 10,
and gaps only lower it. A FIFO that took no write when full would need 11 entries.
``STATUS.align_overflow`` stays as a check, and no stream that the top has framed can set it.

``out_buffer`` is a 512-word FIFO in six two-port macros with four frame records (last address and
bad flag). ``out_stage`` is a two-entry skid buffer that drives the output ports from flops.

``reset_sync`` (two stages, bypassed by ``scan_mode``), ``clock_gate`` (a latch-based gate held open
by ``scan_mode``) and ``sync_2ff`` wrap the kit's cells for these jobs.

Partition
~~~~~~~~~

``frame_ctrl`` takes the beats, counts beats and rows, and emits the window of each beat when the beat
one row and one beat later has arrived, 12 cycles after that beat, so that the neighbours' edge data has
arrived too. After the last beat it emits the remaining windows of the frame one a cycle into the idle
gap. Without gaps in the stream, every pixel's window is emitted exactly 17 beats plus 12 cycles after
the pixel arrived, 29 cycles in all. The frame's last window also comes 29 cycles after its last
beat, whatever the gaps, because the window of beat 494 comes 12 cycles after beat 511 and the last 17
follow it one a cycle. The frame's flags travel with its windows.

``frame_ctrl`` also sends the edge words that the neighbours need, and ``line_buffer`` keeps two rows
of counts of both lanes in flops, and the neighbours' row 0, column 0 and corner pixel as they arrive
over the edge links. ``rate_estimator`` (one a lane) sums the 3x3 neighbourhood.

``lane`` holds the pipeline below, with its map memory and dwell memory behind the wrappers
``map_mem`` and ``dwell_mem``. ``window_sums`` adds both lanes' window taps. ``quad_config`` takes its
requests from the configuration link a word a cycle and answers on it a byte a cycle. It holds the
shadow and active settings and the status, and waits for a free map cycle for each map access. The
lane takes a map access straight from the request's write flag, address and data, with no copy of
its own. These cannot change while the access waits, because the bridge sends the next request only
after the answer, and it finishes sending a request that a fabric reset cuts. A pixel reset clears
``map_req`` and the lane together. The
plan's forced access after 576 cycles is not built: with the framing in the top, a lane reads its map
on at most 512 cycles in a row, so the force could never act.

Partition links
~~~~~~~~~~~~~~~

The top joins each partition to its neighbours and to the bridge only by point-to-point links, and
every link carries only what its receiver uses. The first version broadcast each partition's 36-bit
edge word (valid, beat index and both counts of every beat) to all three neighbours, although the
column and corner neighbours use one count of a few beats, and shared one 47-wire configuration
request among all four partitions. These are the wires that the top routes for each partition:

.. list-table::
   :header-rows: 1

   * - Link
     - First version
     - Now
   * - Edge exchange out
     - 36, each to three partitions
     - 46 (row 27, column 14, corner 5), each to one partition
   * - Edge exchange in
     - 108
     - 46
   * - Configuration request
     - 47, of which 46 are shared by all four partitions
     - 17
   * - Configuration answer
     - 33
     - 9

A row-0 beat comes 16 times a frame, a column-0 pixel once a row and the corner pixel once a frame.
The row and column links are as wide as their words, because their words can come in consecutive
cycles and are needed soon after. The corner pixel goes out in four nibbles, since it is needed only
once a frame and long after it arrives. A configuration access comes at most once in several pixel
cycles, because each one crosses a two-flop synchronizer from the 50 MHz fabric clock. A 16-bit
request takes one word for a read and three for a write, with an 8-bit answer. In the bridge, from
issue to acknowledge, that is 4 pixel cycles more for a read and 3 for a write (a posted map write
with its lane idle takes 9 cycles instead of 6).

The bus pays more than those 3 cycles for a write. Back-to-back posted writes are paced by the
four-phase handshake, whose four crossings each end on an edge of the other clock, and the 23.4 ns
that the link adds to the acknowledge also moves the later steps of the handshake onto later fabric
edges. We measured the map load in a unit testbench of the top, with every half written as soon as
the bus lets the master post it and no frames running:

.. list-table::
   :header-rows: 1

   * - Clocks
     - Request
     - Period of a posted write
     - 8,192 map halves
   * - 128 MHz and exactly 50 MHz
     - First version, one cycle
     - 187.8 ns (24.0 pixel cycles, 9.39 fabric cycles)
     - 1.54 ms
   * - 128 MHz and exactly 50 MHz
     - 16 bits a cycle
     - 227.4 ns (29.1 pixel cycles, 11.37 fabric cycles)
     - 1.86 ms
   * - 128 MHz and 49.8 MHz
     - First version, one cycle
     - 187.1 ns (24.0 pixel cycles)
     - 1.53 ms
   * - 128 MHz and 49.8 MHz
     - 16 bits a cycle
     - 233.2 ns (29.9 pixel cycles)
     - 1.91 ms

So the 16-bit link costs 5 to 6 pixel cycles, about two fabric cycles, for each posted write on the
bus. With exactly 50 MHz the two clocks run in a fixed phase pattern that repeats every 500 ns, and the
second row is the figure that we quote. An 8-bit request would save 8 more wires but add at least 3
more pixel cycles to every write, which we did not measure on the bus.

No edge word carries a position. The receiver counts the row and column words from its own
``in_frame_sync``, which all four partitions receive in the same cycle. This is sound because the
top's framing gives every partition exactly 512 beats after each ``in_frame_sync``, whatever the
streams do: a frame cut short is completed, beats past the 512th are dropped, and a lagging stream
gets zero beats. Each neighbour then sends exactly 16 row words and 32 column words in every frame,
and all of them before the next ``in_frame_sync``. A count that went wrong anyway would spoil only the
rest of its frame, because the next ``in_frame_sync`` restarts it.

The margins follow from the window timing. Our beat k enters the input register in cycle a(k), the
neighbour's beat k in cycle n(k), with n(k) from a(k) - 10 to a(k) + 10, and the window of beat b is
issued in cycle a(b + 17) + 10. A trailing neighbour limits how early a word can be used, and a leading
one how long a stored word must stay.

.. list-table::
   :header-rows: 1

   * - Word
     - Usable from
     - Needed in
     - Margin (cycles)
   * - Row word of pair p
     - n(p) + 3
     - a(p + 15) + 10, because the window two beats earlier reads one window ahead
     - 12
   * - Column word of the row below
     - n + 2, from the input register
     - The cycle after the window's issue
     - 0
   * - Corner pixel, last nibble
     - n(0) + 6
     - a(17) + 10
     - 11
   * - Column word of the row above, kept while the neighbour leads
     - Held until n(16y + 48) + 2, when the word of row y + 3 takes its place
     - a(16y + 17) + 11, the last read of that word
     - 12

The column link keeps the timing of the first version, which already took that word from the input
register in the cycle that it arrives. With the neighbour ahead, more column words are live at once.
Take quadrant 1 with quadrant 0 eight cycles ahead and no gaps: the window of pixel (y, 0) is issued in
a(16y + 17) + 10 and reads the words of rows y - 1, y and y + 1 one cycle later, while the word of row
y + 2 (beat 16y + 32) is already in the input register at n(16y + 32) + 2 = a(16y + 17) + 9. So the
receiver keeps four words, indexed by the row count modulo 4, and takes the input register only for the
word that it counts as row y + 1. The word of row y + 3 is the first that could overwrite a word still
needed, and even at a lead of 10 it arrives 12 cycles after that word's last read. The partition's unit
testbench runs a frame with every neighbour 10 cycles behind a stream without gaps, and another with
every neighbour 10 cycles ahead. With the trail of one link raised past its margin, the same bench
finds wrong rates in the windows that use it.

Lane pipeline
~~~~~~~~~~~~~

Stages are counted from the window output W0. Every wide multiply is split over two or three stages,
each with at most one 16x8 partial-product array or one wide add.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - W0
     - Pixel and rate; map port arbitration
   * - W1
     - Map address registered at the memory
   * - W2
     - Map read in flight
   * - W3
     - Map word captured in flops at the memory pins, with no logic before them
   * - W3 - W5
     - ``f``; ``q0``
   * - W4 - W6
     - ``q_cal``
   * - W5 - W7
     - ``c_corr``; window test
   * - W7
     - Window-sum tap of ``c_corr`` and ``q_cal``; quadrant gain taken at a frame's first pixel
   * - W7 - W9
     - ``q_x``; weight table read
   * - W8 - W10
     - ``w``
   * - W9 - W10
     - ``c_corr - q_x``; dwell read address loaded
   * - W10 - W12
     - ``v``; dwell word captured at the pins at W12
   * - W12 - W13
     - ``acc``, written back; result in the last dwell frame

Memory reads bind the period. The slow corner's clock-to-output is 6.42 to 6.59 ns for the map macro
and 6.45 to 6.86 ns for the two-port macro, over their tables' slew and load. With the 5% late derate,
the two-port macro's 6.6 ns at a typical load becomes 6.9 ns. Out of 7.8125 ns, less 0.23 ns of
uncertainty and about 0.32 ns of scan-flop setup, that leaves about 0.35 ns for wire and clock skew.
So the capture flops sit at the pins, and no logic stands between a macro and its capture flop. Each
dwell capture flop is clocked one buffer after its memory's clock pin, so the memory launches before
its capture flop. The synthesis estimate gives 0.44 ns of slack on
the map read and 0.29 ns on the dwell read, with scan setup counted.

Logic stages were sized so that each holds at most one 16x8 partial-product array or one 26-bit
add. The lane alone met the period in synthesis with 1.41 ns of uncertainty (0.23 ns, 0.18 ns for the
scan flops and 1 ns of margin for wires), and the placed partition meets it with 0.35 ns to spare at
the slow corner with 5% OCV (run quadrant-place-3). The worst placed paths are the memory reads.

The map address cannot be registered at W0, because the arbitration between pixel reads and bus
accesses needs a multiplexer ahead of the flop at the memory. That moves everything behind the map read
by one stage from the plan's table, and the difference of ``v`` needs a stage of its own. The gain
budget counts both of its ends at the tap, so the move leaves its margin unchanged.

Each lane carries a field only to the last stage that uses it. The beat number goes to the map
address at W0 and no further. Three later stages need the pixel's place in the frame, and each takes
it from a 9-bit counter of the valid pixels at that stage: the window-sum tap at W7, the dwell
memory's read address at W9 and its write address at W12. A stage's first pixel is the valid pixel at
count 0. W7 takes the quadrant gain there unless the frame is marked ``hold``, and W7's count 511
closes ``window_sums``. ``res_last`` is the write counter at 511. The counts equal the beat numbers,
because ``frame_ctrl`` issues exactly 512 windows a frame in beat order and a pixel always wins the
map port.

All three counters restart when a valid pixel of beat 0 is at W0. In the same cycle the lane loads
the flags ``dwell_first``, ``dwell_last`` and ``hold`` into one register each, since they are the
same for every pixel of a frame. W1 to W13 are empty in that cycle. The last window of the frame
before reaches W0 29 cycles after its last beat and leaves W13 13 cycles later, while the first window
of the next frame reaches W0 at least 30 cycles after an ``in_frame_sync`` that comes at least 40
cycles after that beat. Neither ``in_frame_sync`` nor a map access restarts the counters, because at
a 40-cycle gap ``in_frame_sync`` arrives while the last pixels of the frame before are still in the
lane, and a map access of word 0 can come in a gap inside a frame. A pixel reset clears the counters
with the rest of the lane, and after a test-mode reset they recover at the next beat 0 at W0. This
takes 109 flops out of each lane and keeps its ports and stage numbers.

W9 is the last stage that reads an active setting (the weight table). For a frame whose last beat
enters the partition's input register in cycle L, the last read is at W9 in L + 38. A commit loads the
active set two cycles after ``in_frame_sync``, so the load comes at least 4 cycles after the last read
at a 40-cycle gap and 28 cycles after it at a 64-cycle gap.

Issuing the map read with the window, two cycles before W0, would save another 106 flops a lane (the
count, charge, rate and flags of W2 and W3). It would move every later stage and the map arbitration
by two cycles, and we keep the stage numbers for now.

The dwell memory's two ports never meet on one address, because a pixel comes back only after a whole
frame.

Revision 2.0
------------

Revision 2.0 is a derivative of revision 1.1 for a smaller die. Its function, ports, registers (ID
0x4245_0101 included) and throughput are revision 1.1's, so software cannot tell the two apart. Only
the dwell and output-buffer memories change: each ``dwell_mem`` and each ``obuf_mem`` holds one
single-port 256x64 macro in place of the two-port 512x32 one, with the ports and the cycle timing at
them unchanged, so ``lane``, ``out_buffer`` and every bench above them run as they are. The map
memories stay. The design review (Review of revision 2.0) works the cases that fixed the wrappers.

Macro word w holds addresses 2w and 2w + 1, bit i of the even word in macro bit 2i and of the odd word
in bit 2i + 1. The memory is used in address order, so one access a cycle carries one 32-bit read and
one 32-bit write a cycle on average:

.. list-table::
   :header-rows: 1

   * - Side
     - ``dwell_mem``
     - ``obuf_mem``
   * - Read
     - An even read fetches the word from the macro, the edge after the request, from registered
       inputs. The odd read takes its word from ``pair_high``. The data comes after two edges as before
     - An even read takes the port in its own edge through one multiplexer, as the two-port macro's
       read port did, and fetches both words into the read pair. A word not yet in the macro comes from
       the open or the waiting pair at the read edge, and the odd word follows a later write of it
       until it is read
   * - Write
     - An even write waits in ``pair_low``. The odd write loads the whole pair into the macro's data
       registers, and it is written at the next edge, or one later when an even read takes the port
     - As for ``dwell_mem``, with the waiting pair driving the macro's data inputs straight
   * - Output held
     - ``read_data`` and ``pair_high`` load only in the edge after a macro read
     - ``read_data`` takes the macro output only in the edge after a macro read and the read pair
       otherwise, so a late capture, and every edge in scan mode, gives the last word read
   * - Reset
     - ``pix_rst_n`` clears the flags. The first frame after a reset starts a dwell and writes every
       word before it is read
     - None, as before. The flags that drive the macro (``waiting``) or pick the captured word
       (``read_issued``) are known once the ports are idle, which they are in reset. The others
       (``pair_open``, ``high_unread``) stay unknown until the first write and the first read set
       them, before anything reads them

No half word is ever written, and the bit mask is tied high. A pair stays open until its own odd word
comes, which address order always brings, and a reset leaves it open only for words that are written
again before they are read. In a frame of 512 pixels either wrapper makes 256 reads and 256 writes of
its macro, and at full rate every edge of the burst is used. Each wrapper asserts the access order that
it relies on. An odd read follows the even read of its word, an odd write closes the open pair of its
word, and no pair closes while another still waits. ``dwell_mem`` also asserts that an even write finds
no pair open and that an even read meets no open or waiting pair of its word.

The single-port macro's clock-to-output is 5.15 to 5.33 ns at the slow corner, about 1.3 ns less than
the two-port macro's. That leaves about 1.7 ns of the period after the macro, so a multiplexer may
stand between the macro and a capture flop. On revision 2.0's first signed-off partition the worst
setup paths (+0.48 ns) run from the map memory's capture flops into the tau product and from ``v`` into
the accumulate, and no read of a single-port macro is among them (run sp-signoff-1).
