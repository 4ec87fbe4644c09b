"""Picture of a global route's congestion report over the outline and partitions of a DEF.

Usage: congestion_map.py DEF CONGESTION_REPORT PNG PARTITION_LEF...

Partitions are grey, and each routing cell that the report lists is drawn in red, the darker
the more tracks it lacks.
"""

import re
import struct
import sys
import zlib

def_path, report_path, png_path = sys.argv[1:4]
scale = 2  # pixels per micron

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[column] = colour


# partitions, placed as the DEF's components say, with their sizes from their LEFs
sizes = {}
for lef in sys.argv[4:]:
    for name, size_x, size_y in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", open(lef).read(), re.S):
        sizes[name] = (float(size_x), float(size_y))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM|COVER) \( (\d+) (\d+) \)", components):
    if master in sizes:
        x0, y0 = int(x) / units, int(y) / units
        fill(x0, y0, x0 + sizes[master][0], y0 + sizes[master][1], (190, 190, 190))

# congested routing cells
cells = 0
report = open(report_path).read()
for congestion, x0, y0, x1, y1 in re.findall(
        r"congestion:(\d+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", report):
    shade = max(0, 230 - 40 * int(congestion))
    fill(float(x0), float(y0), float(x1), float(y1), (220, shade, shade))
    cells += 1

# outline
fill(0, 0, die[2], 0.5, (0, 0, 0))
fill(0, die[3] - 0.5, die[2], die[3], (0, 0, 0))
fill(0, 0, 0.5, die[3], (0, 0, 0))
fill(die[2] - 0.5, 0, die[2], die[3], (0, 0, 0))

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{png_path}: {cells} congested routing cells")
