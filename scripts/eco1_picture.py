"""ECO 1's changed area: python3 scripts/eco1_picture.py DEF ECO_REPORT PNG

New cells in red over the placed cells, and the wires of the nets that the
ECO routed again, by layer.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from lef_sizes import lef_sizes

def_file, report_file, png_file = sys.argv[1:4]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# New cells and routed nets from the ECO's report
new_cells = set()
routed_nets = set()
with open(report_file) as stream:
    for line in stream:
        if line.startswith("cell "):
            new_cells.add(line.split()[1])
        elif line.startswith("nets routed again:"):
            routed_nets.update(line.split(":", 1)[1].split())
if not new_cells or not routed_nets:
    sys.exit(f"{report_file}: no new cells or no routed nets")

# Cell sizes
sizes = lef_sizes(flow_home)

# Cells, keep-out and the routed nets' wires
dbu = 1000.0
cells = {}
blockages = []
wires = []
section = None
net = None
layer = None
with open(def_file) as stream:
    for line in stream:
        text = line.strip()
        words = text.split()
        if section is None:
            if words[:1] == ["UNITS"]:
                dbu = float(words[3])
            elif words[:1] in (["COMPONENTS"], ["BLOCKAGES"], ["NETS"]):
                section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"] and "(" in words:
            place = words.index("(")
            cells[words[1].replace("\\", "")] = (words[2], float(words[place + 1]) / dbu,
                                                 float(words[place + 2]) / dbu, words[place + 4])
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            numbers = [float(word) / dbu for word in re.findall(r"-?\d+", text)]
            blockages.append(db.DBox(*numbers[:4]))
        elif section == "NETS":
            if words[:1] == ["-"]:
                net = words[1].replace("\\", "")
            if net not in routed_nets:
                continue
            # one segment list per ROUTED or NEW statement
            for statement in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                tokens = statement.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                x = y = None
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                    x = x if match.group(1) == "*" else float(match.group(1)) / dbu
                    y = y if match.group(2) == "*" else float(match.group(2)) / dbu
                    points.append(db.DPoint(x, y))
                if len(points) > 1:
                    wires.append((layer, points))

missing = new_cells - cells.keys()
if missing:
    sys.exit(f"{def_file}: new cells not placed: {sorted(missing)}")


def cell_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Scene: the new cells with a margin
scene = db.DBox()
for name in new_cells:
    scene += cell_box(*cells[name])
scene = scene.enlarged(db.DVector(12, 12))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
layers = {}
styles = {}


def shapes(key, fill, frame=None, pattern=0, width=0):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
        styles[layers[key]] = (fill, frame or fill, pattern, width)
    return top.shapes(layers[key])


for name, entry in cells.items():
    if name in new_cells or entry[0] not in sizes:
        continue
    box = cell_box(*entry)
    if not box.overlaps(scene):
        continue
    if re.match(r"(FILLER|TAP)", name):
        shapes("fill", "#f0f0f0", "#e0e0e0").insert(box)
    elif entry[0].startswith("fake"):
        shapes("macros", "#dddddd", "#808080", width=1).insert(box)
    else:
        shapes("cells", "#c8c8c8", "#a8a8a8").insert(box)
for box in blockages:
    shapes("keep-out", "#ffffff", "#505050", pattern=1, width=1).insert(box)
layer_colours = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e",
                 "M5": "#9467bd", "M6": "#8c564b", "M7": "#17becf"}
for layer, points in wires:
    colour = layer_colours.get(layer, "#000000")
    path = db.DPath(points, 0.07)
    shapes("wire " + layer, colour).insert(path)
for name in new_cells:
    shapes("new", "#d62728", "#800000", width=1).insert(cell_box(*cells[name]))

view = lay.LayoutView()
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
    current.dither_pattern = pattern
    current.width = width
    properties.next()
width = 900
height = round(width * scene.height() / scene.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, scene, False)
print(f"wrote {png_file}: {len(new_cells)} new cells, {len(wires)} wire segments of {len(routed_nets)} nets")
