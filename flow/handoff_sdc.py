"""One mode's hand-off SDC, with its budget reference resolved on the routed block:
python3 flow/handoff_sdc.py MODE_SDC OUTPUT WORK_DIR."""
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]

mode_file, target, work = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
mode = re.fullmatch(r"raiatea_npu_(\w+)\.sdc", mode_file.name)
if not mode:
    sys.exit(f"{mode_file}: not a mode's SDC (raiatea_npu_MODE.sdc)")
mode = mode[1]
for name in ["HANDOFF_DB", "HANDOFF_SPEF", "HANDOFF_THREADS", *[f"HANDOFF_LIBS_{corner}" for corner in CORNERS]]:
    if not os.environ.get(name):
        sys.exit(f"handoff_sdc: {name} is not set")

# Mode settings first, then the shared file in place of its source line, as
# sign-off reads them
source_line = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+\.sdc)\]\s*$")
lines = mode_file.read_text().splitlines()
sourced = [(index, match[1]) for index, line in enumerate(lines) if (match := source_line.match(line))]
if len(sourced) != 1:
    sys.exit(f"{mode_file}: expected one source of a shared SDC beside it, found {len(sourced)}")
index, shared_name = sourced[0]
shared = mode_file.parent / shared_name
if not shared.is_file():
    sys.exit(f"{mode_file}: {shared} does not exist")
if source_line.search(shared.read_text()) or "[info script]" in shared.read_text():
    sys.exit(f"{shared} sources a file of its own, which this script does not follow")
merged = [*lines[:index], f"# {shared_name}", *shared.read_text().splitlines(), *lines[index + 1:]]

# Clock arrivals at every register, one session a corner
work.mkdir(parents=True, exist_ok=True)
arrivals = {}
chosen = {}
means = {}
for corner in CORNERS:
    table = work / f"arrivals_{mode}_{corner.lower()}.tsv"
    log = work / f"arrivals_{mode}_{corner.lower()}.log"
    table.unlink(missing_ok=True)
    environment = {"HANDOFF_LIBS": os.environ[f"HANDOFF_LIBS_{corner}"], "HANDOFF_DB": os.environ["HANDOFF_DB"],
                   "HANDOFF_SPEF": os.environ["HANDOFF_SPEF"], "HANDOFF_MODE_SDC": str(mode_file),
                   "HANDOFF_ARRIVALS": str(table)}
    print(f"handoff: {mode} clock arrivals at {corner}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", os.environ["HANDOFF_THREADS"],
                                 "-exit", "flow/handoff_sdc.tcl"], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or "HANDOFF ARRIVALS written" not in log.read_text() or not table.is_file():
        sys.exit(f"handoff_sdc: the {corner} session failed, see {log}")
    for row in table.read_text().splitlines():
        words = row.split("\t")
        if words[0] == "mean":
            means[words[1], corner] = float(words[2])
        elif words[0] == "chosen":
            chosen[words[1], corner] = words[2]
        elif words[0] == "register":
            pin, clock, cell, late, early = words[1:]
            arrivals.setdefault(clock, {}).setdefault(pin, {"cell": cell})[corner] = (float(late), float(early))
        else:
            sys.exit(f"{table}: unparsed line {row!r}")

# Reference arrival of each clock at each corner
# Sign-off times one corner a session, so at_mean_arrival takes the register
# nearest that corner's own mean, and the corners take different registers.
# A budget moves with the reference's arrival one for one. On closure-4 the
# register nearest all three choices, late and early, is 0.36 ps from one of
# them in func and mbist but 0.85 ps in scan_shift, so the file carries each
# corner's figures. Each choice's distance from the mean at the other
# corners is printed for the record.
figures = {}
for clock, pins in sorted(arrivals.items()):
    for corner in CORNERS:
        pin = chosen.get((clock, corner))
        if pin is None:
            sys.exit(f"handoff_sdc: no reference register of {clock} at {corner}")
        if pin not in pins or corner not in pins[pin]:
            sys.exit(f"handoff_sdc: {pin}, the {corner} reference of {clock}, has no arrival")
        figures.setdefault(clock, {})[corner] = (pin, *pins[pin][corner])
        apart = ", ".join(f"{other} {sum(pins[pin][other]) / 2 - means[clock, other]:+.2f}" for other in CORNERS)
        print(f"handoff: {mode} {clock} {corner}: {pin}, {pins[pin][corner][0]:.3f} / {pins[pin][corner][1]:.3f} ps "
              f"(from the mean: {apart} ps)")

# Budget reference
# The helper's source line becomes the table of figures, and each budget
# counts from the clock's edge plus the figure: the late arrival for -max,
# the early one for -min, added on inputs and taken off on outputs.
edge_call = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
delay_call = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (?:(-max|-min) )?(\S+) (.+)$")
edges = {}
written = []
for line in merged:
    if line.strip() == "source /opt/signoff/sdc.tcl":
        written += [
            "# Reference clock arrivals (ps), late and early, at the register nearest the",
            "# registers' mean at each corner. The budgets count from the clock's edge",
            "# plus these, so the file is read with ::raiatea_npu_corner set to SS, TT",
            "# or FF, one corner a session.",
        ]
        for clock in sorted(figures):
            for corner in CORNERS:
                pin, late, early = figures[clock][corner]
                written.append(f"#   {clock} {corner} {late:7.3f} {early:7.3f}  {pin}")
        written.append("set reference_arrival [dict create \\")
        for corner in CORNERS:
            pairs = " ".join(f"{clock} {{{figures[clock][corner][1]:.3f} {figures[clock][corner][2]:.3f}}}"
                             for clock in sorted(figures))
            written.append(f"    {corner} {{{pairs}}} \\")
        written[-1] = written[-1][:-2] + "]"
        written += [
            "if {![info exists ::raiatea_npu_corner] || ![dict exists $reference_arrival $::raiatea_npu_corner]} {",
            f"    error \"raiatea_npu {mode} constraints: set raiatea_npu_corner to SS, TT or FF first\"",
            "}",
        ]
        continue
    match = edge_call.match(line)
    if match:
        variable, clock = match[1], match[2]
        if clock not in figures:
            sys.exit(f"handoff_sdc: {clock} has no reference arrival")
        name = re.sub(r"_edge$", "", variable)
        edges[variable] = (clock, name)
        written.append(f"lassign [dict get $reference_arrival $::raiatea_npu_corner {clock}] {name}_late {name}_early")
        continue
    match = delay_call.match(line)
    if match and match[2] in edges:
        command, variable, side, value, rest = match[1], match[2], match[3], match[4], match[5]
        clock, name = edges[variable]
        operator = "+" if command == "set_input_delay" else "-"
        for each in [side] if side else ["-max", "-min"]:
            arrival = f"${name}_late" if each == "-max" else f"${name}_early"
            written.append(f"{command} -clock {clock} {each} [expr {{{value} {operator} {arrival}}}] {rest}")
        continue
    written.append(line)
leftover = [line for line in written
            if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/|^\s*source\b|-reference_pin", line)
            or any(f"${variable}" in line for variable in edges)]
if leftover:
    sys.exit(f"handoff_sdc: {mode_file} still needs the sign-off helper: {leftover[0]!r}")

header = f"# Generated by make handoff: raiatea_npu {mode} constraints with the budget reference resolved on the routed block"
target.write_text("\n".join([header, *written]) + "\n")
print(f"{target}: {mode_file.name} with {shared_name} in place and the reference arrivals of {len(figures)} clocks")
