#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
started=$SECONDS

# STEPS
# Steps run in background lanes, so each one leaves its verdict in
# build/ci/NAME.result. The verdict is FAIL until the command has passed, so a
# step that is killed counts as failed.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "$name" >> build/ci/order
    echo FAIL > "build/ci/$name.result"
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo PASS > "build/ci/$name.result"
    fi
    echo "$(cat "build/ci/$name.result") $name ($((SECONDS - start)) s)"
}

# A step on a database that failed to build fails without running. Its make
# would otherwise start the flow again.
step_after() {
    local needed=$1
    local name=$2
    shift
    if [ "$(cat "build/ci/$needed.result")" = PASS ]; then
        step "$@"
        return
    fi
    echo "$name" >> build/ci/order
    echo FAIL > "build/ci/$name.result"
    echo "not run because $needed failed" > "build/ci/$name.log"
    echo "FAIL $name (not run, $needed failed)"
}

# CORES
# The function checks take a third of the cores while the flow runs beside
# them, since synthesis runs on one thread and placement gains little beyond a
# few. After placement the two lanes of checks on the placed database share
# every core.
cores=${NUM_CORES:-4}
function_cores=$((cores / 3 > 1 ? cores / 3 : 1))
flow_cores=$((cores - function_cores > 1 ? cores - function_cores : 1))
early_cores=$(((cores + 1) / 2))
own_cores=$((cores / 2 > 1 ? cores / 2 : 1))

# FUNCTION
function_lane() {
    step model make model-test
    step cases make cases-check
    step function make function NUM_CORES=$function_cores
    step mutant-proofs make -j2 mutant-proofs
}

# FLOW THROUGH GLOBAL PLACEMENT
# Every make that depends on a flow stage rewrites the content stamps, and two
# of them at once can rewrite the same stamp and start a stage again. Such
# steps stay in one lane. own-checks has no flow prerequisites, so it runs
# beside them.
flow_lane() {
    step place make place NUM_CORES=$flow_cores
    stamped_lane &
    local stamped=$!
    step_after place own-checks make -j "$own_cores" -O own-checks CHECKS_THREADS=1
    wait "$stamped"
}

stamped_lane() {
    step_after place floorplan make check-floorplan NUM_CORES=$early_cores
    step_after place early make early NUM_CORES=$early_cores
    step_after place check-selftest make check-selftest NUM_CORES=$early_cores
}

# LANES
echo "NUM_CORES=$cores: function -j $function_cores, place $flow_cores, early $early_cores, own-checks -j $own_cores"
lanes_lost=0
function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait "$function_pid" || lanes_lost=$((lanes_lost + 1))
wait "$flow_pid" || lanes_lost=$((lanes_lost + 1))

# SUMMARY
passed=0
failed=0
while read -r name; do
    if [ "$(cat "build/ci/$name.result")" = PASS ]; then
        passed=$((passed + 1))
        continue
    fi
    failed=$((failed + 1))
    echo "=== last lines of build/ci/$name.log"
    tail -n 40 "build/ci/$name.log"
done < build/ci/order
if [ "$lanes_lost" -gt 0 ]; then
    echo "FAIL lanes that ended before their last step: $lanes_lost"
    failed=$((failed + lanes_lost))
fi

echo "$passed passed, $failed failed in $((SECONDS - started)) s"
test "$failed" -eq 0
