# Top stages, included by flow/flow.mk

.PHONY: place-beatrice check-floorplan-beatrice early-placed-beatrice cts-beatrice route-beatrice \
        check-route-beatrice check-eco-beatrice final-beatrice
place-beatrice: $(B)/place.odb
cts-beatrice: $(B)/cts.odb
route-beatrice: $(B)/route.odb
final-beatrice: $(B)/final.gds

FLOW_CI_TARGETS += place-beatrice check-floorplan-beatrice early-placed-beatrice \
                   cts-beatrice route-beatrice check-route-beatrice check-eco-beatrice

$(B)/floorplan.odb: $(BEATRICE_NETLIST) $(BEATRICE_SDC) $(Q)/quadrant.lef $(Q)/quadrant.slow.lib \
                    $(call stage_script,beatrice,floorplan) $(FLOW_DIR)/beatrice/stage.tcl $(FLOW_DIR)/common/corners.tcl $(FLOW_COMMON) \
                    $(FLOW_DIR)/beatrice/floorplan_start.tcl $(FLOW_DIR)/beatrice/floorplan_pins.tcl
	$(call run_stage,beatrice,floorplan)
$(B)/scan.odb: $(B)/floorplan.odb $(call stage_script,beatrice,scan)
	$(call run_stage,beatrice,scan)
$(B)/pdn.odb: $(B)/scan.odb $(call stage_script,beatrice,pdn)
	$(call run_stage,beatrice,pdn)
$(B)/place.odb $(B)/place.def &: $(B)/pdn.odb $(call stage_script,beatrice,place) $(FLOW_DIR)/common/reset_tree.tcl \
    $(FLOW_DIR)/common/tie_cells.tcl
	$(call run_stage,beatrice,place)
$(B)/cts.odb: $(B)/place.odb $(Q)/quadrant.fast.lib $(Q)/final_report.txt $(call stage_script,beatrice,cts) $(FLOW_DIR)/beatrice/stage.tcl $(FLOW_DIR)/common/corners.tcl $(FLOW_DIR)/common/reset_tree.tcl
	$(call run_stage,beatrice,cts)
$(B)/trunk.odb: $(B)/cts.odb $(call stage_script,beatrice,trunk) $(FLOW_DIR)/beatrice/stage.tcl $(FLOW_DIR)/common/corners.tcl \
                 $(FLOW_DIR)/common/clock_trunk.tcl
	$(call run_stage,beatrice,trunk)
$(B)/route.odb $(B)/route.def &: $(B)/trunk.odb $(call stage_script,beatrice,route) $(FLOW_DIR)/beatrice/stage.tcl $(FLOW_DIR)/common/reset_tree.tcl
	$(call run_stage,beatrice,route)

# Final database, netlist, parasitics and GDS, merged with the partition's GDS
# and the kit's cells and memories. The merge needs a Python with the klayout
# module, and the partition's views by their full paths, since the reader
# looks for the others beside the DEF.
PYTHON_EXE ?= python3
# Port buffers and slew mended on the routed database
$(B)/eco.odb: $(B)/route.odb $(call stage_script,beatrice,eco) $(FLOW_DIR)/beatrice/stage.tcl $(FLOW_DIR)/common/clock_trunk.tcl \
              $(FLOW_DIR)/common/edits.tcl
	$(call run_stage,beatrice,eco)

$(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final.spef &: $(B)/eco.odb $(call stage_script,beatrice,final) \
    $(FLOW_DIR)/common/final.tcl
	$(call run_stage,beatrice,final)
$(B)/final.gds: $(B)/final.def $(Q)/quadrant.lef $(Q)/quadrant.gds $(FLOW_DIR)/common/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $< --out $@ --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(abspath $(Q)/quadrant.lef),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(SRAM_GDS) $(abspath $(Q)/quadrant.gds),--gds $(gds)) \
	  > $(@D)/final_gds.log 2>&1 || { tail -20 $(@D)/final_gds.log; rm -f $@; exit 1; }
	@tail -3 $(@D)/final_gds.log

# No unrouted net, router violation or negative slack that signoff/pending doesn't list
check-route-beatrice: $(B)/route.odb
	OUT_DIR=$(B) DESIGN=beatrice $(PNR) scripts/check_route.tcl 2>&1 | tee $(B)/check_route.log
check-eco-beatrice: $(B)/eco.odb
	OUT_DIR=$(B) DESIGN=beatrice STAGE=eco $(PNR) scripts/check_route.tcl 2>&1 | tee $(B)/check_eco.log

# Floorplan and scan targets, held against the placed design
check-floorplan-beatrice: $(B)/place.odb
	FLOW_DIR=$(FLOW_DIR) DESIGN=beatrice CHECK_NAME=$(BEATRICE_CONFIG) DB=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log

# Constraint checks of sign-off on the placed DEF
# Sign-off times the partitions by their views at every corner, so all three must exist.
early-placed-beatrice: $(B)/place.def $(Q)/quadrant.slow.lib $(Q)/quadrant.typical.lib $(Q)/quadrant.fast.lib
	$(SIGNOFF) run signoff/$(BEATRICE_CONFIG).toml -j $(THREADS) --early $< --out build/signoff-$(BEATRICE_CONFIG)-early-placed
