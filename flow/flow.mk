# Physical flow, from the synthesized netlist to a placed database
# Included by the Makefile after tools/tools.mk, which gives PNR and THREADS.

FLOW_DIR := flow
FLOW_COMMON := $(addprefix $(FLOW_DIR)/common/,settings.tcl procs.tcl scan.tcl)
OPENROAD ?= openroad

QUADRANT_NETLIST ?= build/quadrant/synth.v
QUADRANT_SDC ?= constraints/quadrant.func.sdc
BEATRICE_NETLIST ?= build/beatrice/synth.v
BEATRICE_SDC ?= constraints/beatrice.func.sdc

QUADRANT_OUT ?= build/quadrant
BEATRICE_OUT ?= build/beatrice
Q := $(QUADRANT_OUT)
B := $(BEATRICE_OUT)

.PHONY: pnr place-quadrant place-beatrice abstract-quadrant check-floorplan images cts-quadrant route-quadrant
pnr: place-quadrant place-beatrice
place-quadrant: $(Q)/place.odb
cts-quadrant: $(Q)/cts.odb
route-quadrant: $(Q)/route.odb
place-beatrice: $(B)/place.odb
abstract-quadrant: $(Q)/quadrant.lef
images: $(Q)/place.png $(B)/place.png

FLOW_CI_TARGETS += place-quadrant check-floorplan-quadrant early-placed-quadrant \
                   cts-quadrant route-quadrant check-route-quadrant \
                   place-beatrice check-floorplan-beatrice early-placed-beatrice

# One stage reads the database of the stage before it and writes its own, so a
# change restarts the flow at the stage that it touches.
quadrant_env = FLOW_DIR=$(FLOW_DIR) OUT_DIR=$(Q) NETLIST=$(QUADRANT_NETLIST) SDC=$(QUADRANT_SDC)
beatrice_env = FLOW_DIR=$(FLOW_DIR) OUT_DIR=$(B) NETLIST=$(BEATRICE_NETLIST) SDC=$(BEATRICE_SDC) \
               PARTITION_DIR=$(Q)

define run_stage
	@mkdir -p $(@D)
	$($(1)_env) $(PNR) $(FLOW_DIR)/$(1)/$(2).tcl > $(@D)/$(2).log 2>&1 || { tail -20 $(@D)/$(2).log; exit 1; }
endef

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

# No unrouted net, router violation or negative slack that signoff/pending doesn't list
.PHONY: check-route-quadrant
check-route-quadrant: $(Q)/route.odb
	OUT_DIR=$(Q) DESIGN=quadrant $(PNR) scripts/check_route.tcl 2>&1 | tee $(Q)/check_route.log
$(Q)/quadrant.lef: $(Q)/place.odb $(FLOW_DIR)/quadrant/abstract.tcl
	$(call run_stage,quadrant,abstract)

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
.PHONY: check-floorplan-quadrant check-floorplan-beatrice
check-floorplan: check-floorplan-quadrant check-floorplan-beatrice
check-floorplan-quadrant: $(Q)/place.odb
	FLOW_DIR=$(FLOW_DIR) DESIGN=quadrant DB=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(Q)/check_floorplan.log
check-floorplan-beatrice: $(B)/place.odb
	FLOW_DIR=$(FLOW_DIR) DESIGN=beatrice DB=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log

# Constraint checks of sign-off on the placed DEF
.PHONY: early-placed-quadrant early-placed-beatrice
early-placed-quadrant: $(Q)/place.def
	$(SIGNOFF) run signoff/quadrant.toml -j $(THREADS) --early $< --out build/signoff-quadrant-early-placed
early-placed-beatrice: $(B)/place.def
	$(SIGNOFF) run signoff/beatrice.toml -j $(THREADS) --early $< --out build/signoff-beatrice-early-placed

# Pictures, drawn by OpenROAD from the DEF
$(Q)/place.png: $(Q)/place.def $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DEF=$< IMAGE=$@ \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(@D)/image.log 2>&1
$(B)/place.png: $(B)/place.def $(Q)/quadrant.lef $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DEF=$< IMAGE=$@ EXTRA_LEF=$(Q)/quadrant.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(@D)/image.log 2>&1

# The small pictures committed under doc/images, for the README and the floorplan document
.PHONY: doc-images
doc-images: $(Q)/place.def $(B)/place.def $(Q)/quadrant.lef $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DEF=$(Q)/place.def IMAGE=doc/images/quadrant-place.png IMAGE_PIXELS=500 \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(Q)/doc-image.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DEF=$(B)/place.def IMAGE=doc/images/beatrice-place.png IMAGE_PIXELS=700 \
	  EXTRA_LEF=$(Q)/quadrant.lef $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(B)/doc-image.log 2>&1
