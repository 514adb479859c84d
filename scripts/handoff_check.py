#!/usr/bin/env python3
"""Liberty models against the routed block: python3 scripts/handoff_check.py VIEWS_DIR WORK_DIR [--modes ...] [--corners ...]."""
import argparse
import os
import re
import subprocess
from pathlib import Path

from check_report import Report

MODES = ["func", "scan_shift", "mbist"]
CORNERS = ["SS", "TT", "FF"]
RESETS = {"core_rst_n", "ring_rst_n"}

# Model slack less block slack, at every port with a budget and for setup and
# hold alike: at most 1 ps better, and worse by at most a tenth of the clock's
# reference arrival, which is the most that the block's 5% early and late
# derates on its own tree can move a slack.
BETTER_PS = 1.0
WORSE_SHARE = 0.10

parser = argparse.ArgumentParser()
parser.add_argument("views", type=Path)
parser.add_argument("work", type=Path)
parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
arguments = parser.parse_args()
views, work = arguments.views, arguments.work
report = Report("HANDOFF CHECK", work)
say, stop, finish, setting = report.say, report.stop, report.finish, report.setting
if (arguments.modes, arguments.corners) != (MODES, CORNERS):
    report.scope = f" ({' '.join(arguments.modes)} at {' '.join(arguments.corners)} only)"


def model_name(mode, corner):
    return f"raiatea_npu_{'' if mode == 'func' else mode + '_'}{corner.lower()}"


# Inputs
lef_file = views / "raiatea_npu.lef"
netlist_file = views / "raiatea_npu.v"
liberty_files = {(mode, corner): views / f"{model_name(mode, corner)}.lib"
                 for mode in arguments.modes for corner in arguments.corners}
early_files = {(mode, corner): views / f"{model_name(mode, corner)}_early.lib"
               for mode in arguments.modes for corner in arguments.corners}
for path in [lef_file, netlist_file, *liberty_files.values(), *early_files.values()]:
    if not path.is_file():
        stop(f"inputs: {path} does not exist (make handoff-views)")

# Ports of the netlist
text = netlist_file.read_text(errors="replace")
start = text.find("module raiatea_npu ")
first_wire = re.compile(r"^\s*wire\b", re.M).search(text, start)
if start < 0 or not first_wire:
    stop(f"netlist: no module raiatea_npu with wires in {netlist_file}")
declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[start:first_wire.start()], re.M)
if not declarations:
    stop(f"netlist: no port declarations in {netlist_file}")
ports = {}
for direction, high, low, name in declarations:
    if high:
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
    else:
        ports[name] = direction

# Wrapper: the model and the block's ports, wired straight through
names = []
for direction, high, low, name in declarations:
    if name not in names:
        names.append(name)
wrapper = ["module raiatea_npu_wrapper (" + ", ".join(names) + ");"]
for direction, high, low, name in declarations:
    wrapper.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
wrapper.append("  raiatea_npu u_npu (" + ", ".join(f".{name}({name})" for name in names) + ");")
wrapper.append("endmodule")
wrapper_file = work / "raiatea_npu_wrapper.v"
wrapper_file.write_text("\n".join(wrapper) + "\n")


def run_ports(label, environment):
    table = work / f"{label}.tsv"
    log = work / f"{label}.log"
    table.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", setting("HANDOFF_THREADS"), "-exit",
               str(Path(__file__).with_name("handoff_ports.tcl"))]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment, "PORTS_OUT": str(table)},
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or "PORTS DONE" not in log.read_text(errors="replace") or not table.is_file():
        stop(f"{label}: the session did not finish (status {status}, see {log})")
    references, rows, untimed = {}, {}, {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "port" and len(fields) == 9:
            rows[fields[1]] = {"direction": fields[2],
                               "max": None if fields[4] == "none" else (fields[3], float(fields[4]), fields[5]),
                               "min": None if fields[7] == "none" else (fields[6], float(fields[7]), fields[8])}
        elif fields[0] == "untimed" and len(fields) == 4:
            untimed[fields[1]] = (fields[2], fields[3])
        else:
            stop(f"{label}: unreadable line in {table}: {line[:80]}")
    return references, rows, untimed


# Ports that a test mode's model states to have no arcs, by kind, from its
# comment lines: case analysis holds them, or the timer clocks none of the
# registers on their paths.
def stated_untimed(path, mode):
    stated = {}
    for kind, names in re.findall(rf"^/\* No arcs in {mode}, (held by case analysis|untimed): ([^(*]+)",
                                  path.read_text(errors="replace"), re.M):
        for name in names.split(","):
            stated[name.strip()] = "constant" if kind.startswith("held") else "registers"
    return stated


for mode in arguments.modes:
    # The functional check reads its settings and labels its lines as in
    # release 1.0.1. The test modes' lines name the mode.
    test_mode = mode != "func"
    prefix = f"{mode} " if test_mode else ""
    sdc = setting(f"HANDOFF_SDC_{mode.upper()}" if test_mode else "HANDOFF_SDC")
    for corner in arguments.corners:
        libraries = setting(f"HANDOFF_ICG_LIBS_{corner}" if test_mode else f"HANDOFF_LIBS_{corner}")
        label = f"{prefix}{corner}"
        work_label = f"{prefix.replace(' ', '_')}{corner.lower()}"
        common = {"PORTS_LIBS": libraries, "PORTS_SDC": sdc}
        block_references, block, block_untimed = run_ports(f"block_{work_label}", {
            **common, "PORTS_DB": setting("HANDOFF_DB"), "PORTS_SPEF": setting("HANDOFF_SPEF")})
        model_references, model, _ = run_ports(f"model_{work_label}", {
            **common, "PORTS_MODEL": str(liberty_files[mode, corner]),
            "PORTS_MODEL_EARLY": str(early_files[mode, corner]),
            "PORTS_TECH_LEF": setting("HANDOFF_TECH_LEF"),
            "PORTS_ABSTRACT": str(lef_file), "PORTS_WRAPPER": str(wrapper_file)})

        if set(block) != set(model) or set(block) != {name for name in ports if name not in ("core_clk", "ring_clk")}:
            stop(f"{label}: the block and the wrapper time different ports")

        # The block's budgets count from its reference register, the wrapper's
        # from the clock's edge, so the wrapper's slacks are moved by the
        # difference before they are compared. The reference sits in an input's
        # arrival and in an output's required time.
        groups = {}
        skipped = []
        unreached = {}
        for name in sorted(block):
            direction = block[name]["direction"]
            for side in ("max", "min"):
                ours, theirs = block[name][side], model[name][side]
                if (ours is None) != (theirs is None):
                    say(f"FAIL {label} {name}: {side} path in the {'block' if theirs is None else 'model'} only", True)
                    continue
                if ours is None:
                    unreached.setdefault(name, []).append(side)
                    continue
                if ours[0] != theirs[0]:
                    say(f"FAIL {label} {name}: clock {ours[0]} in the block, {theirs[0]} in the model", True)
                    continue
                if name in RESETS:
                    skipped.append(f"{name} {side}")
                    continue
                index = 0 if side == "max" else 1
                shift = block_references[ours[0]][index] - model_references[ours[0]][index]
                sign = {("input", "max"): -1, ("input", "min"): 1, ("output", "max"): 1, ("output", "min"): -1}[direction, side]
                moved = theirs[1] + sign * shift
                groups.setdefault((direction, side), []).append((moved - ours[1], name, ours[1], moved, block_references[ours[0]][index]))

        say(f"{label}: references core_clk {block_references['core_clk'][0]:.1f}/{block_references['core_clk'][1]:.1f} ps, "
            f"ring_clk {block_references['ring_clk'][0]:.1f}/{block_references['ring_clk'][1]:.1f} ps (late/early) in the block")
        for direction in ("input", "output"):
            for side in ("max", "min"):
                if (direction, side) not in groups:
                    say(f"FAIL {label} {direction}s {'setup' if side == 'max' else 'hold'}: no port compared", True)
        for (direction, side), rows in sorted(groups.items()):
            group = f"{label} {direction}s {'setup' if side == 'max' else 'hold'}"
            rows.sort()
            worst_block = min(rows, key=lambda row: row[2])
            worst_model = min(rows, key=lambda row: row[3])
            summary = (f"{len(rows)} ports, worst slack {worst_block[2]:.1f} ps ({worst_block[1]}) in the block, "
                       f"{worst_model[3]:.1f} ps ({worst_model[1]}) from the model, model - block {rows[0][0]:+.1f} to {rows[-1][0]:+.1f} ps")
            wrong = [row for row in rows if row[0] < -WORSE_SHARE * row[4] or row[0] > BETTER_PS]
            allowed = f"-{WORSE_SHARE:.0%} of the reference to +{BETTER_PS:.0f} ps"
            if wrong:
                say(f"FAIL {group}: {len(wrong)} ports outside {allowed}", True)
                for difference, name, ours, moved, reference in sorted(wrong, key=lambda row: -abs(row[0]))[:10]:
                    say(f"    {name}: block {ours:.1f} ps, model {moved:.1f} ps ({difference:+.1f}, reference {reference:.1f} ps)")
            else:
                say(f"PASS {group}: {summary} (allowed {allowed})")
        if skipped:
            say(f"{label}: not compared: {', '.join(skipped)} (bounded by set_max_delay, not by a port budget)")

        # Sides timed neither in the block nor in the model. In a test mode
        # each must have its reason in the block's session, and a port that
        # has no path at all must be stated so in both of the models.
        if test_mode:
            stated = stated_untimed(liberty_files[mode, corner], mode)
            if stated_untimed(early_files[mode, corner], mode) != stated:
                say(f"FAIL {label}: the late and the early model state different ports without arcs", True)
            reasons = {}
            stopped = set()
            problems = []
            for name, sides in sorted(unreached.items()):
                kind, registers = block_untimed.get(name, ("timed", "-"))
                if len(sides) == 1 and name in RESETS:
                    reasons.setdefault("set_false_path -hold on the raw resets", []).append(f"{name} {sides[0]}")
                elif len(sides) == 1:
                    problems.append(f"{name} {sides[0]}: timed neither in the block nor in the model")
                elif kind == "constant":
                    reasons.setdefault("case analysis", []).append(name)
                elif kind == "registers":
                    reasons.setdefault("unclocked", []).append(name)
                    stopped.update(registers.split(","))
                else:
                    problems.append(f"{name}: timed neither in the block nor in the model, and no reason found")
                if len(sides) == 2 and kind in ("constant", "registers") and stated.get(name) != kind:
                    problems.append(f"{name}: without a path in the block ({'case analysis' if kind == 'constant' else 'no clock'}), "
                                    f"and the model {'states it otherwise' if name in stated else 'does not say so'}")
            for name, kind in sorted(stated.items()):
                if name not in unreached or len(unreached[name]) != 2:
                    problems.append(f"{name}: the model states it without arcs, and the block times it")
            if problems:
                report.verdict(f"{label} ports without arcs", problems, "")
            for reason, names in reasons.items():
                if reason == "unclocked":
                    reason = (f"no clock at {', '.join(sorted(stopped))}, whose clock pins case analysis holds "
                              f"at a constant, as the models state")
                say(f"{label}: not compared: {', '.join(names)} ({reason})")

        at_sram = sorted({name for name in block for side in ("max", "min")
                          if block[name][side] and re.match(r"fake(ram|regfile)", block[name][side][2])})
        if at_sram:
            say(f"NOTE {label}: port paths at an SRAM, whose views are typical only: {', '.join(at_sram)}")
        else:
            say(f"{label}: no port path starts or ends at an SRAM")

finish()
