import csv
import struct
import sys
import zlib

import numpy

# usage: drop_map.py IMAGE.png SUPPLY_V LIMIT_PCT VOLTAGE_CSV... (one file a rail, from analyze_power_grid)
# Each rail is drawn side by side, one pixel a 2 um square holding its worst instance drop,
# white at no drop through yellow to red at the limit, and black above it.
image, supply, limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
paths = sys.argv[4:]
cell = 2.0
gap = 4

maps = []
for path in paths:
    rows = list(csv.DictReader(open(path)))
    points = numpy.array([(float(row["X location"]), float(row["Y location"]), float(row["Voltage"])) for row in rows])
    ground = min(points[:, 2]) < supply / 2
    drops = points[:, 2] if ground else supply - points[:, 2]
    columns = int(points[:, 0].max() / cell) + 1
    lines = int(points[:, 1].max() / cell) + 1
    worst = numpy.full((lines, columns), numpy.nan)
    for x, y, drop in zip(points[:, 0], points[:, 1], drops):
        i, j = int(y / cell), int(x / cell)
        if numpy.isnan(worst[i, j]) or drop > worst[i, j]:
            worst[i, j] = drop
    maps.append(worst[::-1])

height = max(worst.shape[0] for worst in maps)
width = sum(worst.shape[1] for worst in maps) + gap * (len(maps) - 1)
pixels = numpy.full((height, width, 3), 255, numpy.uint8)
left = 0
for worst in maps:
    share = 100 * worst / supply / limit
    red = numpy.where(share > 1, 0, 255)
    green = numpy.where(share > 1, 0, 255 * numpy.clip(1 - share, 0, 1) ** 0.5)
    blue = numpy.where(share > 1, 0, 255 * numpy.clip(1 - 2 * share, 0, 1))
    colour = numpy.stack([red, green, blue], axis=-1)
    colour[numpy.isnan(worst)] = (235, 235, 235)
    pixels[height - worst.shape[0]:, left:left + worst.shape[1]] = colour.astype(numpy.uint8)
    left += worst.shape[1] + gap


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + line.tobytes() for line in pixels)
with open(image, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
