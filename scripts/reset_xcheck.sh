#!/bin/bash
# Four-state reset check in Icarus (design review R4). Runs the check on the RTL,
# and once without reset, where it must fail, so that the check is seen to work.
set -uo pipefail
cd "$(dirname "$0")/.."

# RESET_RTL names another RTL folder, such as the ECO's patched copy.
rtl=${RESET_RTL:-rtl}
out=${RESET_OUT:-build/reset_xcheck}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "RESET_XCHECK FAIL: missing $cells"; exit 1; }

iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb \
    tests/reset/reset_xcheck_tb.v "$rtl"/*.v tb/models/*.v "$cells" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "RESET_XCHECK FAIL: build"; exit 1; }

vvp -n "$out/sim" > "$out/run.log" 2>&1
grep -q "^RESET_XCHECK PASS" "$out/run.log" || { grep RESET_XCHECK "$out/run.log"; echo "RESET_XCHECK FAIL"; exit 1; }
grep "^RESET_XCHECK" "$out/run.log"

vvp -n "$out/sim" +no_reset > "$out/no_reset.log" 2>&1
if grep -q "^RESET_XCHECK FAIL" "$out/no_reset.log"; then
    echo "reset_xcheck self-test: the run without reset fails, as it must"
else
    echo "RESET_XCHECK FAIL: the run without reset did not fail"
    exit 1
fi
