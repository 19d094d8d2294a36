SHELL := /bin/bash
NUM_CORES ?= 4
SIGNOFF_CONFIG := signoff/siquijor_ifs.toml
PYTHON ?= python3

.PHONY: all ci model-test cases-check function early signoff clean-signoff

all: place

include flow/flow.mk

# MODEL AND CASES
model-test:
	$(PYTHON) -m unittest discover -s tests/model -v

cases-check:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r -x README.rst tests/cases build/cases_check

# SIGNOFF
FUNCTION_CHECKS ?= lock,design,bench,mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out build/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES)

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

# CI
ci:
	bash scripts/ci_steps.sh
