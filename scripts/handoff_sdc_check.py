#!/usr/bin/env python3
"""Hand-off SDCs against sign-off's own constraints: python3 scripts/handoff_sdc_check.py VIEWS_DIR WORK_DIR."""
import argparse
import re
import time
from pathlib import Path

from check_report import Report, run_session

MODES = ["func", "scan_shift", "mbist"]
CORNERS = ["SS", "TT", "FF"]
LIMIT_PS = 0.5
SESSION_SECONDS = 1800
SRAM_VIEWS = ["fakeram7_2048x39.lib", "fakeram_256x64.lib", "fakeregfile_128x64.lib"]

parser = argparse.ArgumentParser()
parser.add_argument("views", type=Path)
parser.add_argument("work", type=Path)
parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
arguments = parser.parse_args()
views, work = arguments.views, arguments.work
report = Report("HANDOFF SDC CHECK", work)
say, finish, setting = report.say, report.finish, report.setting
if (arguments.modes, arguments.corners) != (MODES, CORNERS):
    report.scope = f" ({' '.join(arguments.modes)} at {' '.join(arguments.corners)} only)"


threads = setting("HANDOFF_THREADS")
lefs = setting("SDC_CHECK_LEFS")
libraries = {corner: setting(f"SDC_CHECK_LIBS_{corner}") for corner in CORNERS}
for corner, names in libraries.items():
    for name in names.split():
        if not Path(name).is_file():
            say(f"FAIL settings: {name} of the {corner} libraries does not exist", True)
    for sram in SRAM_VIEWS:
        if sram not in [Path(name).name for name in names.split()]:
            say(f"FAIL settings: no {sram} among the {corner} libraries (sign-off's SRAM views, make views)", True)
netlist = views / "raiatea_npu.v"
spef = views / "raiatea_npu_slow.spef"
handoff_sdc = {mode: views / f"raiatea_npu_{mode}.sdc" for mode in MODES}
signoff_sdc = {mode: Path("constraints") / f"raiatea_npu_{mode}.sdc" for mode in MODES}
for path in [netlist, spef, *handoff_sdc.values(), *signoff_sdc.values()]:
    if not path.is_file():
        say(f"FAIL inputs: {path} does not exist", True)
if report.failed:
    finish()

# Names outside the hand-off folder
# A die top gets the folder alone, so the SDC may read or name no other file.
# Pin names (u_cdc.copy_q[12]$_SDFFE_PN0P_/CLK) hold a slash too, so a path is
# an absolute name, a name in one of the project's folders, or the argument of
# a command that reads a file.
absolute = re.compile(r"(?:^|[\s\"'{\[(=])(/[\w.+-]+(?:/[\w.+-]*)*)")
project = re.compile(r"(?<![\w.$\]/])((?:\.\.?/|(?:build|constraints|flow|scripts|views|signoff|rtl|doc|tests)/)[\w.*/+-]*)")
reader = re.compile(r"(?:^|[\[;]\s*)(source|read_sdc|include|read_liberty|read_verilog|read_spef|read_db|open|exec|load)\s+(\S+)")
elsewhere = re.compile(r"\[info script\]|\benv\(|\bfile (?:join|dirname|normalize)\b")
folder_files = {path.name for path in views.iterdir()}
references = {}
for mode, path in handoff_sdc.items():
    text = path.read_text()
    first = text.splitlines()[0] if text else ""
    if not first.startswith("# Generated"):
        say(f"FAIL {mode} SDC: the first line does not say that the file is generated", True)
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in absolute.finditer(line):
            found.append((number, match[1]))
        for match in project.finditer(line):
            found.append((number, match[1]))
        for match in reader.finditer("" if line.lstrip().startswith("#") else line):
            name = match[2].strip("{}\"[]")
            if name not in folder_files:
                found.append((number, f"{match[1]} {name}"))
        for match in elsewhere.finditer(line):
            found.append((number, match[0]))
    # A name inside a longer one on the same line is one finding.
    found = {(number, name) for number, name in found
             if not any(other != name and name in other for line_number, other in found if line_number == number)}
    for number, name in sorted(found):
        say(f"FAIL {mode} SDC: line {number} names {name}, outside the hand-off folder", True)
    for corner, pairs in re.findall(r"^\s*(SS|TT|FF) \{(.+)\}\s*\\?\]?\s*$", text, re.M):
        for clock, late, early in re.findall(r"(\w+) \{(\S+) (\S+)\}", pairs):
            references[mode, corner, clock] = (float(late), float(early))


# One session: port slacks of the netlist under one SDC at one corner
def session(name, sdc, corner, extra):
    table = work / f"{name}.tsv"
    log = work / f"{name}.log"
    environment = {"SLACKS_LIBS": libraries[corner], "SLACKS_NETLIST": str(netlist), "SLACKS_SPEF": str(spef),
                   "SLACKS_SDC": str(sdc), "SLACKS_CORNER": corner, "SLACKS_OUT": str(table), **extra}
    # A die top's timer gets the netlist without LEF, which openroad cannot link.
    tool = "openroad" if "SLACKS_LEFS" in extra else "sta"
    command = [tool, "-no_init", "-no_splash", "-threads", threads, "-exit", "scripts/handoff_sdc_ports.tcl"]
    start = time.time()
    reason = run_session(command, environment, log, table, "SLACKS DONE", r"SLACKS (FAIL|refused)|Error|ERROR",
                         SESSION_SECONDS)
    if reason:
        return None, reason
    result = {"reference": {}, "ports": {}, "budget": {}, "stopped": {}, "seconds": time.time() - start}
    for row in table.read_text().splitlines():
        words = row.split("\t")
        if words[0] == "reference" and len(words) == 5:
            result["reference"][words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "port" and len(words) == 7:
            sides = {}
            for side, (clock, slack) in zip(("setup", "hold"), (words[3:5], words[5:7])):
                sides[side] = None if clock == "none" else (clock, float(slack))
            result["ports"][words[1]] = sides
        elif words[0] == "stopped" and len(words) == 3:
            result["stopped"][words[1]] = words[2]
        elif words[0] == "budget" and len(words) == 4:
            result["budget"][words[1]] = (set() if words[2] == "none" else set(words[2].split(",")), words[3])
        else:
            return None, f"unparsed line {row!r} in {table}"
    return result, ""


# Both constraint sets on the same netlist and parasitics, each corner and
# mode a session of its own
summary = []
for mode in arguments.modes:
    for corner in arguments.corners:
        label = f"{mode} {corner}"
        handoff, reason = session(f"{mode}_{corner.lower()}_handoff", handoff_sdc[mode], corner,
                                  {"SLACKS_FOLDER": str(views)})
        if handoff is None:
            say(f"FAIL {label}: the hand-off SDC's session failed: {reason}", True)
            say(f"     {label}: sign-off's constraints not timed, since there is nothing to compare")
            summary.append((label, None, None, 0))
            continue
        signoff, reason = session(f"{mode}_{corner.lower()}_signoff", signoff_sdc[mode], corner,
                                  {"SLACKS_LEFS": lefs})
        if signoff is None:
            say(f"FAIL {label}: the sign-off constraints' session failed: {reason}", True)
            summary.append((label, None, None, 0))
            continue

        # For the record: sign-off's reference register and the SDC's figures
        for clock, (pin, late, early) in sorted(signoff["reference"].items()):
            figures = references.get((mode, corner, clock))
            written = f"{figures[0]:.3f} / {figures[1]:.3f} ps" if figures else "none found"
            say(f"     {label} {clock}: sign-off's reference {pin} {late:.3f} / {early:.3f} ps, "
                f"hand-off SDC {written}")

        # Every budget side must be timed in both sessions. A side without a
        # budget (a reset under set_max_delay, an input under case analysis)
        # is compared where it is timed and otherwise named as not compared.
        # So is a port whose every path, in both sessions, ends at registers
        # whose clock pin case analysis holds at a constant: it has no budget
        # in this mode either.
        worst = {"setup": 0.0, "hold": 0.0}
        compared = 0
        problems = []
        untimed = []
        free = []
        for port in sorted(set(signoff["ports"]) | set(handoff["ports"])):
            ours = handoff["ports"].get(port)
            theirs = signoff["ports"].get(port)
            if ours is None or theirs is None:
                problems.append(f"{port}: in the {'hand-off' if theirs is None else 'sign-off'} session only")
                continue
            our_budget = handoff["budget"].get(port)
            budget = signoff["budget"].get(port)
            if our_budget is None or budget is None:
                problems.append(f"{port}: no budget row from the {'hand-off' if our_budget is None else 'sign-off'} "
                                f"session")
                continue
            if our_budget[0] != budget[0]:
                problems.append(f"{port}: budget {','.join(sorted(our_budget[0])) or 'none'} against sign-off's "
                                f"{','.join(sorted(budget[0])) or 'none'}")
            timed = False
            for side in ("setup", "hold"):
                if ours[side] is None and theirs[side] is None:
                    stopped = handoff["stopped"].get(port)
                    if side in budget[0] and stopped and stopped == signoff["stopped"].get(port):
                        free.append((port, side, f"no clock at {stopped.replace(',', ', ')}, whose clock pin "
                                                 f"case analysis holds at a constant"))
                    elif side in budget[0]:
                        untimed.append((port, side))
                    else:
                        reasons = [reason.removeprefix(f"{side}: ") for reason in budget[1].split("; ")
                                   if reason.startswith(f"{side}: ")]
                        free.append((port, side, ", ".join(reasons) or budget[1]))
                    continue
                timed = True
                if ours[side] is None or theirs[side] is None:
                    problems.append(f"{port} {side}: timed in the {'sign-off' if ours[side] is None else 'hand-off'} "
                                    f"session only")
                    continue
                if ours[side][0] != theirs[side][0]:
                    problems.append(f"{port} {side}: clock {ours[side][0]} against sign-off's {theirs[side][0]}")
                difference = ours[side][1] - theirs[side][1]
                if abs(difference) > abs(worst[side]):
                    worst[side] = difference
                if abs(difference) > LIMIT_PS:
                    problems.append(f"{port} {side}: sign-off {theirs[side][1]:.3f} ps, hand-off {ours[side][1]:.3f} ps "
                                    f"({difference:+.3f})")
            compared += timed
        if untimed:
            ports = {}
            for port, side in untimed:
                ports.setdefault(port, []).append(side)
            problems.insert(0, f"untimed: {len(ports)} ports with a budget have no timed path in either session: "
                            + ", ".join(f"{port} {' and '.join(sides)}" for port, sides in ports.items()))
        if compared == 0:
            problems.append("no port is timed")
        report.verdict(label, problems, f"{compared} ports, hand-off minus sign-off setup {worst['setup']:+.3f} ps, "
                                        f"hold {worst['hold']:+.3f} ps", shown=40)
        # Not compared, by port, with the reason that it has no budget
        sides = {}
        for port, side, reason in free:
            sides.setdefault((port, reason), []).append(side)
        for (port, reason), names in sorted(sides.items()):
            say(f"     {label} not compared: {port} {' and '.join(names)} ({reason})")
        summary.append((label, worst["setup"], worst["hold"], compared))

say("")
say("mode corner       ports  setup (ps)  hold (ps)")
for label, setup, hold, compared in summary:
    if setup is None:
        say(f"{label:<18}{'-':>6}  {'-':>10}  {'-':>9}")
    else:
        say(f"{label:<18}{compared:>6}  {setup:>+10.3f}  {hold:>+9.3f}")
finish()
