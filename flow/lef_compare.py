#!/usr/bin/env python3
"""Two abstracts are the same when they hold the same macro lines, pins and obstructions, in any order.

The writer lists pins and shapes in the database's order, which an edit of the layout may change, so the files
are compared as sets: each pin's and the obstructions' shapes with the layer that they lie on.
"""

import sys


def fail(message):
    sys.exit(f"lef compare: {message}")


def read_abstract(path):
    header, pins, obstructions = [], {}, []
    block, layer, name = None, None, None
    for raw in open(path):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if block is None:
            if words[0] == "PIN":
                block, name, layer = "pin", words[1], None
                if name in pins:
                    fail(f"{path}: pin {name} twice")
                pins[name] = []
            elif words[0] == "OBS":
                block, layer = "obs", None
            else:
                header.append(line)
            continue
        if block == "pin" and words == ["END", name]:
            block = None
            continue
        if block == "obs" and words == ["END"]:
            block = None
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        item = f"{layer} {line}" if words[0] in ("RECT", "POLYGON", "PATH") else line
        (pins[name] if block == "pin" else obstructions).append(item)
    if block is not None:
        fail(f"{path}: a {block} block is not closed")
    if not pins:
        fail(f"{path}: no pins")
    return header, {pin: sorted(items) for pin, items in pins.items()}, sorted(obstructions)


def main():
    if len(sys.argv) != 3:
        fail("usage: lef_compare.py FIRST.lef SECOND.lef")
    first, second = (read_abstract(path) for path in sys.argv[1:])
    differences = []
    if first[0] != second[0]:
        differences.append("the macro's own lines differ")
    for pin in sorted(set(first[1]) | set(second[1])):
        if first[1].get(pin) != second[1].get(pin):
            differences.append(f"pin {pin} differs")
    if first[2] != second[2]:
        differences.append("the obstructions differ")
    if differences:
        fail(f"{len(differences)} differences: " + "; ".join(differences[:10]))
    shapes = sum(len(items) for items in first[1].values())
    print(f"lef compare: the same abstract, {len(first[1])} pins with {shapes} lines and {len(first[2])} obstruction lines")


if __name__ == "__main__":
    main()
