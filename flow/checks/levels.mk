# Checks across both levels: flat timing, the pixel clock, utilization and channels

.PHONY: flat-timing clock-report check-utilization

CHECKS_OUT ?= build/checks

# Each level's final views come from sign-off's output folder of that level when one is given
# (QUADRANT_SIGNOFF=build/signoff/quadrant), and from the flow's final stage otherwise.
QUADRANT_SIGNOFF ?=
BEATRICE_SIGNOFF ?=
final_view = $(if $($(1)_SIGNOFF),$($(1)_SIGNOFF)/$(2),$(3))

QUADRANT_FINAL_NETLIST ?= $(call final_view,QUADRANT,layout/final.v,$(Q)/final.v)
BEATRICE_FINAL_NETLIST ?= $(call final_view,BEATRICE,layout/final.v,$(B)/final.v)
QUADRANT_FINAL_LAYOUT ?= $(call final_view,QUADRANT,layout/final.def,$(Q)/final.odb)
BEATRICE_FINAL_LAYOUT ?= $(call final_view,BEATRICE,layout/final.def,$(B)/final.odb)
QUADRANT_SPEF_slow ?= $(call final_view,QUADRANT,parasitics/slow_1p08V_125C.spef,$(Q)/final.spef)
QUADRANT_SPEF_fast ?= $(call final_view,QUADRANT,parasitics/fast_1p32V_m40C.spef,$(Q)/final.spef)
BEATRICE_SPEF_slow ?= $(call final_view,BEATRICE,parasitics/slow_1p08V_125C.spef,$(B)/final.spef)
BEATRICE_SPEF_fast ?= $(call final_view,BEATRICE,parasitics/fast_1p32V_m40C.spef,$(B)/final.spef)

# Sign-off's SPEFs are written at each corner's RC. The flow extracts at nominal RC, which the
# scripts scale by sign-off's factors, 1.12 for maximum RC at the slow corner and 0.88 for minimum
# RC at the fast corner.
RC_SCALE_slow := 1.12
RC_SCALE_fast := 0.88
spef_scale = $(if $($(1)_SIGNOFF),1.0,$(RC_SCALE_$(2)))

# Liberty as sign-off reads it: the platform's cells and the kit's memories
FLAT_CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_LIB_slow := $(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FLAT_LIB_fast := $(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Set to a short text when the top's parasitics are estimates, which then never pass
FLAT_ESTIMATE ?=

# $(call flat_env,mode,corner)
flat_env = MODE=$(1) CORNER=$(2) LIBERTY="$(FLAT_LIB_$(2))" SDC=constraints/beatrice.$(1).sdc \
           TOP_NETLIST=$(BEATRICE_FINAL_NETLIST) TOP_SPEF=$(BEATRICE_SPEF_$(2)) \
           TOP_SPEF_SCALE=$(call spef_scale,BEATRICE,$(2)) \
           PARTITION_NETLIST=$(QUADRANT_FINAL_NETLIST) PARTITION_SPEF=$(QUADRANT_SPEF_$(2)) \
           PARTITION_SPEF_SCALE=$(call spef_scale,QUADRANT,$(2)) \
           ESTIMATE="$(FLAT_ESTIMATE)" REPORT=$(CHECKS_OUT)/flat_timing.$(1).$(2).rpt

# Runs one check script into its log, prints its inputs and results, and records a failure in status.
# $(call check_run,environment,script,log,result prefix)
check_run = { $(1) $(PNR) $(2) > $(3) 2>&1 || status=1; \
              grep -E '^($(4)|  )' $(3) || tail -5 $(3); }

# $(call flat_run,mode,corner)
flat_run = $(call check_run,$(call flat_env,$(1),$(2)),scripts/flat_timing.tcl, \
             $(CHECKS_OUT)/flat_timing.$(1).$(2).log,flat-timing)

# $(call utilization_run,level,layout,extra LEF files,configuration)
utilization_run = $(call check_run,FLOW_DIR=$(FLOW_DIR) DESIGN=$(1) DB=$(2) EXTRA_LEF="$(3)" CHECK_NAME=$(4) \
                    REPORT=$(CHECKS_OUT)/utilization.$(1).rpt,scripts/check_utilization.tcl, \
                    $(CHECKS_OUT)/utilization.$(1).log,check-utilization)

# Setup at the slow corner, hold at slow and fast, in both modes
flat-timing:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(call flat_run,func,slow); \
	$(call flat_run,func,fast); \
	$(call flat_run,shift,slow); \
	$(call flat_run,shift,fast); \
	exit $$status

# Insertion delay and skew of pix_clk at the slow corner
clock-report:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(call check_run,$(call flat_env,func,slow) REPORT=$(CHECKS_OUT)/clock_report.rpt,scripts/clock_report.tcl, \
	  $(CHECKS_OUT)/clock_report.log,clock-report); \
	exit $$status

# Utilization of the partition and of the top's logic, and the channels between the partitions
check-utilization:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(call utilization_run,quadrant,$(QUADRANT_FINAL_LAYOUT),$(SRAM_LEF),$(QUADRANT_CONFIG)); \
	$(call utilization_run,beatrice,$(BEATRICE_FINAL_LAYOUT),$(SRAM_LEF) $(QUADRANT_LEF),$(BEATRICE_CONFIG)); \
	exit $$status
