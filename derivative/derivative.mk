# Revision 2.0, a derivative of revision 1.1 with single-port dwell and output-buffer memories
# Included by the Makefile after eco/eco.mk. Revision 1.1's patched sources in build/eco/src are copied
# to build/derivative/src with the two wrappers of derivative/rtl in place of its own, and both levels
# are built afresh from that copy into build/quadrant_sp and build/beatrice_sp.

SP_SRC := build/derivative/src
SP_DESIGN := derivative/design.json
SP_QUADRANT_DESIGN := derivative/quadrant.json
SP_RTL := $(call json_list,$(SP_DESIGN),files)
SP_QUADRANT_RTL := $(call json_list,$(SP_QUADRANT_DESIGN),files)
SP_WRAPPERS := derivative/rtl/dwell_mem.sv derivative/rtl/obuf_mem.sv
SP_PATCHES := $(sort $(wildcard derivative/*.patch))
SP_Q := build/quadrant_sp
SP_B := build/beatrice_sp

SP_SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SP_SRAM_LEF := $(foreach macro,$(SP_SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SP_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(SP_SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: sp-src synth-quadrant-sp synth-beatrice-sp equiv-quadrant-sp equiv-beatrice-sp unit-sp unit-wrappers \
        function-sp xcheck-sp

# Source copy
# The copy's unit-bench runner gains the single-port macro's model, and any other patch of
# derivative/ goes on after the wrappers.
$(SP_SRC)/stamp: FORCE $(ECO_SRC)/done
	$(call content_stamp,$(ECO_SRC)/done $(ECO_PATCH) $(RELEASE_RTL) $(BENCH_FILES) $(wildcard tb/*.sv tb/unit/*) \
	  $(SP_WRAPPERS) $(SP_PATCHES),true)
$(SP_SRC)/done: $(SP_SRC)/stamp
	rm -rf $(SP_SRC)/rtl $(SP_SRC)/model $(SP_SRC)/tb $(SP_SRC)/tests $(SP_SRC)/design.json
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/design.json $(SP_SRC)/
	cp $(SP_WRAPPERS) $(SP_SRC)/rtl/
	$(foreach patch,$(SP_PATCHES),patch -d $(SP_SRC) -p1 --no-backup-if-mismatch --quiet < $(patch) &&) true
	touch $@
sp-src: $(SP_SRC)/done

# Synthesis of both levels from the copy, as for release 1.0
SP_SYNTH_SETTINGS = THREADS=$(THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
                    SYNTH_LIBERTY="$(SP_LIB_SLOW)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(SP_SRAM_LEF)"

$(SP_Q)/synth.stamp: FORCE $(SP_SRC)/done
	$(call content_stamp,$(SP_QUADRANT_RTL) constraints/quadrant.func.sdc tools/synth.tcl $(SP_LIB_SLOW) $(TECH_LEF) \
	  $(CELL_LEF) $(SP_SRAM_LEF),$(SYNTH_VERSION))
$(SP_Q)/synth.v: $(SP_Q)/synth.stamp
	$(SP_SYNTH_SETTINGS) SYNTH_TOP=quadrant SYNTH_OUT=$(@D) SYNTH_RTL="$(SP_QUADRANT_RTL)" \
	SYNTH_BLACKBOX= SYNTH_RESETS=pix_rst_n SYNTH_SDC=constraints/quadrant.func.sdc \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.area

$(SP_B)/synth.stamp: FORCE $(SP_SRC)/done
	$(call content_stamp,$(SP_RTL) constraints/beatrice.func.sdc tools/synth.tcl $(SP_LIB_SLOW) $(TECH_LEF) \
	  $(CELL_LEF) $(SP_SRAM_LEF),$(SYNTH_VERSION))
$(SP_B)/synth.v: $(SP_B)/synth.stamp
	$(SP_SYNTH_SETTINGS) SYNTH_TOP=beatrice SYNTH_OUT=$(@D) SYNTH_RTL="$(SP_RTL)" \
	SYNTH_BLACKBOX=quadrant SYNTH_RESETS="pix_rst_n fab_rst_n" SYNTH_SDC=constraints/beatrice.func.sdc \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.area

synth-quadrant-sp: $(SP_Q)/synth.v
synth-beatrice-sp: $(SP_B)/synth.v

equiv-quadrant-sp equiv-beatrice-sp: LIB_SLOW := $(SP_LIB_SLOW)
equiv-quadrant-sp: $(SP_Q)/synth.v
	$(call EQUIV_CHECK,quadrant,$<,$(SP_Q)/stages,$(SP_QUADRANT_RTL),,pix_clk,$(SP_Q)/equiv)
equiv-beatrice-sp: $(SP_B)/synth.v
	$(call EQUIV_CHECK,beatrice,$<,$(SP_B)/stages,$(SP_RTL),quadrant,pix_clk fab_clk,$(SP_B)/equiv)

# Benches
# Revision 1.1's unit benches run unchanged on the copy, and the wrappers' own benches on the wrappers.
SP_WRAPPER_BENCHES := dwell_mem_sp_tb obuf_mem_sp_tb
unit-sp: $(SP_SRC)/done
	$(MAKE) --no-print-directory unit UNIT_ROOT=$(SP_SRC)
unit-wrappers:
	@mkdir -p build/derivative/unit
	@passed=0; failed=0; \
	for bench in $(SP_WRAPPER_BENCHES); do \
	  if derivative/tb/run.sh $$bench > build/derivative/unit/$$bench.log 2>&1 \
	     && grep -q '^BENCH PASS' build/derivative/unit/$$bench.log && ! grep -q 'BENCH FAIL' build/derivative/unit/$$bench.log; then \
	    passed=$$((passed + 1)); echo "unit $$bench: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "unit $$bench: FAIL (build/derivative/unit/$$bench.log)"; \
	  fi; \
	done; \
	echo "unit-wrappers: $$passed passed, $$failed failed"; test $$failed -eq 0

# Each fault of derivative/tests/faults, planted in a copy of the wrappers, must fail its bench. The
# benches build in one folder, so the faults run one after the other and the real wrappers last.
SP_FAULTS := $(sort $(wildcard derivative/tests/faults/*.patch))
.PHONY: faults-wrappers
faults-wrappers:
	@caught=0; missed=0; \
	for patch in $(SP_FAULTS); do \
	  name=$$(basename $$patch .patch); copy=build/derivative/faults/$$name; \
	  case $$name in dwell_*) bench=dwell_mem_sp_tb ;; *) bench=obuf_mem_sp_tb ;; esac; \
	  rm -rf $$copy; mkdir -p $$copy/derivative; cp -r derivative/rtl $$copy/derivative/; \
	  if ! patch -d $$copy -p1 --quiet < $$patch; then \
	    missed=$$((missed + 1)); echo "fault $$name: the patch does not apply"; continue; \
	  fi; \
	  RTL_DIR=$$copy/derivative/rtl derivative/tb/run.sh $$bench > $$copy/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$copy/run.log && ! grep -q '^BENCH PASS' $$copy/run.log; then \
	    caught=$$((caught + 1)); echo "fault $$name: caught by $$bench"; \
	  else \
	    missed=$$((missed + 1)); echo "fault $$name: MISSED by $$bench ($$copy/run.log)"; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory unit-wrappers > build/derivative/faults/real.log 2>&1 || missed=$$((missed + 1)); \
	echo "faults-wrappers: $$caught caught, $$missed missed"; test $$missed -eq 0

# Revision 1.1's top bench and coverage on the copy; the mutants run in make signoff
function-sp: $(SP_SRC)/done
	$(SIGNOFF) run signoff/beatrice_sp.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff-sp-function

# Four-state check after reset, on the copy
SP_SRAM_MODELS := $(foreach macro,$(SP_SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
xcheck-sp: $(SP_SRC)/done
	@mkdir -p build/derivative/xcheck
	$(SIM) $(SIM_FLAGS) -DFUNCTIONAL --timescale 1ns/1ps $(CELL_MODELS) $(SP_SRAM_MODELS) $(SP_RTL) tb/xcheck_tb.sv \
	  --top xcheck_tb > build/derivative/xcheck/xcheck.log 2>&1 || { tail -20 build/derivative/xcheck/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' build/derivative/xcheck/xcheck.log

# Physical flow and checks
# The flow's and the checks' own targets run in a make of their own with the derivative's folders,
# netlists, memories, settings (flow/derivative) and sign-off configurations, as NAME-sp.
SP_MAKE = $(MAKE) --no-print-directory QUADRANT_OUT=$(SP_Q) BEATRICE_OUT=$(SP_B) \
          QUADRANT_NETLIST=$(SP_Q)/synth.v BEATRICE_NETLIST=$(SP_B)/synth.v SRAM_MACROS="$(SP_SRAM_MACROS)" \
          QUADRANT_LEF=$(SP_Q)/quadrant.lef QUADRANT_GDS=$(SP_Q)/quadrant.gds QUADRANT_LIB_SLOW=$(SP_Q)/quadrant.slow.lib \
          QUADRANT_LIB_TYP=$(SP_Q)/quadrant.typical.lib QUADRANT_LIB_FAST=$(SP_Q)/quadrant.fast.lib \
          TOP_RTL="$(SP_RTL)" QUADRANT_RTL="$(SP_QUADRANT_RTL)" FLOW_VARIANT=derivative \
          QUADRANT_CONFIG=quadrant_sp BEATRICE_CONFIG=beatrice_sp SCAN_DIR=build/scan-sp CHECKS_OUT=build/checks-sp \
          RULE_TEST_DIR=build/rule-report-test-sp QUADRANT_SIGNOFF=$(SP_QUADRANT_SIGNOFF) \
          BEATRICE_SIGNOFF=$(SP_BEATRICE_SIGNOFF)
SP_TARGETS := place-quadrant check-floorplan-quadrant early-placed-quadrant cts-quadrant trunk-quadrant route-quadrant \
              check-route-quadrant final-quadrant abstract-quadrant place-beatrice check-floorplan-beatrice \
              early-placed-beatrice cts-beatrice route-beatrice check-route-beatrice check-eco-beatrice final-beatrice \
              rule-report-quadrant rule-report-beatrice scan-shift-quadrant scan-shift-beatrice equiv-final-quadrant \
              equiv-final-beatrice flat-timing clock-report check-utilization
.PHONY: $(SP_TARGETS:%=%-sp)
$(SP_TARGETS:%=%-sp): %-sp: $(SP_SRC)/done
	$(SP_MAKE) $*

# The checks read each level's final views from sign-off's output folder when these name it, as make
# signoff does, and from the flow's final stage otherwise.
SP_QUADRANT_SIGNOFF ?=
SP_BEATRICE_SIGNOFF ?=

# Sign-off of both levels, the partition first, since the top reads its verdict
.PHONY: signoff-quadrant-sp signoff-beatrice-sp
signoff-quadrant-sp signoff-beatrice-sp: signoff-%-sp:
	$(SIGNOFF) run signoff/$*_sp.toml -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$*_sp) 2>&1 | tee build/signoff-$*_sp.log

# Pictures of revision 2.0's final layouts for the documents, beside release 1.0's
.PHONY: doc-images-sp
doc-images-sp: $(SP_Q)/final.def $(SP_B)/final.def $(SP_Q)/quadrant.lef $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_VARIANT=derivative FLOW_DIR=$(FLOW_DIR) DEF=$(SP_Q)/final.def \
	  IMAGE=doc/images/quadrant_sp-final.png IMAGE_PIXELS=500 \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(SP_Q)/doc-image.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_VARIANT=derivative FLOW_DIR=$(FLOW_DIR) DEF=$(SP_B)/final.def \
	  IMAGE=doc/images/beatrice_sp-final.png IMAGE_PIXELS=700 EXTRA_LEF=$(SP_Q)/quadrant.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(SP_B)/doc-image.log 2>&1

# Hand-off views of revision 2.0, with its own abstract, outline and pin table. make handoff and make
# check-handoff build and read back revision 1.1's views and these.
SP_HANDOFF = HANDOFF_TOP=$(SP_B) HANDOFF_OUT=build/handoff-2.0 HANDOFF_CHECKS=build/handoff-2.0-checks \
             INTEGRATION_PINS=doc/integration_pins_2.0.rst
.PHONY: handoff-sp check-handoff-sp integration-pins-sp
handoff-sp check-handoff-sp integration-pins-sp: %-sp: $(SP_SRC)/done
	$(SP_MAKE) $* $(SP_HANDOFF)
ifeq ($(FLOW_VARIANT),)
handoff: handoff-sp
check-handoff: check-handoff-sp
endif

# The gap between the flow's timing of a routed top and sign-off's, taken apart on revision 1.1's ECO
# and on revision 2.0's top, each after its sign-off run (run sp-signoff-1)
# $(call timing_gap,database,partition folder,sign-off folder,work folder,settings)
define timing_gap
	@mkdir -p $(4)
	$(5) FLOW_DIR=$(FLOW_DIR) DB=$(1) SDC=$(BEATRICE_SDC) PARTITION_DIR=$(2) FLOW_SPEF=$(basename $(1)).spef \
	  SIGNOFF_SPEF=$(3)/parasitics/slow_1p08V_125C.spef RC_SCALE=$(RC_SCALE_slow) WORK=$(4) \
	  $(PNR) scripts/timing_gap.tcl > $(4)/timing-gap.log 2>&1 || { tail -20 $(4)/timing-gap.log; exit 1; }
	@grep -a '^timing-gap\|^via\|(VIOLATED)' $(4)/timing-gap.log
endef
.PHONY: timing-gap-eco timing-gap-sp
timing-gap-eco: $(ECO_OUT)/final.odb
	$(call timing_gap,$<,$(Q),build/signoff/beatrice_eco,build/checks-eco/timing-gap)
timing-gap-sp: $(SP_B)/final.odb
	$(call timing_gap,$<,$(SP_Q),build/signoff/beatrice_sp,build/checks-sp/timing-gap,FLOW_VARIANT=derivative)
