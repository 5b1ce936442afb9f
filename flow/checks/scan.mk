# Scan shift and final equivalence on the last netlist of each level

SCAN_DIR := build/scan

.PHONY: scan-shift-quadrant scan-shift-beatrice equiv-final-quadrant equiv-final-beatrice

# The partition's checks follow its route in CI. The top's join CI with the top's own route target,
# because until the top is routed there is no final netlist to check.
FLOW_CI_TARGETS += scan-shift-quadrant equiv-final-quadrant
FLOW_CI_TARGETS += $(if $(filter route-beatrice,$(FLOW_CI_TARGETS)),scan-shift-beatrice equiv-final-beatrice)

# Last database of a level
# This is final.v once the final stage writes it, and the routed database until then. A final.v that
# is older than route.odb comes from an earlier route and is passed over. SCAN_SOURCE_quadrant or
# SCAN_SOURCE_beatrice can name another database, such as a placed one. The chain list and the
# synthesis stages are read from the same folder. These targets read what the flow left and never
# rebuild it, so CI runs them after the route targets.
final_is_current = $(shell test -f $(1)/final.v && ! test $(1)/route.odb -nt $(1)/final.v && echo yes)
scan_source = $(or $(SCAN_SOURCE_$(1)),$(if $(call final_is_current,$(2)),$(2)/final.v,$(wildcard $(2)/route.odb)))
QUADRANT_LAST = $(call scan_source,quadrant,$(Q))
BEATRICE_LAST = $(call scan_source,beatrice,$(B))

# $(call scan_netlist,level,database,netlist[,settings])
# The placement writes the chain list, so a database older than the list beside it belongs to an
# earlier run of the flow, and the check stops.
define scan_netlist
	@test -n "$(2)" || { echo "$(1): neither final.v nor route.odb is there to check"; exit 1; }
	@test ! $(dir $(2))scan_chains.txt -nt $(2) || { echo "$(1): $(2) is older than the chain list beside it"; exit 1; }
	@mkdir -p $(dir $(3))
	FLOW_DIR=$(FLOW_DIR) DESIGN=$(1) SOURCE=$(2) NETLIST=$(3) $(4) \
	  $(PNR) scripts/write_netlist.tcl > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
endef

# Shift simulation
# The netlist runs with the kit's own cell models. The RTL's stand-ins in tests/models would clash
# with them.
SCAN_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SRAM_MODELS)

SCAN_BENCH := tb/scan/scan_shift_tb.sv

# Bench summary, and the verdict from its last line
define scan_result
	@grep '^chain\|^flop' $(1)
	@tail -n 1 $(1) | grep -qx 'SCAN PASS' && echo "$(2): SCAN PASS" || { echo "$(2): SCAN FAIL ($(1))"; exit 1; }
endef

SCAN_QUADRANT := $(SCAN_DIR)/quadrant
SCAN_BEATRICE := $(SCAN_DIR)/beatrice

# Partition
scan-shift-quadrant:
	$(call scan_netlist,quadrant,$(QUADRANT_LAST),$(SCAN_QUADRANT)/netlist.v)
	cp $(dir $(QUADRANT_LAST))scan_chains.txt $(SCAN_QUADRANT)/scan_chains.txt
	python3 scripts/scan_bench.py --module quadrant --netlist $(SCAN_QUADRANT)/netlist.v \
	  --chains $(SCAN_QUADRANT)/scan_chains.txt --clock pix_clk --reset pix_rst_n --out $(SCAN_QUADRANT)
	$(call SIM_GATE,scan_shift_tb,$(SCAN_QUADRANT),$(SCAN_MODELS) $(SCAN_QUADRANT)/netlist.v $(SCAN_BENCH),$(SCAN_QUADRANT)/shift.log)
	$(call scan_result,$(SCAN_QUADRANT)/shift.log,scan-shift-quadrant)

# The top runs with the partition's own final netlist in all four places, so chains 0 to 7 are
# shifted through the real partitions and their flops are held to the partition's chain list.
scan-shift-beatrice:
	$(call scan_netlist,quadrant,$(QUADRANT_LAST),$(SCAN_BEATRICE)/quadrant.v)
	$(call scan_netlist,beatrice,$(BEATRICE_LAST),$(SCAN_BEATRICE)/netlist.v,EXTRA_LEF=$(Q)/quadrant.lef)
	cp $(dir $(BEATRICE_LAST))scan_chains.txt $(SCAN_BEATRICE)/scan_chains.txt
	cp $(dir $(QUADRANT_LAST))scan_chains.txt $(SCAN_BEATRICE)/quadrant_scan_chains.txt
	python3 scripts/scan_bench.py --module beatrice --netlist $(SCAN_BEATRICE)/netlist.v \
	  --chains $(SCAN_BEATRICE)/scan_chains.txt --partition-chains $(SCAN_BEATRICE)/quadrant_scan_chains.txt \
	  --instance u_quad0=0,1 --instance u_quad1=2,3 --instance u_quad2=4,5 --instance u_quad3=6,7 \
	  --clock pix_clk --clock fab_clk --reset pix_rst_n --reset fab_rst_n --out $(SCAN_BEATRICE)
	$(call SIM_GATE,scan_shift_tb,$(SCAN_BEATRICE),$(SCAN_MODELS) $(SCAN_BEATRICE)/quadrant.v $(SCAN_BEATRICE)/netlist.v $(SCAN_BENCH),$(SCAN_BEATRICE)/shift.log)
	$(call scan_result,$(SCAN_BEATRICE)/shift.log,scan-shift-beatrice)

# Equivalence of the final netlist with the RTL
# The RTL ties scan_out to 0 and reads scan_en nowhere, while the netlist drives scan_out from the
# chains and selects the scan inputs of every flop with scan_en. So the prover holds scan_en and
# scan_mode at 0, as in the functional mode, and scan_out is taken off both sides. The chains
# themselves are covered by the shift simulation. Fill, decap and antenna cells are left out.
FINAL_LOGIC := REMOVE_PHYSICAL=1 REMOVE_PORTS='scan_out*'
SCAN_HELD := scan_en scan_mode

equiv-final-quadrant:
	$(call scan_netlist,quadrant,$(QUADRANT_LAST),$(SCAN_QUADRANT)/final_logic.v,$(FINAL_LOGIC))
	$(call EQUIV_CHECK,quadrant,$(SCAN_QUADRANT)/final_logic.v,$(dir $(QUADRANT_LAST))stages,$(QUADRANT_RTL),,pix_clk,$(SCAN_QUADRANT)/equiv-final,$(SCAN_HELD),scan_out)

equiv-final-beatrice:
	$(call scan_netlist,beatrice,$(BEATRICE_LAST),$(SCAN_BEATRICE)/final_logic.v,$(FINAL_LOGIC) EXTRA_LEF=$(Q)/quadrant.lef)
	$(call EQUIV_CHECK,beatrice,$(SCAN_BEATRICE)/final_logic.v,$(dir $(BEATRICE_LAST))stages,$(TOP_RTL),quadrant,pix_clk fab_clk,$(SCAN_BEATRICE)/equiv-final,$(SCAN_HELD),scan_out)
