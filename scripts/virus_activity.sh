#!/bin/bash
# Power-virus activity of the final netlist as SAIF, from the testbench's power_virus run in Verilator
set -uo pipefail
if [ $# -gt 0 ]; then
    netlist=$(realpath -m "$1")
fi
cd "$(dirname "$0")/.."

netlist=${netlist:-build/flow/results/asap7/raiatea_npu/base/6_final.v}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/virus
saif=$work/power_virus.saif
jobs=2

fail() {
    echo "VIRUS_ACTIVITY FAIL: $*"
    exit 1
}

for tool in verilator make; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work/obj" "$work/cells" "$saif"
mkdir -p "$work/cells"

# Cell models
# As in the scan shift simulation: the kit's RVT models renamed for the L and
# SL flavours, and 10 ps on every flop and latch output. Without that delay
# the zero-delay clock tree lets a flop a few buffers down the tree take its
# neighbour's new value.
# Only the cells' pins are traced. Their internal wires would double the
# generated code and give no activity that a power tool reads.
# The kit's UDP instances are unnamed, and Verilator writes the odd one as an
# empty scope named $unnamedudpN, which no SAIF reader takes, so each gets a
# name.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for source in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    [ -f "$source" ] || fail "missing cell models in $models"
    for flavour in L R SL; do
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/\bbuf \((QN?), (int_fwire_IQN?)\);/buf #0.01 (\1, \2);/' \
            -e 's#^\t(reg notifier;|// Function)$#/* verilator tracing_off */\n\t\1#' \
            -e 's|^endmodule|/* verilator tracing_on */\nendmodule|' \
            -e 's/^\t(altos_[a-z0-9_]+) \(/\t\1 u_\1 (/' \
            "$source" >"$work/cells/$(basename "$source" .v)_$flavour.v"
    done
done
delayed=$(grep -h -c "buf #0.01 (Q" "$work"/cells/asap7sc7p5t_SEQ_*_R.v)
[ "$delayed" -gt 0 ] || fail "no flop outputs found in the SEQ models to delay"

# Build
# Netlist names begin with an underscore, which Verilator leaves out of the
# trace unless told otherwise.
start=$SECONDS
verilator --binary --timing --trace-saif --trace-underscore -j $jobs --output-groups 16 \
    -MAKEFLAGS "OPT_FAST=-O1" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
    --Mdir "$work/obj" -o bench --top-module raiatea_npu_tb \
    tb/ring_master.sv tb/raiatea_npu_tb.sv scripts/virus_trace.sv "$netlist" \
    "$work"/cells/*.v tb/models/*.v >"$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "verilator could not build the bench (see $work/build.log)"; }
echo "build: $((SECONDS - start)) s"

# Run
start=$SECONDS
"$work/obj/bench" +test=power_virus +saif="$saif" >"$work/run.log" 2>&1
status=$?
echo "simulation: $((SECONDS - start)) s"
grep -E "^(case|FIGURE|BENCH)" "$work/run.log"
[ $status -eq 0 ] || fail "the bench exited with $status (see $work/run.log)"
if grep -qE "BENCH FAIL|%Error|Assertion failed" "$work/run.log"; then
    fail "the power_virus run failed (see $work/run.log)"
fi
grep -q "^BENCH PASS" "$work/run.log" || fail "the power_virus run gave no BENCH PASS (see $work/run.log)"

# Activity file
# The virus is 20,000 cycles of core_clk at 1.111 ns, and the trace runs from
# time 0 to the bench's finish, so it must last at least that long.
[ -s "$saif" ] || fail "no activity file $saif"
tail -c 16 "$saif" | grep -q ")" || fail "$saif is cut short"
grep -q "(INSTANCE dut" "$saif" || fail "$saif has no scope raiatea_npu_tb/dut"
if grep -q "(INSTANCE \\$" "$saif"; then
    fail "$saif has a scope name beginning with \$"
fi
read -r duration unit < <(head -c 4096 "$saif" | tr -d '()' | awk '
    $1 == "DURATION" { duration = $2 }
    $1 == "TIMESCALE" { unit = $2 }
    END { print duration, unit }')
case "$unit" in
    1ps) scale=0.001 ;;
    10ps) scale=0.01 ;;
    100ps) scale=0.1 ;;
    1ns) scale=1 ;;
    *) fail "$saif has an unknown time scale '$unit'" ;;
esac
duration_ns=$(awk -v d="${duration:-0}" -v s=$scale 'BEGIN { printf "%.0f", d * s }')
[ "$duration_ns" -ge 22220 ] || fail "$saif covers $duration_ns ns, less than 20,000 cycles of 1.111 ns"

echo "VIRUS_ACTIVITY PASS: $saif, $duration_ns ns, $(du -h "$saif" | cut -f 1)"
