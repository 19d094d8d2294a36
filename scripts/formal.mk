FORMAL_BUILD ?= build/formal
FORMAL_MUTANTS = $(FORMAL_BUILD)/mutants
FORMAL_SBY = FORMAL_MUTANTS=$(abspath $(FORMAL_MUTANTS)) sby -f
PYTHON ?= python3
FORMAL_MUTATE = $(PYTHON) tests/formal/mutate.py

.PHONY: mutant-proofs formal-window-loader formal-window-loader-selftest \
	formal-lane-order formal-lane formal-lane-selftest

# Each proof runs on one thread. With make -j2 the loader proof, which is
# the longest, runs beside the rest.
mutant-proofs: formal-window-loader formal-lane-order formal-lane formal-lane-selftest \
	formal-window-loader-selftest

# MUTANTS
# The two survivors of the sign-off's mutant check, and for each a reachable
# mutant of the same module that the proof must reject.
$(FORMAL_MUTANTS)/window_loader_survivor.sv: rtl/ifs_window_loader.sv tests/formal/mutate.py
	mkdir -p $(@D)
	$(FORMAL_MUTATE) $< $@ --line 55 --old 'else if (write_now)' --new 'else'

$(FORMAL_MUTANTS)/window_loader_reachable.sv: rtl/ifs_window_loader.sv tests/formal/mutate.py
	mkdir -p $(@D)
	$(FORMAL_MUTATE) $< $@ --line 56 --old "beat_valid <= 1'b0;" --new "beat_valid <= 1'b1;"

$(FORMAL_MUTANTS)/lane_survivor.sv: rtl/ifs_lane.sv tests/formal/mutate.py
	mkdir -p $(@D)
	$(FORMAL_MUTATE) $< $@ --line 484 --old '(!stall && row_valid && !row_index[0])' --new '(row_valid && !row_index[0])'

$(FORMAL_MUTANTS)/lane_reachable.sv: rtl/ifs_lane.sv tests/formal/mutate.py
	mkdir -p $(@D)
	$(FORMAL_MUTATE) $< $@ --line 632 --old '(!stall && (multiply_start || multiply_count != 5'"'"'d0))' \
		--new '(multiply_start || multiply_count != 5'"'"'d0)'

# WINDOW LOADER
formal-window-loader: $(FORMAL_MUTANTS)/window_loader_survivor.sv
	$(FORMAL_SBY) -d $(FORMAL_BUILD)/window_loader_survivor tests/formal/window_loader.sby survivor

# sby exits with 2 only for a counterexample. An error, a time-out or an
# undecided proof gives another code and fails the self-test as well.
formal-window-loader-selftest: $(FORMAL_MUTANTS)/window_loader_reachable.sv
	$(FORMAL_SBY) -d $(FORMAL_BUILD)/window_loader_reachable tests/formal/window_loader.sby reachable; \
		test $$? -eq 2
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/window_loader_reachable/logfile.txt
	@echo "window loader proof fails on the reachable mutant"

# LANE
formal-lane-order: $(FORMAL_MUTANTS)/lane_survivor.sv
	$(FORMAL_SBY) -d $(FORMAL_BUILD)/lane_order tests/formal/lane.sby order

formal-lane: $(FORMAL_MUTANTS)/lane_survivor.sv
	$(FORMAL_SBY) -d $(FORMAL_BUILD)/lane_survivor tests/formal/lane.sby survivor

formal-lane-selftest: $(FORMAL_MUTANTS)/lane_reachable.sv
	$(FORMAL_SBY) -d $(FORMAL_BUILD)/lane_reachable tests/formal/lane.sby reachable; \
		test $$? -eq 2
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/lane_reachable/logfile.txt
	@echo "lane proof fails on the reachable mutant"
