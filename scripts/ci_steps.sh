#!/usr/bin/env bash
# Runs the landing checks in order and ends on one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
}

# FUNCTION
step model make model-test
step cases make cases-check
step function make function

# FLOW THROUGH GLOBAL PLACEMENT
step place make place
step early make early
step floorplan make check-floorplan
step check-selftest make check-selftest
step own-checks make own-checks

echo "$passed passed, $failed failed"
test "$failed" -eq 0
