SHELL := /bin/bash
NUM_CORES ?= 4
SIGNOFF_CONFIG := signoff/siquijor_ifs.toml
PYTHON ?= python3

.PHONY: all ci model-test cases-check function early signoff release-own-checks clean-signoff picture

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
# the project's own checks on the same database. The IR check reads the power
# report of the sign-off run. A failing step does not stop the later ones,
# and the target fails if any step failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(NUM_CORES)

signoff: final views
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full \
		> build/signoff/full.log 2>&1 || status=1; \
	cat build/signoff/full.log; \
	$(MAKE) --no-print-directory release-own-checks || status=1; \
	exit $$status

release-own-checks:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_ODB=$(FINAL_ODB) SLVT_ODB=$(FINAL_ODB) PINS_ODB=$(FINAL_ODB) || status=1; \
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

# ROUTE PICTURES
# The final report deletes the routing blockages before it writes
# 6_final.def, so the pictures read a DEF written from the database.
ROUTE_PICTURE_ODB ?= $(FINAL_ODB)

.PHONY: route-pictures

route-pictures:
	mkdir -p $(PICTURE_DIR)
	echo "read_db $(ROUTE_PICTURE_ODB); write_def $(PICTURE_DIR)/route.def" > $(PICTURE_DIR)/write_route_def.tcl
	openroad -exit -no_splash $(PICTURE_DIR)/write_route_def.tcl
	DEF=$(PICTURE_DIR)/route.def OUT=$(PICTURE_DIR)/route_m5m6.png MODE=m5m6 klayout -zz -r scripts/route_picture.py
	DEF=$(PICTURE_DIR)/route.def OUT=$(PICTURE_DIR)/route_m7.png MODE=m7 klayout -zz -r scripts/route_picture.py
