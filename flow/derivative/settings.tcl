# Revision 2.0: single-port dwell and output-buffer memories

set dwell_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set buffer_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set memory_orients {MY R180 MY R180}
set memory_column {dwell dwell map map}

# Partition outline
# The derivative's own target, an outline of at most 8.90 mm2, needs a
# partition at most 1063.4 um tall with the top's strips as in release 1.0.
# Planned at release 1.0's 78%, the partition was 1090.32 um tall, routed
# clean at 78.2% with padding, and the die came to 9.12 mm2. At 82% it is
# 1060.08 um tall, routes without a router violation, and leaves setup
# +0.27 ns at the route stage.
set partition_utilization 0.82
# The dwell wrappers' registers (184 flops a lane) stand in the dwell channel
# beside the pins that they serve, in six rows at each pin edge, so that only
# the wrappers' ports leave by the channel's mouth, about as many nets as in
# release 1.0. The channel is release 1.0's 85.68 um and the three rows more
# at each edge, on the 1.68 um grid.
set dwell_edge_rows 6
set dwell_channel 109.20
# The lower map memory stands just above the inner strip. With release 1.0's
# three rows at each edge of its channel, the hold buffers of its data inputs
# were legalized into the inner strip below it, and two of its inputs came
# 823 um of wire later, at a slew of 1.22 ns against sign-off's 0.60 ns.
set map_edge_rows 5

# Top outline
# Each wrapper of an end pair holds 223 flops, and with the three rows of
# release 1.0 at each pin edge they stood in the band, so the output words of
# both pairs ran along the east margin to their pins, and global routing
# overflowed there by 4,105 tracks. The pair channels keep twelve rows at
# each pin edge for the wrappers and their output stage, and take the 90 um
# more from the band, which the partitions make 1,270 um tall.
set buffer_channel 205.0
set buffer_edge_rows 12
# The pairs' traffic to the band passes the macros beside the band in the
# margins, and the placer takes most of it east. With the 40.32 um east
# margin of release 1.0, global routing at the route stage overflowed there
# by 1,660 to 4,704 tracks as the partition's height moved by a few microns.
# The east margin takes the 30.24 um of width that the outline goal leaves.
set read_margin 70.56
# The band keeps rows over its whole height. The partitions make it 1,016 um
# tall, more than its logic needs, so the top's logic stays under the
# specification's 66% (listed in signoff/pending). A band of 850 um met the
# figure but moved the macros beside it 120 um from the pairs, and the pairs'
# traffic then overflowed the margins by 3,077 tracks.

# Top placement
# On release 1.0 the rows under the corridor's north edge also took part of
# the output stage at global placement, and the ECO shifted 27 cells there to
# seat a clock buffer's antenna diode.
set north_rows_blocked 1
set buffer_pair_fences 1

# Top ECO
# The west partitions' outputs to the band cross the east partitions on
# Metal5, about 1,550 um. Where the repair left the first load at the far
# end, u_quad0's pins drove up to 457 fF at sign-off against their 300 fF
# limit, so such an output gets a buffer beside its pin.
set partition_buffer_reach 400
