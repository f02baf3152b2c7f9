#!/usr/bin/env python3
import argparse
import math
import os
import re
import struct
import sys
import zlib

import numpy as np

SUPPLY = 0.7
RAILS = {"VDD": "power", "VSS": "ground"}

# 5 x 7 glyphs, one base-32 digit per row, the leftmost column in the highest bit
CHARACTERS = "0123456789abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ.,:%()/_-+?"
GLYPHS = """
ehjlphe 4c4444e eh1248v v2421he 26aiv22 vgu11he 68guhhe v124888 ehhehhe ehhf12c
00e1fhf ggmphhu 00egghe 11djhhf 00ehvge 698s888 0fhhf1e ggmphhh 40c444e 20622ic
ggikoki c44444e 00qllhh 00mphhh 00ehhhe 00uhugg 00djf11 00mpggg 00ege1u 88s8896
00hhhjd 00hhha4 00hhlla 00ha4ah 00hhf1e 00v248v ehhvhhh uhhuhhu ehggghe uhhhhhu
vgguggv vgguggg ehgnhhf hhhvhhh e44444e 72222ic hikokih ggggggv hrllhhh hhpljhh
ehhhhhe uhhuggg ehhhlid uhhukih fgge11u v444444 hhhhhhe hhhhha4 hhhllla hha4ahh
hha4444 v1248gv 00000cc 0000c48 0cc0cc0 op248j3 2488842 8422248 01248g0 000000v
000v000 044v440 eh12404
""".split()
FONT = dict(zip(CHARACTERS, GLYPHS))

# colour scale from no drop to the top of the scale
STOPS = [0.0, 0.25, 0.5, 0.75, 1.0]
COLOURS = np.array([[30, 40, 150], [0, 150, 220], [60, 190, 80], [250, 210, 40], [210, 30, 30]])
EMPTY = (215, 215, 215)


def fail(message):
    sys.exit(f"drop map: {message}")


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    points = []
    with open(path) as stream:
        header = stream.readline()
        if not header:
            fail(f"{path} is empty")
        if not header.startswith("Instance,Terminal,Layer,"):
            fail(f"{path} line 1: not a voltage table: {header.strip()}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                point = [float(value) for value in fields[3:]]
                if not all(math.isfinite(value) for value in point):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            points.append(point)
    if not points:
        fail(f"{path} holds no points")
    return np.array(points)


def read_die(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path}: no rectangular die area after the units")


def draw_text(image, x, y, text, scale=2):
    for character in text:
        rows = FONT.get(character, FONT["?"]) if character != " " else "0000000"
        for row, digit in enumerate(rows):
            bits = int(digit, 32)
            for column in range(5):
                if bits & (16 >> column):
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = 0
        x += 6 * scale


def text_width(text, scale=2):
    return len(text) * 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


parser = argparse.ArgumentParser(description="heat map of a rail's static drop over the die")
parser.add_argument("voltages", help="voltage table of one rail (VDD.voltage.csv or VSS.voltage.csv)")
parser.add_argument("def_file", metavar="def", help="DEF of the analysed level, for its die")
parser.add_argument("image", help="PNG to write")
arguments = parser.parse_args()

rail = os.path.basename(arguments.voltages).split(".")[0]
if rail not in RAILS:
    fail(f"{arguments.voltages}: rail '{rail}' is neither VDD nor VSS")
points = read_voltages(arguments.voltages)
x_min, y_min, x_max, y_max = read_die(arguments.def_file)

# drop in percent of the supply, measured from the rail's own level
x, y, voltage = points.T
drop = 100.0 * (SUPPLY - voltage if RAILS[rail] == "power" else voltage) / SUPPLY
tolerance = 0.01
if x.min() < x_min - tolerance or x.max() > x_max + tolerance or y.min() < y_min - tolerance or y.max() > y_max + tolerance:
    fail(f"points of {arguments.voltages} lie outside the die of {arguments.def_file}")
worst = int(np.argmax(drop))
top = max(0.1, math.ceil(drop[worst] * 10) / 10)

# worst drop in each square micron, north up
columns = int(math.ceil(x_max - x_min))
rows = int(math.ceil(y_max - y_min))
grid = np.full((rows, columns), -np.inf)
column = np.clip(((x - x_min) // 1).astype(int), 0, columns - 1)
row = np.clip((rows - 1 - (y - y_min) // 1).astype(int), 0, rows - 1)
np.maximum.at(grid, (row, column), drop)
filled = np.isfinite(grid)
shade = np.clip(np.where(filled, grid, 0) / top, 0, 1)
cells = np.stack([np.interp(shade, STOPS, COLOURS[:, channel]) for channel in range(3)], axis=-1).astype(np.uint8)
cells[~filled] = EMPTY

# map, colour bar and title on a white page
scale = max(1, 900 // max(columns, rows))
margin = 12
title = f"{rail} worst drop {drop[worst]:.2f}% of {SUPPLY} V  {os.path.relpath(os.path.dirname(os.path.dirname(os.path.abspath(arguments.voltages))))}"
map_top = margin + 14 + margin
map_height = rows * scale
map_width = columns * scale
bar_left = margin + map_width + 2 * margin
labels = [f"{top * step / 5:.2f}%" for step in range(6)]
width = max(bar_left + 20 + 8 + text_width(max(labels, key=len)) + margin, text_width(title) + 2 * margin)
height = map_top + map_height + margin
image = np.full((height, width, 3), 255, np.uint8)
draw_text(image, margin, margin, title)
image[map_top - 1:map_top + map_height + 1, margin - 1:margin + map_width + 1] = 0
image[map_top:map_top + map_height, margin:margin + map_width] = np.kron(cells, np.ones((scale, scale, 1), np.uint8))

# the worst point inside a ring of white and black
centre_x = margin + int((x[worst] - x_min) * scale)
centre_y = map_top + int((y_max - y[worst]) * scale)
for radius, colour in ((11, 0), (10, 255), (9, 255), (8, 0)):
    left, right = max(centre_x - radius, 0), min(centre_x + radius, width - 1)
    upper, lower = max(centre_y - radius, 0), min(centre_y + radius, height - 1)
    image[upper, left:right + 1] = colour
    image[lower, left:right + 1] = colour
    image[upper:lower + 1, left] = colour
    image[upper:lower + 1, right] = colour

# colour bar with six labels from no drop to the top of the scale
levels = np.linspace(1, 0, map_height)
bar = np.stack([np.interp(levels, STOPS, COLOURS[:, channel]) for channel in range(3)], axis=-1).astype(np.uint8)
image[map_top:map_top + map_height, bar_left:bar_left + 20] = bar[:, None, :]
for step, label in enumerate(labels):
    level = map_top + map_height - 1 - int(step / 5 * (map_height - 1))
    image[level, bar_left + 20:bar_left + 26] = 0
    draw_text(image, bar_left + 28, min(max(level - 7, 0), height - 14), label)

write_png(arguments.image, image)
print(f"{rail}: worst drop {drop[worst]:.2f}% at ({x[worst]:.1f}, {y[worst]:.1f}) um, {arguments.image}")
