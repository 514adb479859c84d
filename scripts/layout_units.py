"""Placed cells coloured by unit: python3 scripts/layout_units.py DEF PNG"""
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from lef_sizes import lef_sizes

def_file, png_file = sys.argv[1:3]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Cell sizes
sizes = lef_sizes(flow_home)

# Die, cells, pins, blockages and nets
dbu = 1000.0
die = None
cells = {}
pins = []
blockages = []
nets = []
members = None
section = None
with open(def_file) as stream:
    for line in stream:
        text = line.strip()
        words = text.split()
        if section is None:
            if words[:1] == ["UNITS"]:
                dbu = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = db.DBox(float(words[2]) / dbu, float(words[3]) / dbu,
                              float(words[6]) / dbu, float(words[7]) / dbu)
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["BLOCKAGES"], ["NETS"]):
                section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"] and "(" in words:
            place = words.index("(")
            cells[words[1].replace("\\", "")] = (words[2], float(words[place + 1]) / dbu,
                                                 float(words[place + 2]) / dbu, words[place + 4])
        elif section == "PINS":
            if words[:1] == ["-"]:
                pin = words[1]
                power = "SPECIAL" in words
            elif ("FIXED" in words or "PLACED" in words) and not power:
                place = words.index("(")
                pins.append((pin, float(words[place + 1]) / dbu, float(words[place + 2]) / dbu))
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            numbers = [float(word) / dbu for word in re.findall(r"-?\d+", text)]
            blockages.append(db.DBox(*numbers[:4]))
        elif section == "NETS":
            if words[:1] == ["-"]:
                members = []
                nets.append(members)
                text = text.split(None, 2)[2] if len(words) > 2 else ""
            if members is not None:
                body, plus, _ = text.partition("+")
                for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", body):
                    if instance != "PIN":
                        members.append(instance.replace("\\", ""))
                if plus or text.endswith(";"):
                    members = None
if die is None:
    sys.exit(f"{def_file}: no DIEAREA")


# Units
# A unit is a top-level instance, or one inside a generate block of the top
# (g_lane[0].u_lane).
def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[0].startswith("g_"):
        return parts[0] + "." + parts[1]
    if len(parts) > 1 and parts[0].startswith("u_"):
        return parts[0]
    return None

macros = {}
placed = []
unit = {}
logic = []
buffers = []
for name, (master, *_) in cells.items():
    if re.match(r"(TAP|FILLER|PHY)", name):
        continue
    if master not in sizes:
        sys.exit(f"{name}: no LEF size for {master}")
    if master.startswith("fake"):
        macros[name] = master
        continue
    placed.append(name)
    if unit_of(name):
        unit[name] = unit_of(name)
    elif name.startswith("_"):
        logic.append(name)
    else:
        buffers.append(name)

# Flattening keeps the hierarchical names of flops and macros only. Every
# other logic cell takes the unit most common among its neighbours, spreading
# out from the named cells a step at a time. Nets of more than 24 pins
# (clocks, resets, the broadcast) would blur the units and are not followed.
# Buffers pass a unit on but are drawn grey.
neighbours = collections.defaultdict(list)
for members in nets:
    if 1 < len(members) <= 24:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
for name in macros:
    unit[name] = unit_of(name)
known = dict(unit)
while True:
    found = {}
    for name in logic + buffers:
        if name not in known:
            votes = collections.Counter(known[other] for other in neighbours[name] if other in known)
            if votes:
                found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    known.update(found)
for name in logic:
    if name in known:
        unit[name] = known[name]

# Colours
# One hue per lane, darkest for its MACs. Units too small to see, such as
# clock gates and reset synchronizers, are drawn with the buffers.
lane_colours = {"u_lane": ["#1f4e9c", "#1b7a3a", "#6a2c91"],
                "u_decoder": ["#5d8fd8", "#4db36b", "#a46ad0"],
                "u_dwb": ["#a9c6f0", "#a6dcb4", "#d4b5ea"]}
unit_colours = {"u_frow": "#e8862a", "u_seq": "#c62f2f", "u_wfetch": "#8c5a2b", "u_wstore": "#e8d21c",
                "u_wload": "#8b9a2a", "u_result": "#d4479b", "u_cdc": "#20a6b8", "u_ring": "#0e6a6e",
                "u_mbist": "#000000"}
grey = "#c4c4c4"
counts = collections.Counter(unit.values())
colour = {}
for name, count in counts.items():
    lane = re.match(r"g_lane\[(\d+)\]\.(\w+)$", name)
    if lane and lane.group(2) in lane_colours and int(lane.group(1)) < 3:
        colour[name] = lane_colours[lane.group(2)][int(lane.group(1))]
    elif name in unit_colours:
        colour[name] = unit_colours[name]
    elif count >= 50:
        sys.exit(f"no colour for unit {name} ({count} cells)")

# Drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
styles = {}

def shapes(key, fill, frame=None, pattern=0, width=0):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
        styles[layers[key]] = (fill, frame or fill, pattern, width)
    return top.shapes(layers[key])

def cell_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)

text_size = die.height() * 0.028

def label(target, string, x, y, size=text_size, upright=False, halign=db.HAlign.HAlignLeft):
    rotation = db.DTrans.R90 if upright else db.DTrans.R0
    text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
    text.size = size
    text.halign = halign
    text.valign = db.VAlign.VAlignCenter
    target.insert(text)

shapes("die", "#ffffff", "#404040", pattern=1, width=1).insert(die)
for name in placed:
    owner = unit.get(name)
    if owner in colour:
        shapes(owner, colour[owner]).insert(cell_box(*cells[name]))
    else:
        shapes("buffers", grey).insert(cell_box(*cells[name]))

# Keep-out
for box in blockages:
    shapes("keep-out", "#ffffff", "#505050", pattern=1, width=1).insert(box)
    label(shapes("keep-out text", "#303030"), "TSV keep-out", box.center().x, box.center().y,
          halign=db.HAlign.HAlignCenter)

# Macros, labelled by unit and bank
for name, master in macros.items():
    box = cell_box(*cells[name])
    shapes("macros", "#f4f4f4", "#202020", width=1).insert(box)
    index = re.search(r"\[(\d+)\]", name)
    words = unit[name].split(".")[-1].removeprefix("u_") + (" " + index.group(1) if index else "")
    upright = box.height() > box.width()
    size = min(text_size, 0.7 * min(box.width(), box.height()))
    label(shapes("macro text", "#202020"), words, box.center().x, box.center().y, size, upright,
          db.HAlign.HAlignCenter)

# Pins, a tick outside the die edge for each, coloured by interface
interfaces = [("pix_", "pixels", "#d62728"), ("wld_", "weight load", "#ff7f0e"),
              ("res_", "results", "#2ca02c"), ("ring_(in|out)", "ring", "#1f77b4"),
              ("(core|ring)_(clk|rst)", "clocks, resets", "#555555"), ("(scan|test|mbist)_", "test", "#9467bd")]
tick = die.height() * 0.025
for pin, x, y in pins:
    group = next((item for item in interfaces if re.match(item[0], pin)), None)
    if group is None:
        sys.exit(f"pin {pin} is in no interface")
    edges = [(x - die.left, "W"), (die.right - x, "E"), (y - die.bottom, "S"), (die.top - y, "N")]
    side = min(edges)[1]
    half = 0.35
    box = {"W": db.DBox(die.left - tick, y - half, die.left, y + half),
           "E": db.DBox(die.right, y - half, die.right + tick, y + half),
           "S": db.DBox(x - half, die.bottom - tick, x + half, die.bottom),
           "N": db.DBox(x - half, die.top, x + half, die.top + tick)}[side]
    shapes("pins " + group[1], group[2]).insert(box)

# Legend
legend = shapes("legend text", "#202020")
size = text_size * 0.85
step = size * 1.6
swatch = size
left = die.right + tick * 3

def swatch_box(x, y, height=swatch):
    return db.DBox(x, y - height / 2, x + swatch, y + height / 2)

# Lanes, one swatch column for each unit of a lane
lane_names = sorted({name.split(".")[0] for name in colour if name.startswith("g_lane")})
columns = [left + size * 8 + index * size * 1.7 for index in range(len(lane_colours))]
row = die.top - size * 0.75 * max(len(kind) for kind in lane_colours)
for x, kind in zip(columns, lane_colours):
    label(legend, kind, x + swatch / 2, row, size * 0.85, True)
row -= size * 0.4
for lane in lane_names:
    row -= step
    label(legend, lane, left, row, size)
    for x, kind in zip(columns, lane_colours):
        if lane + "." + kind in colour:
            shapes(lane + "." + kind, colour[lane + "." + kind]).insert(swatch_box(x, row))

# Other units
row -= step * 0.4
for name in [name for name in unit_colours if name in colour] + ["buffers"]:
    row -= step
    shapes(name, colour.get(name, grey)).insert(swatch_box(left, row))
    label(legend, name, left + swatch * 1.6, row, size)

# Pins
row -= step * 1.2
label(legend, "pins", left, row, size)
for _, name, fill in interfaces:
    row -= step
    shapes("pins " + name, fill).insert(swatch_box(left, row, swatch * 0.4))
    label(legend, name, left + swatch * 1.6, row, size)

# Image
view = lay.LayoutView()
view.set_config("text-font", "2")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    current = properties.current()
    fill, frame, pattern, width = styles[current.layer_index()]
    current.fill_color = int(fill[1:], 16)
    current.frame_color = int(frame[1:], 16)
    current.text_color = int(fill[1:], 16)
    current.dither_pattern = pattern
    current.width = width
    properties.next()
scene = db.DBox(die.left - 2 * tick, die.bottom - 2 * tick, left + size * 14, die.top + 2 * tick)
width = 900
height = round(width * scene.height() / scene.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, scene, False)
print(f"wrote {png_file}: {len(placed)} cells, {len(colour)} units, {len(buffers)} buffers")
