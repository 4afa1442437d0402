# poulton-rml build

THREADS ?= 4
PYTHON ?= python3
export THREADS

.DEFAULT_GOAL := help
.PHONY: help ci bench bench-vote bench-top model sweep cases model-test signoff views early

include flow/flow.mk
-include protocol/model.mk

help:
	@echo "make ci           checks that run on every landing"
	@echo "make bench        every testbench in the simulator"
	@echo "make sweep        bank-map sweep of the reference model"
	@echo "make rate         partition rate model of the frozen and the new design"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make survivors    rate cost of the top's rate-only surviving mutants"
	@echo "make model        protocol models (outside CI)"
	@echo "make proofs       proofs of the partition's mutant survivors 96 and 100 (outside CI)"
	@echo "make signoff      every level from RTL to GDS, then sign-off"
	@echo "make views        hand-off views of both levels at both speed grades, read back"
	@echo "make area         area breakdown of the partition by unit and cell class"
	@echo "make lockstep     port, SRAM-pin and bank return traces against release 1.3's RTL"
	@echo "make power        workload power by unit, cell class and register group"

# Reference model
sweep:
	$(PYTHON) model/sweep.py

.PHONY: rate survivors
rate:
	$(PYTHON) model/rate_model.py --designs frozen,new

survivors:
	$(PYTHON) model/survivor_rate.py

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Testbenches
bench: bench-vote bench-top bench-control bench-bank bench-order bench-retire bench-raster

bench-vote:
	tb/run_bench.sh rml_vote

bench-top:
	tb/run_bench.sh poulton_rml

.PHONY: bench-control
bench-control:
	tb/run_bench.sh poulton_rml_control

.PHONY: bench-bank bench-order
bench-bank:
	tb/run_bench.sh rml_bank

bench-order:
	tb/run_bench.sh rml_vote_order

.PHONY: bench-retire bench-raster survivor-tests
bench-retire:
	tb/run_bench.sh rml_retire

bench-raster:
	tb/run_bench.sh rml_raster

# Tests of surviving mutants, each on the RTL and on a copy with the mutant
survivor-tests:
	scripts/survivor_tests.sh

# Proofs of the surviving mutants that no test shows, outside the landing checks
.PHONY: proofs
proofs:
	scripts/proofs/run.sh

# Landing checks, in lanes side by side on CI_CORES cores (scripts/ci.sh)
CI_CORES ?= $(shell nproc)
ci:
	CI_CORES=$(CI_CORES) scripts/ci.sh

# Every level from RTL to GDS, then sign-off of each and the project's own checks
signoff:
	$(MAKE) -f flow/flow.mk THREADS=$(THREADS) rml_vote_gds rml_vote_routed_abstract poulton_rml_gds
	scripts/signoff_all.sh

# Hand-off views of both levels at every speed grade, each read back once
# The first grade is the base one, whose sign-off configurations and SDC files
# carry no suffix.
VIEWS := build/views
VIEW_GRADES := 118 133
views:
	$(MAKE) -f flow/flow.mk THREADS=$(THREADS) rml_vote_gds rml_vote_routed_abstract poulton_rml_gds poulton_rml_routed_abstract
	GRADES="$(VIEW_GRADES)" VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) scripts/views/write_views.sh rml_vote poulton_rml
	GRADES="$(VIEW_GRADES)" VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) scripts/views/check_views.sh rml_vote poulton_rml

# Lockstep traces of every bench run against release 1.2's RTL
.PHONY: lockstep power
# The reference takes the design's APB bridge, register and input units, whose
# timing around resets and flush writes differs from release 1.3's on purpose
# and which the control bench covers.
LOCKSTEP_TAKES := --ref-take rtl/top/rml_apb_bridge.sv --ref-take rtl/top/rml_regs.sv \
  --ref-take rtl/top/rml_edge_in.sv --ref-take rtl/top/poulton_rml.sv
lockstep:
	scripts/lockstep.sh --reads-may-drop $(LOCKSTEP_TAKES)

# Workload power of both levels by unit, cell class and register group, from
# their last sign-off runs, and the SRAM accesses of the workload
POWER := build/power
power:
	mkdir -p $(POWER)
	$(PYTHON) scripts/power_breakdown.py build/signoff/rml_vote/power build/rml_vote/6_final.v --out $(POWER)/rml_vote.rst
	$(PYTHON) scripts/power_breakdown.py build/signoff/poulton_rml/power build/poulton_rml/6_final.v \
	  $(foreach part,0 1 2 3,--block u_vote$(part)=build/signoff/rml_vote/report.json) --out $(POWER)/poulton_rml.rst
	scripts/power_count/run.sh rml_vote
	scripts/power_count/run.sh poulton_rml

# Area breakdown of the partition by unit and by cell class
AREA := build/area
AREA_UNITS := rml_raster=u_raster.,rml_bank=g_bank[,rml_retire=u_retire.,rml_vote_link=u_link.
.PHONY: area
area: $(PLATFORM_STAMP)
	rm -rf $(AREA) && mkdir -p $(AREA)
	BLOCK=rml_vote RTL_FILES="$(rml_vote_RTL)" $(call AREA_RUN,$(AREA)) > $(AREA)/area.log 2>&1 || { tail -20 $(AREA)/area.log; exit 1; }
	$(PYTHON) tools/area_report.py --dir $(AREA) --design rml_vote --lib $(SLOW_CELL_LIB) \
	  --units '$(AREA_UNITS)' --label "$(AREA_LABEL)" --out $(AREA)/rml_vote_area.rst
