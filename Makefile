SHELL := /bin/bash
NUM_CORES ?= 4
SIGNOFF_CONFIG := signoff/siquijor_ifs.toml
PYTHON ?= python3

.PHONY: all ci model-test cases-check function early signoff clean-signoff picture

all: place

include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/formal.mk

# MODEL AND CASES
model-test:
	$(PYTHON) -m unittest discover -s tests/model -v

cases-check:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r -x README.rst tests/cases build/cases_check

# SIGNOFF
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out build/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES)

# The full sign-off: every check of the command on the final layout, then
# the project's own checks on the same databases. The IR check reads the power
# report of that sign-off run. A failing step does not stop the later ones,
# and the target fails if any step failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_FLAGS ?=

signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_ODB=$(FINAL_ODB) SLVT_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-skew SKEW_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-ir check-ir-selftest IR_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-views check-views-selftest || status=1; \
	exit $$status

# CI
ci:
	bash scripts/ci_steps.sh

# LAYOUT PICTURE
PICTURE_ODB ?= $(PLACED_ODB)
PICTURE_DIR ?= build/pictures
PICTURE ?= $(PICTURE_DIR)/layout.png
FLOORPLAN_PICTURE ?= $(PICTURE_DIR)/floorplan.png

.PHONY: floorplan-picture

picture:
	mkdir -p $(PICTURE_DIR)
	echo "read_db $(PICTURE_ODB); write_def $(PICTURE_DIR)/layout.def" > $(PICTURE_DIR)/write_def.tcl
	openroad -exit -no_splash $(PICTURE_DIR)/write_def.tcl
	DEF=$(PICTURE_DIR)/layout.def OUT=$(PICTURE) klayout -zz -r scripts/layout_picture.py

# The unit colours follow the nets from the named registers, so the cells are
# read from the database itself rather than from a DEF.
floorplan-picture:
	mkdir -p $(PICTURE_DIR)
	openroad -python -exit -no_splash scripts/floorplan_picture.py dump $(PICTURE_ODB) $(PICTURE_DIR)/floorplan.txt
	$(PYTHON_EXE) scripts/floorplan_picture.py draw $(PICTURE_DIR)/floorplan.txt $(FLOORPLAN_PICTURE)
