# Hand-off views for chip integration, from the final stages of both levels
# Included by flow/flow.mk after the stages and the checks.

.PHONY: handoff check-handoff integration-pins

HANDOFF_OUT ?= build/handoff
HANDOFF_CHECKS ?= build/handoff-checks
H := $(HANDOFF_OUT)

# The top's views come from revision 1.1, the ECO's final database. Release 1.0's come from the top's
# own: make handoff HANDOFF_TOP=build/beatrice HANDOFF_OUT=build/handoff-1.0 HANDOFF_CHECKS=build/handoff-1.0-checks
HANDOFF_TOP ?= build/eco
HT := $(HANDOFF_TOP)
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Kit Liberty by corner, as the levels' timing views read it
HANDOFF_CELL_LIB_slow := $(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELL_LIB_typical := $(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELL_LIB_fast := $(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_SUFFIX_slow := slow_1p08V_125C
HANDOFF_SRAM_SUFFIX_typical := typ_1p20V_25C
HANDOFF_SRAM_SUFFIX_fast := fast_1p32V_m55C
handoff_sram_libs = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(HANDOFF_SRAM_SUFFIX_$(1)).lib)

HANDOFF_FILES := \
  $(foreach level,$(LEVELS),$(H)/$(level).gds $(H)/$(level).lef $(H)/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(level).$(corner).lib $(H)/$(level).$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(H)/$(level).$(mode).sdc $(H)/constraints/$(level).$(mode).sdc) \
    $(H)/constraints/$(level).views.sdc)

handoff: $(H)/MANIFEST

# A copy, and a run of the router on one script, which writes its log beside
# the views and leaves no part of its file on failure
define handoff_copy
@mkdir -p $(@D)
cp $< $@
endef
handoff_run = $(PNR) $(1) > $(H)/logs/$(@F).log 2>&1 || { tail -20 $(H)/logs/$(@F).log; rm -f $@; exit 1; }

# Layouts, each merged with the kit's cells and memories, and the top with the partition's
$(H)/quadrant.gds: $(Q)/final.gds
	$(handoff_copy)
$(H)/beatrice.gds: $(HT)/final.gds
	$(handoff_copy)

# Abstracts: the partition's as the top places it, and the top's for the chip
$(H)/quadrant.lef: $(Q)/quadrant.lef
	$(handoff_copy)
$(H)/beatrice.lef: $(HT)/final.odb $(HANDOFF_DIR)/abstract.tcl $(FLOW_DIR)/common/procs.tcl \
                   $(FLOW_DIR)/common/lef_strips.py
	@mkdir -p $(H)/logs
	FLOW_DIR=$(FLOW_DIR) DB=$< OUT=$@ $(call handoff_run,$(HANDOFF_DIR)/abstract.tcl)

# Final netlists, with the memories and the partitions as instances of their masters
$(H)/quadrant.v: $(Q)/final.v
	$(handoff_copy)
$(H)/beatrice.v: $(HT)/final.v
	$(handoff_copy)

# Parasitics at each corner, the flow's extraction at nominal RC scaled by sign-off's factor of the
# corner. The typical corner has no factor and stays at nominal RC.
handoff_corner_spef = python3 $(FLOW_DIR)/common/corner_spef.py $< --scale $(or $(RC_SCALE_$*),1.0) --out $@
$(H)/quadrant.%.spef: $(Q)/final.spef $(FLOW_DIR)/common/corner_spef.py
	@mkdir -p $(@D)
	$(handoff_corner_spef)
$(H)/beatrice.%.spef: $(HT)/final.spef $(FLOW_DIR)/common/corner_spef.py
	@mkdir -p $(@D)
	$(handoff_corner_spef)

# Timing views: the partition's as the top reads them, and the top's, each corner in a session of
# its own, on that corner's SPEF
$(H)/quadrant.%.lib: $(Q)/quadrant.%.lib
	$(handoff_copy)
$(H)/beatrice.%.lib: $(HT)/final.odb $(Q)/quadrant.%.lib $(H)/beatrice.%.spef $(HANDOFF_DIR)/beatrice.views.sdc \
                     $(HANDOFF_DIR)/timing_view.tcl $(FLOW_DIR)/common/corners.tcl
	@mkdir -p $(H)/logs
	FLOW_DIR=$(FLOW_DIR) DB=$< CORNER=$* PARTITION_VIEW=$(Q)/quadrant.$*.lib SPEF=$(H)/beatrice.$*.spef \
	  VIEW_SDC=$(HANDOFF_DIR)/beatrice.views.sdc OUT=$@ $(call handoff_run,$(HANDOFF_DIR)/timing_view.tcl)

# Constraints: each mode as written in the repository, and as the timer resolves it on the final
# layout at the slow corner, where the port budgets name the register at the mean clock arrival
$(H)/constraints/%.sdc: constraints/%.sdc
	$(handoff_copy)
$(H)/constraints/beatrice.views.sdc: $(HANDOFF_DIR)/beatrice.views.sdc
	$(handoff_copy)

$(H)/quadrant.%.sdc: $(Q)/final.odb $(H)/quadrant.slow.spef constraints/quadrant.%.sdc $(HANDOFF_DIR)/resolved_sdc.tcl
	@mkdir -p $(H)/logs
	FLOW_DIR=$(FLOW_DIR) DB=$< SPEF=$(H)/quadrant.slow.spef SDC=constraints/quadrant.$*.sdc \
	  MACRO_LIBS="$(call handoff_sram_libs,slow)" OUT=$@ $(call handoff_run,$(HANDOFF_DIR)/resolved_sdc.tcl)
$(H)/beatrice.%.sdc: $(HT)/final.odb $(H)/beatrice.slow.spef $(Q)/quadrant.slow.lib constraints/beatrice.%.sdc \
                     $(HANDOFF_DIR)/resolved_sdc.tcl
	@mkdir -p $(H)/logs
	FLOW_DIR=$(FLOW_DIR) DB=$< SPEF=$(H)/beatrice.slow.spef SDC=constraints/beatrice.$*.sdc \
	  MACRO_LIBS="$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(Q)/quadrant.slow.lib" \
	  OUT=$@ $(call handoff_run,$(HANDOFF_DIR)/resolved_sdc.tcl)

# The manifest is written last, over every file above
$(H)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_DIR)/manifest.py
	python3 $(HANDOFF_DIR)/manifest.py --folder $(H) --out $@ $(patsubst $(H)/%,%,$(HANDOFF_FILES))
	@tail -1 $@

# Read-back of the views with the tools of chip integration, and the top's port timing from its views
# against flat timing. Every step runs, and a failure of any fails the target.
HANDOFF_TOLERANCE ?= 0.025
handoff_setting = $(shell awk '$$2 == "$(1)" {print $$3}' $(FLOW_DIR)/common/settings.tcl)
HANDOFF_TRACKS := --pitch $(call handoff_setting,metal5_pitch) --period $(call handoff_setting,reserved_period) \
                  --phase $(call handoff_setting,reserved_phase) --width $(call handoff_setting,reserved_width)
HANDOFF_KIT_LEF := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
handoff_flat_libs = $(HANDOFF_CELL_LIB_$(1)) $(call handoff_sram_libs,$(1))

# $(call handoff_ports,corner)
handoff_ports = \
  { MODE=ports CORNER=$(1) LIBERTY="$(call handoff_flat_libs,$(1))" SDC=$(HANDOFF_DIR)/port_check.sdc \
      TOP_NETLIST=$(H)/beatrice.v TOP_SPEF=$(H)/beatrice.$(1).spef PARTITION_NETLIST=$(H)/quadrant.v \
      PARTITION_SPEF=$(H)/quadrant.$(1).spef REPORT=$(HANDOFF_CHECKS)/flat_ports.$(1).rpt \
      PORTS=$(HANDOFF_CHECKS)/flat_ports.$(1).txt \
      $(PNR) $(HANDOFF_DIR)/flat_ports.tcl > $(HANDOFF_CHECKS)/flat_ports.$(1).log 2>&1 || status=1; \
    CELL_LIBERTY=$(HANDOFF_CELL_LIB_$(1)) VIEW=$(H)/beatrice.$(1).lib LIBRARY=beatrice_$(1) \
      WORK=$(HANDOFF_CHECKS) SDC=$(HANDOFF_DIR)/port_check.sdc PORTS=$(HANDOFF_CHECKS)/view_ports.$(1).txt \
      $(STA) -no_splash -exit $(HANDOFF_DIR)/model_ports.tcl > $(HANDOFF_CHECKS)/view_ports.$(1).log 2>&1 || status=1; \
    python3 $(HANDOFF_DIR)/compare_ports.py --corner $(1) --tolerance $(HANDOFF_TOLERANCE) --clocks pix_clk fab_clk \
      --flat $(HANDOFF_CHECKS)/flat_ports.$(1).txt --view $(HANDOFF_CHECKS)/view_ports.$(1).txt || status=1; }

STA ?= sta
check-handoff: $(H)/MANIFEST
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	VIEWS=$(H) TOP_DEF=$(HT)/final.def KIT_LEF="$(HANDOFF_KIT_LEF)" \
	  $(OPENROAD) -no_splash -exit $(HANDOFF_DIR)/read_views.tcl > $(HANDOFF_CHECKS)/read_views.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL|read-views)' $(HANDOFF_CHECKS)/read_views.log || tail -5 $(HANDOFF_CHECKS)/read_views.log; \
	for level in $(LEVELS); do \
	  $(PYTHON_EXE) $(HANDOFF_DIR)/check_gds.py --gds $(H)/$$level.gds --lef $(H)/$$level.lef \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(HANDOFF_TRACKS) || status=1; \
	done; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_ports,$(corner));) \
	$(if $(filter-out $(abspath $(B)),$(abspath $(HT))),python3 $(HANDOFF_DIR)/compare_lef.py --lef $(H)/beatrice.lef \
	  --against $(HANDOFF_CHECKS)/beatrice-1.0.lef || status=1;) \
	exit $$status

# A revision's abstract keeps release 1.0's outline, pins and Metal5 obstructions, so that the chip
# takes it in the same place. The release's abstract is written from the top's own final database.
ifneq ($(abspath $(B)),$(abspath $(HT)))
check-handoff: $(HANDOFF_CHECKS)/beatrice-1.0.lef
$(HANDOFF_CHECKS)/beatrice-1.0.lef: $(B)/final.odb $(HANDOFF_DIR)/abstract.tcl $(FLOW_DIR)/common/procs.tcl \
                                   $(FLOW_DIR)/common/lef_strips.py
	@mkdir -p $(@D) $(H)/logs
	FLOW_DIR=$(FLOW_DIR) DB=$< OUT=$@ $(call handoff_run,$(HANDOFF_DIR)/abstract.tcl)
endif

# The pin table of the integration notes, generated from the top's abstract and its resolved constraints
INTEGRATION_PINS ?= doc/integration_pins.rst
integration-pins: $(H)/beatrice.lef $(H)/beatrice.func.sdc $(H)/beatrice.shift.sdc $(H)/beatrice.slow.lib \
                  $(HANDOFF_DIR)/pin_table.py $(FLOW_DIR)/common/lef.py
	python3 $(HANDOFF_DIR)/pin_table.py --lef $(H)/beatrice.lef --func $(H)/beatrice.func.sdc \
	  --shift $(H)/beatrice.shift.sdc --out $(INTEGRATION_PINS)
