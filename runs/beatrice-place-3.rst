Top: setup repair, buffer channels and the final outline
========================================================

After `beatrice-place-2 <beatrice-place-2.rst>`_ the worst paths were long wires between the west
strip and the east strip, buffered only for slew, with weak repeaters 1.5 mm apart::

   1    0.33    0.90    1.53    2.78 ^ rebuffer8510/X (sg13g2_buf_2)
   1    0.07    0.47    1.33    4.11 ^ max_length11653/X (sg13g2_buf_1)
                                 -1.06   slack (VIOLATED)

A setup repair after detailed placement, followed by a second legalization, sizes those repeaters, and
setup met with a 130 um buffer pair channel (+0.35 ns). The final outline uses 115 um, which leaves
the band tall enough for the top's cells at about 67% and met with +0.25 ns. The corridor then showed
the next crowding: the write data of the two south pairs ran down beside the macro stacks in the same
160 um as the south partitions' traffic going up into the band. The macros now stand 40.32 um east of
the corridor with a 55.63 um margin on their east side, so that the read data goes north to the output
stage along the east edge and no longer shares the corridor.

These changes left the top's rows at 51.5% with padding, because the band, the margins and the
channel between the partition columns all had rows. The margins and the corridor now keep only
columns of repeater rows, the west strip keeps rows only in the 811 um around the channel between
the partition rows, and the channel between the partition columns keeps none below the south
corridor. A first try that cleared the corridor rows completely cut the west half's supply rails off
from the east strip (``PSM-0069`` on VDD), since the rails of the channel between the partition rows
are their only join below TopMetal1. Those rows now stay whole.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization (padding)
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Die above capacity
   * - Before the setup repair (beatrice-place-2)
     -
     - -0.62
     - -1.7
     - 17,636
     - 6.8%
   * - Setup repair, 70 um pair channels
     -
     - -0.13
     - -0.1
     - 15,520
     - 5.3%
   * - Setup repair, 130 um pair channels
     -
     - +0.35
     - 0
     - 20,272
     - 6.6%
   * - Read data east of the macros, edge exchange low on the partition edge
     - 51.5%
     - +0.26
     - 0
     - 8,203
     - 6.8%
   * - Rows only where the top's cells belong (final, at the current RTL)
     - 66.6%
     - +0.25
     - 0
     - 21,066
     - 4.6%

The overflow that remains lies where the top's wires must change direction next to the partitions:
in the channel between the partition columns, where the edge exchange and the configuration inputs
pass between the partition rows (see the track counts in the floorplan document), and at the corner
of the corridor and the band above the south pairs. Its total is 1.2% of the router's tracks,
but the router estimates 4.6% of the die above what detailed routing can fill, which is not the
small overflow that routing needs. Runs with the same floorplan moved between 4.3% and 8.4% by the
placement alone.

Four trials did not stay. A 1800 um limit on unbuffered wire in the repair after placement missed
setup by 1.99 ns. A strong buffer on every partition output changed the overflow by less than the
run-to-run spread. A buffer of its own for the ``u_quad2`` loads of every net from the east that also
feeds ``u_quad0`` (127 nets) cut the overflow in the channel between the partition columns to a fifth,
but moved it into the south corridor and the corner of the band (24,569, 8.9% of the die). Lowering
the south pairs (70 um channels, with the north pair's channel taking the rest of the height) made it
far worse (101,295, 16.2%). Not run: clock tree, routing and the rule report.
