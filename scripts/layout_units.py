"""Placed cells coloured by unit: python3 scripts/layout_units.py DEF PNG"""
import os
import re
import sys

import klayout.db as db

from layout_draw import Picture, colour_units, draw_keepout, draw_macros, grey, label, read_def, unit_legend, vote_units
from lef_sizes import lef_sizes

def_file, png_file = sys.argv[1:3]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

sizes = lef_sizes(flow_home)
design = read_def(def_file)
die = design.die
macros, placed, unit, logic, buffers = vote_units(design.cells, design.nets, sizes)
colour = colour_units(unit)

# Cells
picture = Picture("units", sizes)
shapes = picture.shapes
text_size = die.height() * 0.028
shapes("die", "#ffffff", "#404040", pattern=1, width=1).insert(die)
for name in placed:
    owner = unit.get(name)
    if owner in colour:
        shapes(owner, colour[owner]).insert(picture.cell_box(*design.cells[name]))
    else:
        shapes("buffers", grey).insert(picture.cell_box(*design.cells[name]))

draw_keepout(picture, design.blockages, text_size)
draw_macros(picture, macros, design.cells, unit, text_size)

# Pins, a tick outside the die edge for each, coloured by interface
interfaces = [("pix_", "pixels", "#d62728"), ("wld_", "weight load", "#ff7f0e"),
              ("res_", "results", "#2ca02c"), ("ring_(in|out)", "ring", "#1f77b4"),
              ("(core|ring)_(clk|rst)", "clocks, resets", "#555555"), ("(scan|test|mbist)_", "test", "#9467bd")]
tick = die.height() * 0.025
for pin, x, y in design.pins:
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
size = text_size * 0.85
step = size * 1.6
left = die.right + tick * 3
row = unit_legend(picture, colour, left, die.top, size)

# Pins
legend = shapes("legend text", "#202020")
row -= step * 1.2
label(legend, "pins", left, row, size)
for _, name, fill in interfaces:
    row -= step
    shapes("pins " + name, fill).insert(db.DBox(left, row - size * 0.2, left + size, row + size * 0.2))
    label(legend, name, left + size * 1.6, row, size)

scene = db.DBox(die.left - 2 * tick, die.bottom - 2 * tick, left + size * 14, die.top + 2 * tick)
picture.save(png_file, scene)
print(f"wrote {png_file}: {len(placed)} cells, {len(colour)} units, {len(buffers)} buffers")
