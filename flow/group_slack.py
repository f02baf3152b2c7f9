#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from setup_offsets import group_of, read_signoff


def worst_by_group(slacks):
    worst = {}
    for endpoint, slack in slacks.items():
        group = group_of(endpoint)
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, endpoint)
    return worst


def main():
    parser = argparse.ArgumentParser(description="sign-off's worst setup and hold slack by endpoint group, two runs side by side")
    parser.add_argument("--before", nargs=2, required=True, metavar=("NAME", "SIGNOFF"))
    parser.add_argument("--after", nargs=2, required=True, metavar=("NAME", "SIGNOFF"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    tables = []
    for side, corner, label in (("max", "SS", "setup at SS"), ("min", "FF", "hold at FF")):
        runs = []
        for name, folder in (arguments.before, arguments.after):
            runs.append((name, worst_by_group(read_signoff(os.path.join(folder, f"timing/func/{corner}/sta.tsv"), side))))
        groups = sorted(set(runs[0][1]) | set(runs[1][1]), key=lambda group: min(run[1].get(group, (1e9,))[0] for run in runs))
        rows = []
        for group in groups:
            row = [group]
            for name, worst in runs:
                if group not in worst:
                    sys.exit(f"group_slack: {name} has no {label} endpoint in {group}")
                row += [f"{worst[group][0]:+.1f}", f"``{worst[group][1]}``"]
            rows.append(row)
        header = ["Group"]
        for name, _ in runs:
            header += [f"{name} (ps)", f"{name}'s worst endpoint"]
        lines = [f"Worst {label}", "-" * len(f"Worst {label}"), "", ".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append("   * - " + row[0])
            lines += [f"     - {cell}" for cell in row[1:]]
        tables.append("\n".join(lines) + "\n")

    title = "Sign-off's worst slack by endpoint group"
    text = [title, "=" * len(title), "",
            f"Each endpoint group's worst slack in the functional mode, from sign-off's timing runs "
            f"``{arguments.before[1]}`` ({arguments.before[0]}) and ``{arguments.after[1]}`` ({arguments.after[0]}); "
            "groups are told by the endpoint's instance name.", ""] + tables
    with open(arguments.out, "w") as out:
        out.write("\n".join(text))
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
