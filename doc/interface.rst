Beatrice-HPC interface
======================

This page gives what is seen at the ports and registers of the top ``beatrice`` and of the partition
``quadrant``. The processing behind them is in the specification (Beatrice-HPC specification).
Bit fields are little-endian. Reset values are given for every register. Where two requests can meet on
one address or resource, the outcome is stated in the last section.

Top-level ports
---------------

All ports are synchronous to the clock in the table. Every functional input is captured in a flop of
the top before any logic, except ``out_ready``, which drives the output stage's enables within its
3.9 ns budget, and the AHB-Lite address-phase inputs, which pass the slave's decode within the 12 ns
that the 8 ns budget leaves. The scan ports are not: ``scan_en`` and ``scan_mode`` reach the flops'
scan enables, clock gates and reset bypasses directly, and ``scan_in`` feeds the first flop of its
chain. Every functional output comes from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``pix_clk``
     - in
     - 1
     - 
     - Pixel clock, 128 MHz (7.8125 ns)
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - Pixel-domain reset, active low
   * - ``rx0_valid`` .. ``rx3_valid``
     - in
     - 1
     - pix
     - Beat valid of stream N (quadrant N)
   * - ``rx0_data`` .. ``rx3_data``
     - in
     - 58
     - pix
     - Two pixels: even column in [28:0], odd column in [57:29]
   * - ``frame_sync``
     - in
     - 1
     - pix
     - One-cycle pulse ahead of the first beat of a frame
   * - ``out_valid``
     - out
     - 1
     - pix
     - Output word valid
   * - ``out_ready``
     - in
     - 1
     - pix
     - The frame packer takes the word
   * - ``out_data``
     - out
     - 192
     - pix
     - Eight 24-bit dwell sums; quadrant q at [48q+47:48q], even column in the low half
   * - ``out_last``
     - out
     - 1
     - pix
     - Last word of an output frame
   * - ``out_bad``
     - out
     - 1
     - pix
     - With ``out_last``: the output frame is incomplete or its dwell held a broken frame
   * - ``fab_clk``
     - in
     - 1
     - 
     - Fabric clock, 50 MHz (20 ns)
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric-domain reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - fab
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 
     - fab
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - 
     - Shift enable of every scan chain
   * - ``scan_mode``
     - in
     - 1
     - 
     - Test mode: clock gates open, reset synchronizers bypassed. Not a functional mode, because
       registers behind the open clock gates load on every edge
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in/out
     - 12
     - 
     - Chains 0 to 7 are the partitions' (quadrant q: chains 2q and 2q+1), 8 to 10 the top's pixel
       domain, 11 the top's fabric domain

A pixel is ``{count[12:0], charge[15:0]}``. Beat ``b`` (0 to 511) of a frame holds row ``b[8:4]`` and
columns ``2*b[3:0]`` (even) and ``2*b[3:0]+1`` (odd) of its quadrant, counted from the detector's centre
lines outward.

Pixel streams and frames
~~~~~~~~~~~~~~~~~~~~~~~~

A frame is announced by ``frame_sync`` and then has 512 beats on each stream. Beats may have gaps, and
the four streams may be skewed by up to 8 cycles. The last beat of a frame and the ``frame_sync`` of the
next must be at least 64 cycles apart, so at least 64 idle cycles separate the frames.

The top checks the streams and repairs what breaks these rules, so that every quadrant always receives
whole frames of 512 beats:

.. list-table::
   :header-rows: 1

   * - Case
     - What the top does
     - Flag
   * - A beat after the 512th of its stream, or a beat with no frame open
     - Dropped
     - ``STATUS.excess``; the frame is broken if it is still open
   * - A stream more than 9 cycles behind the leading stream: in a cycle t without a beat of its own,
       its beats up to and including t are fewer than the leading stream's up to and including t - 9
     - A zero pixel pair is inserted in each such cycle that has no beat of its own
     - ``STATUS.lag_fill``, frame broken
   * - ``frame_sync`` while a stream of the open frame has fewer than 512 beats
     - The short streams are completed with zero pixels, one beat a cycle, and the frame that this
       ``frame_sync`` announces is dropped whole in all quadrants
     - ``STATUS.early_sync``, ``STATUS.dropped``, frame broken in its short streams, ``DROP_COUNT``
   * - ``frame_sync`` 40 to 63 cycles after the last beat passed to the quadrants or taken by a
       dropped frame
     - The frame is processed with the quadrant gains of the frame before
     - ``STATUS.short_gap``
   * - ``frame_sync`` fewer than 40 cycles after the last beat passed to the quadrants or taken by a
       dropped frame
     - The frame is dropped whole
     - ``STATUS.short_gap``, ``STATUS.dropped``, ``DROP_COUNT``

An early ``frame_sync`` sets no ``short_gap``, whatever its distance from the last beat.

Each cycle with ``frame_sync`` high counts as one ``frame_sync``. A frame is open from its
``frame_sync`` until every stream has 512 beats, inserted zero beats included. This holds for a dropped
frame too. An early ``frame_sync`` does not complete a dropped frame, which stays open until its
streams have brought 512 beats each, so a ``frame_sync`` before then is early and its frame is dropped
as well. A stream of a dropped frame more than 9 cycles behind does get zero beats towards its 512,
with ``STATUS.lag_fill``, and none of them reaches a quadrant. An excess beat while the frame is open
breaks it, also one in the cycle in which the last stream brings its 512th beat. A later excess beat
finds no frame open and only sets ``STATUS.excess``. A stream 9 cycles behind the leading stream gets no zero beat and sets no flag,
although it breaks the skew rule. The beats passed to the quadrants include inserted zero beats, and a
dropped frame takes the real beats of its streams, so both a cut frame's last zero beat and a dropped
frame's last beat count for the gap. The completion of a cut frame starts in the cycle after the early
``frame_sync``. A dropped frame does not count towards the dwell. A frame that is broken in any stream,
or that came after a short gap, marks its dwell period bad, so the output frame of that dwell ends with
``out_bad``. The solver leaves the gain of each broken quadrant unchanged for that frame.

While ``pix_rst_n`` is low, and until the pixel domain leaves its reset, beats and ``frame_sync`` are
ignored and ``out_valid`` is low. The first frame after a reset is the one announced by the first
``frame_sync`` seen after the release.

Output stream
~~~~~~~~~~~~~

The output is a valid/ready stream. A word is transferred in a cycle with ``out_valid`` and
``out_ready`` both high. ``out_valid``, ``out_data``, ``out_last`` and ``out_bad`` are held while
``out_valid`` is high and ``out_ready`` is low. ``out_data`` has no meaning while ``out_valid`` is
low. An output frame is 512 words in beat order, the results of the last frame of a dwell period. ``out_bad`` is 0 on words without ``out_last``.

The output buffer holds 512 words and four frame records, and ``out_stage`` two words more, so a
stalled port holds up to 514 words. An output frame is admitted only if, at its first word, the buffer
has a free word and a free record. Otherwise it is dropped whole and counted in
``OUT_DROP_FRAMES`` and ``OUT_DROP_WORDS``. If an admitted frame meets a full buffer, its last stored
word carries ``out_last`` and ``out_bad``, and the rest of it is dropped and counted. The next frame is
then judged at its own first word. For example, after a stall that holds one whole frame, the next
frame finds two free words, is admitted and is cut at its second word.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave accepts word transfers (``ahb_hsize`` = 2) at word-aligned addresses. Any other size, an
unaligned address, an address outside the regions below, or one of the fabric-side region other than
``ID`` and ``BRIDGE`` gets a two-cycle ERROR response. ``ahb_htrans`` IDLE and BUSY
get a zero-wait OKAY. Reads of write-only bits return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Region
     - Domain
     - Access
   * - 0x0000 to 0x00FF
     - Fabric-side registers
     - fab
     - Zero wait states. ``ID`` and ``BRIDGE`` only; every other address of the region gets the
       two-cycle ERROR
   * - 0x0100 to 0x01FF
     - Pixel-side registers
     - pix
     - Through the bridge
   * - 0x0200 to 0x02FF
     - Quadrant settings, broadcast
     - pix
     - Writes go to all four quadrants; reads return quadrant 0
   * - 0x0400 to 0x07FF
     - Quadrant registers, one quadrant at 0x0400 + 0x100 q
     - pix
     - Through the bridge
   * - 0x8000 to 0xFFFF
     - Calibration maps: ``haddr[14:13]`` quadrant, ``haddr[12]`` lane, ``haddr[11:3]`` word,
       ``haddr[2]`` half (0: bits 31:0)
     - pix
     - Through the bridge

Lane 0 holds the even columns, lane 1 the odd columns, and word ``b`` is the pixel of beat ``b``.

Every access to the pixel domain passes the configuration bridge, which holds one access at a time:

- A write is posted. If the bridge is idle, the data phase ends OKAY with no wait state, and the bridge
  stays busy until its four-phase handshake with the pixel side has returned to idle. If the bridge is
  busy, ``ahb_hreadyout`` is held low until it is idle, and the write is then posted.
- A read holds ``ahb_hreadyout`` low until the pixel side's data returns, then ends OKAY. The bridge is
  busy until its handshake has returned to idle here too, so a write right after a read waits for a
  fabric cycle or more.
- While the pixel domain is in reset, and until the bridge has recovered from that reset, every access
  to the pixel domain ends with ERROR and changes nothing. ``BRIDGE.pix_reset`` shows this state.

A map access waits for a cycle in which the lane reads no pixel. The top passes a quadrant at most 512
beats a frame and at least 40 idle cycles between frames, and beats with no frame open never reach the
quadrants, so a lane reads its map on at most 512 cycles in a row. An access therefore waits at most
512 pixel cycles, plus the crossing and the configuration link, even with a stream whose valid is
stuck high.

Fabric-domain reset
~~~~~~~~~~~~~~~~~~~

While ``fab_rst_n`` is low, and for the two ``fab_clk`` edges of the synchronizer after it rises, the
slave is held in reset and ``ahb_hreadyout`` is low. A transfer whose address phase falls in that time
is recorded by a flop that the reset pin itself clears, not its synchronizer, and after the release
its data phase ends with ERROR. Where the bus takes ``ahb_hready`` from this slave alone, the address
phase simply waits for the release instead. Masters must be idle while ``fab_rst_n`` is low. Note that
AMBA asks a slave to drive HREADYOUT high during reset; this slave drives it low, so that no transfer
completes while it cannot act on it.

The fabric reset clears the fabric-side registers and both sides of the bridge. An access that the
pixel side has already passed to a quadrant is allowed to finish there, with exactly the address and
data that were posted, and its acknowledge is discarded. A posted write that the pixel side has not
yet taken is lost, and its target keeps the old value. So a map half written around a fabric reset
holds either the posted value or its old one, never a mix of the two. The pixel domain keeps running,
with its settings unchanged.

After the release, ``BRIDGE.pix_reset`` reads 1 until the fabric side has seen the pixel side ready
again, and every access to the pixel domain in that time ends with ERROR. The last address phase to
get ERROR is the one at the fifth or sixth ``fab_clk`` edge after ``fab_rst_n`` rises, depending on the
phase of the two clocks, or at the ninth at the latest where synchronizers resolve late. If a quadrant
is still finishing an access from before the reset, ``BRIDGE.busy`` then reads 1 until the quadrant
has answered, at most 4.2 us after ``fab_rst_n`` rises (a map access that waits 512 pixel cycles for
its lane, plus the link and the crossing). An access to the pixel domain in that time waits with
``ahb_hreadyout`` low until the bridge is idle and then completes as usual.

Pixel-domain reset
~~~~~~~~~~~~~~~~~~

A pixel reset clears the partitions, the solver, the output path (``out_align``, the output buffer and
``out_stage``), the pixel-side registers (to the reset values below) and both sides of the bridge.
The calibration maps keep their contents.
``out_valid`` falls with the reset, so an output frame cut by a pixel reset ends without ``out_last``,
and its words that were not yet sent are lost. The first word after the reset starts a new output
frame. A write that was posted and not yet acknowledged is lost, and a read that was waiting ends with
ERROR or, where the pixel side answered it before the reset and the answer reaches the fabric side
before the reset does, OKAY with the value from before the reset. The fabric side learns of the reset two or three fabric cycles after it starts, so a write
posted in that time still ends OKAY and is lost too. In functional mode, beats and ``frame_sync`` in
the first two ``pix_clk`` cycles after ``pix_rst_n`` rises are ignored, because the reset synchronizer
still holds the pixel domain. In test mode the reset reaches the flops directly. The fabric-side
registers keep their values.

Fabric-side registers
---------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - [31:0] RO
     - 0x4245_0101
     - Design identification. Release 1.0 reads 0x4245_0100
   * - 0x0004
     - ``BRIDGE``
     - [0] RO ``busy``, [1] RO ``pix_reset``, [2] W1C ``error``
     - 0
     - ``busy``: the bridge's four-phase handshake has not returned to idle. ``pix_reset``: the pixel domain is in reset, or the bridge has
       not yet recovered from a reset of either domain. ``error``: an access ended with ERROR since it
       was last cleared

Pixel-side registers
--------------------

Counters saturate at their largest value and clear when written (any data), except ``FRAME_COUNT``,
which wraps and ignores writes. Sticky bits clear when written with 1. A beat in the same cycle as
``frame_sync`` belongs to the frame before, and a dropped frame marks no dwell period bad. Addresses of
the region that the table does not list read 0 and ignore writes, with OKAY (0x0128, 0x012C and 0x0150
to 0x01FC).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x0100
     - ``CTRL``
     - [0] ``solver_on``, [11:8] ``filter_shift``
     - 0x0000_0400
     - Solver on, loop filter shift k (0 to 8; larger values act as 8)
   * - 0x0104
     - ``DWELL``
     - [7:0]
     - 0
     - Dwell count minus one, shadow (1 to 256 frames)
   * - 0x0108
     - ``COMMIT``
     - [0]
     - 0
     - Write 1 to commit all shadow settings. Reads 1 while the commit is pending
   * - 0x010C
     - ``STATUS``
     - [0] ``excess``, [1] ``lag_fill``, [2] ``early_sync``, [3] ``short_gap``, [4] ``dropped``,
       [5] ``out_cut``, [6] ``out_drop``, [7] ``align_overflow``, [8] ``gain_limit``
     - 0
     - Sticky flags, W1C. ``gain_limit`` (revision 1.1) is set by every divided gain update that the
       limit of 0.5 to 2.0 changed, in the cycle in which ``GAIN`` q takes the limited gain
   * - 0x0110
     - ``BROKEN_COUNT``
     - [15:0]
     - 0
     - Accepted frames broken in any stream. A dropped frame never counts
   * - 0x0114
     - ``DROP_COUNT``
     - [15:0]
     - 0
     - Input frames dropped whole
   * - 0x0118
     - ``OUT_DROP_WORDS``
     - [15:0]
     - 0
     - Output words dropped
   * - 0x011C
     - ``OUT_DROP_FRAMES``
     - [15:0]
     - 0
     - Output frames cut or dropped whole
   * - 0x0120
     - ``MIN_PIXELS``
     - [10:0]
     - 64
     - Fewest window pixels for a gain update
   * - 0x0124
     - ``FRAME_COUNT``
     - [31:0] RO
     - 0
     - Input frames accepted, wrapping
   * - 0x0130 + 4q
     - ``MANUAL_GAIN`` q
     - [15:0]
     - 0x4000
     - Quadrant gain used while the solver is off, u2.14
   * - 0x0140 + 4q
     - ``GAIN`` q
     - [15:0] RO
     - 0x4000
     - Last gain sent to quadrant q. While the solver is on, a divided update sends 0x2000 to 0x8000
       (revision 1.1)

Quadrant registers
------------------

Counters and sticky bits follow the rules of the pixel-side registers. Indexes that the table does not
list read 0 and ignore writes, with an OKAY response. The same registers are reached
for all quadrants at 0x0200 (writes to all, reads from quadrant 0) and
for quadrant q alone at 0x0400 + 0x100 q. Index i is at byte offset 4i. Indexes 0 to 18 are shadow
settings: a read returns the shadow, and the active copy takes the shadow at a commit.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Description
   * - 0 to 15
     - ``WEIGHT`` s
     - [15:0] ``w0`` u1.15, [31:16] ``slope`` s1.15
     - ``w0`` = 0x4000, ``slope`` = 0
     - Blend weight of segment s
   * - 16
     - ``WIN_LO``
     - [16:0]
     - 0
     - Lowest rate inside the overlap window
   * - 17
     - ``WIN_HI``
     - [16:0]
     - 0x1FFFF
     - Highest rate inside the overlap window
   * - 18
     - ``SHIFTS``
     - [1:0] ``rate_shift``, [11:8] ``tau_shift``
     - 0x0000_0800
     - Rate scaling for the weight table, dead-time scaling
   * - 32
     - ``QSTAT``
     - [0] ``qx_sat``
     - 0
     - Sticky, W1C: a cross-gained charge saturated
   * - 33
     - ``SAT_COUNT``
     - [15:0]
     - 0
     - Output values saturated to 24 bits

Commit of settings
~~~~~~~~~~~~~~~~~~

Shadow settings are the quadrant registers 0 to 18 and ``DWELL``. Writing them changes nothing that is
running. Writing 1 to ``COMMIT`` makes a commit pending. The top gives the commit to the next frame
that starts a dwell period and marks that frame to all four quadrants. All four quadrants load their
whole shadow sets into their active sets in one cycle, two pixel cycles after that frame's
``in_frame_sync`` reaches them, and the top loads ``DWELL`` at the same frame. Because
``in_frame_sync`` reaches every quadrant in the same cycle, the load never depends on the skew of the
streams, and it comes before the first pixel of even the latest stream. So the four quadrants always
change settings at the same frame and take the same values, and a table that is half written never
takes effect. The ``DWELL`` value that is loaded already decides whether that frame is also the last of
its dwell. After a pixel reset the active and shadow sets both hold the reset values.

``CTRL``, ``MIN_PIXELS`` and ``MANUAL_GAIN`` are not shadowed. They act at the next gain update.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Map write or read and a pixel read of the same lane in one cycle
     - The pixel read goes first. The access waits for a free cycle (at most 512 cycles, see above). A
       pixel read before the write's cycle sees the old word, one after it the new
   * - Map write to the word of a pixel that is in the pipeline
     - The pixel keeps the word that it read
   * - Settings written mid-frame or mid-dwell
     - Only the shadow changes. The active set changes at the start of the next dwell after a commit
   * - Broadcast shadow write that reaches the quadrants while the commit frame starts
     - The write is taken into the active sets of all four quadrants or of none. Writes that come
       before the ``COMMIT`` write in bus order are always taken
   * - ``COMMIT`` written again while pending
     - Stays pending, one commit
   * - ``COMMIT`` write taken by the pixel-side registers in the cycle in which ``frame_seq`` accepts
       the ``frame_sync`` of a frame that starts a dwell, or in the cycle before
     - The commit is pending from the cycle after the write, and only a ``frame_sync`` accepted two or
       more cycles after the write takes it. So it goes to the next frame that starts a dwell, and
       ``COMMIT`` reads 1 until then. A commit that was already pending goes to this frame
   * - ``MANUAL_GAIN`` written mid-frame
     - Sent at the quadrant's next gain update, and applied at the first pixel of the frame after that
   * - ``CTRL``, ``MIN_PIXELS`` or ``MANUAL_GAIN`` written within 90 pixel cycles after a frame's last
       beat
     - The order with that frame's gain update is free: the write may or may not act on it, and acts on
       the next update in any case
   * - ``STATUS`` written with bit 8 set within 90 pixel cycles after a frame's last beat
     - The order with that frame's gain updates is free. A limited update after the write sets the bit
       again
   * - Two AHB accesses in a row to the pixel domain
     - The second waits with ``ahb_hreadyout`` low until the first is acknowledged. Accesses are done in
       their bus order
   * - Broadcast write
     - Done in all four quadrants before the bridge is idle
   * - Any pixel-domain access during a pixel reset
     - ERROR, nothing changes
   * - Access to the pixel domain after ``fab_rst_n`` rises, while ``BRIDGE.pix_reset`` reads 1
     - ERROR, nothing changes
   * - Access to the pixel domain while a quadrant finishes an access issued before a fabric reset
     - Waits with ``ahb_hreadyout`` low until the bridge is idle, at most 4.2 us after ``fab_rst_n``
       rises, then completes. ``BRIDGE.busy`` reads 1 until then
   * - Commit taken in the same cycle as a shadow write
     - The active set takes the shadow as it was before the write; the write stays in the shadow
   * - Counter cleared and incremented in one cycle
     - The clear wins
   * - Sticky bit cleared and set in one cycle
     - The bit stays set
   * - Output buffer full at a frame's first word
     - The frame is dropped whole
   * - Output buffer full inside a frame
     - The frame is cut, its last stored word ends it with ``out_bad``

Partition ``quadrant``
----------------------

The partition has one clock, ``pix_clk``, and its reset ``pix_rst_n`` is synchronized at the top. All
functional inputs are captured in flops before any logic, and all functional outputs come from flops.
The scan ports behave as at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pix_clk``, ``pix_rst_n``
     - in
     - 1
     - Clock and reset
   * - ``in_frame_sync``
     - in
     - 1
     - A frame starts; the flags below are valid with it
   * - ``in_frame_first``, ``in_frame_last``
     - in
     - 1
     - The frame starts, or ends, its dwell period
   * - ``in_frame_hold``
     - in
     - 1
     - The frame keeps the gain of the frame before
   * - ``in_frame_commit``
     - in
     - 1
     - The frame loads the shadow settings (only with ``in_frame_first``)
   * - ``in_valid``, ``in_fill``, ``in_data[57:0]``
     - in
     - 
     - A beat; with ``in_fill`` its pixels are zero whatever ``in_data`` holds. Exactly 512 beats
       follow each ``in_frame_sync``, with at least 40 cycles between the last of them and the next
       ``in_frame_sync``. A neighbour's beat may trail or lead ours by at most 10 cycles at these ports,
       so the top wires the edge exchange without registers
   * - ``res_valid``, ``res_last``, ``res_data[47:0]``
     - out
     - 
     - Dwell sums of one beat, even column in [23:0]; 512 beats in the last frame of a dwell only,
       ``res_last`` on beat 511
   * - ``edge_out_row_valid``, ``edge_out_row_count[25:0]``
     - out
     - 
     - Counts of beats 0 to 15 (row 0, even column in [12:0]), to the quadrant across the horizontal
       centre line
   * - ``edge_out_col_valid``, ``edge_out_col_count[12:0]``
     - out
     - 
     - Count of the even pixel of each row's first beat (column 0), to the quadrant across the
       vertical centre line
   * - ``edge_out_diag_valid``, ``edge_out_diag_data[3:0]``
     - out
     - 
     - Count of the corner pixel (beat 0, even column) in four nibbles, low first, to the diagonal
       quadrant
   * - ``edge_in_row_*``, ``edge_in_col_*``, ``edge_in_diag_*``
     - in
     - 
     - The matching ``edge_out`` words of those three neighbours
   * - ``sum_valid``, ``sum_count[25:0]``, ``sum_charge[25:0]``, ``sum_pixels[10:0]``
     - out
     - 
     - Window sums of a frame, once a frame
   * - ``gain_valid``, ``gain[15:0]``
     - in
     - 
     - New quadrant gain, u2.14
   * - ``cfg_in_valid``, ``cfg_in_data[15:0]``
     - in
     - 
     - Configuration request, a word a cycle
   * - ``cfg_out_valid``, ``cfg_out_data[7:0]``
     - out
     - 
     - Answer to the request, a byte a cycle
   * - ``scan_en``, ``scan_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 
     - 
     - Scan; chains stitched in the layout

Edge exchange
~~~~~~~~~~~~~

Each link joins two partitions point to point, and a word is valid in the cycle that its valid bit is
high. A partition sends 16 row words, 32 column words and 4 corner nibbles in every frame. A row or
column word leaves one cycle after the partition's input register took its beat, and the corner
nibbles leave in the four cycles from then. The words carry no beat index. The receiver counts them
from its own ``in_frame_sync``, which all four partitions get in the same cycle, so the n-th row word of
a frame is the pair of beat n and the n-th column word belongs to row n. This holds because every
partition receives exactly 512 beats after each ``in_frame_sync`` and the last of them at least 40
cycles before the next one. The corner nibbles follow each other without a gap, and the receiver keeps
the last four that it received. The receiver keeps the last four column words, because with the
neighbour ahead a fourth word can arrive before a window has read the three that it needs. A
neighbour's beat may trail or lead ours by at most 10 cycles at the ports, and the window timing in
the specification gives the margin that each link has in both cases.

Configuration link
~~~~~~~~~~~~~~~~~~

The bridge sends one request at a time on ``cfg_in_*`` and waits for its answer on ``cfg_out_*``
before it sends the next. The words of a request and the bytes of an answer are valid in consecutive
cycles, and the first cycle without ``cfg_in_valid`` ends a request, so a request cut by a reset leaves
nothing behind. Every whole request is answered.

.. list-table::
   :header-rows: 1

   * - Word
     - Request
   * - 0
     - ``{write, 2'b00, addr[12:0]}``
   * - 1
     - Write data [15:0] (writes only)
   * - 2
     - Write data [31:16] (writes only)

A write is answered with one byte (0) and a read with four bytes of read data, low byte first. A
register access is answered three cycles after its last request word is at the port, and a map access
once its lane has had a free map cycle. The bridge counts the answer bytes to find the end of an
answer. The 32 bits of a read are taken in one cycle, a register's in the cycle of its decode and a
map half's in the cycle that the lane delivers it, and the four bytes are sent from that copy. So a
counter that is read while it counts returns a value that it held, never the low byte of one value
with the high byte of the next (``SAT_COUNT`` at 0x00FF stepping to 0x0100 reads as one of the two,
never 0x01FF). Compared with the one-cycle request and answer of the first version, the link adds 4
pixel cycles to a read and 3 to a write between issue and acknowledge in the bridge. The bus sees
more than that, as the specification shows under Partition links.

``addr[12]`` = 0 selects quadrant register ``addr[5:0]``. ``addr[12]`` = 1 selects a map half:
``addr[10]`` lane, ``addr[9:1]`` word, ``addr[0]`` half. A write to a map half changes only those 32
bits of the 64-bit word.

Revision 2.0
------------

Revision 2.0 has revision 1.1's ports, timing budgets, registers and ID (0x4245_0101). Its memory
wrappers keep revision 1.1's cycle timing at their ports, which the wrappers' own testbenches compare
with a model of it, and revision 1.1's testbenches pass on its sources unchanged. Its outline, abstract
and pin table differ (Beatrice-HPC integration notes, Revision 2.0).
