#!/bin/bash
# Checks run on every landing. Each step is counted, and the last line gives
# the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
pids=()
names=()
mkdir -p build/ci
rm -f build/ci/*.status

clock() {
    printf '%dm%02ds' $(($1 / 60)) $(($1 % 60))
}

# run NAME COMMAND...: the step's log, and its status and times for report
run() {
    local name=$1
    shift
    local began=$SECONDS
    "$@" >"build/ci/$name.log" 2>&1
    local status=$?
    echo "$status $began $SECONDS" >"build/ci/$name.status"
    return $status
}

report() {
    local name=$1 status=1 began=0 ended=$SECONDS
    if [ -f "build/ci/$name.status" ]; then
        read -r status began ended <"build/ci/$name.status"
    else
        echo "$name left no status" >>"build/ci/$name.log"
    fi
    local times="$(clock $((ended - began))), from $(clock "$began") to $(clock "$ended")"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($times)"
        tail -4 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($times, build/ci/$name.log)"
        tail -30 "build/ci/$name.log"
    fi
}

step() {
    run "$@"
    local status=$?
    report "$1"
    return $status
}

background() {
    run "$@" &
    pids+=($!)
    names+=("$1")
}

collect() {
    local index
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}"
        report "${names[$index]}"
    done
    pids=()
    names=()
}

# A step whose input was never made fails without running.
not_run() {
    local reason=$1
    shift
    local name
    for name in "$@"; do
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL (not run: $reason)"
    done
}

# The flow runs on ECO 3's RTL, which release 1.4 is laid out from.
eco3_flow=(FLOW_WORK=build/eco3/flow "NPU_RTL=$PWD/build/eco3/src/rtl/*.v")
placed=build/eco3/flow/results/asap7/raiatea_npu/base/3_3_place_gp.odb
placed_checks=(signoff-early check-placed-test flow-place-detail)
legal_checks=(check-floorplan check-floorplan-test scan-shift scan-shift-test check-vt check-vt-test)

# Function checks beside the flow
# ECO 3's RTL and testbench are the function that ships from release 1.4, so
# its configuration runs the bench with coverage and mutants on 5 of the
# machine's 15 cores, beside the flow's fixed 8. The earlier configurations
# are no longer built, and here they run their lock alone.
step views make views
if step eco3-source make eco3-source; then
    background signoff-eco3 signoff run signoff/raiatea_npu_eco3.toml --only lock,design,bench,coverage,mutants \
        -j 5 --out build/ci/signoff-eco3
    background reset-xcheck-eco3 make reset-xcheck RESET_RTL=build/eco3/src/rtl RESET_OUT=build/ci/reset_xcheck_eco3
    source_made=1
else
    not_run "eco3-source failed" signoff-eco3 reset-xcheck-eco3
    source_made=0
fi
background signoff-lock signoff run signoff/raiatea_npu.toml --only lock --out build/ci/signoff-lock
background signoff-eco1-lock signoff run signoff/raiatea_npu_eco1.toml --only lock --out build/ci/signoff-eco1-lock
background signoff-spares-lock signoff run signoff/raiatea_npu_spares.toml --only lock --out build/ci/signoff-spares-lock
background signoff-eco2-lock signoff run signoff/raiatea_npu_eco2.toml --only lock --out build/ci/signoff-eco2-lock
background model-tests python3 -m unittest
background reset-xcheck scripts/reset_xcheck.sh

# Global placement and its checks
# The checks on the global placement run while the detailed placement goes on.
if [ $source_made -eq 0 ]; then
    not_run "eco3-source failed" flow-place "${placed_checks[@]}" "${legal_checks[@]}"
elif step flow-place make place "${eco3_flow[@]}"; then
    background signoff-early signoff run signoff/raiatea_npu_eco3.toml --early "$placed" -j 2 --out build/ci/signoff-early
    background check-placed-test make check-placed-test "${eco3_flow[@]}"

    if step flow-place-detail make place-detail "${eco3_flow[@]}"; then
        for name in "${legal_checks[@]}"; do
            background "$name" make "$name" "${eco3_flow[@]}"
        done
    else
        not_run "flow-place-detail failed" "${legal_checks[@]}"
    fi
else
    not_run "flow-place failed" "${placed_checks[@]}" "${legal_checks[@]}"
fi
collect

[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
