# Top abstract for chip integration, from the final database
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
read_db $::env(DB)

# Routing claim of the block
# The chip may cross the block only on the reserved Metal5 tracks and on
# TopMetal2, so Metal1 to Metal5 are claimed over the whole outline, and the
# Metal5 claim is cut at every reserved track once the LEF is written.
claim_outline {Metal1 Metal2 Metal3 Metal4 Metal5}

write_block_abstract $::env(OUT)
