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

own-checks: scan-shift scan-shift-selftest four-state four-state-selftest check-slvt check-slvt-selftest \
	check-pins check-pins-selftest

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
		IFS_SKEW_ODB=$(abspath $(SKEW_ODB)) IFS_SKEW_LIMIT=$(SKEW_LIMIT) \
		IFS_SKEW_SPEF=$(abspath $(CHECKS_BUILD))/skew/check_skew.spef

check-skew-selftest:
	! $(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/check_skew.tcl) RUN_LOG_NAME_STEM=check_skew_selftest \
		IFS_SKEW_ODB=$(abspath $(SKEW_ODB)) IFS_SKEW_LIMIT=1 \
		IFS_SKEW_SPEF=$(abspath $(CHECKS_BUILD))/skew/check_skew_selftest.spef
	grep -q '^FAIL clock_skew clk: ' $(CHECKS_LOGS)/check_skew_selftest.log
	@echo "skew check fails at a limit of 1 ps"

# FIXED PINS
# The pins of a database against flow/pin_placement.tcl, line for line. The
# self-test moves one pin by one unit in a copy of the file, which must fail.
PINS_ODB ?= $(FLOW_RESULTS)/3_place.odb
PINS_BUILD = $(CHECKS_BUILD)/pins
PIN_WRITE = openroad -exit -no_splash -no_init -threads 1 scripts/write_pin_file.tcl

.PHONY: check-pins check-pins-selftest

check-pins:
	mkdir -p $(PINS_BUILD)
	IFS_PIN_ODB=$(abspath $(PINS_ODB)) IFS_PIN_FILE=$(abspath $(PINS_BUILD))/pins.tcl \
		IFS_PIN_SOURCE="$(PINS_ODB)" $(PIN_WRITE) > $(PINS_BUILD)/write.log 2>&1 || { cat $(PINS_BUILD)/write.log; exit 1; }
	$(PYTHON_EXE) scripts/compare_pin_files.py flow/pin_placement.tcl $(PINS_BUILD)/pins.tcl

check-pins-selftest:
	mkdir -p $(PINS_BUILD)
	awk '!done && /^ifs_fixed_pin/ { $$4 = $$4 + 1; $$6 = $$6 + 1; done = 1 } { print }' \
		flow/pin_placement.tcl > $(PINS_BUILD)/moved.tcl
	! $(PYTHON_EXE) scripts/compare_pin_files.py $(PINS_BUILD)/moved.tcl flow/pin_placement.tcl > $(PINS_BUILD)/selftest.log
	grep -q '^FAIL fixed_pins: 1 pins differ' $(PINS_BUILD)/selftest.log
	@echo "pin check fails on a pin moved by one unit"

# IR DROP
# The macros count at the specification's 1.5 mW each, in place of the power
# that their Liberty views give.
IR_ODB ?= $(FLOW_RESULTS)/6_final.odb
IR_POWER ?= build/signoff/full/power/instances.tsv
IR_MACRO_MW ?= 1.5
IR_LIMIT ?= 3
IR_BUILD = $(CHECKS_BUILD)/ir/run
IR_SELFTEST_BUILD = $(CHECKS_BUILD)/ir/selftest
IR_CHECK = $(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/check_ir.tcl) \
	IFS_IR_ODB=$(abspath $(IR_ODB)) IFS_IR_LIMIT=$(IR_LIMIT)

.PHONY: check-ir check-ir-selftest

check-ir:
	rm -rf $(IR_BUILD)
	mkdir -p $(IR_BUILD)
	$(PYTHON_EXE) scripts/check_ir.py $(SIGNOFF_CONFIG) > $(IR_BUILD)/sources.txt
	$(IR_CHECK) RUN_LOG_NAME_STEM=check_ir IFS_IR_OUT=$(abspath $(IR_BUILD)) \
		IFS_IR_SOURCES=$(abspath $(IR_BUILD))/sources.txt \
		IFS_IR_POWER=$(abspath $(IR_POWER)) IFS_IR_MACRO_MW=$(IR_MACRO_MW)

# At 20 mW a macro both nets must fail. The 8.1 mW that the Liberty views
# give a reference bank failed only VSS once each bank had a grid of its own
# (run 13: VDD 2.95%, VSS 3.83%). A power report with one row dropped and one row garbled, and no
# power report at all, must each stop the check before the solver runs.
check-ir-selftest:
	rm -rf $(IR_SELFTEST_BUILD) $(CHECKS_LOGS)/check_ir_selftest*.log
	mkdir -p $(IR_SELFTEST_BUILD)
	$(PYTHON_EXE) scripts/check_ir.py $(SIGNOFF_CONFIG) > $(IR_SELFTEST_BUILD)/sources.txt
	! $(IR_CHECK) RUN_LOG_NAME_STEM=check_ir_selftest IFS_IR_OUT=$(abspath $(IR_SELFTEST_BUILD)) \
		IFS_IR_SOURCES=$(abspath $(IR_SELFTEST_BUILD))/sources.txt \
		IFS_IR_POWER=$(abspath $(IR_POWER)) IFS_IR_MACRO_MW=20
	grep -q '^FAIL ir_drop VDD: [0-9.]*% ' $(CHECKS_LOGS)/check_ir_selftest.log
	grep -q '^FAIL ir_drop VSS: [0-9.]*% ' $(CHECKS_LOGS)/check_ir_selftest.log

	awk -F '\t' 'NR > 1 && $$2 !~ /^(FILLER|TAPCELL|DECAP)/ && ++seen <= 2 { if (seen == 1) next; gsub(/\t/, " ") } { print }' \
		$(IR_POWER) > $(IR_SELFTEST_BUILD)/instances.tsv
	! $(IR_CHECK) RUN_LOG_NAME_STEM=check_ir_selftest_rows IFS_IR_OUT=$(abspath $(IR_SELFTEST_BUILD)) \
		IFS_IR_SOURCES=$(abspath $(IR_SELFTEST_BUILD))/sources.txt \
		IFS_IR_POWER=$(abspath $(IR_SELFTEST_BUILD))/instances.tsv IFS_IR_MACRO_MW=$(IR_MACRO_MW)
	grep -q '^FAIL ir_drop: unparsed lines in .*: 1, ' $(CHECKS_LOGS)/check_ir_selftest_rows.log
	grep -q '^FAIL ir_drop: instances without a row in .*: 2, ' $(CHECKS_LOGS)/check_ir_selftest_rows.log
	! grep -q 'IR report' $(CHECKS_LOGS)/check_ir_selftest_rows.log

	! $(IR_CHECK) RUN_LOG_NAME_STEM=check_ir_selftest_nopower IFS_IR_OUT=$(abspath $(IR_SELFTEST_BUILD)) \
		IFS_IR_SOURCES=$(abspath $(IR_SELFTEST_BUILD))/sources.txt \
		IFS_IR_POWER=$(abspath $(IR_SELFTEST_BUILD))/missing.tsv IFS_IR_MACRO_MW=$(IR_MACRO_MW)
	grep -q '^FAIL ir_drop: no power report ' $(CHECKS_LOGS)/check_ir_selftest_nopower.log
	@echo "IR check fails at 20 mW a macro, on a damaged power report and without one"

# SLEW REPORT
# The 20 worst slew margins at SS over all nets and the scan enable leaves,
# at placement, global route or the final stage (SLEW_STAGE=place|grt|final).
SLEW_STAGE ?= place
SLEW_REPORT = $(CHECKS_BUILD)/slew/$(SLEW_STAGE).rpt

.PHONY: report-slew

report-slew:
	mkdir -p $(dir $(SLEW_REPORT))
	$(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/report_slew.tcl) RUN_LOG_NAME_STEM=report_slew_$(SLEW_STAGE) \
		RESULTS_DIR=$(abspath $(FLOW_RESULTS)) IFS_SLEW_STAGE=$(SLEW_STAGE) IFS_SLEW_REPORT=$(abspath $(SLEW_REPORT))

# ECO HOLD LIST
# Writes the delay cells for the hold endpoints under HOLD_TARGET at BC on
# the final database. The list goes into flow/eco_changes.tcl by hand.
HOLD_TARGET ?= 15
SETUP_FLOOR ?= 60
HOLD_CELL ?= HB1xp67_ASAP7_75t_L
ECO_LIST = $(CHECKS_BUILD)/eco/eco_changes.tcl

.PHONY: eco-hold-list

eco-hold-list:
	mkdir -p $(dir $(ECO_LIST))
	$(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/eco_hold_list.tcl) RUN_LOG_NAME_STEM=eco_hold_list \
		RESULTS_DIR=$(abspath $(FLOW_RESULTS)) IFS_ECO_LIST=$(abspath $(ECO_LIST)) \
		IFS_HOLD_TARGET_PS=$(HOLD_TARGET) IFS_SETUP_FLOOR_PS=$(SETUP_FLOOR) IFS_HOLD_CELL=$(HOLD_CELL)

# SLACK BY GROUP
# Worst setup and hold of the filter pipes, the lanes, the macro inputs and
# the ports on the final database, or on GROUPS_STAGE.
GROUPS_STAGE ?= 6_final
GROUPS_REPORT = $(CHECKS_BUILD)/groups/groups_$(GROUPS_STAGE).rpt

.PHONY: report-groups

report-groups:
	mkdir -p $(dir $(GROUPS_REPORT))
	$(CHECKS_ORFS) RUN_SCRIPT=$(abspath scripts/report_groups.tcl) RUN_LOG_NAME_STEM=report_groups \
		RESULTS_DIR=$(abspath $(FLOW_RESULTS)) IFS_GROUPS_STAGE=$(GROUPS_STAGE) IFS_GROUPS_REPORT=$(abspath $(GROUPS_REPORT))

# POWER BREAKDOWN
# Power of a sign-off run by kind and by unit, and the macro accesses on its
# workload.
POWER_RUN ?= build/signoff/full
POWER_BUILD = build/power_breakdown/$(notdir $(POWER_RUN))

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(POWER_BUILD)
	openroad -python -exit -no_splash scripts/power_breakdown.py units $(POWER_RUN)/layout/final.odb $(POWER_BUILD)/units.tsv
	$(PYTHON_EXE) scripts/power_breakdown.py report $(POWER_RUN) $(SIGNOFF_CONFIG) $(POWER_BUILD)/units.tsv $(POWER_BUILD)/breakdown.txt
