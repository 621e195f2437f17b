#!/usr/bin/env python3
# ==========================================================================
# congestion_map.py : picture of global-route crowding over the macros
# ==========================================================================

"""Draws the gcell edges that global routing reports over their adjusted
capacity, coloured by the tracks they exceed it by, over the outlines of the
tiles and SRAMs of the DEF. Writes a binary PPM; convert makes it a PNG."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("definition")
parser.add_argument("output")
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
arguments = parser.parse_args()

text = open(arguments.definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width = int(die[2] * arguments.scale) + 1
height = int(die[3] * arguments.scale) + 1
image = bytearray([255] * (width * height * 3))


def paint(x, y, colour):
    column = int(x * arguments.scale)
    row = height - 1 - int(y * arguments.scale)
    if 0 <= column < width and 0 <= row < height:
        image[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(colour)


def box(x1, y1, x2, y2, colour, fill=False):
    step = 1 / arguments.scale
    y = y1
    while y <= y2:
        x = x1
        while x <= x2:
            if fill or abs(x - x1) < step or abs(x - x2) < step or abs(y - y1) < step or abs(y - y2) < step:
                paint(x, y, colour)
            x += step
        y += step


# Macros from the LEF sizes that the DEF's placement implies
sizes = {"pst_tile": None, "fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0)}
for line in open(arguments.definition):
    match = re.match(r"\s*- (\S+) (pst_tile|fakeram_\w+) .*?\( (\d+) (\d+) \) (\w+)", line)
    if not match:
        continue
    master = match.group(2)
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    size = sizes.get(master) or (65.016, 44.28)
    if match.group(5) in ("E", "W", "FE", "FW"):
        size = size[::-1]
    colour = (150, 150, 150) if master == "pst_tile" else (0, 0, 160)
    box(x, y, x + size[0], y + size[1], colour, fill=master != "pst_tile" and False)

# Crowded edges: yellow one track over, orange two, red three or more
colours = {1: (240, 200, 0), 2: (240, 120, 0)}
count = 0
report = open(arguments.report).read()
for match in re.finditer(r"congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S):
    over = int(match.group(1))
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    box(x1, y1, x2, y2, colours.get(over, (220, 0, 0)), fill=True)
    count += 1
if not count and "violation type" in report:
    sys.exit("congestion_map: no entry of %s could be read" % arguments.report)

with open(arguments.output, "wb") as output:
    output.write(b"P6 %d %d 255\n" % (width, height))
    output.write(bytes(image))
print("%s: %d crowded edges, %d x %d pixels" % (arguments.output, count, width, height))
