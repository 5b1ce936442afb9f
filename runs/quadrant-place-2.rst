Partition placement at a study outline
======================================

Since the planned outline cannot hold the partition (`quadrant-place-1 <quadrant-place-1.rst>`_), we
placed it 1639.68 um wide, with the same memory column, channels and pins, to measure timing and
routing. The cells then take 71.7% of the rows with padding.

The first placement missed setup by 0.40 ns. The worst paths ran from the map memories into their
capture flops::

   6.81    6.81 ^ g_lane[1].u_lane.u_map_mem.u_macro/A_DOUT[9] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.48    7.29 ^ max_cap5843/X (sg13g2_buf_2)
   0.18    7.47 ^ g_lane[1].u_lane.u_map_mem.read_data[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          -0.40   slack (VIOLATED)

The macro's clock to output, with the 5% derate, leaves 0.26 ns, and the placer had left some capture
flops far enough from their pins to need a buffer on the wire. The flow now places every
flop that takes a memory output directly in the two rows beside the pin edge, next to its pin, and
fixes it before global placement (192 flops). Setup then met with 0.35 ns to spare, and the global
router's overflow fell from 8,059 to 4,728.

The overflow that remains lies in the memory channels, on Metal3: 66% of it in the map channel and
20% in the dwell channel. At the map channel's east mouth 233 nets (331 before the capture flops were
placed) cross a 45 um channel with 187 horizontal tracks, which also serve the
channel's own cells. Widening the map channel to 90 um (which leaves a 66 um inner strip) cut the
overflow only from 4,728 to 3,972. Holding the channels' rows to 50% density, or fencing them for the
memory wrappers, made it far worse (over 20% of the die over capacity). So the channel width of the
plan is kept, and the cause is reported with the track counts in the floorplan document.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold, ideal clocks (ns)
     - Overflow
   * - Capture flops placed by the placer
     - -0.40
     - -0.66
     - -0.65
     - 8,059 (6% of the die)
   * - Capture flops at the pins
     - +0.35
     - 0
     - -0.69
     - 4,728 (3% of the die)
   * - Same, map channel 90 um
     - +0.35
     - 0
     - -0.69
     - 3,972
   * - Same, spread evenly at the cells' own density
     - +0.35
     - 0
     - -0.66
     - 4,353 (3% of the die)

The scan chains (2 x 3,325 flops), the padding, the keep-outs, the pin sides and the macro
orientations passed the floorplan check, and ``signoff run --early`` on the placed DEF gave SIGNOFF
PARTIAL with lock, sdc, constrained and exceptions passed (31,002 timed endpoints). Not run: clock
tree, routing and the rule report. Hold is shown before the clock tree and means little yet.
