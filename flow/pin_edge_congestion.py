import argparse
import re
import sys

parser = argparse.ArgumentParser(description="overflow of the global route in the gcells along the SRAMs' pin edges")
parser.add_argument("--def", dest="def_file", required=True, help="a placed DEF of the level")
parser.add_argument("--lef", required=True, help="the macro's LEF")
parser.add_argument("--macro", required=True, help="the macro whose pin edges are judged")
parser.add_argument("--pins", nargs="+", default=["rd_out", "wd_in"], help="the data pins, by bus name")
parser.add_argument("--report", required=True, help="the global route's congestion report")
parser.add_argument("--layers", nargs="+", default=["M4", "M5", "M6"])
parser.add_argument("--outside", type=float, default=5.0, help="depth of the strip outside the edge, um")
parser.add_argument("--inside", type=float, default=1.0, help="depth of the strip inside the edge, um")
arguments = parser.parse_args()


def fail(text):
    print(f"pin edge congestion fails: {text}")
    sys.exit(1)


# the macro's size and its data pins' shapes
width = height = None
shapes = []
inside_macro = inside_pin = False
pin_name = ""
with open(arguments.lef) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside_macro = words[1] == arguments.macro
        elif inside_macro and words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif inside_macro and words[0] == "PIN":
            pin_name = words[1]
            inside_pin = any(pin_name.startswith(bus + "[") for bus in arguments.pins)
        elif inside_macro and inside_pin and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            shapes.append((pin_name, x1, y1, x2, y2))
        elif inside_macro and words[0] == "END" and len(words) > 1 and words[1] == pin_name:
            inside_pin = False
if width is None or not shapes:
    fail(f"{arguments.lef} gives no size or no data pins for {arguments.macro}")

# the macro's instances, each data pin's shape placed
units = None
instances = []
with open(arguments.def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and match.group(2) == arguments.macro:
            instances.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
if units is None or not instances:
    fail(f"{arguments.def_file} has no units or no instance of {arguments.macro}")

strips = []
for name, x, y, orientation in instances:
    if orientation not in ("N", "FN"):
        fail(f"{name} is placed {orientation}, which this check does not read")
    placed = []
    for pin, x1, y1, x2, y2 in shapes:
        if orientation == "FN":
            x1, x2 = width - x2, width - x1
        placed.append((x / units + x1, y / units + y1, x / units + x2, y / units + y2))
    west = min(shape[0] for shape in placed)
    east = max(shape[2] for shape in placed)
    bottom = min(shape[1] for shape in placed)
    top = max(shape[3] for shape in placed)
    if orientation == "N":
        edge = west
        strip = (edge - arguments.outside, bottom, edge + arguments.inside, top)
    else:
        edge = east
        strip = (edge - arguments.inside, bottom, edge + arguments.outside, top)
    strips.append((name, orientation, edge, strip, len(placed)))

# the report's overflowed gcells, each with its layer, or '-' where the report gives none
overflows = []
with open(arguments.report) as stream:
    text = stream.read()
for match in re.finditer(r"bbox = \((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\) on Layer (\S+)", text):
    overflows.append(tuple(float(match.group(index)) for index in range(1, 5)) + (match.group(5),))
if "violation type" in text and not overflows:
    fail(f"{arguments.report} lists violations that this check cannot read")


def overlaps(box, strip):
    return box[0] < strip[2] and box[2] > strip[0] and box[1] < strip[3] and box[3] > strip[1]


failed = 0
for name, orientation, edge, strip, pins in strips:
    found = [box for box in overflows if overlaps(box, strip) and (box[4] == "-" or box[4] in arguments.layers)]
    verdict = "FAIL" if found else "pass"
    failed += len(found)
    print(f"{verdict}  {name} ({orientation}): {pins} data pins on the edge at x = {edge:.2f} um from y = {strip[1]:.2f} "
          f"to {strip[3]:.2f} um; {len(found)} overflowed gcells within {arguments.outside:g} um outside and "
          f"{arguments.inside:g} um inside it")
    for box in found[:5]:
        print(f"      ({box[0]:.2f}, {box[1]:.2f}) - ({box[2]:.2f}, {box[3]:.2f}) on {box[4]}")
print(f"pin edge congestion: {len(overflows)} overflowed gcells in the report, {failed} along the pin edges "
      f"(a gcell without a layer counts on every layer)")
if failed:
    sys.exit(1)
