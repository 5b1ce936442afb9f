# Beatrice-HPC build and sign-off

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include tools/tools.mk
export THREADS

# build/ may be a link to a cache folder, or missing in a fresh clone
$(shell mkdir -p "$$(readlink -f build)")

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

# Liberty by corner, standard cells first
LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Simulation models of the macros, and of the kit cells that the RTL instantiates
CELL_MODELS := $(wildcard tests/models/*.sv)
SRAM_MODELS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Sources, as the design files list them
json_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(value if isinstance(value, str) else " ".join(value))' $(1) $(2))
TOP_RTL := $(call json_list,design.json,files)
# Release 1.0's sources, which the revisions' copies start from. The revisions' make calls name their
# own TOP_RTL, so the copies' stamps take this list, or each call would make the copies anew.
RELEASE_RTL := $(call json_list,design.json,files)
QUADRANT_RTL := $(call json_list,designs/quadrant.json,files)
BENCH_FILES := $(call json_list,design.json,bench files)
BENCH_TOP := $(call json_list,design.json,bench top)

# Views of the hardened partition, written by the flow and read at the top
QUADRANT_LEF := build/quadrant/quadrant.lef
QUADRANT_GDS := build/quadrant/quadrant.gds
QUADRANT_LIB_SLOW := build/quadrant/quadrant.slow.lib
QUADRANT_LIB_TYP := build/quadrant/quadrant.typical.lib
QUADRANT_LIB_FAST := build/quadrant/quadrant.fast.lib

SIGNOFF := signoff
SIGNOFF_SDC_DIR := /opt/signoff

# Content stamps: a stamp is rewritten only when the sha256 of its inputs changes, so make
# rebuilds a stage after an edit and not after a checkout that only touched dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

LEVELS := quadrant beatrice

# Synthesis
# The partition is hardened once and placed four times, so the top keeps it as a black box.
.PHONY: synth synth-quadrant synth-beatrice
synth: synth-quadrant synth-beatrice
synth-quadrant: build/quadrant/synth.v
synth-beatrice: build/beatrice/synth.v

SYNTH_SETTINGS = THREADS=$(THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
                 SYNTH_LIBERTY="$(LIB_SLOW)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)"

build/quadrant/synth.stamp: FORCE
	$(call content_stamp,$(QUADRANT_RTL) constraints/quadrant.func.sdc tools/synth.tcl $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF),$(SYNTH_VERSION))

build/quadrant/synth.v: build/quadrant/synth.stamp
	$(SYNTH_SETTINGS) SYNTH_TOP=quadrant SYNTH_OUT=$(@D) SYNTH_RTL="$(QUADRANT_RTL)" \
	SYNTH_BLACKBOX= SYNTH_RESETS=pix_rst_n SYNTH_SDC=constraints/quadrant.func.sdc \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.area

build/beatrice/synth.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) constraints/beatrice.func.sdc tools/synth.tcl $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF),$(SYNTH_VERSION))

build/beatrice/synth.v: build/beatrice/synth.stamp
	$(SYNTH_SETTINGS) SYNTH_TOP=beatrice SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_BLACKBOX=quadrant SYNTH_RESETS="pix_rst_n fab_rst_n" SYNTH_SDC=constraints/beatrice.func.sdc \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.area

# Equivalence of the synthesized netlists with the RTL
.PHONY: equiv $(LEVELS:%=equiv-%)
equiv: $(LEVELS:%=equiv-%)

equiv-quadrant: build/quadrant/synth.v
	$(call EQUIV_CHECK,quadrant,$<,build/quadrant/stages,$(QUADRANT_RTL),,pix_clk,build/quadrant/equiv)

equiv-beatrice: build/beatrice/synth.v
	$(call EQUIV_CHECK,beatrice,$<,build/beatrice/stages,$(TOP_RTL),quadrant,pix_clk fab_clk,build/beatrice/equiv)

# Lint
.PHONY: lint
lint:
	@mkdir -p build/lint
	verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN \
	  --top-module beatrice tests/lint.vlt $(CELL_MODELS) $(SRAM_MODELS) $(TOP_RTL) 2>&1 | tee build/lint/verilator.log
	$(LINT) --top beatrice $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),--ours $(model)) \
	  $(TOP_RTL) 2>&1 | tee build/lint/rules.log

# Top-level bench on the RTL, each run as sign-off makes it
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", "~") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
PERIOD_ARG := +period_ns=7.8125

.PHONY: sim
sim: build/sim/obj/bench
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  args="$${run//\~/ }"; name="$${args//+/}"; name="$${name// /,}"; \
	  build/sim/obj/bench $$args $(PERIOD_ARG) > "build/sim/$$name.log" 2>&1; \
	  if tail -n 30 "build/sim/$$name.log" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error' "build/sim/$$name.log"; then \
	    passed=$$((passed + 1)); echo "sim $$name: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "sim $$name: FAIL (build/sim/$$name.log)"; \
	  fi; \
	done; \
	echo "sim: $$passed passed, $$failed failed"; test $$failed -eq 0

build/sim/obj/bench: $(TOP_RTL) $(BENCH_FILES) design.json
	@mkdir -p build/sim
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -MAKEFLAGS OPT_FAST=-O1 \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) --Mdir build/sim/obj -o bench \
	  $(CELL_MODELS) $(SRAM_MODELS) $(TOP_RTL) $(BENCH_FILES) > build/sim/build.log 2>&1 || { tail -20 build/sim/build.log; exit 1; }

# Unit testbenches, each of one module or the partition
# UNIT_ROOT names another tree with the same layout, such as the patched copy of revision 1.1.
UNIT_ROOT ?= .
UNIT_BENCHES = $(basename $(notdir $(wildcard $(UNIT_ROOT)/tb/unit/*_tb.sv)))
UNIT_LOGS = $(UNIT_ROOT)/build/unit

.PHONY: unit
unit:
	@mkdir -p $(UNIT_LOGS)
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  if $(UNIT_ROOT)/tb/unit/run.sh $$bench > $(UNIT_LOGS)/$$bench.log 2>&1 && grep -q '^BENCH PASS' $(UNIT_LOGS)/$$bench.log \
	     && ! grep -q 'BENCH FAIL' $(UNIT_LOGS)/$$bench.log; then \
	    passed=$$((passed + 1)); echo "unit $$bench: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "unit $$bench: FAIL ($(UNIT_LOGS)/$$bench.log)"; \
	  fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; test $$failed -eq 0

# Four-state check that no control output is unknown after reset
.PHONY: xcheck
xcheck:
	@mkdir -p build/xcheck
	$(SIM) $(SIM_FLAGS) -DFUNCTIONAL --timescale 1ns/1ps $(CELL_MODELS) $(SRAM_MODELS) $(TOP_RTL) tb/xcheck_tb.sv \
	  --top xcheck_tb > build/xcheck/xcheck.log 2>&1 || { tail -20 build/xcheck/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' build/xcheck/xcheck.log

# Sign-off: function (with coverage and mutants) at each level, early constraint checks on the synthesized
# netlists, and the whole run

.PHONY: function function-levels $(LEVELS:%=function-%) function-eco early $(LEVELS:%=early-%) signoff
function: $(LEVELS:%=function-%)

# Both levels side by side, since the mutant checks take most of CI's time
function-levels:
	$(MAKE) --no-print-directory -j 2 $(LEVELS:%=function-%)
$(LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-$*-function

# Revision 1.1's bench and coverage on the patched copy; its mutants run in make signoff
function-eco: eco-src
	$(SIGNOFF) run signoff/beatrice_eco.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff-eco-function

early: $(LEVELS:%=early-%)
$(LEVELS:%=early-%): early-%: build/%/synth.v
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $< --out build/signoff-$*-early

# Whole sign-off, outside CI: both levels from the RTL to GDS, the sign-off command at each level into
# build/signoff/LEVEL (the partition first, because the top's run reads its verdict there), and the
# project's own checks on the results. Every step runs, and the last line counts them. SIGNOFF_FLAGS
# can add --record to every configuration, and SIGNOFF_FLAGS_quadrant, SIGNOFF_FLAGS_beatrice, SIGNOFF_FLAGS_eco,
# SIGNOFF_FLAGS_quadrant_sp or SIGNOFF_FLAGS_beatrice_sp --release to one. Revision 1.1's ECO follows release 1.0's
# top, and its checks follow 1.0's. Revision 2.0's wrapper benches, both its levels, its sign-off and its checks
# come last.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = final-quadrant abstract-quadrant signoff-quadrant final-beatrice signoff-beatrice \
                rule-report-quadrant rule-report-beatrice scan-shift-quadrant scan-shift-beatrice \
                equiv-final-quadrant equiv-final-beatrice flat-timing clock-report check-utilization \
                eco-gds signoff-eco rule-report-eco scan-shift-eco equiv-eco flat-timing-eco clock-report-eco \
                check-utilization-eco \
                unit-wrappers faults-wrappers xcheck-sp final-quadrant-sp abstract-quadrant-sp signoff-quadrant-sp \
                final-beatrice-sp signoff-beatrice-sp rule-report-quadrant-sp rule-report-beatrice-sp \
                scan-shift-quadrant-sp scan-shift-beatrice-sp equiv-final-quadrant-sp equiv-final-beatrice-sp \
                flat-timing-sp clock-report-sp check-utilization-sp timing-gap-eco timing-gap-sp

.PHONY: signoff-quadrant signoff-beatrice
signoff-quadrant signoff-beatrice: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$*) 2>&1 | tee build/signoff-$*.log

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step QUADRANT_SIGNOFF=build/signoff/quadrant \
	       BEATRICE_SIGNOFF=build/signoff/beatrice SP_QUADRANT_SIGNOFF=build/signoff/quadrant_sp \
	       SP_BEATRICE_SIGNOFF=build/signoff/beatrice_sp; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Physical flow, with its own targets. flow/flow.mk appends the steps that CI runs to FLOW_CI_TARGETS.
FLOW_CI_TARGETS :=
-include flow/flow.mk
include eco/eco.mk
include derivative/derivative.mk

# CI: every step runs, and the last line counts them. The mutant checks take about 20 minutes, so they run
# beside the build lane rather than ahead of it, and revision 2.0's benches, flow and bench on its sources
# run in a third lane. The other lanes' logs are printed when all three are done.
# Revision 1.1's bench and coverage end the build lane, which is the shorter one.
CI_FUNCTION_STEPS = function-levels
CI_DERIVATIVE_STEPS = unit-wrappers faults-wrappers unit-sp xcheck-sp synth-quadrant-sp synth-beatrice-sp \
                      equiv-quadrant-sp equiv-beatrice-sp place-quadrant-sp check-floorplan-quadrant-sp \
                      early-placed-quadrant-sp route-quadrant-sp check-route-quadrant-sp final-quadrant-sp \
                      abstract-quadrant-sp scan-shift-quadrant-sp equiv-final-quadrant-sp place-beatrice-sp \
                      check-floorplan-beatrice-sp early-placed-beatrice-sp route-beatrice-sp check-route-beatrice-sp \
                      check-eco-beatrice-sp scan-shift-beatrice-sp equiv-final-beatrice-sp function-sp
CI_BUILD_STEPS = lint unit xcheck synth-quadrant synth-beatrice equiv-quadrant equiv-beatrice \
                 early-quadrant early-beatrice $(FLOW_CI_TARGETS) unit-eco eco-final check-eco-1.1 equiv-eco \
                 function-eco

.PHONY: ci ci-lane
ci:
	@mkdir -p build/ci; rm -f build/ci/*.count; \
	$(MAKE) --no-print-directory ci-lane LANE=function STEPS="$(CI_FUNCTION_STEPS)" > build/ci/function.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane LANE=derivative STEPS="$(CI_DERIVATIVE_STEPS)" > build/ci/derivative.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane LANE=build STEPS="$(CI_BUILD_STEPS)"; \
	wait; cat build/ci/function.log build/ci/derivative.log; \
	passed=0; failed=0; \
	for lane in function derivative build; do \
	  if [ -f build/ci/$$lane.count ]; then read lane_passed lane_failed < build/ci/$$lane.count; \
	  else lane_passed=0; lane_failed=1; echo "=== lane $$lane did not finish"; fi; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-lane:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	  echo "=== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed $$failed" > build/ci/$(LANE).count

.PHONY: versions clean
versions:
	@$(TOOL_VERSIONS); verilator --version; $(SIGNOFF) --version 2>/dev/null || true

clean:
	rm -rf build/quadrant/synth* build/beatrice/synth* build/sim build/lint build/signoff-*
