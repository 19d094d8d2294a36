# ECO 1: WINNER TIE
# The frozen sources stay as they are. The patch is applied to a copy in the
# build folder, which has a design.json of its own, and the ECO script edits
# release 1.0's final database in a flow variant of its own.
ECO_NAME = eco1
ECO_PATCH = eco/winner_tie.patch
ECO_SCRIPT = eco/eco_winner.tcl
ECO_CONFIG = signoff/siquijor_ifs_$(ECO_NAME).toml
ECO_BUILD = build/$(ECO_NAME)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_COPIED = rtl tb tests model doc design.json signoff/siquijor_ifs.toml signoff/siquijor_ifs.common.toml \
	signoff/siquijor_ifs.limits.toml
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/siquijor_ifs/$(ECO_NAME)
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/siquijor_ifs/$(ECO_NAME)
ECO_SYNTH = $(ECO_RESULTS)/1_2_yosys.v
ECO_ROUTED = $(ECO_RESULTS)/5_route.odb
ECO_FINAL_ODB = $(ECO_RESULTS)/6_final.odb
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds
ECO_VIEWS = $(ECO_BUILD)/views
ECO_CHECKS = build/checks/$(ECO_NAME)
ECO_SIGNOFF = build/signoff/$(ECO_NAME)
ECO_START_ODB = $(FLOW_RESULTS)/6_final.odb

# The ORFS calls of the ECO run in its own variant. A later FLOW_VARIANT on
# make's command line takes precedence over the one in $(ORFS).
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_NAME)

.PHONY: eco-source eco-synth eco-route eco-final eco-views eco-function eco-signoff-run \
	eco-own-checks eco-bench-release eco-groups

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)
eco-route: $(ECO_ROUTED)
eco-final: $(ECO_FINAL_GDS)
eco-views: $(ECO_VIEWS)/views.sha256

$(eval $(call content_stamp,eco_source,$(ECO_PATCH) eco/eco_design.py $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort),,NONE))
$(eval $(call content_stamp,eco_synth,$(FLOW_SOURCE)/synth.tcl $(FLOW_SOURCE)/siquijor_ifs.sdc $(wildcard constraints/*.sdc),eco_source,DESIGN|CORNERS|SYNTHESIS))
$(eval $(call content_stamp,eco_route,$(ECO_SCRIPT) $(FLOW_SOURCE)/global_route.tcl,final,SIGNAL ROUTING))
$(eval $(call content_stamp,eco_final,$(FLOW_SOURCE)/final.tcl,eco_route,FINISHING))
$(eval $(call content_stamp,eco_views,$(VIEW_INPUTS),eco_final,FINISHING))

# PATCHED COPY
$(ECO_DESIGN): $(FLOW_STAMPS)/eco_source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch --forward < $(abspath $(ECO_PATCH))
	$(PYTHON) eco/eco_design.py $(ECO_SOURCE) > $@

# The new cases fail on release 1.0's RTL: the patched bench and cases with
# the frozen result unit.
ECO_RELEASE_BENCH = $(ECO_BUILD)/release_bench

eco-bench-release: $(ECO_DESIGN)
	rm -rf $(ECO_RELEASE_BENCH)
	mkdir -p $(ECO_RELEASE_BENCH)
	cp -r $(ECO_SOURCE)/. $(ECO_RELEASE_BENCH)/src
	cp rtl/ifs_result.sv $(ECO_RELEASE_BENCH)/src/rtl/ifs_result.sv
	! BENCH_OUT=build $(ECO_RELEASE_BENCH)/src/tests/run_bench.sh tie_saturated > $(ECO_RELEASE_BENCH)/run.log 2>&1
	grep -q 'expected tag .* winner 1 .* forced 1 cost 0xffffffff' $(ECO_RELEASE_BENCH)/src/build/test=tie_saturated.log
	@echo "tie_saturated fails on release 1.0's result unit"

# RESYNTHESIS
# The patched RTL through the flow's synthesis gives the reference netlist
# for equivalence.
$(ECO_SYNTH): $(FLOW_STAMPS)/eco_synth.sha256 $(ECO_DESIGN)
	rm -f $@
	$(ECO_ORFS) VERILOG_FILES="$(addprefix $(abspath .)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'))" \
		do-yosys-canonicalize do-yosys

# ECO ON THE FINAL DATABASE
$(ECO_ROUTED): $(FLOW_STAMPS)/eco_route.sha256 $(FINAL_GDS)
	rm -f $@
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_ODB) $(ECO_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_4_eco_winner
	cp $(ECO_RESULTS)/5_eco_start.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_FINAL_GDS): $(FLOW_STAMPS)/eco_final.sha256 $(ECO_ROUTED)
	rm -f $@ $(ECO_FINAL_ODB)
	$(ECO_ORFS) do-final do-gds

# VIEWS
# The sessions of the release views, on the ECO's final database.
ECO_VIEW_SESSION = $(ORFS) WORK_HOME=$(abspath $(ECO_VIEWS))/work NUM_CORES=$(VIEW_THREADS) run \
	RUN_SCRIPT=$(abspath $(VIEW_SCRIPT)) IFS_VIEWS=$(abspath $(ECO_VIEWS)) IFS_VIEW_ODB=$(abspath $(ECO_FINAL_ODB))

$(ECO_VIEWS)/views.sha256: $(FLOW_STAMPS)/eco_views.sha256 $(ECO_FINAL_GDS)
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)/reports
	cp $(ECO_FINAL_GDS) $(ECO_VIEWS)/siquijor_ifs.gds
	{ echo "Hand-off views of siquijor_ifs from $(ECO_FINAL_ODB), commit $$(git describe --always --dirty)."; \
	  echo "WC is the SS Liberty corner and BC the FF corner. SRAM timing rests on typical-only views and is an estimate."; } \
		> $(ECO_VIEWS)/reports/index.txt
	for session in func_WC model_WC func_BC model_BC shift_WC shift_BC; do \
		$(ECO_VIEW_SESSION) RUN_LOG_NAME_STEM=views_$$session IFS_VIEW_SESSION=$${session%_*} CORNERS=$${session#*_} || exit 1; \
	done
	{ echo; echo "Views"; cd $(ECO_VIEWS) && ls -l siquijor_ifs* | awk '{ printf "  %-34s %12d bytes\n", $$9, $$5 }'; } \
		>> $(ECO_VIEWS)/reports/index.txt
	cd $(ECO_VIEWS) && sha256sum siquijor_ifs* reports/* > views.sha256

# CHECKS
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out build/signoff/$(ECO_NAME)_function

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# The own checks on the ECO's final database. The four-state run takes the
# patched RTL.
ECO_PATCHED_RTL = $(shell sed -n 's|^+++ b/\(rtl/.*\)|\1|p' $(ECO_PATCH))

eco-own-checks:
	status=0; \
	$(MAKE) --no-print-directory scan-shift scan-shift-selftest check-slvt check-slvt-selftest \
		CHECKS_BUILD=$(ECO_CHECKS) SCAN_ODB=$(ECO_FINAL_ODB) SLVT_ODB=$(ECO_FINAL_ODB) || status=1; \
	scripts/sim_four_state.sh $(ECO_CHECKS)/four_state \
		$(foreach file,$(ECO_PATCHED_RTL),$(file)=$(ECO_SOURCE)/$(file)) || status=1; \
	$(MAKE) --no-print-directory check-skew CHECKS_BUILD=$(ECO_CHECKS) SKEW_ODB=$(ECO_FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-ir check-ir-selftest CHECKS_BUILD=$(ECO_CHECKS) SIGNOFF_CONFIG=$(ECO_CONFIG) \
		IR_ODB=$(ECO_FINAL_ODB) IR_POWER=$(ECO_SIGNOFF)/power/instances.tsv || status=1; \
	$(MAKE) --no-print-directory check-views check-views-selftest VIEWS=$(ECO_VIEWS) \
		VIEW_CHECK_BUILD=$(ECO_CHECKS)/views || status=1; \
	exit $$status

# Worst setup and hold by group, before and after the ECO.
eco-groups:
	$(MAKE) --no-print-directory report-groups GROUPS_REPORT=$(ECO_CHECKS)/groups/release.rpt
	$(MAKE) --no-print-directory report-groups GROUPS_REPORT=$(ECO_CHECKS)/groups/eco.rpt FLOW_RESULTS=$(ECO_RESULTS)
