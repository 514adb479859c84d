"""IR drop map as a small PNG: python3 scripts/ir_map.py VOLTAGE_CSV SUPPLY_V OUTPUT_PNG.

VOLTAGE_CSV is sign-off's ir/NET.voltage.csv. Each node's drop from the supply
is binned into 1 um squares (the worst node of each square counts) and drawn
from dark blue (no drop) to red (the worst drop on the map).
"""
import csv
import struct
import sys
import zlib

voltage_file, supply, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]

with open(voltage_file, newline="") as handle:
    rows = list(csv.DictReader(handle))
if not rows:
    sys.exit(f"{voltage_file}: no nodes")
fields = {name.lower().replace(" location", ""): name for name in rows[0]}
missing = [name for name in ("x", "y", "voltage") if name not in fields]
if missing:
    sys.exit(f"{voltage_file}: no x, y and voltage columns in {list(rows[0])}")
volt_field = fields["voltage"]

drop = {}
for row in rows:
    x, y = float(row[fields["x"]]), float(row[fields["y"]])
    value = supply - float(row[volt_field]) if supply > 0 else float(row[volt_field])
    key = (int(x), int(y))
    drop[key] = max(drop.get(key, 0.0), abs(value))

width = max(x for x, _ in drop) + 1
height = max(y for _, y in drop) + 1
worst = max(drop.values()) or 1.0
scale = 3
image = []
for row_index in range(height * scale):
    y = height - 1 - row_index // scale
    line = bytearray([0])
    for column in range(width * scale):
        value = drop.get((column // scale, y))
        if value is None:
            line += bytes((255, 255, 255))
            continue
        level = value / worst
        line += bytes((int(255 * level), int(80 * (1 - abs(2 * level - 1))), int(160 * (1 - level))))
    image.append(bytes(line))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(image), 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{target}: {width} x {height} um, worst drop {worst * 1000:.2f} mV")
