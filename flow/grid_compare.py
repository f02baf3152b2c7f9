"""Compare the supply pins and the supply grid of two layouts, by DEF."""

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


def special_segments(text, path):
    """Each supply net's special wiring as word lists, from the layer on."""
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        sys.exit(f"grid: {path} has no SPECIALNETS section")
    nets = {}
    for net in re.findall(r"- [^;]*;", section.group(1)):
        name = net.split()[1]
        segments = []
        for line in net.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["NEW"] and len(words) > 1:
                segments.append(words[1:])
            elif words[:2] == ["+", "ROUTED"] and len(words) > 2:
                segments.append(words[2:])
        nets[name] = segments
    return nets


def clipped(segment, ceiling):
    """The part of a wire or via that lies below y = ceiling, in DEF units, or None."""
    points = []
    rest = []
    words = iter(segment)
    for word in words:
        if word == "(":
            x, y = next(words), next(words)
            next(words)
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        else:
            rest.append(word)
    head = " ".join(rest)
    if len(points) == 1:
        return f"{head} ( {points[0][0]} {points[0][1]} )" if points[0][1] < ceiling else None
    pieces = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        low, high = sorted((y1, y2))
        if low >= ceiling:
            continue
        if high > ceiling:
            y1, y2 = (low, ceiling) if x1 == x2 else (y1, y2)
        pieces.append(f"( {x1} {y1} ) ( {x2} {y2} )")
    return f"{head} {' '.join(pieces)}" if pieces else None


def trimmed_end(segment, ceiling):
    """An upright strap whose upper end lies above y = ceiling, with that end left open."""
    words = " ".join(segment)
    match = re.fullmatch(r"(.*?)\( (\d+) (\d+) \) \( (\*|\d+) (\d+) \)", words)
    if not match or match.group(4) not in ("*", match.group(2)) or int(match.group(5)) <= ceiling:
        return words
    return f"{match.group(1)}( {match.group(2)} {match.group(3)} ) ( {match.group(2)} end in the band )"


def wiring(nets, layers, ceiling=None, trimmed=(), band=None):
    result = {}
    for name, segments in nets.items():
        kept = []
        for segment in segments:
            if segment[0] not in layers:
                continue
            if segment[0] in trimmed:
                kept.append(trimmed_end(segment, band))
            elif ceiling is None:
                kept.append(" ".join(segment))
            else:
                piece = clipped(segment, ceiling)
                if piece:
                    kept.append(piece)
        if kept:
            result[name] = sorted(kept)
    return result


def compare(start, final, label):
    failed = 0
    for name in sorted(set(start) | set(final)):
        before = start.get(name, [])
        after = final.get(name, [])
        if before != after:
            lost = len(set(before) - set(after))
            gained = len(set(after) - set(before))
            print(f"FAIL  {name} on {label}: {lost} segments lost, {gained} gained")
            failed += 1
    if not failed:
        segments = sum(len(pieces) for pieces in start.values())
        print(f"pass  special wiring on {label} equal ({segments} segments)")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the new layout")
    parser.add_argument("--layers", nargs="+", default=["M7", "M8", "M9"], help="layers equal everywhere")
    parser.add_argument("--below-band", nargs="*", default=[], help="layers equal below the SRAM band")
    parser.add_argument("--band-bottom", type=float, help="lower edge of the SRAM band and the gap below it, in um")
    parser.add_argument("--trimmed-ends", nargs="*", default=[],
                        help="layers of --layers whose upright straps may end elsewhere in the band")
    args = parser.parse_args()
    if (args.below_band or args.trimmed_ends) and args.band_bottom is None:
        sys.exit("grid: --below-band and --trimmed-ends need --band-bottom")
    if not set(args.trimmed_ends) <= set(args.layers):
        sys.exit("grid: --trimmed-ends names a layer that --layers does not")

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

    start_nets = special_segments(texts[args.start], args.start)
    final_nets = special_segments(texts[args.final], args.final)
    units = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", texts[args.start]).group(1))
    band = round(args.band_bottom * units) if args.band_bottom is not None else None

    # the grid generator trims each strap at its last via, so an upright strap that ends over the band's macros
    # may end elsewhere when they move; its net, width, place and lower end must stay
    start_wiring = wiring(start_nets, args.layers, trimmed=args.trimmed_ends, band=band)
    if not start_wiring:
        sys.exit(f"grid: {args.start} has no special wiring on {' '.join(args.layers)}")
    label = " ".join(args.layers)
    if args.trimmed_ends:
        label += f" (upper ends of upright {' '.join(args.trimmed_ends)} straps in the band free)"
    failed += compare(start_wiring, wiring(final_nets, args.layers, trimmed=args.trimmed_ends, band=band), label)

    # the grid in and just below the SRAM band follows the macros, so these layers are compared below it
    if args.below_band:
        ceiling = band
        start_wiring = wiring(start_nets, args.below_band, ceiling)
        if not start_wiring:
            sys.exit(f"grid: {args.start} has no special wiring on {' '.join(args.below_band)} below the band")
        label = f"{' '.join(args.below_band)} below the SRAM band at y = {args.band_bottom:g} um"
        failed += compare(start_wiring, wiring(final_nets, args.below_band, ceiling), label)

    print(f"grid comparison: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
