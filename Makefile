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
	@echo "make bench        both testbenches in the simulator"
	@echo "make sweep        bank-map sweep of the reference model"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model        protocol models (outside CI)"
	@echo "make signoff      every level from RTL to GDS, then sign-off"
	@echo "make views        hand-off views of both levels"

# Reference model
sweep:
	$(PYTHON) model/sweep.py

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Testbenches
bench: bench-vote bench-top

bench-vote:
	tb/run_bench.sh rml_vote

bench-top:
	tb/run_bench.sh poulton_rml

# Landing checks
ci:
	scripts/ci.sh

# Every level from RTL to GDS, then sign-off and the project's own checks
signoff:
	$(MAKE) -f flow/flow.mk THREADS=$(THREADS) rml_vote_gds rml_vote_routed_abstract poulton_rml_gds
	scripts/signoff_all.sh

# Hand-off views of both levels
VIEWS := build/views
views:
	$(MAKE) -f flow/flow.mk THREADS=$(THREADS) rml_vote_gds rml_vote_routed_abstract poulton_rml_gds poulton_rml_routed_abstract
	for level in rml_vote poulton_rml; do \
	  mkdir -p $(VIEWS)/$$level && \
	  cp build/$$level/6_final.gds $(VIEWS)/$$level/$$level.gds && \
	  cp build/$$level/6_final.v $(VIEWS)/$$level/$$level.v && \
	  cp build/$$level/6_final.spef $(VIEWS)/$$level/$$level.spef && \
	  cp build/$$level/$$level.lef $(VIEWS)/$$level/$$level.lef && \
	  cp build/$$level/$${level}_slow.lib build/$$level/$${level}_typ.lib build/$$level/$${level}_fast.lib $(VIEWS)/$$level/ && \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(VIEWS)/$$level/ || exit 1; \
	done
	@echo "views: $(VIEWS)/rml_vote and $(VIEWS)/poulton_rml"
