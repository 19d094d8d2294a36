FLOW_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 4
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= base

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/siquijor_ifs/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/siquijor_ifs/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)

SYNTH_ODB = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_CHECK = $(FLOW_REPORTS)/check_floorplan.txt

# DONT_USE_CELLS must go on the command line, because the platform sets it.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and get swapped for SDFH.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(FLOW_SOURCE)/config.mk) \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	PYTHON_EXE=$(PYTHON_EXE) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

RTL_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# design.json counts through its list of RTL files only, since its bench
# settings change nothing that synthesis reads.
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SOURCE)/synth.tcl \
	$(FLOW_SOURCE)/siquijor_ifs.sdc $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = $(FLOW_SOURCE)/post_floorplan.tcl $(FLOW_SOURCE)/scan_swap.tcl \
	$(FLOW_SOURCE)/m7_reserve.tcl $(FLOW_SOURCE)/macro_place.tcl $(FLOW_SOURCE)/pdn.tcl \
	$(FLOW_SOURCE)/post_pdn.tcl $(FLOW_SOURCE)/flow_checks.tcl
PLACE_INPUTS = $(FLOW_SOURCE)/scan_stitch.tcl $(FLOW_SOURCE)/scan_enable_tree.tcl $(FLOW_SOURCE)/pins.tcl $(FLOW_SOURCE)/pin_placement.tcl $(FLOW_SOURCE)/density_zones.tcl \
	$(FLOW_SOURCE)/pre_detail_place.tcl \
	$(FLOW_SOURCE)/report_place.tcl
CHECK_INPUTS = scripts/check_floorplan.tcl

.PHONY: synth floorplan place check-floorplan check-selftest synth-hier pin-file flow-clean FORCE

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)
check-floorplan: $(FLOORPLAN_CHECK)

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes: the stage's
# scripts, its sections of config.mk and the stamp of the stage before. An
# edit that leaves every input equal rebuilds nothing.
config_sections = awk -v wanted='^($(1))$$' '/^\# [A-Z][A-Z ]*$$/ {section = substr($$0, 3)} section ~ wanted' $(FLOW_SOURCE)/config.mk

define content_stamp
$(FLOW_STAMPS)/$(1).sha256: $(if $(3),$(FLOW_STAMPS)/$(3).sha256) FORCE
	@mkdir -p $$(@D)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@{ sha256sum $(2) && $$(call config_sections,$(4)) && $(if $(3),cat $(FLOW_STAMPS)/$(3).sha256 &&) echo "$(FLOW_DONT_USE)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),,DESIGN|CORNERS|SYNTHESIS))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),synth,FLOORPLAN|ROUTING))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),floorplan,PLACEMENT))
$(eval $(call content_stamp,check,$(CHECK_INPUTS),place,ROUTING))

# STAGES
$(SYNTH_ODB): $(FLOW_STAMPS)/synth.sha256
	rm -f $@
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.sha256 $(SYNTH_ODB)
	rm -f $@
	$(ORFS) do-floorplan

$(PLACED_ODB): $(FLOW_STAMPS)/place.sha256 $(FLOORPLAN_ODB)
	rm -f $@
	$(ORFS) do-place

$(FLOORPLAN_CHECK): $(FLOW_STAMPS)/check.sha256 $(PLACED_ODB)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan
	cp $(FLOW_BUILD)/logs/asap7/siquijor_ifs/$(FLOW_VARIANT)/check_floorplan.log $@

# The floorplan check must fail on a copy of the placed database with one
# fault of each kind planted, and name every one of them.
check-selftest: $(PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SOURCE)/check_floorplan_faults.tcl) RUN_LOG_NAME_STEM=check_faults
	! IFS_CHECK_ODB=$(abspath $(FLOW_RESULTS))/check_faults.odb \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_selftest
	for item in outline macro_orientation pin_sides scan_chains m7_reservation; do \
		grep -Eq "^FAIL +$$item " $(FLOW_BUILD)/logs/asap7/siquijor_ifs/$(FLOW_VARIANT)/check_selftest.log \
			|| { echo "check_floorplan missed the planted $$item fault"; exit 1; }; \
	done
	@echo "check_floorplan fails on every planted fault"

# Cells per unit come from a hierarchical synthesis in a variant of its own.
synth-hier:
	$(ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 do-yosys-canonicalize do-yosys

# The fixed pin file, from a placed database: make pin-file PIN_ODB=... and
# PIN_SOURCE, a line that says which commit and run the database comes from.
pin-file:
	test -n "$(PIN_ODB)" -a -n "$(PIN_SOURCE)"
	IFS_PIN_ODB=$(abspath $(PIN_ODB)) IFS_PIN_FILE=$(abspath $(FLOW_SOURCE))/pin_placement.tcl \
		IFS_PIN_SOURCE="$(PIN_SOURCE)" openroad -exit -no_splash -no_init -threads 1 scripts/write_pin_file.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports $(FLOW_BUILD)/stamps

FORCE:

# BACK END
# Global routing has a target of its own, so that an idea can be judged there
# before detailed routing is started.
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
GLOBAL_ROUTE_ODB = $(FLOW_RESULTS)/5_1_grt.odb
DETAILED_ROUTE_ODB = $(FLOW_RESULTS)/5_3_fillcell.odb
ROUTED_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

CTS_INPUTS = $(FLOW_SOURCE)/cts.tcl $(FLOW_SOURCE)/post_cts.tcl $(FLOW_SOURCE)/report_stage.tcl \
	$(FLOW_SOURCE)/density_zones.tcl
ROUTE_INPUTS = $(FLOW_SOURCE)/global_route.tcl $(FLOW_SOURCE)/detail_route.tcl
ECO_INPUTS = $(FLOW_SOURCE)/eco.tcl $(FLOW_SOURCE)/eco_changes.tcl $(FLOW_SOURCE)/global_route.tcl
FINAL_INPUTS = $(FLOW_SOURCE)/final.tcl

.PHONY: cts global-route route eco final

cts: $(CTS_ODB)
global-route: $(GLOBAL_ROUTE_ODB)
route: $(DETAILED_ROUTE_ODB)
eco: $(ROUTED_ODB)
final: $(FINAL_GDS)

$(eval $(call content_stamp,cts,$(CTS_INPUTS),place,CLOCK TREE))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),cts,SIGNAL ROUTING))
$(eval $(call content_stamp,eco,$(ECO_INPUTS),route,SIGNAL ROUTING))
$(eval $(call content_stamp,final,$(FINAL_INPUTS),eco,FINISHING))

$(CTS_ODB): $(FLOW_STAMPS)/cts.sha256 $(PLACED_ODB)
	rm -f $@
	$(ORFS) do-cts

$(GLOBAL_ROUTE_ODB): $(FLOW_STAMPS)/route.sha256 $(CTS_ODB)
	rm -f $@
	$(ORFS) do-5_1_grt

$(DETAILED_ROUTE_ODB): $(GLOBAL_ROUTE_ODB)
	rm -f $@
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO
# The scripted changes of flow/eco_changes.tcl on the routed database. With
# no change listed the database passes through, so the stage always stands
# between routing and the final stage.
$(ROUTED_ODB): $(FLOW_STAMPS)/eco.sha256 $(DETAILED_ROUTE_ODB)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SOURCE)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) do-5_route.sdc

$(FINAL_GDS): $(FLOW_STAMPS)/final.sha256 $(ROUTED_ODB)
	rm -f $@ $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-final do-gds
