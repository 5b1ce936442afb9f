# Physical flow, from the synthesized netlist to the routed database and its views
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

.PHONY: pnr images
pnr: place-quadrant place-beatrice
images: $(Q)/place.png $(B)/place.png

# A derivative takes its settings from flow/$(FLOW_VARIANT)/settings.tcl, which the common settings
# read last, and its own version of a stage from flow/$(FLOW_VARIANT)/LEVEL/STAGE.tcl where one exists.
FLOW_VARIANT ?=
export FLOW_VARIANT
FLOW_COMMON += $(if $(FLOW_VARIANT),$(FLOW_DIR)/$(FLOW_VARIANT)/settings.tcl)
stage_script = $(or $(if $(FLOW_VARIANT),$(wildcard $(FLOW_DIR)/$(FLOW_VARIANT)/$(1)/$(2).tcl)),$(FLOW_DIR)/$(1)/$(2).tcl)

# Sign-off configuration of each level, for the checks on placed designs
QUADRANT_CONFIG ?= quadrant
BEATRICE_CONFIG ?= beatrice

# One stage reads the database of the stage before it and writes its own, so a
# change restarts the flow at the stage that it touches.
quadrant_env = FLOW_DIR=$(FLOW_DIR) OUT_DIR=$(Q) NETLIST=$(QUADRANT_NETLIST) SDC=$(QUADRANT_SDC)
beatrice_env = FLOW_DIR=$(FLOW_DIR) OUT_DIR=$(B) NETLIST=$(BEATRICE_NETLIST) SDC=$(BEATRICE_SDC) \
               PARTITION_DIR=$(Q)

define run_stage
	@mkdir -p $(@D)
	$($(1)_env) $(PNR) $(call stage_script,$(1),$(2)) > $(@D)/$(2).log 2>&1 || { tail -20 $(@D)/$(2).log; exit 1; }
endef

# Stages of each level, and the project's own checks on the results
include $(FLOW_DIR)/quadrant/stages.mk
include $(FLOW_DIR)/beatrice/stages.mk
-include $(wildcard $(FLOW_DIR)/checks/*.mk)
include $(FLOW_DIR)/handoff.mk

# Pictures, drawn by OpenROAD from the DEF
$(Q)/place.png: $(Q)/place.def $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DEF=$< IMAGE=$@ \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(@D)/image.log 2>&1
$(B)/place.png: $(B)/place.def $(Q)/quadrant.lef $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DEF=$< IMAGE=$@ EXTRA_LEF=$(Q)/quadrant.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(@D)/image.log 2>&1

# The small pictures committed under doc/images, for the README and the floorplan document, drawn
# from each level's final DEF
.PHONY: doc-images
doc-images: $(Q)/final.def $(B)/final.def $(Q)/quadrant.lef $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DEF=$(Q)/final.def IMAGE=doc/images/quadrant-final.png IMAGE_PIXELS=500 \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(Q)/doc-image.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) DEF=$(B)/final.def IMAGE=doc/images/beatrice-final.png IMAGE_PIXELS=700 \
	  EXTRA_LEF=$(Q)/quadrant.lef $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(B)/doc-image.log 2>&1
