#!/usr/bin/env python3
"""Shift timing of the registers that the timer leaves without a clock in scan_shift.

python3 scripts/scan_shift_timing.py WORK_DIR [--fault shut|hold]

One session a corner (scripts/scan_shift_timing.tcl) reads the routed netlist,
its parasitics and the scan_shift constraints as sign-off reads them, lists the
registers without a clock, opens every clock gate that the timer holds shut
although its test enable is at 1, and times those registers' shift paths.
It fails when a register stays without a clock, when one of them has no timed
path into it or out of it on either side, or when a slack is negative.

--fault shut leaves the gates shut; --fault hold adds 60 ps of hold
uncertainty. Each must fail.
"""
import argparse
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_report import Report, run_session

CORNERS = ["SS", "TT", "FF"]
SESSION_SECONDS = 1800

parser = argparse.ArgumentParser()
parser.add_argument("work", type=Path)
parser.add_argument("--fault", choices=["shut", "hold"])
arguments = parser.parse_args()
report = Report("SCAN SHIFT TIMING", arguments.work)
say, finish, setting = report.say, report.finish, report.setting
work = report.work
if arguments.fault:
    report.scope = f" (fault {arguments.fault})"


threads = setting("SHIFT_THREADS")
lefs = setting("SHIFT_LEFS")
netlist = Path(setting("SHIFT_NETLIST"))
spef = Path(setting("SHIFT_SPEF"))
sdc = Path("constraints/raiatea_npu_scan_shift.sdc")
libraries = {corner: setting(f"SHIFT_LIBS_{corner}") for corner in CORNERS}
for path in [netlist, spef, sdc, *[Path(name) for name in lefs.split()],
             *[Path(name) for names in libraries.values() for name in names.split()]]:
    if not path.is_file():
        say(f"FAIL inputs: {path} does not exist", True)
if report.failed:
    finish()

if arguments.fault == "hold":
    faulty = work / "raiatea_npu_scan_shift_hold_fault.sdc"
    faulty.write_text(f"source {sdc.resolve()}\n"
                      "set_clock_uncertainty -hold 68 [get_clocks core_clk]\n"
                      "set_clock_uncertainty -hold 68 [get_clocks ring_clk]\n")
    sdc = faulty


def session(corner):
    table = work / f"{corner.lower()}.tsv"
    log = work / f"{corner.lower()}.log"
    environment = {"SHIFT_LIBS": libraries[corner], "SHIFT_LEFS": lefs, "SHIFT_NETLIST": str(netlist),
                   "SHIFT_SPEF": str(spef), "SHIFT_SDC": str(sdc), "SHIFT_OUT": str(table),
                   "SHIFT_OPEN_GATES": "0" if arguments.fault == "shut" else "1"}
    command = ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit", "scripts/scan_shift_timing.tcl"]
    start = time.time()
    reason = run_session(command, environment, log, table, "SHIFT DONE", r"SHIFT FAIL|Error|ERROR", SESSION_SECONDS)
    if reason:
        return None, reason
    result = {"design": {}, "design_after": {}, "before": [], "after": [], "gates": [], "opened": [],
              "registers": {}, "spares": None, "seconds": time.time() - start}

    def slack(word):
        return None if word == "none" else float(word)

    for row in table.read_text().splitlines():
        words = row.split("\t")
        if words[0] in ("design", "design_after") and len(words) == 3:
            result[words[0]][words[1]] = float(words[2])
        elif words[0] == "unclocked" and len(words) == 3 and words[1] in ("before", "after"):
            result[words[1]].append(words[2])
        elif words[0] == "gate" and len(words) == 6:
            result["gates"].append(words[1:])
        elif words[0] == "spares" and len(words) == 2:
            result["spares"] = int(words[1])
        elif words[0] == "opened" and len(words) == 2:
            result["opened"].append(words[1])
        elif words[0] == "register" and len(words) == 6:
            result["registers"][words[1]] = {"setup in": slack(words[2]), "setup out": slack(words[3]),
                                             "hold in": slack(words[4]), "hold out": slack(words[5])}
        else:
            return None, f"unparsed line {row!r} in {table}"
    return result, ""


with ThreadPoolExecutor(len(CORNERS)) as pool:
    results = dict(zip(CORNERS, pool.map(session, CORNERS)))

summary = []
for corner in CORNERS:
    result, reason = results[corner]
    if result is None:
        say(f"FAIL scan_shift {corner}: the session failed: {reason}", True)
        summary.append((corner, None))
        continue
    if set(result["design"]) != {"max", "min"} or set(result["design_after"]) != {"max", "min"}:
        say(f"FAIL scan_shift {corner}: no worst slack of the whole design in the session's table", True)
        summary.append((corner, None))
        continue
    say(f"     scan_shift {corner}: as sign-off reads the mode, setup {result['design']['max']:.2f} ps, "
        f"hold {result['design']['min']:.2f} ps, {len(result['before'])} register clock pins without a clock "
        f"({result['seconds']:.0f} s)")
    if result["spares"] is None:
        say(f"FAIL scan_shift {corner}: no count of spare flops in the session's table", True)
        summary.append((corner, None))
        continue
    if result["spares"]:
        say(f"     scan_shift {corner}: {result['spares']} spare flops left out, their clock pins on a tie cell "
            f"(spare cells for metal-only changes)")
    for name, master, ena, se, gclk in result["gates"]:
        if ena == "0" and se == "1":
            say(f"     scan_shift {corner}: {name} ({master}) ENA {ena} SE {se}, GCLK taken as {gclk}; "
                f"{'opened' if name in result['opened'] else 'left shut'}")
    if not result["before"]:
        say(f"     scan_shift {corner}: no register is without a clock as sign-off reads the mode, "
            f"so this check stands in for nothing here")
    problems = []
    if result["after"]:
        problems.append(f"{len(result['after'])} register clock pins still without a clock: "
                        + ", ".join(result["after"][:8]) + (" ..." if len(result["after"]) > 8 else ""))
    worst = {}
    for register, sides in sorted(result["registers"].items()):
        for side, value in sides.items():
            if value is None:
                problems.append(f"{register}: no timed {side} path")
                continue
            if side not in worst or value < worst[side][0]:
                worst[side] = (value, register)
            if value < 0:
                problems.append(f"{register}: {side} slack {value:.2f} ps")
    for side in ("min", "max"):
        if result["design_after"][side] < 0:
            problems.append(f"whole design with the gates open: worst {'hold' if side == 'min' else 'setup'} "
                            f"slack {result['design_after'][side]:.2f} ps")
    for side, (value, register) in sorted(worst.items()):
        say(f"     scan_shift {corner}: worst {side} {value:.2f} ps at {register}")
    report.verdict(f"scan_shift {corner}", problems,
                   f"{len(result['registers'])} registers timed, whole design with the gates open setup "
                   f"{result['design_after']['max']:.2f} ps, hold {result['design_after']['min']:.2f} ps", shown=30)
    summary.append((corner, worst))

say("")
say("corner  registers  setup in  setup out  hold in  hold out (ps, worst)")
for corner, worst in summary:
    if worst is None:
        say(f"{corner:<8}{'-':>9}")
        continue
    count = len(results[corner][0]["registers"])
    cells = [f"{worst[side][0]:.2f}" if side in worst else "-" for side in ("setup in", "setup out", "hold in", "hold out")]
    say(f"{corner:<8}{count:>9}  {cells[0]:>8}  {cells[1]:>9}  {cells[2]:>7}  {cells[3]:>8}")
finish()
