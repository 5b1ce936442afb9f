# Revision 1.1, an ECO on the routed top of release 1.0
# Included by the Makefile after flow/flow.mk. Release 1.0's RTL, model and testbench stay as they
# are: the revision's patch is applied to a copy of them in build/eco/src, which is synthesized, and
# eco/eco.tcl takes the difference into 1.0's routed database.

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCH := eco/revision-1.1.patch
ECO_DESIGN := eco/design.json
ECO_RTL := $(call json_list,$(ECO_DESIGN),files)
ECO_BENCH_FILES := $(call json_list,$(ECO_DESIGN),bench files)
ECO_START := $(B)/final.odb
ECO_START_DEF := $(B)/final.def

# Settings of the patch (run records eco-1.1-1 and eco-1.1-2)
# The synthesis aims at 6.0 ns, 77% of the pixel clock, and the patch takes no routed net with more
# than 8 logic levels behind it than the new net has: the solver's routed adder was built slow where
# 1.0 had slack, and the limit behind it missed setup by 0.72 ns. A dead cell within 60 um of a new
# cell's place serves in its stead.
ECO_SYNTH_PERIOD := 6.0
ECO_LEVEL_MARGIN := 8
ECO_REUSE_REACH := 60

.PHONY: eco-src eco-synth eco-patch eco eco-final eco-gds equiv-eco equiv-eco-synth unit-eco

# The checks below run the top's own check targets again with the ECO's folder as the top's. That
# make leaves the rules of this file out, since the top's stages then name the same files.
ifneq ($(abspath $(B)),$(abspath $(ECO_OUT)))

# Patched copy of the locked sources
$(ECO_SRC)/stamp: FORCE
	$(call content_stamp,$(ECO_PATCH) $(RELEASE_RTL) $(BENCH_FILES) $(wildcard tb/*.sv tb/unit/*),true)
$(ECO_SRC)/done: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests && cp -r tests/models $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@
eco-src: $(ECO_SRC)/done

# Synthesis of the patched RTL
$(ECO_OUT)/synth.stamp: FORCE
	$(call content_stamp,$(ECO_PATCH) $(RELEASE_RTL) constraints/beatrice.func.sdc tools/synth.tcl $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF),$(SYNTH_VERSION); echo $(ECO_SYNTH_PERIOD))
$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.stamp $(ECO_SRC)/done
	$(SYNTH_SETTINGS) SYNTH_TOP=beatrice SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO_RTL)" SYNTH_PERIOD=$(ECO_SYNTH_PERIOD) \
	SYNTH_BLACKBOX=quadrant SYNTH_RESETS="pix_rst_n fab_rst_n" SYNTH_SDC=constraints/beatrice.func.sdc \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.area
eco-synth: $(ECO_OUT)/synth.v

# The patch: changed register inputs, their new cones, rewired and dead cells
ECO_LIBERTY := $(LIB_SLOW) $(QUADRANT_LIB_SLOW)
$(ECO_OUT)/patch.tcl $(ECO_OUT)/patch.json &: $(ECO_OUT)/synth.v $(B)/final.v eco/cone_patch.py
	python3 eco/cone_patch.py $(foreach liberty,$(ECO_LIBERTY),--liberty $(liberty)) \
	  --new $(ECO_OUT)/synth.v --routed $(B)/final.v --zero scan_en --skip-port scan_out \
	  --level-margin $(ECO_LEVEL_MARGIN) \
	  --out $(ECO_OUT)/patch.json --tcl $(ECO_OUT)/patch.tcl | tee $(ECO_OUT)/patch.log
eco-patch: $(ECO_OUT)/patch.tcl

# The layout edit on 1.0's routed database, then the final views as the top's final stage writes them
eco_env = FLOW_DIR=$(FLOW_DIR) OUT_DIR=$(ECO_OUT) START_DB=$(ECO_START) START_CHAINS=$(B)/scan_chains.txt \
          PATCH=$(ECO_OUT)/patch.tcl REUSE_REACH=$(ECO_REUSE_REACH) SDC=$(BEATRICE_SDC) PARTITION_DIR=$(Q)
$(ECO_OUT)/eco.odb $(ECO_OUT)/scan_chains.txt &: $(ECO_OUT)/patch.tcl $(ECO_START) eco/eco.tcl $(FLOW_DIR)/beatrice/stage.tcl \
    $(FLOW_DIR)/common/edits.tcl
	$(eco_env) $(PNR) eco/eco.tcl > $(ECO_OUT)/eco.log 2>&1 || { tail -20 $(ECO_OUT)/eco.log; exit 1; }
	@grep '^cells:\|^patch:' $(ECO_OUT)/eco.log
eco: $(ECO_OUT)/eco.odb

$(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.spef &: $(ECO_OUT)/eco.odb \
    $(FLOW_DIR)/beatrice/final.tcl $(FLOW_DIR)/common/final.tcl
	FLOW_DIR=$(FLOW_DIR) OUT_DIR=$(ECO_OUT) SDC=$(BEATRICE_SDC) PARTITION_DIR=$(Q) \
	  $(PNR) $(FLOW_DIR)/beatrice/final.tcl > $(ECO_OUT)/final.log 2>&1 || { tail -20 $(ECO_OUT)/final.log; exit 1; }
eco-final: $(ECO_OUT)/final.def

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def $(Q)/quadrant.lef $(Q)/quadrant.gds $(FLOW_DIR)/common/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $< --out $@ --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(abspath $(Q)/quadrant.lef),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(SRAM_GDS) $(abspath $(Q)/quadrant.gds),--gds $(gds)) \
	  > $(@D)/final_gds.log 2>&1 || { tail -20 $(@D)/final_gds.log; rm -f $@; exit 1; }
	@tail -3 $(@D)/final_gds.log
eco-gds: $(ECO_OUT)/final.gds

# Unit testbenches of the revision, run in the patched copy, which holds the RTL as design.json names it
unit-eco: $(ECO_SRC)/done
	$(MAKE) --no-print-directory unit UNIT_ROOT=$(ECO_SRC)

# No unrouted net, router violation or negative slack on the ECO's database
check-eco-1.1: $(ECO_OUT)/eco.odb
	OUT_DIR=$(ECO_OUT) DESIGN=beatrice STAGE=eco $(PNR) scripts/check_route.tcl 2>&1 | tee $(ECO_OUT)/check_eco.log

# Equivalence of the patched RTL's synthesis with the patched RTL, and of the ECO's final netlist with
# it, as for the top's own netlists
equiv-eco-synth: $(ECO_OUT)/synth.v
	$(call EQUIV_CHECK,beatrice,$<,$(ECO_OUT)/stages,$(ECO_RTL),quadrant,pix_clk fab_clk,$(ECO_OUT)/equiv)

# Equivalence of the ECO's final netlist with the patched RTL, as for the top's own final netlist
equiv-eco: $(ECO_OUT)/final.v
	$(MAKE) --no-print-directory equiv-final-beatrice BEATRICE_OUT=$(ECO_OUT) TOP_RTL="$(ECO_RTL)" SCAN_DIR=build/scan-eco

# The project's own checks on the ECO, with the views of its sign-off run
ECO_CHECKS = BEATRICE_OUT=$(ECO_OUT) TOP_RTL="$(ECO_RTL)" SCAN_DIR=build/scan-eco CHECKS_OUT=build/checks-eco \
             BEATRICE_SIGNOFF=$(ECO_SIGNOFF)
ECO_SIGNOFF ?= build/signoff/beatrice_eco
.PHONY: rule-report-eco scan-shift-eco flat-timing-eco clock-report-eco check-utilization-eco signoff-eco
scan-shift-eco flat-timing-eco clock-report-eco check-utilization-eco: %-eco:
	$(MAKE) --no-print-directory $(if $(filter scan-shift,$*),$*-beatrice,$*) $(ECO_CHECKS)

rule-report-eco: $(ECO_OUT)/final.odb
	FLOW_DIR=$(FLOW_DIR) DESIGN=beatrice DB=$< REPORT=$(ECO_OUT)/rule_report.rpt \
	  $(PNR) scripts/rule_report.tcl 2>&1 | tee $(ECO_OUT)/rule_report.log

# Sign-off of revision 1.1 reads the partition's verdict as the top's run does
signoff-eco:
	$(SIGNOFF) run signoff/beatrice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_eco) 2>&1 | tee build/signoff-eco.log

endif
