# Tool commands, included by the Makefile. Only this folder names the tools.

THREADS ?= 4

# Synthesis: gatesyn runs tools/synth.tcl, which takes its settings from the environment
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Place and route: `$(PNR) script.tcl` runs one script in batch and exits
PNR = laypnr -no_splash -threads $(THREADS) -exit

# Simulation in four states
SIM = poppy sim
SIM_FLAGS = --threads $(THREADS) --no-outside
SIM_GATE_FLAGS = -nospecify
SIM_BATCH = poppy batch -j $(THREADS)

# Equivalence: `$(EQUIV) job.yaml`, with the thread count in the job
EQUIV = eqcheck --config
EQUIV_REF = gatesyn ref --ignore-assertions

# Lint of the RTL as hand-written SystemVerilog
LINT = gatesyn lint --rules chip --portable --threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# The machine's tools, which no package installs
.PHONY: check-tools
check-tools:
	@for command in signoff gatesyn laypnr poppy eqcheck openroad klayout; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed on this machine"; exit 1; }; \
	done

# Equivalence of a netlist with the RTL, as a canned recipe:
# $(call EQUIV_CHECK,top,netlist,stages folder,RTL files,black boxes,clocks,work folder[,inputs held at 0[,outputs
# the netlist lacks]])
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real work folder
# and reads copies one folder below.
empty :=
comma := ,
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))]
# Inputs held at 0, as a YAML map
yaml_zeros = {$(subst :,: ,$(subst $(space),$(comma)$(space),$(patsubst %,%:0,$(1))))}

define EQUIV_CHECK
	rm -rf $(7)
	mkdir -p $(7)/in
	$(EQUIV_REF) --top $(1) $(foreach box,$(5),--blackbox $(box)) $(foreach port,$(9),--remove-port $(port)) \
	  $(foreach liberty,$(LIB_SLOW),--lib $(liberty)) --findings $(7)/in/ref.found -o $(7)/in/ref.v $(4) \
	  > $(7)/ref.log 2>&1 || { tail -5 $(7)/ref.log; exit 1; }
	cp $(2) $(7)/in/net.v
	cp -r $(3) $(7)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: $(call yaml_list,$(LIB_SLOW))" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: $(call yaml_list,$(6))" \
	  $(if $(word 2,$(6)),"control_rule: off") $(if $(8),"constants: $(call yaml_zeros,$(8))") \
	  "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 1200" \
	  > $(7)/job.yaml
	cd "$$(readlink -f $(7))" && { $(EQUIV) job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -m1 "Verdict" equiv.log; exit $$status; }
endef

# Zero-delay gate-level run of a bench, from unknown flop states:
# $(call SIM_GATE,bench top,include folder,files,log)
# Verilator's lints refuse a netlist whose instance pins and module ports differ in width, as when a
# level was placed against an older abstract of its partition. WIDTHTRUNC stays off because the kit's
# two-port SRAM model assigns 40 bits to 32.
SIM_LINTS = --verilator-lints -W no-WIDTHTRUNC
define SIM_GATE
	$(SIM) $(SIM_FLAGS) $(SIM_GATE_FLAGS) $(SIM_LINTS) --timescale 1ns/1ps -I$(2) --top $(1) $(3) > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
endef
