# Top stages, included by flow/flow.mk

.PHONY: place-beatrice check-floorplan-beatrice early-placed-beatrice
place-beatrice: $(B)/place.odb

FLOW_CI_TARGETS += place-beatrice check-floorplan-beatrice early-placed-beatrice

$(B)/floorplan.odb: $(BEATRICE_NETLIST) $(BEATRICE_SDC) $(Q)/quadrant.lef $(FLOW_DIR)/beatrice/floorplan.tcl \
                    $(FLOW_COMMON)
	$(call run_stage,beatrice,floorplan)
$(B)/scan.odb: $(B)/floorplan.odb $(FLOW_DIR)/beatrice/scan.tcl
	$(call run_stage,beatrice,scan)
$(B)/pdn.odb: $(B)/scan.odb $(FLOW_DIR)/beatrice/pdn.tcl
	$(call run_stage,beatrice,pdn)
$(B)/place.odb $(B)/place.def &: $(B)/pdn.odb $(FLOW_DIR)/beatrice/place.tcl
	$(call run_stage,beatrice,place)

# Floorplan and scan targets, held against the placed design
check-floorplan-beatrice: $(B)/place.odb
	FLOW_DIR=$(FLOW_DIR) DESIGN=beatrice DB=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log

# Constraint checks of sign-off on the placed DEF
early-placed-beatrice: $(B)/place.def
	$(SIGNOFF) run signoff/beatrice.toml -j $(THREADS) --early $< --out build/signoff-beatrice-early-placed
