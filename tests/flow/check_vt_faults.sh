#!/bin/bash
# The SLVT check passes on a placed database and fails on damaged inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/asap7/raiatea_npu/base/3_place.odb}
work=build/vt_faults
rm -rf "$work"
mkdir -p "$work"
failures=0

# run_check NAME DB EXPECTED; EXPECTED is PASS or a word of the failure
run_check() {
    local name=$1 db=$2 expected=$3
    local log=$work/$name.log status=0
    PLACED_DB="$db" openroad -no_init -no_splash -exit scripts/check_vt.tcl >"$log" 2>&1 || status=$?
    if [ "$expected" = PASS ]; then
        if [ $status -eq 0 ] && grep -q '^PASS vt' "$log"; then
            echo "ok   $name: $(grep '^PASS vt' "$log")"
        else
            echo "FAIL $name: the check fails on the clean database (see $log)"
            failures=$((failures + 1))
        fi
    elif [ $status -ne 0 ] && grep -q "^FAIL vt: .*$expected" "$log"; then
        echo "ok   $name: $(grep "^FAIL vt: .*$expected" "$log" | head -1)"
    else
        echo "FAIL $name: no failure about '$expected' (see $log)"
        failures=$((failures + 1))
    fi
}

run_check clean "$database" PASS

# Every third LVT or RVT logic cell becomes its SLVT twin, which takes the
# share well above the limit on any database that passes.
cat >"$work/swap.tcl" <<EOF
read_db {$database}
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[\$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)\$} \$name -> base flavour]} {
        continue
    }
    if {[incr index] % 3} {
        continue
    }
    set twin [\$db findMaster \${base}_ASAP7_75t_SL]
    if {\$twin ne "NULL" && [\$inst swapMaster \$twin]} {
        incr swapped
    }
}
puts "swapped \$swapped cells to SLVT"
write_db {$work/slvt.odb}
EOF
openroad -no_init -no_splash -exit "$work/swap.tcl" >"$work/swap.log" 2>&1
grep '^swapped' "$work/swap.log" || echo "no cells swapped (see $work/swap.log)"
run_check slvt_swapped "$work/slvt.odb" "above 28%"

run_check missing_database "$work/no_such.odb" "no database"

if [ $failures -ne 0 ]; then
    echo "SLVT check faults: $failures failed"
    exit 1
fi
echo "SLVT check faults: all caught"
