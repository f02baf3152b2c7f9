"""Turn a simulator's SAIF of the tile into an activity table that the power report reads."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        text = file.read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1\s+ps\)", text)
    if not duration or not timescale:
        sys.exit(f"saif activity: {source} has no duration in ps")
    seconds = int(duration.group(1)) * 1e-12
    nets = re.findall(r"\((\S+?) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)", text)
    if not nets:
        sys.exit(f"saif activity: {source} has no nets")
    with open(target, "w") as file:
        for name, _, high, _, count in nets:
            name = name.replace("\\", "")
            quoted = name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
            file.write(f'set "::activity({quoted})" {{{int(count) / seconds:g} {int(high) * 1e-12 / seconds:g}}}\n')
    print(f"saif activity: {len(nets)} nets over {seconds * 1e9:.1f} ns")


if __name__ == "__main__":
    main()
