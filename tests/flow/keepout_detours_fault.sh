#!/bin/bash
# The keep-out detour report finds a buffer moved across the keep-out from its driver and loads
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/asap7/raiatea_npu/base/6_final.odb}
spef=${2:-build/flow/results/asap7/raiatea_npu/base/6_final.spef}
libs=${DETOUR_LIBS:?DETOUR_LIBS names the slow corner Liberty files}
work=build/keepout_detours_fault
rm -rf "$work"
mkdir -p "$work"

# The first buffer whose driver and loads all lie north of the keep-out
# moves 5 um south of it.
cat >"$work/move.tcl" <<EOF2
read_db {$database}
set block [ord::get_db_block]
set box ""
foreach blockage [\$block getBlockages] {
    set bbox [\$blockage getBBox]
    if {\$box eq "" || [\$bbox getDX] * [\$bbox getDY] > [\$box getDX] * [\$box getDY]} {
        set box \$bbox
    }
}
proc north {inst} {
    global box
    set b [\$inst getBBox]
    set x [expr {([\$b xMin] + [\$b xMax]) / 2}]
    expr {\$x > [\$box xMin] && \$x < [\$box xMax] && [\$b yMin] >= [\$box yMax]}
}
foreach inst [\$block getInsts] {
    if {![string match BUF* [[\$inst getMaster] getName]] || ![north \$inst]} {
        continue
    }
    set fits 1
    set loads 0
    foreach iterm [\$inst getITerms] {
        set net [\$iterm getNet]
        if {\$net eq "NULL" || [\$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [\$net getITerms] {
            if {[\$other getInst] eq \$inst} {
                continue
            }
            if {![north [\$other getInst]]} {
                set fits 0
            }
            if {[\$iterm isOutputSignal]} {
                incr loads
            }
        }
    }
    if {\$fits && \$loads} {
        lassign [\$inst getLocation] x y
        \$inst setLocation \$x [expr {[\$box yMin] - 5000}]
        puts "moved [\$inst getName] south of the keep-out"
        write_db {$work/moved.odb}
        exit 0
    }
}
puts "no buffer to move"
exit 1
EOF2
if ! openroad -no_init -no_splash -exit "$work/move.tcl" >"$work/move.log" 2>&1; then
    echo "FAIL: no damaged database (see $work/move.log)"
    exit 1
fi
moved=$(sed -n 's/^moved \(.*\) south of the keep-out$/\1/p' "$work/move.log")

env DETOUR_DB="$work/moved.odb" DETOUR_SPEF="$spef" DETOUR_SDC=constraints/raiatea_npu_func.sdc \
    DETOUR_LIBS="$libs" DETOUR_SIDE=max DETOUR_OUT="$work/setup_ss.tsv" \
    openroad -no_init -no_splash -threads 2 -exit scripts/keepout_detours.tcl >"$work/report.log" 2>&1
if grep -q "DETOURS DONE" "$work/report.log" && awk -F'\t' -v name="$moved" '$1 == "chain" && $4 == name' "$work/setup_ss.tsv" | grep -q .; then
    echo "ok   $moved, moved south, found: $(awk -F'\t' -v name="$moved" '$1 == "chain" && $4 == name' "$work/setup_ss.tsv" | head -1)"
    exit 0
fi
echo "FAIL: the report does not name $moved (see $work/report.log, $work/setup_ss.tsv)"
exit 1
