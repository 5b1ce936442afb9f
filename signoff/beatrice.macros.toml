# Partition views and memories of the top, for release 1.0 and revision 1.1

[[macro]]
name = "quadrant"
lef = "build/quadrant/quadrant.lef"
gds = "build/quadrant/quadrant.gds"
lib = { slow = "build/quadrant/quadrant.slow.lib", typical = "build/quadrant/quadrant.typical.lib", fast = "build/quadrant/quadrant.fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
