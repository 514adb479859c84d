"""Static IR drop maps of both rails, with the bump landings, feed points and keep-out.

Each node's drop from its rail's nominal voltage is binned into 1 um squares
(the worst node of each square counts) and drawn from dark blue (no drop) to
red (the worst drop of either rail). The rail's own landings are outlined in
black with its feed points as black dots, the other rail's landings in grey,
and the keep-out in magenta.
"""
import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib

LANDING_UM = 20.0
PITCH_UM = 50.0
PIXELS_PER_UM = 3
VIRUS_MARGIN = 1.25
LIMIT_PCT = 3.0


def fail(message):
    sys.exit(f"IR_MAPS FAIL: {message}")


def read_def(path):
    units = die = keepout = None
    in_blockages = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [float(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("BLOCKAGES"):
                    in_blockages = True
                elif line.startswith("END BLOCKAGES"):
                    break
                elif in_blockages and "PLACEMENT" in line and "RECT" in line:
                    keepout = [float(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if units is None or die is None or len(die) != 4:
        fail(f"{path}: no units or die area")
    if keepout is None or len(keepout) != 4:
        fail(f"{path}: no placement blockage for the keep-out")
    return [value / units for value in die], [value / units for value in keepout]


def read_sources(path):
    try:
        with open(path, "rb") as handle:
            power = tomllib.load(handle)["power"]
        return {net: [(x, y) for _, x, y in points] for net, points in power["sources"].items()}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: no [power] sources ({error})")


# Bump positions as in the floorplan: 50 um pitch from the offset, VDD where
# row plus column is even, and no bump whose centre falls in the keep-out.
def landings(die, keepout, offset_x, offset_y):
    x0, y0, x1, y1 = die
    found = []
    row = 0
    while offset_y + PITCH_UM * row < y1:
        column = 0
        while offset_x + PITCH_UM * column < x1:
            x = x0 + offset_x + PITCH_UM * column
            y = y0 + offset_y + PITCH_UM * row
            inside = keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]
            if not inside:
                found.append(("VSS" if (row + column) % 2 else "VDD", x, y))
            column += 1
        row += 1
    return found


def read_drop(path, nominal):
    drop = {}
    worst = (0.0, 0.0, 0.0)
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            fields = {name.lower().replace(" location", ""): name for name in reader.fieldnames or []}
            if any(name not in fields for name in ("x", "y", "voltage")):
                fail(f"{path}: no x, y and voltage columns in {reader.fieldnames}")
            for row in reader:
                x = float(row[fields["x"]])
                y = float(row[fields["y"]])
                value = abs(nominal - float(row[fields["voltage"]]))
                key = (int(x), int(y))
                drop[key] = max(drop.get(key, 0.0), value)
                if value > worst[0]:
                    worst = (value, x, y)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except (TypeError, ValueError) as error:
        fail(f"{path}: unreadable line ({error})")
    if not drop:
        fail(f"{path}: no nodes")
    return drop, worst


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(net, drop, scale, die, keepout, bumps, sources, target):
    width = int(die[2] * PIXELS_PER_UM) + 1
    height = int(die[3] * PIXELS_PER_UM) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def put(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            index = (row * width + column) * 3
            pixels[index:index + 3] = bytes(colour)

    def to_pixel(x, y):
        return int(x * PIXELS_PER_UM), height - 1 - int(y * PIXELS_PER_UM)

    def outline(box, colour, thickness):
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        for step in range(thickness):
            for column in range(left, right + 1):
                put(column, top + step, colour)
                put(column, bottom - step, colour)
            for row in range(top, bottom + 1):
                put(left + step, row, colour)
                put(right - step, row, colour)

    for (x, y), value in drop.items():
        level = min(value / scale, 1.0)
        colour = (int(255 * level), int(80 * (1 - abs(2 * level - 1))), int(160 * (1 - level)))
        for row in range(PIXELS_PER_UM):
            for column in range(PIXELS_PER_UM):
                put(x * PIXELS_PER_UM + column, height - 1 - (y * PIXELS_PER_UM + row), colour)

    outline(keepout, (230, 0, 230), 2)
    half = LANDING_UM / 2
    for bump_net, x, y in bumps:
        if bump_net != net:
            outline((x - half, y - half, x + half, y + half), (150, 150, 150), 1)
    for bump_net, x, y in bumps:
        if bump_net == net:
            outline((x - half, y - half, x + half, y + half), (0, 0, 0), 2)
    for x, y in sources.get(net, []):
        column, row = to_pixel(x, y)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                put(column + dx, row + dy, (0, 0, 0))

    write_png(target, pixels, width, height)


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--supply", type=float, required=True, help="supply voltage (V)")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and the keep-out")
parser.add_argument("--bump-offset", type=float, nargs=2, required=True, metavar=("X", "Y"))
parser.add_argument("--sources", required=True, help="sign-off configuration with [power] sources")
parser.add_argument("vdd_csv")
parser.add_argument("vdd_png")
parser.add_argument("vss_csv")
parser.add_argument("vss_png")
arguments = parser.parse_args()

die, keepout = read_def(arguments.def_file)
bumps = landings(die, keepout, *arguments.bump_offset)
sources = read_sources(arguments.sources)
rails = {
    "VDD": (arguments.vdd_csv, arguments.vdd_png, arguments.supply),
    "VSS": (arguments.vss_csv, arguments.vss_png, 0.0),
}

results = {net: read_drop(csv_file, nominal) for net, (csv_file, _, nominal) in rails.items()}
scale = max(worst[0] for _, worst in results.values()) or 1.0
for net, (drop, worst) in results.items():
    target = rails[net][1]
    draw(net, drop, scale, die, keepout, bumps, sources, target)
    percent = 100.0 * worst[0] / arguments.supply
    scaled = VIRUS_MARGIN * percent
    verdict = "within" if scaled <= LIMIT_PCT else "over"
    print(f"{net}: worst drop {worst[0] * 1000:.2f} mV at ({worst[1]:.1f}, {worst[2]:.1f}) um, "
          f"{percent:.2f}% of {arguments.supply:.2f} V; at {VIRUS_MARGIN} x virus power {scaled:.2f}%, "
          f"{verdict} the {LIMIT_PCT:.0f}% limit; map {target}")
print(f"colour scale: red is {scale * 1000:.2f} mV; die {die[2]:.3f} x {die[3]:.3f} um, "
      f"{sum(1 for net, _, _ in bumps if net == 'VDD')} VDD and {sum(1 for net, _, _ in bumps if net == 'VSS')} "
      f"VSS landings")
