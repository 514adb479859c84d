#!/usr/bin/env python3
"""Abstract against the floorplan: python3 scripts/handoff_abstract_check.py ABSTRACT_LEF WORK_DIR."""
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from check_report import Report

SIGNAL_TOP_LAYER = 7
SUPPLY_LAYER = "M9"
LANDING_LAYER = "Pad"

# The top's 20 um landing keeps the Pad layer's wide-shape spacing (3 um in
# the kit's tech LEF) from the obstruction, so an opening may reach that far
# past its landing.
PAD_CLEARANCE_UM = 3.0

lef_file, work = Path(sys.argv[1]), Path(sys.argv[2])
report = Report("ABSTRACT CHECK", work)
say, stop, finish, setting, verdict = report.say, report.stop, report.finish, report.setting, report.verdict


# Rectangles are (x0, y0, x1, y1) in database units
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def subtract(pieces, hole):
    kept = []
    for piece in pieces:
        if not overlaps(piece, hole):
            kept.append(piece)
            continue
        x0, y0, x1, y1 = piece
        low, high = max(y0, hole[1]), min(y1, hole[3])
        if hole[1] > y0:
            kept.append((x0, y0, x1, hole[1]))
        if hole[3] < y1:
            kept.append((x0, hole[3], x1, y1))
        if hole[0] > x0:
            kept.append((x0, low, hole[0], high))
        if hole[2] < x1:
            kept.append((hole[2], low, x1, high))
    return kept


def uncovered(region, cover):
    for box in cover:
        region = subtract(region, box)
        if not region:
            break
    return region


def um(value):
    return value / dbu


def show(box):
    return f"x {um(box[0]):.3f} to {um(box[2]):.3f}, y {um(box[1]):.3f} to {um(box[3]):.3f} um"


def run_shapes(label, environment):
    table = work / f"{label}.tsv"
    log = work / f"{label}.log"
    table.unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", setting("HANDOFF_THREADS"), "-exit",
               str(Path(__file__).with_name("handoff_abstract_shapes.tcl"))]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment, "SHAPES_OUT": str(table)},
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0 or "SHAPES DONE" not in text or not table.is_file():
        stop(f"{label}: the session did not finish (status {status}, see {log})")
    return [line.split("\t") for line in table.read_text().splitlines()], text


def box_of(fields):
    return tuple(int(value) for value in fields)


# Floorplan geometry from the block
if not lef_file.is_file():
    stop(f"inputs: {lef_file} does not exist")
rows, _ = run_shapes("block", {"SHAPES_DB": setting("HANDOFF_DB"), "SHAPES_GEOMETRY": setting("HANDOFF_GEOMETRY"),
                               "SHAPES_BUMP_OFFSET": setting("HANDOFF_BUMP_OFFSET")})
dbu = None
die = keepout = None
landings, left_out, straps, block_layers, ports = [], [], {"VDD": [], "VSS": []}, set(), {}
for fields in rows:
    kind = fields[0]
    if kind == "dbu" and len(fields) == 2:
        dbu = int(fields[1])
    elif kind == "die" and len(fields) == 5:
        die = box_of(fields[1:])
    elif kind == "keepout" and len(fields) == 5:
        keepout = box_of(fields[1:])
    elif kind in ("landing", "left_out") and len(fields) == 6:
        (landings if kind == "landing" else left_out).append((fields[1], box_of(fields[2:])))
    elif kind == "strap" and len(fields) == 6 and fields[1] in straps:
        straps[fields[1]].append(box_of(fields[2:]))
    elif kind == "layer" and len(fields) == 2:
        block_layers.add(fields[1])
    elif kind == "port" and len(fields) == 4:
        ports[fields[1]] = (fields[2], fields[3])
    else:
        stop(f"block: unreadable line: {chr(9).join(fields)[:80]}")
if None in (dbu, die, keepout) or not landings or not straps["VDD"] or not straps["VSS"] or not block_layers:
    stop("block: die, keep-out, landings, straps or layers missing from the block's shapes")
say(f"block: die {show(die)}, keep-out {show(keepout)}, {len(landings)} landings, "
    f"{len(left_out)} bump position(s) left out, layers {' '.join(sorted(block_layers))}")
if len(left_out) != 1:
    say(f"FAIL block: {len(left_out)} bump positions in the keep-out, the floorplan leaves out exactly one", True)

# The abstract as text
lef = lef_file.read_text()
macro = re.search(r"^\s*MACRO\s+raiatea_npu\s*$(.*?)^\s*END\s+raiatea_npu\s*$", lef, re.M | re.S)
if not macro:
    stop(f"abstract: no MACRO raiatea_npu in {lef_file}")
lef = macro[1]
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if not size:
    stop(f"abstract: no SIZE in {lef_file}")


def shapes_of(block):
    shapes, layer = [], None
    for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([^;]*);|(POLYGON|VIA)\b", block):
        if word[1]:
            layer = word[1]
        elif word[3]:
            stop(f"abstract: {word[3]} shapes are not read by this check")
        else:
            values = word[2].split()
            if len(values) != 4 or layer is None:
                stop(f"abstract: unreadable RECT {word[2].strip()}")
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in values)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return shapes


pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    use = re.search(r"USE\s+(\w+)", match[2])
    direction = re.search(r"DIRECTION\s+(\w+)", match[2])
    pins[match[1]] = {"use": use[1] if use else "SIGNAL", "direction": direction[1] if direction else "",
                      "shapes": shapes_of(match[2])}
obstructions = {}
obs_blocks = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.M | re.S)
for block in obs_blocks:
    for layer, box in shapes_of(block):
        obstructions.setdefault(layer, []).append(box)

# The abstract as OpenROAD reads it after the kit's tech LEF
rows, log = run_shapes("abstract", {"SHAPES_TECH_LEF": setting("HANDOFF_TECH_LEF"), "SHAPES_ABSTRACT": str(lef_file)})
read_size, read_obstructions, read_pins = None, {}, {}
for fields in rows:
    if fields[0] == "size" and len(fields) == 3:
        read_size = (int(fields[1]), int(fields[2]))
    elif fields[0] == "obstruction" and len(fields) == 6:
        read_obstructions.setdefault(fields[1], []).append(box_of(fields[2:]))
    elif fields[0] == "pin" and len(fields) == 6:
        read_pins[fields[1]] = read_pins.get(fields[1], 0) + 1
    else:
        stop(f"abstract read: unreadable line: {chr(9).join(fields)[:80]}")
problems = []
messages = [line for line in log.splitlines() if re.match(r"\[(ERROR|WARNING|CRITICAL)", line)]
undefined_overlap = [line for line in messages if re.search(r"ODB-0176\].*undefined layer \(OVERLAP\)", line)]
for line in messages:
    if line not in undefined_overlap:
        problems.append(line)
for layer in sorted(set(obstructions) | set(read_obstructions)):
    if layer == "OVERLAP" and undefined_overlap:
        continue
    if sorted(obstructions.get(layer, [])) != sorted(read_obstructions.get(layer, [])):
        problems.append(f"{layer}: {len(obstructions.get(layer, []))} obstruction rectangles in the file, "
                        f"{len(read_obstructions.get(layer, []))} read")
for name, pin in pins.items():
    if len(pin["shapes"]) != read_pins.get(name, 0):
        problems.append(f"{name}: {len(pin['shapes'])} shapes in the file, {read_pins.get(name, 0)} read")
verdict("read", problems, f"read_lef after the tech LEF gave every obstruction and pin shape"
        + (", with OVERLAP reported as undefined (ODB-0176), since the kit's tech LEF has no OVERLAP layer"
           if undefined_overlap else ""))

# Outline, pins on their edges, supply pins on M9
problems = []
width, height = round(float(size[1]) * dbu), round(float(size[2]) * dbu)
if (0, 0, width, height) != die or read_size != (width, height):
    problems.append(f"SIZE {size[1]} by {size[2]} um is not the die {show(die)}")
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
signal_ports = {name: kind for name, kind in ports.items() if kind[1] not in ("POWER", "GROUND")}
for name in sorted(set(signal_ports) ^ set(signal_pins)):
    problems.append(f"{name} is {'a port of the block only' if name in signal_ports else 'in the abstract only'}")
for name, pin in sorted(signal_pins.items()):
    if not pin["shapes"]:
        problems.append(f"{name} has no shape")
        continue
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    level = re.fullmatch(r"M(\d+)", layer)
    if not level or int(level[1]) > SIGNAL_TOP_LAYER:
        problems.append(f"{name} is on {layer}, above M{SIGNAL_TOP_LAYER}")
    found = ("west" if x0 <= die[0] else "east" if x1 >= die[2] else "south" if y0 <= die[1]
             else "north" if y1 >= die[3] else "inside")
    wanted = "west" if name.startswith(("pix_", "wld_")) else "east" if name.startswith("res_") else "south"
    if found != wanted:
        problems.append(f"{name} is on the {found} edge, not {wanted}")
    elif wanted == "south" and x1 > keepout[0]:
        problems.append(f"{name} is not west of the keep-out's column")
    if name in signal_ports and pin["direction"] != signal_ports[name][0]:
        problems.append(f"{name} is {pin['direction']} in the abstract and {signal_ports[name][0]} in the block")
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(net)
    if not pin or pin["use"] != use:
        problems.append(f"no {use} pin {net}")
    elif not pin["shapes"]:
        problems.append(f"{net} has no shape")
    elif any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"]):
        problems.append(f"{net} has shapes off {SUPPLY_LAYER}")
verdict("pins", problems, f"{len(signal_pins)} signal pins on their edges and on M{SIGNAL_TOP_LAYER} or below, "
        f"VDD and VSS on {SUPPLY_LAYER} only, SIZE equal to the die")

# Keep-out opening and outline
problems = []
outline = obstructions.get("OVERLAP", [])
if not outline:
    problems.append("no OVERLAP outline")
for layer in sorted(obstructions):
    inner = [box for box in obstructions[layer] if overlaps(box, keepout)]
    if inner:
        problems.append(f"{layer}: {len(inner)} obstruction(s) inside the keep-out, such as {show(inner[0])}")
for name, pin in sorted(pins.items()):
    for layer, box in pin["shapes"]:
        if overlaps(box, keepout):
            problems.append(f"{name}: pin shape on {layer} inside the keep-out, {show(box)}")
if outline:
    if any(not inside(box, die) for box in outline):
        problems.append("OVERLAP reaches outside the die")
    missing = uncovered(subtract([die], keepout), outline)
    if missing:
        problems.append(f"OVERLAP leaves {len(missing)} part(s) of the block out, such as {show(missing[0])}")
verdict("opening", problems, f"nothing obstructed inside the keep-out on {len(obstructions)} layers, "
        f"OVERLAP outline is the die less the keep-out ({len(outline)} rectangles)")

# Obstruction of the rest of the block on every layer
problems = []
grow = round(PAD_CLEARANCE_UM * dbu)
openings = {LANDING_LAYER: [(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow) for _, box in landings],
            SUPPLY_LAYER: [(max(strap[0], box[0]), max(strap[1], box[1]), min(strap[2], box[2]), min(strap[3], box[3]))
                           for net, box in landings for strap in straps[net] if overlaps(strap, box)]}
required = sorted(block_layers | {layer for layer in obstructions if layer != "OVERLAP"})
for layer in required:
    if layer not in obstructions:
        problems.append(f"{layer} is not obstructed")
        continue
    allowed = openings.get(layer, []) + [box for pin in pins.values() for pin_layer, box in pin["shapes"]
                                         if pin_layer == layer]
    region = subtract([die], keepout)
    for box in allowed:
        region = subtract(region, box)
    missing = uncovered(region, obstructions[layer])
    if missing:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in missing) / dbu / dbu
        problems.append(f"{layer}: {area:.1f} um2 open outside the keep-out, pins and landings, "
                        f"such as {show(max(missing, key=lambda box: (box[2] - box[0]) * (box[3] - box[1])))}")
verdict("obstruction", problems, f"the block less the keep-out obstructed on {', '.join(required)}, "
        f"open only at the pins and the landings")

# Landings: open on Pad, own straps exposed, the other net's covered
problems = []
power = tomllib.loads(Path(setting("HANDOFF_SIGNOFF_CONFIG")).read_text()).get("power", {})
sources = {net: [] for net in straps}
for net in sources:
    for point in power.get("sources", {}).get(net, []):
        if len(point) != 3 or point[0] != SUPPLY_LAYER:
            stop(f"sign-off sources: unreadable point {point} of {net}")
        sources[net].append((round(point[1] * dbu), round(point[2] * dbu)))
    if not sources[net]:
        stop(f"sign-off sources: no sources.{net} in [power] of {setting('HANDOFF_SIGNOFF_CONFIG')}")
supply_shapes = {net: [box for _, box in pins.get(net, {"shapes": []})["shapes"]] for net in straps}
for net, landing in landings:
    other = "VSS" if net == "VDD" else "VDD"
    where = f"{net} landing {show(landing)}"
    if any(overlaps(box, landing) for box in obstructions.get(LANDING_LAYER, [])):
        problems.append(f"{where}: {LANDING_LAYER} obstructed")
    own = [(max(strap[0], landing[0]), max(strap[1], landing[1]), min(strap[2], landing[2]), min(strap[3], landing[3]))
           for strap in straps[net] if overlaps(strap, landing)]
    if not own:
        problems.append(f"{where}: no {net} strap under it in the block")
    for piece in own:
        if uncovered([piece], supply_shapes[net]):
            problems.append(f"{where}: {net} strap at x {um(piece[0]):.3f} um is not a pin shape")
        elif not any(piece[0] <= x <= piece[2] and piece[1] <= y <= piece[3] for x, y in sources[net]):
            problems.append(f"{where}: no sign-off feed point on the {net} strap at x {um(piece[0]):.3f} um")
    if any(overlaps(box, landing) for box in supply_shapes[other]):
        problems.append(f"{where}: {other} pin shapes exposed under it")
    for strap in straps[other]:
        if overlaps(strap, landing):
            piece = (max(strap[0], landing[0]), max(strap[1], landing[1]), min(strap[2], landing[2]), min(strap[3], landing[3]))
            if uncovered([piece], obstructions.get(SUPPLY_LAYER, [])):
                problems.append(f"{where}: {other} strap at x {um(piece[0]):.3f} um not obstructed on {SUPPLY_LAYER}")
for net, shapes in supply_shapes.items():
    for box in shapes:
        if not any(inside(box, strap) for strap in straps[net]):
            problems.append(f"{net} pin shape {show(box)} is not on a {net} strap of the block")
        if not any(inside(box, landing) for landing_net, landing in landings if landing_net == net):
            problems.append(f"{net} pin shape {show(box)} lies outside the {net} landings")
    for x, y in sources[net]:
        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in shapes):
            problems.append(f"sign-off feed point {net} ({um(x):.3f}, {um(y):.3f}) is on no {net} pin shape")
counts = {net: sum(1 for landing_net, _ in landings if landing_net == net) for net in straps}
verdict("landings", problems, f"{len(landings)} landings ({counts['VDD']} VDD, {counts['VSS']} VSS) open on "
        f"{LANDING_LAYER}, {len(supply_shapes['VDD'])} VDD and {len(supply_shapes['VSS'])} VSS strap pieces "
        f"under their own landings as pin shapes, the other net's straps obstructed there, "
        f"{len(sources['VDD'])} + {len(sources['VSS'])} sign-off feed points on them")

finish()
