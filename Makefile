SHELL := /bin/bash
NUM_CORES ?= 4
SIGNOFF_CONFIG := signoff/siquijor_ifs.toml
PYTHON ?= python3

.PHONY: all ci model-test cases-check function early signoff clean-signoff picture

all: place

include flow/flow.mk
include scripts/checks.mk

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

# LAYOUT PICTURE
PICTURE_ODB ?= $(PLACED_ODB)
PICTURE ?= build/pictures/layout.png

picture:
	mkdir -p build/pictures
	echo "read_db $(PICTURE_ODB); write_def build/pictures/layout.def" > build/pictures/write_def.tcl
	openroad -exit -no_splash build/pictures/write_def.tcl
	DEF=build/pictures/layout.def OUT=$(PICTURE) klayout -zz -r scripts/layout_picture.py
