# Partition stages, included by flow/flow.mk

.PHONY: place-quadrant cts-quadrant trunk-quadrant route-quadrant final-quadrant abstract-quadrant \
        check-route-quadrant check-floorplan-quadrant early-placed-quadrant
place-quadrant: $(Q)/place.odb
cts-quadrant: $(Q)/cts.odb
trunk-quadrant: $(Q)/trunk.odb
route-quadrant: $(Q)/route.odb
final-quadrant: $(Q)/final.gds $(Q)/trunk_layers.txt
abstract-quadrant: $(Q)/quadrant.lef $(Q)/quadrant.slow.lib $(Q)/quadrant.typical.lib $(Q)/quadrant.fast.lib \
                   $(Q)/quadrant.gds

FLOW_CI_TARGETS += place-quadrant check-floorplan-quadrant early-placed-quadrant \
                   cts-quadrant route-quadrant check-route-quadrant final-quadrant

$(Q)/floorplan.odb: $(QUADRANT_NETLIST) $(QUADRANT_SDC) $(call stage_script,quadrant,floorplan) $(FLOW_COMMON) \
                    $(FLOW_DIR)/quadrant/floorplan_start.tcl $(FLOW_DIR)/quadrant/floorplan_pins.tcl
	$(call run_stage,quadrant,floorplan)
$(Q)/scan.odb: $(Q)/floorplan.odb $(call stage_script,quadrant,scan)
	$(call run_stage,quadrant,scan)
$(Q)/pdn.odb: $(Q)/scan.odb $(call stage_script,quadrant,pdn)
	$(call run_stage,quadrant,pdn)
$(Q)/place.odb $(Q)/place.def &: $(Q)/pdn.odb $(call stage_script,quadrant,place) $(FLOW_DIR)/common/reset_tree.tcl \
    $(FLOW_DIR)/common/tie_cells.tcl
	$(call run_stage,quadrant,place)
$(Q)/cts.odb: $(Q)/place.odb $(call stage_script,quadrant,cts) $(FLOW_DIR)/quadrant/corners.tcl $(FLOW_DIR)/common/corners.tcl
	$(call run_stage,quadrant,cts)
$(Q)/trunk.odb: $(Q)/cts.odb $(call stage_script,quadrant,trunk) $(FLOW_DIR)/common/clock_trunk.tcl
	$(call run_stage,quadrant,trunk)
$(Q)/route.odb $(Q)/route.def &: $(Q)/trunk.odb $(call stage_script,quadrant,route) $(FLOW_DIR)/common/clock_trunk.tcl $(FLOW_DIR)/quadrant/corners.tcl $(FLOW_DIR)/common/corners.tcl
	$(call run_stage,quadrant,route)

# Final database, netlist, parasitics and GDS
# The GDS merge needs a Python with the klayout module.
PYTHON_EXE ?= python3
CORRIDOR_HEIGHT := $(shell awk '$$2 == "corridor_height" {print $$3}' $(FLOW_DIR)/common/settings.tcl)
$(Q)/final.odb $(Q)/final.def $(Q)/final.v $(Q)/final.spef $(Q)/final_report.txt &: $(Q)/route.odb $(call stage_script,quadrant,final) \
    $(FLOW_DIR)/common/final.tcl $(FLOW_DIR)/common/corners.tcl
	$(call run_stage,quadrant,final)
$(Q)/final.gds: $(Q)/final.def $(FLOW_DIR)/common/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $< --out $@ --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF),--lef $(lef)) $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) \
	  > $(@D)/final_gds.log 2>&1 || { tail -20 $(@D)/final_gds.log; rm -f $@; exit 1; }
	@tail -3 $(@D)/final_gds.log
$(Q)/trunk_layers.txt: $(Q)/final.def $(FLOW_DIR)/common/trunk_layers.py
	python3 $(FLOW_DIR)/common/trunk_layers.py $< --corridor $(CORRIDOR_HEIGHT) --list 10 > $@
	@tail -1 $@

# Views for the top: the abstract, one timing view a corner, each in a session of its own, and the GDS
QUADRANT_VIEW_SDC := constraints/quadrant.views.sdc
$(Q)/quadrant.lef: $(Q)/final.odb $(FLOW_DIR)/quadrant/abstract.tcl $(FLOW_DIR)/common/lef_strips.py $(FLOW_DIR)/common/procs.tcl
	FLOW_DIR=$(FLOW_DIR) OUT_DIR=$(Q) DB=$< $(PNR) $(FLOW_DIR)/quadrant/abstract.tcl > $(Q)/abstract.log 2>&1 \
	  || { tail -20 $(Q)/abstract.log; exit 1; }
# Each view times the partition on the final SPEF scaled to its corner's RC, which is written for
# the session alone. RC_SCALE_* come from the checks, which make reads after this file, so they are
# taken in the recipe, and the typical corner, which has none, stays at nominal RC.
$(Q)/quadrant.%.lib: $(Q)/final.odb $(Q)/final.spef $(QUADRANT_VIEW_SDC) $(FLOW_DIR)/quadrant/timing_view.tcl \
                     $(FLOW_DIR)/quadrant/corners.tcl $(FLOW_DIR)/common/corners.tcl $(FLOW_DIR)/common/corner_spef.py
	python3 $(FLOW_DIR)/common/corner_spef.py $(Q)/final.spef --scale $(or $(RC_SCALE_$*),1.0) --out $(Q)/view.$*.spef
	FLOW_DIR=$(FLOW_DIR) OUT_DIR=$(Q) DB=$< CORNER=$* VIEW_SDC=$(QUADRANT_VIEW_SDC) SPEF=$(Q)/view.$*.spef \
	  $(PNR) $(FLOW_DIR)/quadrant/timing_view.tcl > $(Q)/view.$*.log 2>&1 \
	  || { tail -20 $(Q)/view.$*.log; rm -f $(Q)/view.$*.spef; exit 1; }
	rm -f $(Q)/view.$*.spef
$(Q)/quadrant.gds: $(Q)/final.gds
	cp $< $@

# No unrouted net, router violation or negative slack that signoff/pending doesn't list
check-route-quadrant: $(Q)/route.odb
	OUT_DIR=$(Q) DESIGN=quadrant $(PNR) scripts/check_route.tcl 2>&1 | tee $(Q)/check_route.log

# Floorplan and scan targets, held against the placed design
check-floorplan-quadrant: $(Q)/place.odb
	FLOW_DIR=$(FLOW_DIR) DESIGN=quadrant CHECK_NAME=$(QUADRANT_CONFIG) DB=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(Q)/check_floorplan.log

# Constraint checks of sign-off on the placed DEF
early-placed-quadrant: $(Q)/place.def
	$(SIGNOFF) run signoff/$(QUADRANT_CONFIG).toml -j $(THREADS) --early $< --out build/signoff-$(QUADRANT_CONFIG)-early-placed
