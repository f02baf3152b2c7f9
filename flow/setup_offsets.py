#!/usr/bin/env python3
import argparse
import math
import os
import sys

STAGES = ["5_place", "6_2_repair", "7_global_route", "10_routed"]

# setup aim of each stage's repair in ps; the routed layout is held to the last repair's aim
SETUP_AIMS = {"5_place": 0.0, "6_2_repair": 25.0, "7_global_route": 25.0, "10_routed": 25.0}

# the buffer recovery after global routing keeps 40 ps through every path that a removal touches
SETUP_AIMS["7_recover"] = 40.0
GOVERNED_BAND = 10.0
SIGNOFF_NEAR = 40.0
WIDE_BAND = 60.0
TARGET = 15.0
HOLD_STAGES = ["7_global_route", "10_routed"]
HOLD_BELOW = 20.0
MATCH_FLOOR = 0.95

# endpoint groups by instance name, first match wins
GROUPS = [
    ("stall copies", ("u_out.stall_",)),
    ("u_load", ("u_load.",)),
    ("u_wbuf", ("u_wbuf",)),
    ("u_abuf", ("u_abuf",)),
    ("u_wsum", ("u_wsum",)),
    ("u_weight_path", ("u_weight_path.",)),
    ("u_tile_port", ("u_tile_port_",)),
    ("u_feeder", ("u_feeder",)),
    ("u_out", ("u_out.",)),
    ("u_link", ("u_link.",)),
    ("u_predictor", ("u_predictor.",)),
    ("u_checker", ("u_checker.",)),
    ("u_host", ("u_host.",)),
    ("u_status/u_resets", ("u_status", "u_resets.")),
    ("u_seq", ("u_seq.",)),
    ("u_drain_port", ("u_drain_port_",)),
    ("tile pins", ("u_tile_",)),
]


def fail(message):
    sys.exit(f"setup_offsets: {message}")


def group_of(endpoint):
    if "/" not in endpoint:
        return "output port"
    instance = endpoint.rsplit("/", 1)[0]
    for name, prefixes in GROUPS:
        if instance.startswith(prefixes):
            return name
    return "other"


def read_dump(path):
    if not os.path.isfile(path):
        fail(f"missing stage dump {path}")
    slacks = {}
    with open(path) as dump:
        header = dump.readline().split()
        if header != ["endpoint", "slack_ns"]:
            fail(f"{path}:1: no header 'endpoint slack_ns'")
        for number, line in enumerate(dump, 2):
            words = line.split()
            try:
                if len(words) != 2 or words[0] in slacks:
                    raise ValueError
                slacks[words[0]] = float(words[1]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


# sign-off's facts: one 'slack' line per path end (side, check role, top-level port flag, slack in ns,
# endpoint, startpoint) and one 'worst' line per side; other kinds of line are other facts
def read_signoff(path, side):
    if not os.path.isfile(path):
        fail(f"missing sign-off timing {path}")
    slacks = {}
    worst = None
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] not in ("slack", "worst") or words[1] != side:
                continue
            try:
                if words[0] == "worst":
                    if len(words) != 3:
                        raise ValueError
                    worst = float(words[2]) * 1000.0
                    continue
                if len(words) != 7 or words[3] not in ("0", "1") or not words[5]:
                    raise ValueError
                slack = float(words[4]) * 1000.0
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            endpoint = words[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
    if not slacks or worst is None:
        fail(f"{path}: no '{side}' slacks or no worst slack")
    if abs(min(slacks.values()) - worst) > 0.001:
        fail(f"{path}: worst {side} slack {worst:.3f} ps is not the least endpoint slack {min(slacks.values()):.3f} ps")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(offsets):
    if not offsets:
        return [0, "", "", "", ""]
    return [len(offsets)] + [f"{value:.1f}" for value in
                             (percentile(offsets, 0.5), percentile(offsets, 0.95), percentile(offsets, 0.99), max(offsets))]


def unmatched_reason(endpoint, other):
    if endpoint.endswith(("/SI", "/SE")):
        return "scan pin"
    instance = endpoint.rsplit("/", 1)[0]
    if any(name.rsplit("/", 1)[0] == instance for name in other):
        return "other pin of a matched cell"
    return "cell not in the other netlist"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def compare(run, stage, check, stage_slacks, signoff_slacks, tsv_rows, notes):
    matched = [endpoint for endpoint in stage_slacks if endpoint in signoff_slacks]
    share = len(matched) / len(signoff_slacks)
    if share < MATCH_FLOOR:
        fail(f"run {run} {stage} {check}: {len(matched)} of {len(signoff_slacks)} sign-off endpoints matched ({share:.1%})")

    # endpoints on one side only, by cause
    for side, own, other in (("stage", stage_slacks, signoff_slacks), ("sign-off", signoff_slacks, stage_slacks)):
        missing = [endpoint for endpoint in own if endpoint not in other]
        reasons = {}
        for endpoint in missing:
            reasons.setdefault(unmatched_reason(endpoint, other), []).append(endpoint)
        for reason, endpoints in sorted(reasons.items()):
            notes.append([run, stage, check, f"{side} only", reason, len(endpoints), " ".join(sorted(endpoints)[:3])])

    offsets = {endpoint: stage_slacks[endpoint] - signoff_slacks[endpoint] for endpoint in matched}
    for endpoint in sorted(matched):
        tsv_rows.append([run, stage, check, endpoint, f"{stage_slacks[endpoint]:.2f}", f"{signoff_slacks[endpoint]:.2f}",
                         f"{offsets[endpoint]:.2f}", group_of(endpoint)])
    return matched, offsets, share


def main():
    parser = argparse.ArgumentParser(description="offsets between each repair stage's slack and sign-off's")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "DUMPS", "SIGNOFF"),
                        help="a run's name, its folder of stage slack dumps and its sign-off folder")
    parser.add_argument("--out", required=True, help="folder for offsets.rst and offsets.tsv")
    parser.add_argument("--top", type=int, default=20, help="most optimistic governed endpoints listed per stage")
    parser.add_argument("--stages", default=",".join(STAGES), help="stages whose setup dumps are compared, by comma")
    parser.add_argument("--hold-stages", default=",".join(HOLD_STAGES), help="stages whose hold dumps are compared")
    arguments = parser.parse_args()
    stages = arguments.stages.split(",")
    hold_stages = arguments.hold_stages.split(",")
    for stage in stages:
        if stage not in SETUP_AIMS:
            sys.exit(f"setup_offsets: no setup aim for stage {stage}")

    summary_rows = []
    margin_rows = []
    hold_rows = []
    match_rows = []
    notes = []
    tsv_rows = []
    lists = []
    for run, dumps, signoff in arguments.run:
        signoff_setup = read_signoff(os.path.join(signoff, "timing/func/SS/sta.tsv"), "max")
        signoff_hold = read_signoff(os.path.join(signoff, "timing/func/FF/sta.tsv"), "min")

        for stage in stages:
            stage_setup = read_dump(os.path.join(dumps, f"{stage}.setup.txt"))
            matched, offsets, share = compare(run, stage, "setup", stage_setup, signoff_setup, tsv_rows, notes)
            match_rows.append([run, stage, "setup SS", len(stage_setup), len(signoff_setup), len(matched), f"{share:.2%}"])

            aim = SETUP_AIMS[stage]
            governed = [endpoint for endpoint in matched if stage_setup[endpoint] < aim + GOVERNED_BAND]
            near = [endpoint for endpoint in matched if signoff_setup[endpoint] < SIGNOFF_NEAR]
            wide = [endpoint for endpoint in matched if stage_setup[endpoint] < WIDE_BAND]
            for label, endpoints in (("all", matched), (f"governed (stage < {aim + GOVERNED_BAND:g} ps)", governed),
                                     (f"sign-off < {SIGNOFF_NEAR:g} ps", near), (f"stage < {WIDE_BAND:g} ps", wide)):
                summary_rows.append([run, stage, label] + summary([offsets[endpoint] for endpoint in endpoints]))

            if governed:
                worst = max(governed, key=lambda endpoint: offsets[endpoint])
                margin = TARGET + max(0.0, offsets[worst])
                margin_rows.append([run, stage, f"{aim:g}", len(governed), f"{offsets[worst]:.1f}", f"{margin:.1f}",
                                    "yes" if margin < 25.0 else "no", worst])
            else:
                margin_rows.append([run, stage, f"{aim:g}", 0, "", f"{TARGET:.1f}", "yes", "none governed"])

            ranked = sorted(governed, key=lambda endpoint: -offsets[endpoint])[:arguments.top]
            lists.append((f"Run {run}, {stage}: most optimistic governed endpoints",
                          [[endpoint, f"{stage_setup[endpoint]:.1f}", f"{signoff_setup[endpoint]:.1f}",
                            f"{offsets[endpoint]:.1f}", group_of(endpoint)] for endpoint in ranked]))

        for stage in hold_stages:
            stage_hold = read_dump(os.path.join(dumps, f"{stage}.hold.txt"))
            matched, offsets, share = compare(run, stage, "hold", stage_hold, signoff_hold, tsv_rows, notes)
            match_rows.append([run, stage, "hold FF", len(stage_hold), len(signoff_hold), len(matched), f"{share:.2%}"])
            close = [endpoint for endpoint in matched if stage_hold[endpoint] < HOLD_BELOW]
            hold_rows.append([run, stage, "all"] + summary([offsets[endpoint] for endpoint in matched]))
            hold_rows.append([run, stage, f"stage < {HOLD_BELOW:g} ps"] + summary([offsets[endpoint] for endpoint in close]))
            ranked = sorted(close, key=lambda endpoint: -offsets[endpoint])[:10]
            lists.append((f"Run {run}, {stage}: most optimistic hold endpoints under {HOLD_BELOW:g} ps",
                          [[endpoint, f"{stage_hold[endpoint]:.1f}", f"{signoff_hold[endpoint]:.1f}",
                            f"{offsets[endpoint]:.1f}", group_of(endpoint)] for endpoint in ranked]))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "offsets.tsv"), "w") as tsv:
        tsv.write("run\tstage\tcheck\tendpoint\tstage_slack_ps\tsignoff_slack_ps\toffset_ps\tgroup\n")
        for row in tsv_rows:
            tsv.write("\t".join(row) + "\n")

    lines = ["Setup and hold offsets of the repair stages", "=" * 44, "",
             "Offset is the stage's slack less sign-off's slack of the same endpoint, in ps, so a positive offset "
             "means that the stage was optimistic. Percentiles interpolate between ranks.", ""]
    lines += table("Endpoints matched", ["run", "stage", "check", "stage", "sign-off", "matched", "share"], match_rows)
    lines += table("Endpoints on one side only", ["run", "stage", "check", "side", "cause", "count", "examples"], notes)
    lines += table("Setup offsets at SS", ["run", "stage", "endpoints", "count", "median", "95%", "99%", "max"], summary_rows)
    lines += table("Margin from the governed endpoints",
                   ["run", "stage", "aim", "governed", "worst offset", "margin", "below 25 ps", "set by"], margin_rows)
    lines += table("Hold offsets at FF", ["run", "stage", "endpoints", "count", "median", "95%", "99%", "max"], hold_rows)
    for title, rows in lists:
        lines += table(title, ["endpoint", "stage", "sign-off", "offset", "group"], rows)
    with open(os.path.join(arguments.out, "offsets.rst"), "w") as rst:
        rst.write("\n".join(lines))
    for row in margin_rows:
        print("run {} {}: margin {} ps from {}".format(row[0], row[1], row[5], row[7]))


if __name__ == "__main__":
    main()
