#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/unit_datapath
mkdir -p "$out"
passed=0
failed=0

record() {
    if [ "$1" = pass ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        failed=$((failed + 1))
    fi
}

# A run passes when the bench's last line of its own is PASS.
run_bench() {
    local name=$1 expect=$2
    shift 2
    local verdict
    verdict=$("$@" 2>&1 | tee "$out/$name.log" | grep -E '^(PASS|FAIL)$' | tail -n 1)
    if [ "$verdict" = "$expect" ]; then
        record pass "$name"
    else
        record fail "$name (expected $expect, see $out/$name.log)"
    fi
}

build_bench() {
    local top=$1
    shift
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$out/$top" -o "$top" \
        "$@" > "$out/$top.build.log" 2>&1
}

clock_gate="tests/unit/ICGx1_ASAP7_75t_R.sv rtl/ifs_clock_gate.sv"

# FILTER PIPE
if python3 tests/unit/filter_pipe_cases.py --out "$out/filter" &&
   python3 tests/unit/filter_pipe_cases.py --out "$out/filter_corrupt" --corrupt &&
   build_bench filter_pipe_tb tests/unit/filter_pipe_tb.sv $clock_gate \
       rtl/ifs_filter_pipe.sv rtl/ifs_filter_taps.sv rtl/ifs_filter_coef.sv rtl/ifs_csa_tree.sv; then
    bench=$out/filter_pipe_tb/filter_pipe_tb
    run_bench filter_stall25 PASS $bench +data=$out/filter +seed=1 +stall=25
    run_bench filter_stall50 PASS $bench +data=$out/filter +seed=2 +stall=50
    run_bench filter_nostall PASS $bench +data=$out/filter +seed=3 +stall=0
    run_bench filter_corrupt FAIL $bench +data=$out/filter_corrupt +seed=1 +stall=25
else
    record fail "filter pipe bench build (see $out)"
fi

# LANE
if python3 tests/unit/lane_cases.py --out "$out/lane" &&
   python3 tests/unit/lane_cases.py --out "$out/lane_seed5" --seed 5 &&
   python3 tests/unit/lane_cases.py --out "$out/lane_corrupt" --corrupt &&
   build_bench lane_tb tests/unit/lane_tb.sv $clock_gate rtl/ifs_lane.sv rtl/ifs_csa_tree.sv; then
    bench=$out/lane_tb/lane_tb
    run_bench lane_stall25 PASS $bench +data=$out/lane +seed=1 +stall=25
    run_bench lane_stall50 PASS $bench +data=$out/lane_seed5 +seed=2 +stall=50
    run_bench lane_nostall PASS $bench +data=$out/lane +seed=3 +stall=0
    run_bench lane_corrupt FAIL $bench +data=$out/lane_corrupt +seed=1 +stall=25
else
    record fail "lane bench build (see $out)"
fi

# ICARUS
# The four-state checks of the project run on Icarus, so both benches must
# also elaborate there.
for top in filter_pipe_tb lane_tb; do
    if iverilog -g2012 -o "$out/$top.vvp" -s "$top" tests/unit/$top.sv $clock_gate \
           rtl/ifs_filter_pipe.sv rtl/ifs_filter_taps.sv rtl/ifs_filter_coef.sv rtl/ifs_lane.sv \
           rtl/ifs_csa_tree.sv > "$out/$top.icarus.log" 2>&1; then
        record pass "$top on icarus"
    else
        record fail "$top on icarus (see $out/$top.icarus.log)"
    fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
