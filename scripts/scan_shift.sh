#!/bin/bash
# Scan shift through all chains of a placed or routed database, in Icarus
set -uo pipefail

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
if [ $# -gt 0 ]; then
    database=$(realpath -m "$1")
fi
if [ -n "${SCAN_ORDER:-}" ]; then
    SCAN_ORDER=$(realpath -m "$SCAN_ORDER")
fi
cd "$(dirname "$0")/.."

# The stitch order comes from the flow's results, beside the database.
database=${database:-build/flow/results/asap7/raiatea_npu/base/3_place.odb}
order=${SCAN_ORDER:-$(dirname "$database")/scan_chains.txt}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
stem=$(basename "$database" .odb)
work=build/scan_shift/$stem
[ $self_test -eq 1 ] && work=${work}_self_test

fail() {
    echo "SCAN_SHIFT FAIL: $*"
    exit 1
}

for tool in openroad iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$order" ] || fail "no chain order $order"
rm -rf "$work"
mkdir -p "$work/cells"

# Cell models
# The kit's models are RVT only. The L and SL copies differ in the module
# names alone, and the UDPs inside are guarded, so all can be compiled at once.
# The models have no delays, so the clock tree switches in zero time, and a
# flop clocked a few buffers after its neighbour would take the neighbour's new
# value. Every flop and latch output gets 10 ps in the copies to avoid this.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for source in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    [ -f "$source" ] || fail "missing cell models in $models"
    for flavour in L R SL; do
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/\bbuf \((QN?), (int_fwire_IQN?)\);/buf #0.01 (\1, \2);/' \
            "$source" >"$work/cells/$(basename "$source" .v)_$flavour.v"
    done
done
delayed=$(grep -h -c "buf #0.01 (Q" "$work"/cells/asap7sc7p5t_SEQ_*_R.v)
[ "$delayed" -gt 0 ] || fail "no flop outputs found in the SEQ models to delay"

# Netlist
netlist=$work/$stem.v
cat >"$work/write_netlist.tcl" <<EOF
read_db {$database}
write_verilog {$netlist}
EOF
openroad -no_init -no_splash -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; fail "openroad could not write the netlist"; }
[ -s "$netlist" ] || fail "openroad wrote no netlist"

# The self-test cuts a link of chain 1 and swaps two scan inputs of chain 7.
if [ $self_test -eq 1 ]; then
    python3 scripts/scan_chains.py damage "$netlist" "$order" "$work/${stem}_damaged.v" || fail "could not damage the netlist"
    netlist=$work/${stem}_damaged.v
    stem=${stem}_damaged
fi

# Chain structure against the stitch order
structure=0
python3 scripts/scan_chains.py trace "$netlist" "$order" "$work/$stem.plusargs" | tee "$work/$stem.structure.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || structure=1
[ -s "$work/$stem.plusargs" ] || fail "no chain settings from the trace"

# Simulation
# Icarus says "sorry" for the ifnone timing paths of the reset flop's model,
# which it skips. Any other message of the build fails.
start=$SECONDS
iverilog -g2005 -o "$work/$stem.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.v "$netlist" \
    "$work"/cells/*.v tb/models/*.v >"$work/$stem.build.log" 2>&1 \
    || { tail -5 "$work/$stem.build.log"; fail "iverilog could not build the simulation"; }
if grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/$stem.build.log" | grep -q .; then
    grep -v "sorry: ifnone" "$work/$stem.build.log" | head -5
    fail "iverilog reported problems (see $work/$stem.build.log)"
fi

vvp -n "$work/$stem.vvp" $(cat "$work/$stem.plusargs") >"$work/$stem.run.log" 2>&1
status=$?
grep -E "^(chain [0-7] (PASS|FAIL)|simulation)" "$work/$stem.run.log"
echo "simulation time: $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "vvp exited with $status (see $work/$stem.run.log)"
if grep -qiE "^(error|fatal)|internal error" "$work/$stem.run.log"; then
    fail "simulator error (see $work/$stem.run.log)"
fi
passed=$(grep -cE "^chain [0-7] PASS" "$work/$stem.run.log")
failed=$(grep -oE "^chain [0-7] FAIL" "$work/$stem.run.log" | awk '{print $2}' | tr '\n' ' ')
[ $((passed + $(echo $failed | wc -w))) -eq 8 ] || fail "the simulation did not report all eight chains"

if [ $self_test -eq 1 ]; then
    broken=$(grep -oE "^netlist: chain [0-7] broken" "$work/$stem.structure.log" | awk '{print $3}' | tr '\n' ' ')
    if [ "$failed" = "1 7 " ] && [ "$broken" = "1 7 " ] && [ $structure -eq 1 ]; then
        echo "SCAN_SHIFT SELF-TEST PASS: the damaged chains 1 and 7 fail, in the netlist and in simulation"
        exit 0
    fi
    echo "SCAN_SHIFT SELF-TEST FAIL: expected chains 1 and 7 to fail, simulation failed '${failed}', netlist broken '${broken}'"
    exit 1
fi

[ $structure -eq 0 ] || fail "the netlist does not follow the stitch order"
[ -z "$failed" ] && grep -q "^simulation PASS" "$work/$stem.run.log" || fail "chains $failed"
echo "SCAN_SHIFT PASS: $database"
