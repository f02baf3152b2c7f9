"""Hold a tile's clock insertion delay to a reference, corner by corner."""

import argparse
import math
import sys

STATISTICS = ("count", "mean", "min", "max", "spread")
ROWS = ("min_clock_tree_path", "max_clock_tree_path")
# figures are written to 0.001 ps, so a derived one may be off by two of those
ROUNDING = 0.002


class Failure(Exception):
    pass


def number(word, where):
    try:
        value = float(word)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Failure(f"{where}: {word} is not a number")
    return value


def read_figures(path, figures):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError:
        raise Failure(f"no file {path}") from None
    if not lines or not lines[0].startswith("insertion delay "):
        raise Failure(f"{path} does not begin with its title line")

    for number_of_line, line in enumerate(lines[1:], start=2):
        where = f"{path} line {number_of_line}"
        words = line.split()
        if not words:
            continue
        if len(words) == 13 and words[1] in ("registers", "clock_gates") and words[2] in ("early", "late") \
                and tuple(words[3::2]) == STATISTICS:
            key = tuple(words[:3])
            values = dict(zip(STATISTICS, (number(word, where) for word in words[4::2])))
            check_statistics(values, where)
        elif len(words) > 4 and words[1] in ROWS and words[2] == "rise" and words[3] in ("index", "values"):
            key = tuple(words[:4])
            values = [number(word, where) for word in words[4:]]
        else:
            raise Failure(f"{where} is not a figure: {line.strip()}")
        if key in figures:
            raise Failure(f"{where}: {' '.join(key)} stands twice")
        figures[key] = values


def check_statistics(values, where):
    count = values["count"]
    if count < 1 or count != int(count):
        raise Failure(f"{where}: count {count:g} is not a number of pins")
    if not values["min"] - ROUNDING <= values["mean"] <= values["max"] + ROUNDING:
        raise Failure(f"{where}: mean {values['mean']:.3f} lies outside {values['min']:.3f} to {values['max']:.3f}")
    if abs(values["max"] - values["min"] - values["spread"]) > ROUNDING:
        raise Failure(f"{where}: spread {values['spread']:.3f} is not max less min "
                      f"({values['max']:.3f} - {values['min']:.3f})")


def row(figures, corner, name, path):
    index = figures.get((corner, name, "rise", "index"))
    values = figures.get((corner, name, "rise", "values"))
    if index is None or values is None:
        raise Failure(f"{corner} {name} rise row missing from {path}")
    if len(index) != len(values):
        raise Failure(f"{corner} {name} rise row in {path} has {len(values)} values on {len(index)} points")
    if any(later <= earlier for earlier, later in zip(index, index[1:])):
        raise Failure(f"{corner} {name} rise row in {path} has an index that does not rise")
    return index, values


# a table is read between its points and continued beyond its ends, as a timer reads Liberty
def table_value(index, values, point):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and point > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    share = (point - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


# the rows are judged up to the slew that the top's tree gives the tile's clock pin at each corner, and at
# that slew itself; points beyond it are shown only
def compared(reference, measured, corners, paths, slews=None):
    figures = []
    for corner in corners:
        for kind in ("late", "early"):
            key = (corner, "registers", kind)
            for data, path in ((reference, paths[0]), (measured, paths[1])):
                if key not in data:
                    raise Failure(f"{' '.join(key)} missing from {path}")
            for statistic in ("mean", "spread"):
                figures.append((f"{corner} registers {kind} {statistic}",
                                reference[key][statistic], measured[key][statistic]))
        for name in ROWS:
            reference_index, reference_values = row(reference, corner, name, paths[0])
            measured_index, measured_values = row(measured, corner, name, paths[1])
            limit = (slews or {}).get(corner)
            points = list(reference_index)
            if limit is not None and limit not in points:
                points = sorted(points + [limit])
            for point in points:
                judged = limit is None or point <= limit
                figures.append((f"{corner} {name} rise at slew {point:g}",
                                table_value(reference_index, reference_values, point),
                                table_value(measured_index, measured_values, point), judged))
    return [figure if len(figure) == 4 else figure + (True,) for figure in figures]


def write_reference(paths, corners, source, output):
    figures = {}
    for path in paths:
        read_figures(path, figures)

    # every figure that a check reads
    compared(figures, figures, corners, (" ".join(paths), " ".join(paths)))

    lines = [f"insertion delay reference in ps at {' and '.join(corners)}, written by flow/insertion_compare.py "
             f"from what flow/insertion_delay.tcl measured on {source}"]
    for path in paths:
        with open(path) as file:
            lines += [line for line in file.read().splitlines()[1:] if line.strip()]
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"insertion delay reference: {len(lines) - 1} lines at {' and '.join(corners)} written to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", nargs="+", help="reference figures, or measured ones of another layout")
    parser.add_argument("--measured", nargs="+", required=True, help="figures of each corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--slew", nargs="*", default=[], help="CORNER=PS: the top's slew at the tile's clock pin")
    parser.add_argument("--write", help="write the measured figures as a reference to this file instead")
    parser.add_argument("--source", help="what the written reference was measured on")
    args = parser.parse_args()

    try:
        if args.write:
            if not args.source:
                raise Failure("a written reference needs --source")
            write_reference(args.measured, args.corners, args.source, args.write)
            return 0
        if not args.reference:
            raise Failure("nothing to compare with: give --reference")

        reference = {}
        for path in args.reference:
            read_figures(path, reference)
        measured = {}
        for path in args.measured:
            read_figures(path, measured)
        slews = {}
        for word in args.slew:
            corner, _, value = word.partition("=")
            if corner not in args.corners:
                raise Failure(f"--slew {word} names no corner that is compared")
            slews[corner] = number(value, f"--slew {word}")
        figures = compared(reference, measured, args.corners,
                           (" ".join(args.reference), " ".join(args.measured)), slews)
    except Failure as failure:
        print(f"insertion delay fails: {failure}")
        return 1

    print(f"{'figure':<44} {'reference':>10} {'measured':>10} {'difference':>11}")
    over = []
    for name, before, after, judged in figures:
        difference = after - before
        mark = ""
        if not judged:
            mark = "  not judged"
        elif abs(difference) > args.tolerance:
            over.append((name, before, after, difference))
            mark = "  over"
        print(f"{name:<44} {before:>10.3f} {after:>10.3f} {difference:>+11.3f}{mark}")
    for corner in args.corners:
        key = (corner, "clock_gates", "late")
        if key in reference and key in measured:
            print(f"{corner} clock gates, late mean, not judged: {reference[key]['mean']:.3f} ps in the reference, "
                  f"{measured[key]['mean']:.3f} ps measured")

    judged = [figure for figure in figures if figure[3]]
    if over:
        name, before, after, difference = over[0]
        print(f"insertion delay fails: {name} {after:.3f} ps against {before:.3f} ps in the reference, "
              f"{difference:+.3f} ps ({len(over)} of {len(judged)} figures over {args.tolerance:g} ps)")
        return 1
    name, before, after, _ = max(judged, key=lambda figure: abs(figure[2] - figure[1]))
    print(f"insertion delay within {args.tolerance:g} ps of the reference: {len(judged)} figures at "
          f"{' and '.join(args.corners)}, largest difference {after - before:+.3f} ps ({name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
