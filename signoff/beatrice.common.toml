# Modes, port budgets, crossings and exceptions of the top, for every revision

# Power over the workload's steady frames only: most of the run before them
# loads the maps over the bus with the pixel datapath idle.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/beatrice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beatrice.shift.sdc"]

# Budgets of the ports in the mode where the specification gives none. Scan ports in the functional
# mode take their domain's functional budget, and functional ports keep theirs while the chains shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "frame_sync"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "out_ready"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# The kit's extra DRC rules are left out, as a release leaves them out over 10,000 cells. On the
# 9.9 mm2 top they had not finished after 35 minutes in four sessions of 4 to 10 GB each, which
# left too little memory for the partition's run beside them.
[decks]
extra_rules = false

# Hardened partition, placed four times
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resets are asserted asynchronously and released through reset_sync in their own domain
[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_ahb_slave.pending"]
modes = ["func"]
reason = "the slave's data-phase flag is cleared by the reset pin itself so that it records an address phase in the synchronizer's two cycles; AHB masters are idle while the bus reset is asserted, so its input is 0 when the pin rises"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through a two-stage reset_sync"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets high while the chains shift"

# Configuration bridge, fabric to pixel
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.hold", "u_fab_reset.stages"]
reason = "request, reset hold and the synchronized fabric reset, each a level through a sync_2ff on pix_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.request_write", "u_cfg_bridge.request_addr", "u_cfg_bridge.request_wdata"]
reason = "held by the fabric side from before request rises until the acknowledge returns, and read after u_req_sync"

# Configuration bridge, pixel to fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.pix_ack", "u_cfg_bridge.pix_ready"]
reason = "acknowledge and ready, each a level through a sync_2ff on fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.pix_rdata"]
reason = "read data held by the pixel side while pix_ack is high, and read after u_ack_sync"

# Coverage exclusions
[[coverage.exclude]]
module = "window_sums"
text = ["count_total[26] ? 26'h3FF_FFFF"]
reason = "the count sum cannot saturate: a tap is c_corr >> 6, at most ((8191 * 0xFFFF) >> 8) >> 6 = 32,763, so the 1024 pixels of a frame sum to at most 33,549,312, half of the 26-bit limit of 67,108,863"

# AHB-Lite
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells a transfer by HTRANS[1] alone: NONSEQ and SEQ are served alike, and IDLE and BUSY are both answered OKAY with no transfer, so HTRANS[0] is not needed"
