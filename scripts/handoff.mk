VIEWS = build/views
VIEW_REPORTS = $(VIEWS)/reports
VIEW_STAMP = $(VIEWS)/views.sha256
VIEW_INPUTS = scripts/write_views.tcl scripts/handoff_reports.tcl
VIEW_ODB = $(FLOW_RESULTS)/6_final.odb
VIEW_SCRIPT = scripts/write_views.tcl
VIEW_THREADS ?= 2

.PHONY: views handoff check-views check-views-selftest

views: $(VIEW_STAMP)

# The views and the check that reads them back.
handoff: views
	$(MAKE) --no-print-directory check-views

$(eval $(call content_stamp,views,$(VIEW_INPUTS),final,FINISHING))

# HAND-OFF VIEWS
# One corner a session, because with both loaded the fast view would get the
# slow clock-to-output. The func session at WC extracts the SPEF that the
# other sessions read, and writes the netlist, the abstract and the SDC. Each
# func session writes the boundary SDC of its corner, the model sessions
# write the Liberty views, and the shift session at WC the shift SDC. Every
# session but the model ones writes reports.
VIEW_SESSION = $(ORFS) WORK_HOME=$(abspath $(VIEWS))/work NUM_CORES=$(VIEW_THREADS) run \
	RUN_SCRIPT=$(abspath $(VIEW_SCRIPT)) IFS_VIEWS=$(abspath $(VIEWS)) IFS_VIEW_ODB=$(abspath $(VIEW_ODB))

$(VIEW_STAMP): $(FLOW_STAMPS)/views.sha256 $(FINAL_GDS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_REPORTS)
	cp $(FINAL_GDS) $(VIEWS)/siquijor_ifs.gds
	{ echo "Hand-off views of siquijor_ifs from $(VIEW_ODB), commit $$(git describe --always --dirty)."; \
	  echo "WC is the SS Liberty corner and BC the FF corner. SRAM timing rests on typical-only views and is an estimate."; } \
		> $(VIEW_REPORTS)/index.txt
	for session in func_WC model_WC func_BC model_BC shift_WC shift_BC; do \
		$(VIEW_SESSION) RUN_LOG_NAME_STEM=views_$$session IFS_VIEW_SESSION=$${session%_*} CORNERS=$${session#*_} || exit 1; \
	done
	{ echo; echo "Views"; cd $(VIEWS) && ls -l siquijor_ifs* | awk '{ printf "  %-34s %12d bytes\n", $$9, $$5 }'; } \
		>> $(VIEW_REPORTS)/index.txt
	cd $(VIEWS) && sha256sum siquijor_ifs* reports/* > $(notdir $@)

# READ-BACK
# A top that only instantiates the block reads the abstract and the Liberty
# view at each corner and is timed with the boundary SDC of that corner. The
# views are not a prerequisite, so that the check never starts the flow, and
# the checksums make a partial or edited set fail.
VIEW_CHECK_BUILD ?= build/checks/views
VIEW_CHECK = $(ORFS) WORK_HOME=$(abspath $(VIEW_CHECK_BUILD))/work NUM_CORES=1 run \
	RUN_SCRIPT=$(abspath scripts/read_back.tcl) IFS_READ_BACK_TOP=$(abspath scripts/read_back_top.v)
VIEW_CHECK_LOGS = $(VIEW_CHECK_BUILD)/work/logs/asap7/siquijor_ifs/$(FLOW_VARIANT)

check-views:
	cd $(VIEWS) && sha256sum --check --quiet $(notdir $(VIEW_STAMP))
	status=0; \
	for corner in WC BC; do \
		$(VIEW_CHECK) RUN_LOG_NAME_STEM=read_back_$$corner CORNERS=$$corner \
			IFS_READ_BACK_VIEWS=$(abspath $(VIEWS)) || status=1; \
	done; \
	exit $$status

# Each copy of the WC views carries one fault, and the read-back must fail
# on it with its own message: a pin dropped from the abstract, the hold arc
# of one input dropped from the Liberty view, and the output delays of one
# port dropped from the boundary SDC.
DAMAGED = $(VIEW_CHECK_BUILD)/damaged

check-views-selftest:
	rm -rf $(DAMAGED) $(VIEW_CHECK_LOGS)/read_back_damaged_*.log
	for fault in lef lib sdc; do \
		mkdir -p $(DAMAGED)/$$fault/reports; \
		cp $(VIEWS)/siquijor_ifs.lef $(VIEWS)/siquijor_ifs_WC.lib $(VIEWS)/siquijor_ifs_boundary_WC.sdc $(DAMAGED)/$$fault; \
		cp $(VIEWS)/reports/untimed_func_WC.txt $(DAMAGED)/$$fault/reports; \
	done

	awk '/^ *PIN ref_tlast *$$/ { skip = 1 } !skip { print } /^ *END ref_tlast *$$/ { skip = 0 }' \
		$(VIEWS)/siquijor_ifs.lef > $(DAMAGED)/lef/siquijor_ifs.lef
	test $$(diff $(VIEWS)/siquijor_ifs.lef $(DAMAGED)/lef/siquijor_ifs.lef | grep -c '^< *PIN ') -eq 1
	! $(VIEW_CHECK) RUN_LOG_NAME_STEM=read_back_damaged_lef CORNERS=WC IFS_READ_BACK_VIEWS=$(abspath $(DAMAGED))/lef
	grep -q '^FAIL read_back WC: Liberty pins missing in the LEF: 1: ref_tlast' $(VIEW_CHECK_LOGS)/read_back_damaged_lef.log

	awk '/^ *pin\("cmd_valid"\)/ { inside = 1 } \
		inside && !done && /^ *timing\(\)/ { held = $$0; depth = 1; next } \
		held != "" { held = held "\n" $$0; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
			if (depth == 0) { if (held ~ /hold_rising/) done = 1; else print held; held = "" } next } \
		{ print }' \
		$(VIEWS)/siquijor_ifs_WC.lib > $(DAMAGED)/lib/siquijor_ifs_WC.lib
	test $$(diff $(VIEWS)/siquijor_ifs_WC.lib $(DAMAGED)/lib/siquijor_ifs_WC.lib | grep -c 'timing_type : hold_rising') -eq 1
	! $(VIEW_CHECK) RUN_LOG_NAME_STEM=read_back_damaged_lib CORNERS=WC IFS_READ_BACK_VIEWS=$(abspath $(DAMAGED))/lib
	grep -q '^FAIL read_back WC: no constrained path at the top where the block has one: 1: cmd_valid (hold)' \
		$(VIEW_CHECK_LOGS)/read_back_damaged_lib.log

	grep -v '^set_output_delay .*get_ports {res_valid}' $(VIEWS)/siquijor_ifs_boundary_WC.sdc > $(DAMAGED)/sdc/siquijor_ifs_boundary_WC.sdc
	test $$(diff $(VIEWS)/siquijor_ifs_boundary_WC.sdc $(DAMAGED)/sdc/siquijor_ifs_boundary_WC.sdc | grep -c '^<') -eq 2
	! $(VIEW_CHECK) RUN_LOG_NAME_STEM=read_back_damaged_sdc CORNERS=WC IFS_READ_BACK_VIEWS=$(abspath $(DAMAGED))/sdc
	grep -q '^FAIL read_back WC: no constrained path at the top where the block has one: 2: res_valid (setup), res_valid (hold)' \
		$(VIEW_CHECK_LOGS)/read_back_damaged_sdc.log
	@echo "read-back fails on a LEF without a pin, a Liberty view without a hold arc and an SDC without an output delay"
