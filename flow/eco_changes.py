#!/usr/bin/env python3

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco changes: {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def entries(body):
    items = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        items[entry.split()[1]] = " ".join(entry.split())
    return items


# a net's routing as a set of pieces: each wire between two points of a path on its layer, each via at
# its point on its cut layer and on the two metals of its enclosures, and each patch; a piece in one
# layout and not the other changes its mask
def pieces(entry):
    found = set()
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return found
    text = routing[1].split(" + ", 1)[0].rstrip(" ;")
    for path in text.split(" NEW "):
        tokens = re.findall(r"\([^)]*\)|\S+", path)
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                point = token[1:-1].split()
                if last is not None:
                    point = [last[i] if value == "*" else value for i, value in enumerate(point[:2])] + point[2:]
                    found.add((layer, "wire", tuple(last[:2]), tuple(point[:2])))
                last = point
            elif token == "RECT":
                found.add((layer, "patch", tuple(last[:2]), tokens[index + 1]))
                index += 1
            elif token == "MASK":
                index += 1
            else:
                via = re.fullmatch(r"VIA(\d)(\d)\w*", token)
                if via:
                    lower, upper = f"M{min(int(via.group(1)), int(via.group(2)))}", f"M{max(int(via.group(1)), int(via.group(2)))}"
                    for via_layer in (f"V{min(int(via.group(1)), int(via.group(2)))}", lower, upper):
                        found.add((via_layer, token, tuple(last[:2])))
                    layer = upper if layer == lower else lower
                else:
                    fail(f"routing word not understood: {token}")
            index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the released layout's DEF")
    parser.add_argument("--final", required=True, help="the changed layout's DEF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = open(arguments.start).read()
    final = open(arguments.final).read()
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if section(start, name) != section(final, name):
            fail(f"the {name} section differs from the released layout")
    old = entries(section(start, "NETS"))
    new = entries(section(final, "NETS"))
    lines = []
    changed_layers = set()
    for name in sorted(set(old) | set(new)):
        if old.get(name) == new.get(name):
            continue
        before = pieces(old.get(name, ""))
        after = pieces(new.get(name, ""))
        layers = sorted({piece[0] for piece in before ^ after})
        changed_layers |= set(layers)
        kind = "new" if name not in old else "removed" if name not in new else "rerouted"
        lines.append(f"{name} {kind}, {len(before - after)} pieces removed and {len(after - before)} added, "
                     f"on {' '.join(layers) or 'no layer'}")
    lines.append(f"nets changed: {len(lines)}")
    lines.append(f"layers changed: {' '.join(sorted(changed_layers))}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))


if __name__ == "__main__":
    main()
