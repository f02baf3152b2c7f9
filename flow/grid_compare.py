"""Compare the supply pins and the upper grid of two layouts, by DEF."""

import argparse
import re
import sys


def supply_pins(text, path):
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"grid: {path} has no PINS section")
    pins = {}
    for pin in re.findall(r"- [^;]*;", section.group(1)):
        if "+ USE POWER" in pin or "+ USE GROUND" in pin:
            name = pin.split()[1]
            pins[name] = sorted(line.strip() for line in pin.splitlines())
    if not pins:
        sys.exit(f"grid: {path} has no supply pins")
    return pins


def upper_wiring(text, path, layers):
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        sys.exit(f"grid: {path} has no SPECIALNETS section")
    wiring = {}
    for net in re.findall(r"- [^;]*;", section.group(1)):
        name = net.split()[1]
        segments = []
        for line in net.splitlines():
            words = line.split()
            if words[:1] == ["NEW"] and len(words) > 1:
                segment = words[1:]
            elif words[:2] == ["+", "ROUTED"] and len(words) > 2:
                segment = words[2:]
            else:
                continue
            if segment[0] in layers:
                segments.append(" ".join(segment))
        if segments:
            wiring[name] = sorted(segments)
    if not wiring:
        sys.exit(f"grid: {path} has no special wiring on {' '.join(layers)}")
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the new layout")
    parser.add_argument("--layers", nargs="+", default=["M7", "M8", "M9"])
    args = parser.parse_args()

    texts = {}
    for path in (args.start, args.final):
        with open(path) as file:
            texts[path] = file.read()

    failed = 0
    start_pins = supply_pins(texts[args.start], args.start)
    final_pins = supply_pins(texts[args.final], args.final)
    for name in sorted(set(start_pins) | set(final_pins)):
        if start_pins.get(name) != final_pins.get(name):
            print(f"FAIL  supply pin {name} differs")
            failed += 1
    shapes = sum(len(pin) for pin in start_pins.values())
    if not failed:
        print(f"pass  supply pins {' '.join(sorted(start_pins))} equal ({shapes} lines)")

    start_wiring = upper_wiring(texts[args.start], args.start, args.layers)
    final_wiring = upper_wiring(texts[args.final], args.final, args.layers)
    layers = " ".join(args.layers)
    for name in sorted(set(start_wiring) | set(final_wiring)):
        before = start_wiring.get(name, [])
        after = final_wiring.get(name, [])
        if before != after:
            lost = len(set(before) - set(after))
            gained = len(set(after) - set(before))
            print(f"FAIL  {name} on {layers}: {lost} segments lost, {gained} gained")
            failed += 1
    segments = sum(len(wiring) for wiring in start_wiring.values())
    if not failed:
        print(f"pass  special wiring on {layers} equal ({segments} segments)")

    print(f"grid comparison: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
