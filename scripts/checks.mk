CHECKS_BUILD := build/checks
CHECKS_THREADS := 4
SCAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
SLVT_ODB ?= $(FLOW_RESULTS)/3_place.odb
SKEW_ODB ?= $(FLOW_RESULTS)/4_cts.odb
SLVT_LIMIT ?= 28
SKEW_LIMIT ?= 80

# The databases are not prerequisites, so that a check never starts the flow.
# OpenROAD runs with the flow's settings, but writes its logs under
# build/checks.
CHECKS_ORFS = $(ORFS) WORK_HOME=$(abspath $(CHECKS_BUILD))/orfs NUM_CORES=$(CHECKS_THREADS) run
CHECKS_LOGS = $(CHECKS_BUILD)/orfs/logs/asap7/siquijor_ifs/$(FLOW_VARIANT)

.PHONY: own-checks scan-shift scan-shift-selftest four-state four-state-selftest \
	check-slvt check-slvt-selftest check-skew check-skew-selftest

own-checks: scan-shift scan-shift-selftest four-state four-state-selftest check-slvt check-slvt-selftest

# SCAN SHIFT
scan-shift:
	rm -rf $(CHECKS_BUILD)/scan
	$(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/sim_scan_shift.tcl) RUN_LOG_NAME_STEM=scan_trace \
		IFS_SCAN_ODB=$(abspath $(SCAN_ODB)) IFS_SCAN_OUT=$(abspath $(CHECKS_BUILD))/scan
	scripts/sim_scan_shift.sh $(CHECKS_BUILD)/scan

# A copy of the netlist has the SI pin of its middle scan flop tied to
# scan_mode, which the bench holds high. Exactly one chain must then fail on
# mismatching bits.
scan-shift-selftest:
	rm -rf $(CHECKS_BUILD)/scan_selftest
	$(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/sim_scan_shift.tcl) RUN_LOG_NAME_STEM=scan_selftest_trace \
		IFS_SCAN_ODB=$(abspath $(SCAN_ODB)) IFS_SCAN_OUT=$(abspath $(CHECKS_BUILD))/scan_selftest
	cd $(CHECKS_BUILD)/scan_selftest && mv netlist.v netlist_clean.v && \
		awk -v target=$$(( $$(grep -c '\.SI(' netlist_clean.v) / 2 )) \
			'/\.SI\(/ && ++seen == target { sub(/\.SI\([^)]*\)/, ".SI(scan_mode)") } { print }' \
			netlist_clean.v > netlist.v && \
		test $$(diff netlist_clean.v netlist.v | grep -c '^>') -eq 1
	! scripts/sim_scan_shift.sh $(CHECKS_BUILD)/scan_selftest
	test $$(grep -c 'mismatches, the first at bit' $(CHECKS_BUILD)/scan_selftest/run.log) -eq 1
	@echo "scan shift fails on the chain with the tied SI pin"

# FOUR-STATE
four-state:
	scripts/sim_four_state.sh $(CHECKS_BUILD)/four_state

# A copy of the result unit loses the reset of its scored flag, which must
# leave res_valid unknown after reset.
four-state-selftest:
	rm -rf $(CHECKS_BUILD)/four_state_selftest
	mkdir -p $(CHECKS_BUILD)/four_state_selftest
	sed "0,/^ *scored <= 1'b0;/{//d}" rtl/ifs_result.sv > $(CHECKS_BUILD)/four_state_selftest/ifs_result.sv
	test $$(diff rtl/ifs_result.sv $(CHECKS_BUILD)/four_state_selftest/ifs_result.sv | grep -c '^<') -eq 1
	! scripts/sim_four_state.sh $(CHECKS_BUILD)/four_state_selftest \
		rtl/ifs_result.sv=$(CHECKS_BUILD)/four_state_selftest/ifs_result.sv
	grep -q '^FAIL four_state: .* first res_valid' $(CHECKS_BUILD)/four_state_selftest/run.log
	@echo "four-state run fails on the result unit without its reset"

# SLVT SHARE
check-slvt:
	$(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/check_slvt.tcl) RUN_LOG_NAME_STEM=check_slvt \
		IFS_SLVT_ODB=$(abspath $(SLVT_ODB)) IFS_SLVT_LIMIT=$(SLVT_LIMIT)

check-slvt-selftest:
	! $(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/check_slvt.tcl) RUN_LOG_NAME_STEM=check_slvt_selftest \
		IFS_SLVT_ODB=$(abspath $(SLVT_ODB)) IFS_SLVT_LIMIT=1
	grep -q '^FAIL slvt_share: [0-9.]*% of' $(CHECKS_LOGS)/check_slvt_selftest.log
	@echo "SLVT check fails at a limit of 1%"

# CLOCK SKEW
check-skew:
	$(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/check_skew.tcl) RUN_LOG_NAME_STEM=check_skew \
		IFS_SKEW_ODB=$(abspath $(SKEW_ODB)) IFS_SKEW_LIMIT=$(SKEW_LIMIT)

check-skew-selftest:
	! $(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/check_skew.tcl) RUN_LOG_NAME_STEM=check_skew_selftest \
		IFS_SKEW_ODB=$(abspath $(SKEW_ODB)) IFS_SKEW_LIMIT=1
	grep -q '^FAIL clock_skew clk: ' $(CHECKS_LOGS)/check_skew_selftest.log
	@echo "skew check fails at a limit of 1 ps"
