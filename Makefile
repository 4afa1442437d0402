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
