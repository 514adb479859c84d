#!/bin/bash
# Placement check against damaged copies of a placed database and of the flow's SDC
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:?usage: $0 PLACED_DB}
shift
work=build/flow_faults/placed
rm -rf "$work"
mkdir -p "$work"
failures=0

# run_check NAME DB EXPECTED [MAKE ARGUMENTS], where EXPECTED is PASS or words of the failure
run_check() {
    local name=$1 db=$2 expected=$3
    shift 3
    local log=$work/$name.log status=0
    make --no-print-directory check-placed PLACED_DB="$db" "$@" >"$log" 2>&1 || status=$?
    if [ "$expected" = PASS ]; then
        if [ $status -eq 0 ] && grep -q '^CHECK PASS' "$log"; then
            echo "ok   $name: passes"
        else
            echo "FAIL $name: the check fails on the clean database (see $log)"
            failures=$((failures + 1))
        fi
    elif [ $status -ne 0 ] && grep -q "^CHECK FAIL: .*$expected" "$log"; then
        echo "ok   $name: $(grep "^CHECK FAIL: .*$expected" "$log" | head -1)"
    else
        echo "FAIL $name: no failure about '$expected' (see $log)"
        failures=$((failures + 1))
    fi
}

run_check clean "$database" PASS "$@"

sdc=$work/unmatched.sdc
cp constraints/raiatea_npu_flow.sdc "$sdc"
echo 'set_load 10 [get_ports no_such_port]' >>"$sdc"
run_check unmatched_name "$database" "matches nothing" FLOW_SDC_FILE="$(realpath "$sdc")" "$@"

for fault in clock_open:unconstrained macro_overlap:overlaps supply_open:"is on no POWER net"; do
    name=${fault%%:*}
    FAULT=$name DB_IN="$database" DB_OUT="$work/$name.odb" \
        openroad -no_init -no_splash -exit tests/flow/damage.tcl >"$work/$name.damage.log" 2>&1
    run_check "$name" "$(realpath "$work/$name.odb")" "${fault#*:}" "$@"
done

if [ $failures -ne 0 ]; then
    echo "placement check faults: $failures failed"
    exit 1
fi
echo "placement check faults: all caught"
