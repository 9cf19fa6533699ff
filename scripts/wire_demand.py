"""Wire demand of a placed design, by net bounding boxes, as a PNG map and a column profile.

usage: python3 wire_demand.py FOLDER IMAGE [vertical|horizontal] [CAPACITY]
FOLDER holds what wire_demand.tcl wrote. Each net's length in the chosen direction is spread
evenly over its bounding box; the map shows tracks per micron against CAPACITY
(default 46, about 64 tracks a micron on three layers less the global router's derating).
"""
import struct
import sys
import zlib

import numpy as np

folder, image = sys.argv[1], sys.argv[2]
direction = sys.argv[3] if len(sys.argv) > 3 else "vertical"
capacity = float(sys.argv[4]) if len(sys.argv) > 4 else 46.0
bin_size = 5.0
scale = 3

dbu, die_x, die_y = (float(value) for value in open(f"{folder}/die.txt").read().split())
columns = int(np.ceil(die_x / dbu / bin_size))
rows = int(np.ceil(die_y / dbu / bin_size))
demand = np.zeros((rows, columns))

for line in open(f"{folder}/nets.txt"):
    x0, y0, x1, y1 = (float(value) / dbu for value in line.split())
    if direction == "horizontal":
        x0, y0, x1, y1 = y0, x0, y1, x1
    height = y1 - y0
    if height <= 0.0:
        continue
    width = max(x1 - x0, 1e-3)
    for column in range(int(x0 // bin_size), int(x1 // bin_size) + 1):
        overlap_x = min(x1, (column + 1) * bin_size) - max(x0, column * bin_size)
        share = overlap_x / width if x1 > x0 else 1.0
        for row in range(int(y0 // bin_size), int(y1 // bin_size) + 1):
            overlap_y = min(y1, (row + 1) * bin_size) - max(y0, row * bin_size)
            if direction == "horizontal":
                demand[column, row] += overlap_y * share / bin_size / bin_size
            else:
                demand[row, column] += overlap_y * share / bin_size / bin_size
if direction == "horizontal":
    demand = demand[:rows, :columns]

print(f"{direction} demand, tracks per um: max {demand.max():.1f}, 99th percentile {np.percentile(demand, 99):.1f}, "
      f"mean {demand.mean():.1f}, bins over {capacity:.0f}: {100.0 * (demand > capacity).mean():.1f}%")
print("column means west to east, 5 um each:", " ".join(f"{value:.0f}" for value in demand.mean(axis=0)))

ratio = np.clip(demand / capacity, 0.0, 1.0)
pixels = np.zeros((rows, columns, 3), dtype=np.uint8)
pixels[..., 0] = (ratio * 255).astype(np.uint8)
pixels[..., 1] = ((1.0 - ratio) * 200).astype(np.uint8)
pixels[demand > capacity] = (255, 0, 255)
pixels = np.repeat(np.repeat(pixels[::-1], scale, axis=0), scale, axis=1)
height, width = pixels.shape[:2]
for line in open(f"{folder}/macros.txt"):
    x0, y0, x1, y1 = (int(float(value) / dbu / bin_size * scale) for value in line.split())
    top, bottom = max(height - y1, 0), min(height - y0, height - 1)
    x1 = min(x1, width - 1)
    pixels[top, x0:x1] = pixels[bottom, x0:x1] = (0, 0, 255)
    pixels[top:bottom, x0] = pixels[top:bottom, x1] = (0, 0, 255)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
with open(image, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
