# Partition stages, included by flow/flow.mk

.PHONY: place-quadrant cts-quadrant route-quadrant abstract-quadrant check-route-quadrant check-floorplan-quadrant \
        early-placed-quadrant
place-quadrant: $(Q)/place.odb
cts-quadrant: $(Q)/cts.odb
route-quadrant: $(Q)/route.odb
abstract-quadrant: $(Q)/quadrant.lef

FLOW_CI_TARGETS += place-quadrant check-floorplan-quadrant early-placed-quadrant \
                   cts-quadrant route-quadrant check-route-quadrant

$(Q)/floorplan.odb: $(QUADRANT_NETLIST) $(QUADRANT_SDC) $(FLOW_DIR)/quadrant/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,quadrant,floorplan)
$(Q)/scan.odb: $(Q)/floorplan.odb $(FLOW_DIR)/quadrant/scan.tcl
	$(call run_stage,quadrant,scan)
$(Q)/pdn.odb: $(Q)/scan.odb $(FLOW_DIR)/quadrant/pdn.tcl
	$(call run_stage,quadrant,pdn)
$(Q)/place.odb $(Q)/place.def &: $(Q)/pdn.odb $(FLOW_DIR)/quadrant/place.tcl
	$(call run_stage,quadrant,place)
$(Q)/cts.odb: $(Q)/place.odb $(FLOW_DIR)/quadrant/cts.tcl
	$(call run_stage,quadrant,cts)
$(Q)/route.odb $(Q)/route.def &: $(Q)/cts.odb $(FLOW_DIR)/quadrant/route.tcl
	$(call run_stage,quadrant,route)
$(Q)/quadrant.lef: $(Q)/place.odb $(FLOW_DIR)/quadrant/abstract.tcl
	$(call run_stage,quadrant,abstract)

# No unrouted net, router violation or negative slack that signoff/pending doesn't list
check-route-quadrant: $(Q)/route.odb
	OUT_DIR=$(Q) DESIGN=quadrant $(PNR) scripts/check_route.tcl 2>&1 | tee $(Q)/check_route.log

# Floorplan and scan targets, held against the placed design
check-floorplan-quadrant: $(Q)/place.odb
	FLOW_DIR=$(FLOW_DIR) DESIGN=quadrant DB=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(Q)/check_floorplan.log

# Constraint checks of sign-off on the placed DEF
early-placed-quadrant: $(Q)/place.def
	$(SIGNOFF) run signoff/quadrant.toml -j $(THREADS) --early $< --out build/signoff-quadrant-early-placed
