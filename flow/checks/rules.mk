# Manufacturability rules on the last routed database of each level, included by flow/flow.mk

.PHONY: rule-report-quadrant rule-report-beatrice rule-report-test

FLOW_CI_TARGETS += rule-report-test

rule_db = $(firstword $(wildcard $(1)/final.odb) $(1)/route.odb)

# Trunk layers, reserved Metal5 tracks and padding, each of which must read zero
rule-report-quadrant: $(call rule_db,$(Q))
	FLOW_DIR=$(FLOW_DIR) DESIGN=quadrant DB=$< REPORT=$(Q)/rule_report.rpt \
	  $(PNR) scripts/rule_report.tcl 2>&1 | tee $(Q)/rule_report.log

rule-report-beatrice: $(call rule_db,$(B))
	FLOW_DIR=$(FLOW_DIR) DESIGN=beatrice DB=$< REPORT=$(B)/rule_report.rpt \
	  $(PNR) scripts/rule_report.tcl 2>&1 | tee $(B)/rule_report.log

# The report must fail each rule on a copy of the routed partition with one fault of each kind
RULE_TEST_DIR ?= build/rule-report-test
rule-report-test: $(call rule_db,$(Q))
	PNR="$(PNR)" FLOW_DIR=$(FLOW_DIR) DESIGN=quadrant DB=$< OUT_DIR=$(RULE_TEST_DIR) \
	  tests/cases/rule_report/run.sh
