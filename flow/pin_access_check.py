import argparse
import re
import sys

parser = argparse.ArgumentParser(description="the routed wires that reach each data pin of the named SRAMs")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
parser.add_argument("--lef", required=True, help="the macro's LEF")
parser.add_argument("--macro", required=True)
parser.add_argument("--pins", nargs="+", default=["rd_out", "wd_in"], help="the data pins, by bus name")
arguments = parser.parse_args()


def fail(text):
    print(f"pin access check fails: {text}")
    sys.exit(1)


# the data pins' shapes in the macro
width = None
shapes = {}
inside_macro = False
pin_name = None
layer = None
with open(arguments.lef) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside_macro = words[1] == arguments.macro
        elif inside_macro and words[0] == "SIZE":
            width = float(words[1])
        elif inside_macro and words[0] == "PIN":
            pin_name = words[1] if any(words[1].startswith(bus + "[") for bus in arguments.pins) else None
        elif inside_macro and pin_name and words[0] == "LAYER":
            layer = words[1]
        elif inside_macro and pin_name and words[0] == "RECT":
            shapes.setdefault(pin_name, []).append((layer,) + tuple(float(value) for value in words[1:5]))
if width is None or not shapes:
    fail(f"{arguments.lef} gives no size or no data pins for {arguments.macro}")

with open(arguments.def_file) as stream:
    text = stream.read()
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units_match:
    fail(f"{arguments.def_file} has no units")
units = float(units_match.group(1))

instances = {}
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    if match.group(2) == arguments.macro:
        instances[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
if not instances:
    fail(f"{arguments.def_file} places no {arguments.macro}")
for name, (x, y, orientation) in instances.items():
    if orientation not in ("N", "FN"):
        fail(f"{name} is placed {orientation}, which this check does not read")

nets_start = text.find("\nNETS ")
nets_end = text.find("\nEND NETS", nets_start)
if nets_start < 0 or nets_end < 0:
    fail(f"{arguments.def_file} has no NETS section")


def placed_rect(instance, rect):
    x, y, orientation = instances[instance]
    layer, x1, y1, x2, y2 = rect
    if orientation == "FN":
        x1, x2 = width - x2, width - x1
    return layer, x + x1 * units, y + y1 * units, x + x2 * units, y + y2 * units


def wire_pieces(body):
    # each routing statement's layer and points, with '*' standing for the last coordinate
    pieces = []
    for statement in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", body)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                closing = words.index(")", index)
                values = words[index + 1:closing]
                if len(values) >= 2:
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = closing + 1
            elif words[index] in ("RECT", "MASK", "VIRTUAL", "SHAPE", ";", "+"):
                break
            else:
                index += 1
        pieces.append((layer, points))
    return pieces


def touches(pieces, rect, slack):
    layer, x1, y1, x2, y2 = rect
    for piece_layer, points in pieces:
        if piece_layer != layer:
            continue
        for start, end in zip(points, points[1:] or points):
            low_x, high_x = sorted((start[0], end[0]))
            low_y, high_y = sorted((start[1], end[1]))
            if low_x <= x2 + slack and high_x >= x1 - slack and low_y <= y2 + slack and high_y >= y1 - slack:
                return True
    return False


# every data pin's net, and whether a wire on the pin's layer reaches the pin's shape
expected = {(instance, pin) for instance in instances for pin in shapes}
accessed = set()
connected = set()
for net in re.split(r"\n\s*- ", text[nets_start:nets_end])[1:]:
    body = net.split(";")[0] if ";" in net else net
    terminals = re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])
    wanted = [(instance, pin) for instance, pin in terminals if (instance, pin) in expected]
    if not wanted:
        continue
    pieces = wire_pieces(net[:net.rfind(";")])
    for instance, pin in wanted:
        connected.add((instance, pin))
        if any(touches(pieces, placed_rect(instance, rect), 12) for rect in shapes[pin]):
            accessed.add((instance, pin))

failed = 0
for instance in sorted(instances):
    total = len(shapes)
    unconnected = sorted(pin for pin in shapes if (instance, pin) not in connected)
    unreached = sorted(pin for pin in shapes if (instance, pin) in connected and (instance, pin) not in accessed)
    verdict = "FAIL" if unconnected or unreached else "pass"
    failed += verdict == "FAIL"
    print(f"{verdict}  {instance}: {total - len(unconnected) - len(unreached)} of {total} data pins reached by a routed "
          f"wire on their own layer, {len(unconnected)} without a net, {len(unreached)} with a net whose wires miss "
          f"the pin{(': ' + ' '.join((unconnected + unreached)[:5])) if unconnected or unreached else ''}")
print(f"pin access check: {len(accessed)} of {len(expected)} data pins reached")
if failed:
    sys.exit(1)
