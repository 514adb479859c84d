#!/bin/bash
# Checks run on every landing. Each step is counted, and the last line gives
# the totals. The sign-off function checks run beside the flow, and the checks
# on the placed database run beside each other.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
pids=()
names=()
mkdir -p build/ci

tally() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass"
        tail -4 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL (build/ci/$name.log)"
        tail -30 "build/ci/$name.log"
    fi
}

step() {
    local name=$1
    shift
    "$@" > "build/ci/$name.log" 2>&1
    tally "$name" $?
}

background() {
    local name=$1
    shift
    "$@" > "build/ci/$name.log" 2>&1 &
    pids+=($!)
    names+=("$name")
}

collect() {
    local index
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}"
        tally "${names[$index]}" $?
    done
    pids=()
    names=()
}

placed=build/flow/results/asap7/raiatea_npu/base/3_3_place_gp.odb

step views make views
background signoff-function signoff run signoff/raiatea_npu.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/ci/signoff-function
step model-tests python3 -m unittest
step reset-xcheck scripts/reset_xcheck.sh
step flow-place make place-detail

background signoff-early signoff run signoff/raiatea_npu.toml --early "$placed" -j 2 --out build/ci/signoff-early
background scan-shift make scan-shift
background scan-shift-test make scan-shift-test
step check-floorplan make check-floorplan
step check-floorplan-test make check-floorplan-test
step check-placed-test make check-placed-test
step check-vt make check-vt
step check-vt-test make check-vt-test
collect

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
