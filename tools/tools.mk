# Tools of the flow

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4
SLOW_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_MACRO_LIBS = $(foreach macro,$(1),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis of the level named by BLOCK, with its RTL in RTL_FILES
# $(call SYNTH_RUN,RESULTS)
SYNTH_RUN = SYNTH_DIR=$(1) $(SYNTH) --run-record $(1)/run.json tools/synth.tcl

# Place and route: one stage script, with the thread count pinned
PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit

# Four-state simulation of a file list, gate level without timing
# $(SIM4_RUN) -f FILELIST --top TOP [+plusargs]
SIM4_RUN = $(SIM) sim --seed 1 -nospecify
export SIM4_RUN

# Equivalence of a netlist with the RTL
# $(call EQUIV_RUN,WORK,TOP,NETLIST,RTL,STAGES,MACROS,REMOVED_PORTS,CONSTANTS[,CONTROL_RULE])
# The checker refuses inputs in its own folder and paths through a link, so
# the work folder is resolved and the inputs go one folder below it.
# The kit's Liberty bars its one flop with a set pin, so a register that
# resets to 1 is a clear flop that stores the complement. With test_mode free
# the control rule finds no partner for such a register and gives no answer,
# so the rule is off unless CONTROL_RULE is on, and a job with the rule on must
# hold test_mode at 0 as well. The clock gates and reset muxes stay kept cells.
define EQUIV_RUN
	rm -rf $(1) && mkdir -p $(1)/in
	cd $$(realpath $(1)) && \
	  $(SYNTH) ref --top $(2) $(foreach lib,$(SLOW_CELL_LIB) $(call SLOW_MACRO_LIBS,$(6)),--lib $(abspath $(lib))) \
	    $(foreach port,$(7),--remove-port $(port)) --findings in/findings.txt -o in/ref.v \
	    $(foreach file,$(4),$(abspath $(file))) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
	python3 tools/strip_ports.py $(3) $(1)/in/net.v $(7)
	cp -r $(5) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_CELL_LIB) $(call SLOW_MACRO_LIBS,$(6)),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(8)}"; \
	  echo "control_rule: $(or $(9),off)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "equivalence: exit $$status"; exit $$status
endef

comma := ,
space := $(empty) $(empty)

# Area breakdown of the level named by BLOCK, with its units kept apart
# $(call AREA_RUN,RESULTS)
AREA_RUN = AREA_DIR=$(1) $(SYNTH) tools/area_breakdown.tcl

# The flow's tools that the landing checks call, each on PATH
# (not the default goal of a make file that includes this one)
tools_saved_goal := $(.DEFAULT_GOAL)
.PHONY: ci_tools
ci_tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "not installed: $$tool"; exit 1; }; \
	  echo "found $$tool at $$(command -v $$tool)"; done
.DEFAULT_GOAL := $(tools_saved_goal)
