#!/usr/bin/env python3
import argparse
import gzip
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["4_global_place", "5_place", "6_1_clock_tree", "6_2_repair", "7_global_route",
          "8_detail_route", "9_antennas", "10_routed", "11_hold", "final"]

# origins of the repair's cells, as the cell count names them
ORIGINS = {
    "buffer rebuffer": "rebuffer",
    "buffer load": "load",
    "buffer max": "max",
    "hold hold": "hold",
    "rebuilt logic": "rebuilt",
    "buffer input": "input",
    "buffer output": "output",
}
CELLS_ITEMS = {
    "rebuffer": "repair buffers: rebuffer",
    "load": "repair buffers: load",
    "max": "repair buffers: max",
    "hold": "hold cells: hold repair (hold)",
    "rebuilt": "logic rebuilt by repair: remap, clone, split",
    "input": "repair buffers: input",
    "output": "repair buffers: output",
}

# bus to group, from the sources' module and port names; every bus must match exactly one row
GROUPS = [
    (r"ld_(data|addr|valid|ready)|u_load\..*", "load port and write buses"),
    (r"u_abuf_\d\.u_macro/wd_in|u_wsum\.u_macro/wd_in", "load port and write buses"),
    (r"u_tile_port_\d\.cfg_\w+", "tile configuration (scale, bias, shift and channel from the load port)"),
    (r"u_wbuf_(\d)\.u_macro/wd_in", "weight write inputs u_wbuf_{0}"),
    (r"u_wbuf_(\d)\.u_macro/rd_out", "weight read outputs u_wbuf_{0}"),
    (r"u_wbuf_\d\.u_macro/(addr_in|ce_in|we_in)|u_wbuf_port_\d\.\w+", "weight address and enables"),
    (r"u_weight_path\.(weight_read_word|weight_spine|weight_present)", "weight read to spine"),
    (r"u_tile_port_[0145]\.wt_data", "tile-port weights, columns 0 and 1"),
    (r"u_tile_port_[2367]\.wt_data", "tile-port weights, columns 2 and 3"),
    (r"u_feeder\.\w+|u_tile_port_\d\.bc_\w+", "broadcast"),
    (r"u_abuf_\d\.u_macro/(addr_in|ce_in|we_in)|u_abuf_port_\d\.\w+", "activation address and enables"),
    (r"u_drain_port_\d\.\w+|u_tile_\d/drn_\w+|u_out\.(out_\w+|skid_\w+)|out_(data|last|valid)",
     "output drain and stream"),
    (r"u_out\.stall_\w+|out_ready", "stall replicas"),
    (r"lnk_\w+|u_link\.u_stage_\d\.\w+", "fabric link"),
    (r"u_predictor\.\w+(\[\d+\])?|u_checker\.[\w.\[\]]+|fault|u_weight_path\.(step_ws|wsum_\w+)"
     r"|u_wsum\.u_macro/(rd_out|addr_in|ce_in|we_in)|u_wsum_port\.\w+", "predictor and checker"),
    (r"ahb_\w+|u_host\.[\w.]+", "host and status"),
    (r"scan_en|scan_in|scan_out|scan chains", "scan"),
    (r"u_seq\.\w+", "other: sequencer"),
    (r"u_resets\.[\w.]+|core_rst_n|fab_rst_n", "other: reset trees"),
    (r"unnamed logic", "other: unnamed logic"),
]


def fail(message):
    sys.exit(f"repair_measure: {message}")


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().split("\n")


def group_of(bus):
    found = []
    for pattern, group in GROUPS:
        match = re.fullmatch(pattern, bus)
        if match:
            found.append(group.format(*match.groups()))
    if len(found) != 1:
        fail(f"bus {bus} maps to {len(found)} groups ({', '.join(found) or 'none'})")
    return found[0]


def cell_function(master):
    function = re.sub(r"_ASAP7.*$", "", master)
    function = re.sub(r"x[0-9p]+[a-z]*$", "", function)
    # sizing may swap a buffer for a delay cell or an inverter for its clock twin on the same nets
    return {"HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF", "CKINVDC": "INV"}.get(function, function)


def read_count(path):
    lines = read_lines(path)
    if lines[0] != "instance\tmaster\torigin\tbus\tsource":
        fail(f"{path} does not begin with the cell count's instance header")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path} line {number} is not five fields")
        name, master, origin, bus, source = fields
        if origin in ORIGINS:
            cells[name] = {"instance": name, "master": master, "origin": ORIGINS[origin], "bus": bus,
                           "source": source}
    return cells


def read_synthesis(path):
    names = set()
    for line in read_lines(path):
        match = re.match(r"^\s+([A-Za-z]\w*)\s+\\?(\S+?)\s*\($", line)
        if match:
            names.add(match.group(2))
    if not names:
        fail(f"{path} names no instance")
    return names


def read_stage(path):
    cells = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path} line {number} is not a name, a master and its pins")
        pins = {}
        for pair in fields[2].split():
            pin, _, net = pair.partition("=")
            if not net:
                fail(f"{path} line {number} has a pin without a net: {pair}")
            pins[pin] = net
        cells[fields[0]] = (fields[1], pins)
    if not cells:
        fail(f"{path} holds no cell")
    return cells


# the command that gives each name prefix at each stage, read from the stage scripts and logs
def command_of(stage, name):
    prefix = re.match(r"[a-z_]*", name).group(0)
    if stage == "4_global_place":
        return {"rebuffer": "timing-driven placement's repair"}.get(prefix)
    if stage == "7_recover":
        return "repair_timing -hold" if prefix == "hold" else "buffer recovery, put back"
    if prefix in ("input", "output"):
        return "buffer_ports"
    if prefix in ("load_slew", "max_length"):
        return "repair_design"
    if prefix in ("rebuffer", "remap", "clone", "split"):
        return "repair_timing -setup"
    if prefix == "hold":
        return "routed hold repair" if stage == "11_hold" else "repair_timing -hold"
    return None


def attribute_stages(cells, synthesized, stage_dir):
    stages = {stage: read_stage(Path(stage_dir) / f"{stage}.tsv") for stage in STAGES}
    reused = Counter()
    for name, cell in cells.items():
        if name in synthesized:
            fail(f"{name} is counted as the repair's but stands in the synthesized netlist")
        first = None
        previous = None
        for stage in STAGES:
            record = stages[stage].get(name)
            if record is None:
                previous = "gone" if previous else None
                continue
            if previous == "gone":
                first = stage
                reused[("reappears", stage)] += 1
            elif previous is None:
                first = stage
            else:
                (old_master, old_pins), (master, pins) = previous, record
                kept = [pin for pin in pins if old_pins.get(pin) == pins[pin]]
                if cell_function(old_master) != cell_function(master) or not kept:
                    first = stage
                    reused[("other master or nets", stage)] += 1
            previous = record
        if first is None or name not in stages["final"]:
            fail(f"{name} is not in the final stage's cells")
        cell["stage"] = first
        command = command_of(first, name)
        if command is None:
            fail(f"{name} first stands at {first}, where no command is known to give its prefix")
        cell["command"] = command
        cell["nets"] = stages["final"][name][1]
    return reused


def read_timing(path, corner):
    lines = read_lines(path)
    if lines[0] != "instance\tcorner\tslack_ps\tdelay_ps":
        fail(f"{path} does not begin with the timing header")
    timing = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] != corner:
            fail(f"{path} line {number} is not a cell's timing at {corner}")
        slack = None if fields[2] == "unconstrained" else float(fields[2])
        delay = float(fields[3]) if fields[3] else None
        timing[fields[0]] = (slack, delay)
    return timing


def setup_bin(slack):
    if slack is None:
        return "unconstrained"
    for limit, label in ((15, "<15"), (25, "15-25"), (40, "25-40"), (60, "40-60"), (100, "60-100")):
        if slack < limit:
            return label
    return ">=100"


def hold_bin(slack):
    if slack is None:
        return "unconstrained"
    for limit, label in ((5, "<5"), (10, "5-10"), (20, "10-20"), (40, "20-40")):
        if slack < limit:
            return label
    return ">=40"


SETUP_BINS = ["<15", "15-25", "25-40", "40-60", "60-100", ">=100", "unconstrained"]
HOLD_BINS = ["<5", "5-10", "10-20", "20-40", ">=40", "unconstrained"]


# sum of each net's resistors in a SPEF, by the net's plain name
def spef_resistance(path, wanted):
    names = {}
    totals = {}
    net = None
    section = None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1]).replace("\\", "")
            section = "net"
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*END"):
            section = None
            net = None
            continue
        if line.startswith("*") and section in ("res", "net"):
            section = "net"
            continue
        if section == "map" and re.match(r"\*[A-Z_]+", line):
            section = None
        elif section == "map" and line.strip():
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"\*\d+", fields[0]):
                fail(f"{path} line {number} is not a name map entry")
            names[fields[0]] = fields[1]
        elif section == "res" and line.strip():
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path} line {number} is not a resistor")
            if net in wanted:
                totals[net] = totals.get(net, 0.0) + float(fields[3])
    if not names:
        fail(f"{path} has no name map")
    return totals


# routed length of each wanted net by layer, from the DEF's NETS section
def def_lengths(path, wanted):
    lengths = {}
    units = None
    in_nets = False
    net = None
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("NETS "):
            in_nets = True
        elif text.startswith("END NETS"):
            in_nets = False
        elif in_nets and text.startswith("- "):
            net = text.split()[1].replace("\\", "")
        elif in_nets and net in wanted and re.match(r"(\+ ROUTED|NEW|\+ FIXED|\+ COVER) ", text):
            words = text.rstrip(";").split()
            words = words[2:] if words[0] == "+" else words[1:]
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", " ".join(words[1:]).split("RECT")[0])
            if not points:
                fail(f"{path} line {number} has a wire without points")
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last:
                    per_layer = lengths.setdefault(net, {})
                    per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
    if units is None:
        fail(f"{path} states no units")
    return lengths


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


def thousands(number):
    return f"{number:,}"


def list_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def reconcile(cells, cells_tsv):
    figures = {}
    for number, line in enumerate(read_lines(cells_tsv)[1:], 2):
        fields = line.split("\t")
        if len(fields) == 4 and fields[0] == "origin" and fields[2] == "cells":
            figures[fields[1]] = int(fields[3])
    counts = Counter(cell["origin"] for cell in cells.values())
    for origin, item in CELLS_ITEMS.items():
        if item not in figures:
            fail(f"{cells_tsv} has no count for {item}")
        if counts[origin] != figures[item]:
            fail(f"{counts[origin]} cells of origin {origin} against {figures[item]} in {cells_tsv}")
    return counts


def measure(arguments):
    cells = read_count(arguments.count)
    counts = reconcile(cells, arguments.cells)
    for cell in cells.values():
        cell["group"] = group_of(cell["bus"])
    reused = attribute_stages(cells, read_synthesis(arguments.synthesis), arguments.stages)

    timed = bool(arguments.setup and arguments.hold)
    if timed:
        setup = read_timing(arguments.setup, "SS")
        hold = read_timing(arguments.hold, "FF")
        for name, cell in cells.items():
            if name not in setup or name not in hold:
                fail(f"{name} has no timing at SS and FF")
            cell["setup_ps"] = setup[name][0]
            cell["hold_ps"], cell["delay_ps"] = hold[name]

    power = {}
    if arguments.power:
        lines = read_lines(arguments.power)
        if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{arguments.power} does not begin with the power table's header")
        for number, line in enumerate(lines[1:], 2):
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{arguments.power} line {number} is not an instance, a cell and four powers")
            power[fields[0]] = float(fields[5])
        for name, cell in cells.items():
            if name not in power:
                fail(f"{arguments.power} has no power for {name}")
            cell["power_uw"] = 1e6 * power[name]

    # instance table
    columns = ["instance", "master", "origin", "bus", "source", "group", "stage", "command"]
    if timed:
        columns += ["setup_ps", "hold_ps", "delay_ps"]
    if power:
        columns += ["power_uw"]
    rows = ["\t".join(columns)]
    for name in sorted(cells):
        cell = cells[name]
        values = []
        for column in columns:
            value = cell.get(column)
            if value is None:
                value = "unconstrained" if column in ("setup_ps", "hold_ps") else ""
            elif isinstance(value, float):
                value = f"{value:.3f}"
            values.append(str(value))
        rows.append("\t".join(values))
    out = Path(arguments.out)
    out.with_suffix(".instances.tsv").write_text("\n".join(rows) + "\n")

    origins = list(CELLS_ITEMS)
    groups = sorted({cell["group"] for cell in cells.values()},
                    key=lambda group: -sum(cell["group"] == group for cell in cells.values()))
    report = [heading(f"Repair cells of {arguments.title}", "="),
              f"Every repair buffer, hold cell and rebuilt cell of ``{arguments.layout}`` "
              f"({thousands(len(cells))} cells), attributed to its origin, stage, group and timing. "
              "The counts by origin equal the cell count's.\n"]

    # origin by stage
    report.append(heading("Cells by origin and stage", "-"))
    report.append("A cell counts at the first stage whose database holds its name, or at a later one where the "
                  "name comes back with another master or with none of its nets.\n")
    table = []
    for stage in STAGES:
        row = [stage] + [thousands(sum(1 for cell in cells.values()
                                       if cell["stage"] == stage and cell["origin"] == origin))
                         for origin in origins]
        total = sum(1 for cell in cells.values() if cell["stage"] == stage)
        if total:
            table.append(row + [thousands(total)])
    table.append(["all"] + [thousands(counts[origin]) for origin in origins] + [thousands(len(cells))])
    report.append(list_table(["Stage"] + origins + ["All"], table))
    commands = Counter((cell["stage"], cell["command"]) for cell in cells.values())
    report.append(list_table(["Stage", "Command (by name prefix)", "Cells"],
                             [[stage, command, thousands(count)] for (stage, command), count in
                              sorted(commands.items(), key=lambda item: STAGES.index(item[0][0]))]))
    if reused:
        report.append("Names taken again: " + ", ".join(f"{count} at {stage} ({kind})"
                                                       for (kind, stage), count in sorted(reused.items())) + ".\n")

    # group by origin
    report.append(heading("Cells by group and origin", "-"))
    table = []
    for group in groups:
        members = [cell for cell in cells.values() if cell["group"] == group]
        table.append([group] + [thousands(sum(cell["origin"] == origin for cell in members)) for origin in origins]
                     + [thousands(len(members))])
    report.append(list_table(["Group"] + origins + ["All"], table))

    # group by stage
    report.append(heading("Cells by group and stage", "-"))
    used = [stage for stage in STAGES if any(cell["stage"] == stage for cell in cells.values())]
    table = []
    for group in groups:
        table.append([group] + [thousands(sum(1 for cell in cells.values()
                                              if cell["group"] == group and cell["stage"] == stage))
                                for stage in used])
    report.append(list_table(["Group"] + used, table))

    if timed:
        report.append(heading("Slack through the cells", "-"))
        report.append("Worst slack over each cell's outputs in the functional mode, on the final netlist with the "
                      "tile's and SRAMs' views and sign-off's extraction, setup at SS and hold at FF (ps). A removal "
                      "candidate is a repair buffer whose hold slack less its own FF delay (early, worst of rise and "
                      "fall) stays at 4 ps or more and whose setup slack is at least 40 ps.\n")
        table = []
        for group in groups:
            members = [cell for cell in cells.values() if cell["group"] == group]
            table.append([group] + [thousands(sum(setup_bin(cell["setup_ps"]) == label for cell in members))
                                    for label in SETUP_BINS])
        report.append(list_table(["Group (setup at SS)"] + SETUP_BINS, table))
        table = []
        for group in groups:
            members = [cell for cell in cells.values() if cell["group"] == group]
            buffers = [cell for cell in members if cell["origin"] in ("rebuffer", "load", "max", "input", "output")]
            candidates = [cell for cell in buffers
                          if cell["hold_ps"] is not None and cell["setup_ps"] is not None
                          and cell["delay_ps"] is not None and cell["hold_ps"] - cell["delay_ps"] >= 4
                          and cell["setup_ps"] >= 40]
            table.append([group] + [thousands(sum(hold_bin(cell["hold_ps"]) == label for cell in members))
                                    for label in HOLD_BINS] + [thousands(len(buffers)), thousands(len(candidates))])
        report.append(list_table(["Group (hold at FF)"] + HOLD_BINS + ["Repair buffers", "Candidates"], table))
        candidates = Counter(cell["origin"] for cell in cells.values()
                             if cell["origin"] in ("rebuffer", "load", "max", "input", "output")
                             and cell["hold_ps"] is not None and cell["setup_ps"] is not None
                             and cell["delay_ps"] is not None and cell["hold_ps"] - cell["delay_ps"] >= 4
                             and cell["setup_ps"] >= 40)
        report.append("Candidates by origin: " + ", ".join(f"{origin} {thousands(count)}"
                                                           for origin, count in sorted(candidates.items()))
                      + f", {thousands(sum(candidates.values()))} in all.\n")
        delay_cells = Counter(cell["origin"] for cell in cells.values()
                              if cell["origin"] != "hold" and cell["master"].startswith("HB"))
        report.append("Repair buffers that sizing turned into delay cells (HB) by the final layout: "
                      + ", ".join(f"{origin} {thousands(count)}" for origin, count in sorted(delay_cells.items()))
                      + ".\n")

    if arguments.definition and arguments.signoff_spef and arguments.estimate:
        report.append(resistance_section(cells, groups, arguments))

    if power:
        report.append(heading("Power by group and origin", "-"))
        report.append(f"Total power of each cell at TT under the workload, from ``{arguments.power}`` (µW).\n")
        table = []
        for group in groups:
            members = [cell for cell in cells.values() if cell["group"] == group]
            table.append([group] + [f"{sum(cell['power_uw'] for cell in members if cell['origin'] == origin):.1f}"
                                    for origin in origins] + [f"{sum(cell['power_uw'] for cell in members):.1f}"])
        table.append(["all"] + [f"{sum(cell['power_uw'] for cell in cells.values() if cell['origin'] == origin):.1f}"
                                for origin in origins]
                     + [f"{sum(cell['power_uw'] for cell in cells.values()):.1f}"])
        report.append(list_table(["Group"] + origins + ["All"], table))

    out.with_suffix(".summary.rst").write_text("\n".join(report))
    print(f"wrote {out.with_suffix('.instances.tsv')} and {out.with_suffix('.summary.rst')}")


def resistance_section(cells, groups, arguments):
    top_groups = groups[:10]
    nets = {}
    for cell in cells.values():
        if cell["group"] in top_groups:
            for pin, net in cell["nets"].items():
                nets.setdefault(net, cell["group"])
    wanted = set(nets)
    routed = def_lengths(arguments.definition, wanted)
    signoff = spef_resistance(arguments.signoff_spef, wanted)
    estimate = spef_resistance(arguments.estimate, wanted)
    early = spef_resistance(arguments.early_estimate, wanted) if arguments.early_estimate else {}
    for net in wanted:
        if net not in signoff:
            fail(f"{arguments.signoff_spef} has no net {net}")
        if net not in estimate:
            fail(f"{arguments.estimate} has no net {net}")
    text = [heading("Wires of the buffered nets", "-"),
            "The nets on the pins of the repair's cells in the ten largest groups. Routed length and layers are "
            f"read from ``{arguments.definition}``, resistance is the sum of each net's resistors in sign-off's "
            f"extraction ``{arguments.signoff_spef}`` against the placement estimate of the final layout and, for "
            "the nets that exist there, of 6_2_repair. Nets without routed wire (a pin on a cell's abutment) are "
            "left out of the ratios.\n"]
    table = []
    layers = sorted({layer for lengths in routed.values() for layer in lengths})
    for group in top_groups:
        members = [net for net, owner in nets.items() if owner == group]
        ratios = [signoff[net] / estimate[net] for net in members if estimate[net] > 0 and signoff[net] > 0]
        early_ratios = [signoff[net] / early[net] for net in members if early.get(net, 0) > 0 and signoff[net] > 0]
        lengths = [sum(routed.get(net, {}).values()) for net in members]
        total = sum(lengths) or 1.0
        share = {layer: sum(routed.get(net, {}).get(layer, 0.0) for net in members) / total for layer in layers}
        table.append([group, thousands(len(members)),
                      f"{statistics.median(ratios):.2f}" if ratios else "",
                      f"{percentile(ratios, 0.9):.2f}" if ratios else "",
                      f"{statistics.median(early_ratios):.2f} ({len(early_ratios)})" if early_ratios else "",
                      f"{statistics.median(lengths):.1f}", f"{percentile(lengths, 0.9):.1f}"]
                     + [f"{100 * share[layer]:.0f}" for layer in layers])
    text.append(list_table(["Group", "Nets", "R ratio median", "R ratio p90", "against 6_2_repair (nets)",
                            "Length median (µm)", "Length p90 (µm)"] + [f"% {layer}" for layer in layers], table))
    return "\n".join(text)


GROWTHS = [("rebuilt", "Logic rebuilt by repair"), ("hold", "Hold cells"), ("load", "Load buffers"),
           ("max", "Length and max buffers")]
LOG_LINES = r"RSZ-00(34|36|37|38|32|46)|RSZ-9972|RSZ-9903"


def read_instances(path):
    lines = read_lines(path)
    header = lines[0].split("\t")
    for column in ("instance", "origin", "group", "stage"):
        if column not in header:
            fail(f"{path} has no column {column}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if line:
            fields = line.split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields where the header has {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def growth(arguments):
    before = read_instances(arguments.before)
    after = read_instances(arguments.after)
    causes = {}
    for number, line in enumerate(read_lines(arguments.causes), 1):
        if line.strip():
            origin, _, text = line.partition("\t")
            if origin not in dict(GROWTHS) or not text:
                fail(f"{arguments.causes} line {number} is not an origin and its cause")
            causes[origin] = text
    report = [heading("Growth of the repair's cells against release 1.3.1", "="),
              f"Run 56 (``{arguments.before}``) against run 62 (``{arguments.after}``), by group and by the stage "
              "that inserted each cell.\n"]
    for origin, title in GROWTHS:
        if origin not in causes:
            fail(f"{arguments.causes} gives no cause for {origin}")
        old = [row for row in before if row["origin"] == origin]
        new = [row for row in after if row["origin"] == origin]
        report.append(heading(f"{title}: {thousands(len(old))} to {thousands(len(new))}", "-"))
        report.append(causes[origin] + "\n")
        old_stages = Counter(row["stage"] for row in old)
        new_stages = Counter(row["stage"] for row in new)
        report.append(list_table(["Stage", "Run 56", "Run 62", "Change"],
                                 [[stage, old_stages[stage], new_stages[stage],
                                   f"{new_stages[stage] - old_stages[stage]:+d}"]
                                  for stage in STAGES if old_stages[stage] or new_stages[stage]]))
        old_groups = Counter(row["group"] for row in old)
        new_groups = Counter(row["group"] for row in new)
        groups = sorted(set(old_groups) | set(new_groups), key=lambda group: -abs(new_groups[group] - old_groups[group]))
        report.append(list_table(["Group", "Run 56", "Run 62", "Change"],
                                 [[group, old_groups[group], new_groups[group],
                                   f"{new_groups[group] - old_groups[group]:+d}"] for group in groups]))
    # the stage logs' repair lines go to a file of their own, beside the tool layer's other log excerpts
    excerpt = []
    for label, folder in (("Run 56", arguments.before_build), ("Run 62", arguments.after_build)):
        for stage in ("5_place", "6_2_repair", "7_global_route"):
            lines = [line.strip() for line in read_lines(Path(folder) / f"{stage}.log") if re.search(LOG_LINES, line)]
            if not lines:
                fail(f"{folder}/{stage}.log has no repair lines")
            excerpt.append(f"{label}, {stage}\n" + "\n".join("  " + line for line in lines) + "\n")
    Path(arguments.out).write_text("\n".join(report))
    Path(arguments.log_out).write_text("\n".join(excerpt))
    print(f"wrote {arguments.out} and {arguments.log_out}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "growth":
        parser = argparse.ArgumentParser()
        parser.add_argument("--before", required=True)
        parser.add_argument("--after", required=True)
        parser.add_argument("--before-build", required=True)
        parser.add_argument("--after-build", required=True)
        parser.add_argument("--causes", required=True)
        parser.add_argument("--out", required=True)
        parser.add_argument("--log-out", required=True)
        growth(parser.parse_args(sys.argv[2:]))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--count", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--stage-list", default=",".join(STAGES), help="the stage databases in flow order, by comma")
    parser.add_argument("--setup")
    parser.add_argument("--hold")
    parser.add_argument("--definition")
    parser.add_argument("--signoff-spef")
    parser.add_argument("--estimate")
    parser.add_argument("--early-estimate")
    parser.add_argument("--power")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    STAGES[:] = arguments.stage_list.split(",")
    measure(arguments)


if __name__ == "__main__":
    main()
