"""Break a tile's sign-off power down by kind, class, unit and register group."""

import argparse
import json
import re
import sys
import time
from collections import defaultdict

UNITS = [
    ("input and weight registers", r"(act|weight)\["),
    ("multipliers and product registers", r"g_channel\[\d+\]\.u_channel\.product\["),
    ("accumulators", r"g_channel\[\d+\]\.u_channel\.accumulator\["),
    ("shadow registers", r"g_channel\[\d+\]\.u_channel\.shadow\["),
    ("requantizer", r"u_requant\."),
    ("drain", r"u_drain\."),
    ("configuration", r"u_config\."),
]
ACCUMULATORS, SHADOW = UNITS[2][0], UNITS[3][0]
STALL, SHARED, OTHER = "stall tree", "clock tree, shared", "ports, reset, pipeline flags and scan"
UNIT_ORDER = [unit for unit, _ in UNITS] + [STALL, SHARED, OTHER]
STALL_PORT = "stall"
SCAN_PINS = {"SI", "SE"}

GROUPS = [
    ("act", r"act\["),
    ("weight", r"weight\["),
    ("product", r"g_channel\[\d+\]\.u_channel\.product\["),
    ("accumulator", r"g_channel\[\d+\]\.u_channel\.accumulator\["),
    ("shadow", r"g_channel\[\d+\]\.u_channel\.shadow\["),
    ("config scale/bias", r"u_config\.(g_channel\[|write_(channel|scale|bias)\[)"),
    ("config shift", r"u_config\.shift\["),
    ("requantizer part", r"u_requant\.part_(low|high|channel)\["),
    ("requantizer sum", r"u_requant\.rounded\["),
    ("requantizer clamp", r"u_requant\.clamp_(low\[|q\[|overflow\$)"),
    ("requantizer output", r"u_requant\.drn_(q|residual)\["),
    ("drain select", r"u_drain\.select_(value|scale|channel)\["),
    ("control", r""),
]

CLASSES = ["clock network", "registers", "combinational"]
KINDS = ["internal", "switching", "leakage"]
SIGNED = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "internal_power_mw", "switching_power_mw",
          "leakage_power_mw"]
BUFFERS = [("repair buffers", re.compile(r"(rebuffer|split|wire|max_length|load)\d+$")),
           ("hold buffers", re.compile(r"hold\d+$"))]
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)?\s*\)")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def fail(message):
    sys.exit(f"power breakdown: {message}")


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def read_lefs(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for words in (line.split() for line in read(path).splitlines()):
            if words[:1] == ["MACRO"]:
                cell, pin = cells.setdefault(words[1], {}), None
            elif words[:1] == ["PIN"] and cell is not None:
                pin = cell.setdefault(words[1], {})
            elif words[:1] in (["DIRECTION"], ["USE"]) and pin is not None:
                pin[words[0]] = words[1]
    return {cell: {pin: fields for pin, fields in pins.items() if fields.get("USE") not in ("POWER", "GROUND")}
            for cell, pins in cells.items()}


def read_netlist(path):
    ports, instances, line = {}, {}, 1
    for statement in read(path).split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        text = re.sub(r"^endmodule\b", "", statement.strip()).strip()
        declaration, instance = DECLARATION.fullmatch(text), INSTANCE.fullmatch(text)
        if not text or text.startswith("module ") and not ports and not instances:
            continue
        if declaration:
            bounds = sorted(int(bound) for bound in declaration.group(2, 3)) if declaration[2] else None
            bits = [f"[{bit}]" for bit in range(bounds[0], bounds[1] + 1)] if bounds else [""]
            for name in declaration[4].replace("\\", "").replace(",", " ").split():
                ports.update({name + bit: declaration[1] for bit in bits} if declaration[1] != "wire" else {})
        elif instance and not CONNECTION.sub("", instance[3]).replace(",", "").strip():
            connections = {pin: re.sub(r"\s|\\", "", net) for pin, net in CONNECTION.findall(instance[3]) if net}
            instances[instance[2].lstrip("\\")] = (instance[1], connections)
        else:
            fail(f"{path} line {start}: cannot parse '{' '.join(text.split())[:80]}'")
    return ports, instances


def read_activity(path):
    activity = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.fullmatch(line)
        try:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = float(match[2])
        except (TypeError, ValueError):
            fail(f"{path} line {number}: cannot parse '{line[:80]}'")
    return activity


def read_power(path):
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: not a sign-off instance table")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            figures = [float(field) for field in fields[2:]] if len(fields) == 6 else None
        except ValueError:
            figures = None
        if not figures:
            fail(f"{path} line {number}: cannot parse '{line[:80]}'")
        if abs(sum(figures[:3]) - figures[3]) > 1e-6 * abs(figures[3]) + 1e-15:
            fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        power[fields[0]] = (fields[1], figures)
    return power


def solve(matrix, vector):
    rows = [row + [value] for row, value in zip(matrix, vector)]
    for column in range(len(rows)):
        pivot = max(range(column, len(rows)), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            fail("the clock energy fit over the registers is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(len(rows)):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [row[-1] / row[index] for index, row in enumerate(rows)]


def table(title, header, lines):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [header] + lines:
        text += [f"   * - {line[0]}"] + [f"     - {cell}".rstrip() for cell in line[1:]]
    return text + [""]


def totals(rows, keys):
    result = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, kind, target, figures) in rows.items():
        for key in keys(name, kind, target):
            result[key] = [result[key][0] + 1] + [a + b for a, b in zip(result[key][1:], figures)]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off's run folder of the tile")
    parser.add_argument("--lefs", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--instances-out", help="TSV of instance, cell, class and unit")
    parser.add_argument("--name", help="the run's name in the first line, in place of its folder")
    arguments = parser.parse_args()
    started = time.time()

    lefs = read_lefs(arguments.lefs)
    ports, instances = read_netlist(f"{arguments.run}/layout/final.v")
    activity = read_activity(f"{arguments.run}/activity/activity.tcl")
    power = read_power(f"{arguments.run}/power/instances.tsv")
    try:
        report = json.loads(read(f"{arguments.run}/report.json"))["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{arguments.run}/report.json has no figures")

    # connectivity
    drivers = {port: None for port, direction in ports.items() if direction == "input"}
    loads = defaultdict(list, {port: [(None, port)] for port, direction in ports.items() if direction == "output"})
    inputs, outputs = defaultdict(list), defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            direction = lefs.get(cell, {}).get(pin, {}).get("DIRECTION")
            if direction == "OUTPUT":
                drivers[net] = name
                outputs[name].append(net)
            elif direction == "INPUT":
                loads[net].append((name, pin))
                inputs[name].append(net)
            else:
                fail(f"cell {cell} has no LEF pin direction for {pin}")

    # clock network, traced back from every register and clock gate
    gates = {name for name, (cell, _) in instances.items() if cell.startswith("ICG")}
    clock_pin = {name: pin for name, (cell, _) in instances.items() for pin, fields in lefs.get(cell, {}).items()
                 if fields.get("USE") == "CLOCK"}
    registers = set(clock_pin) - gates
    above, roots = {}, set()
    for name in clock_pin:
        net, above[name] = instances[name][1].get(clock_pin[name]), []
        while drivers.get(net):
            driver = drivers[net]
            if driver not in gates and (len(inputs[driver]) != 1 or len(outputs[driver]) != 1):
                fail(f"the clock of {name} comes through logic cell {driver}")
            above[name].append(driver)
            net = instances[driver][1][clock_pin[driver]] if driver in gates else inputs[driver][0]
        roots.add(net)
    clock_port = roots.pop() if len(roots) == 1 else None
    if ports.get(clock_port) != "input" or not activity.get(clock_port) or not registers:
        fail("the registers are not clocked from one input port with activity")
    frequency = activity[clock_port] / 2
    clock_network = gates | {cell for path in above.values() for cell in path}
    below = defaultdict(list)
    for name in registers:
        for cell in above[name]:
            below[cell].append(name)

    # registers by name, clock cells by the registers that they clock
    unit = {name: next((unit for unit, pattern in UNITS if re.match(pattern, name)), OTHER) for name in registers}
    for name in clock_network:
        served = {unit[register] for register in below[name]}
        unit[name] = served.pop() if len(served) == 1 else SHARED if served else None

    # combinational cells by the register pins, clock-gate enables and ports that their fan-out cone reaches
    combinational = set(instances) - registers - clock_network
    pending = {name: sum(drivers.get(net) in combinational for net in inputs[name]) for name in combinational}
    order = [name for name in combinational if not pending[name]]
    for name in order:
        for load, _ in (load for net in outputs[name] for load in loads[net]):
            if load in combinational:
                pending[load] -= 1
                order += [load] if not pending[load] else []
    if len(order) != len(combinational):
        fail("the combinational logic has a loop")
    reach = {}
    for name in reversed(order):
        reach[name] = frozenset().union(*(reach[load] if load in combinational else {
            ("port", OTHER) if load is None else ("scan", OTHER) if pin in SCAN_PINS else
            ("enable" if load in gates else "data", OTHER if unit[load] == SHARED else unit[load])}
            for net in outputs[name] for load, pin in loads[net]))
    if ports.get(STALL_PORT) != "input":
        fail(f"the netlist has no input port {STALL_PORT}")
    stalled = set()
    for name in order:
        if any(net == STALL_PORT or drivers.get(net) in stalled for net in inputs[name]):
            stalled.add(name)
    rule = {}
    for name in combinational:
        served = {target for kind, target in reach[name] if kind != "scan"}
        ends = inputs[name] + outputs[name] if len(inputs[name]) == len(outputs[name]) == 1 else [None, None]
        if name in stalled and reach[name] and {kind for kind, _ in reach[name]} == {"enable"}:
            unit[name], rule[name] = STALL, "stall port to clock-gate enables"
        elif ports.get(ends[0]) == "input" or ports.get(ends[1]) == "output":
            unit[name], rule[name] = OTHER, "port buffer"
        elif reach[name] and not served:
            unit[name], rule[name] = OTHER, "scan chains and scan enable only"
        elif len(served) == 1:
            unit[name], rule[name] = served.pop(), "one unit"
        elif served == {ACCUMULATORS, SHADOW}:
            unit[name], rule[name] = ACCUMULATORS, "accumulators and shadow registers (sum)"
        elif served:
            unit[name], rule[name] = OTHER, "several units"

    # power of every instance by kind, class, unit and rule, checked against the instance table and sign-off's figures
    rows = {}
    for name, (cell, figures) in power.items():
        if name in instances and instances[name][0] == cell and unit.get(name):
            rows[name] = (cell, "clock network" if name in clock_network else "registers" if name in registers
                          else "combinational", unit[name], figures)
        elif name in instances or lefs.get(cell, True):
            fail(f"instance {name} ({cell}) is left without a class or unit")
    total = sum(figures[3] for _, figures in power.values())
    by_class = totals(rows, lambda name, kind, target: [kind, "total"] + [buffer for buffer, pattern in BUFFERS
                                                                          if kind == "combinational" and pattern.match(name)])
    by_unit = totals(rows, lambda name, kind, target: [target, (target, kind)])
    by_rule = totals(rows, lambda name, kind, target: [(rule[name], target)] if name in rule else [])
    missing = [figure for figure in ["power_mw"] + SIGNED if not isinstance(report.get(figure), (int, float))]
    if missing:
        fail(f"report.json has no figure {missing[0]}")
    for table_name, value in [("by kind", sum(by_class["total"][1:4])), ("by class", sum(by_class[kind][4] for kind in CLASSES)),
                              ("by unit", sum(by_unit[target][4] for target in UNIT_ORDER))]:
        if abs(value - total) > 1e-4 * total:
            fail(f"the table {table_name} sums to {value * 1e3:.6f} mW, instances.tsv to {total * 1e3:.6f} mW (limit 0.01%)")
        if abs(value * 1e3 - report["power_mw"]) > 5e-3 * report["power_mw"]:
            fail(f"the table {table_name} sums to {value * 1e3:.4f} mW, "
                 f"report.json's power_mw is {report['power_mw']:.4f} (limit 0.5%)")
    for row, value, figure in zip(CLASSES + KINDS, [by_class[kind][4] for kind in CLASSES] + by_class["total"][1:4], SIGNED):
        if abs(value * 1e3 - report[figure]) > 5e-3 * report[figure] + 1e-9:
            fail(f"the {row} row sums to {value * 1e3:.4f} mW, report.json's {figure} is {report[figure]:.4f} (limit 0.5%)")
    # a run of some checks alone has no count of cells, and the cells are then held to the netlist alone
    if isinstance(report.get("placed_cells"), (int, float)):
        if len(rows) != report["placed_cells"]:
            fail(f"the tables count {len(rows)} cells, report.json's placed_cells is {report['placed_cells']}")
    else:
        print("power breakdown: report.json has no placed_cells, so the cells are held to the netlist alone")
    for name in set(instances) - set(rows):
        fail(f"instance {name} of the netlist has no line in instances.tsv")

    # clock energy per cycle of each register cell, fitted beside the output and data transitions
    cycles = {name: activity.get(f"{name}.{clock_pin[name]}", 0.0) / 2 for name in registers}
    changes, data = defaultdict(float), defaultdict(float)
    for name in registers:
        for pin, fields in lefs[instances[name][0]].items():
            if fields.get("DIRECTION") == "OUTPUT":
                changes[name] += activity.get(f"{name}.{pin}", 0.0)
            elif pin not in SCAN_PINS and pin != clock_pin[name]:
                data[name] += activity.get(f"{name}.{pin}", 0.0)
    cells = sorted({instances[name][0] for name in registers if cycles[name]})
    features = {name: ([(cells.index(instances[name][0]), cycles[name] / 1e9)] if cycles[name] else [])
                + [(len(cells), changes[name] / 1e9), (len(cells) + 1, data[name] / 1e9)] for name in registers}
    matrix, vector = [[0.0] * (len(cells) + 2) for _ in range(len(cells) + 2)], [0.0] * (len(cells) + 2)
    for name in registers:
        for i, a in features[name]:
            vector[i] += a * rows[name][3][0] * 1e6
            for j, b in features[name]:
                matrix[i][j] += a * b
    energy = solve(matrix, vector)
    errors = [sum(energy[i] * a for i, a in features[name]) - rows[name][3][0] * 1e6 for name in registers]
    fit_error = (sum(error ** 2 for error in errors) * len(errors)) ** 0.5 / (by_class["registers"][1] * 1e6)

    # each register's clock: its own clock pin and its share of its clock gate and the buffers below that gate
    running, ungated = defaultdict(float), {name for name in registers if not gates & set(above[name])}
    for name in registers:
        for cell in above[name]:
            running[cell] += cycles[name]
    clock_power, holding = {}, {}
    for name in registers:
        path = above[name][:next((index + 1 for index, cell in enumerate(above[name]) if cell in gates), None)]
        clock_power[name] = (energy[cells.index(instances[name][0])] * 1e-15 * cycles[name] if cycles[name] else 0.0) + sum(
            rows[cell][3][3] * (cycles[name] / running[cell] if running[cell] else 1 / len(below[cell]))
            for cell in path if name not in ungated or set(below[cell]) <= ungated)
        holding[name] = clock_power[name] * (1 - min(1.0, changes[name] / cycles[name])) if cycles[name] else 0.0
    groups = {group: [] for group, _ in GROUPS}
    for name in sorted(registers):
        groups[next(group for group, pattern in GROUPS if re.match(pattern, name))].append(name)

    # tables
    def line(label, count, values):
        return [label, count] + [f"{value * 1e3:.4f}" for value in values] + [f"{100 * values[-1] / total:.2f}"]

    def header(first, columns):
        return [first, "Cells"] + [f"{column.capitalize()} (mW)" for column in columns] + ["Share (%)"]

    output = [f"Generated by flow/power_breakdown.py from the sign-off run of {arguments.name or arguments.run}.", ""]
    output += table("Power by kind", header("Kind", ["power"]), [line(kind, sum(row[3][index] > 0 for row in rows.values()),
                    [by_class["total"][1 + index]]) for index, kind in enumerate(KINDS)] + [line("total", len(rows), [total])])
    output += table("Power by class", header("Class", KINDS + ["total"]), [
        line(kind if kind in CLASSES + ["total"] else f"combinational: {kind}", by_class[kind][0], by_class[kind][1:])
        for kind in CLASSES + [buffer for buffer, _ in BUFFERS] + ["total"]])
    output += table("Power by unit", header("Unit", CLASSES + ["total"]), [line(target, by_unit[target][0], [
        by_unit[target, kind][4] for kind in CLASSES] + [by_unit[target][4]]) for target in UNIT_ORDER]
        + [line("total", len(rows), [by_class[kind][4] for kind in CLASSES] + [total])])
    output += ["Combinational cells go to the unit whose registers, clock-gate enables or ports their fan-out cone reaches, "
               "scan pins aside. The adder that feeds both the accumulators and the shadow registers goes to the accumulators, "
               f"and the {by_rule['several units', OTHER][0]} cells whose cone reaches several other units count as "
               f"{OTHER}.", ""]
    output += table("Combinational cells by rule", header("Rule and unit", ["power"]), [
        line(f"{rule_name}: {target}", row[0], [row[4]]) for (rule_name, target), row in
        sorted(by_rule.items(), key=lambda item: (item[0][0], UNIT_ORDER.index(item[0][1])))])
    output += table(f"Register groups at {frequency / 1e9:.4f} GHz", [
        "Group", "Bits", "Registers (mW)", "Share (%)", "Clock runs (% of cycles)", "Data changes, mean (%)",
        "Data changes, largest bit (%)", "Clock (mW)", "Clock while data holds (mW)"], [
        line(group, len(names), [sum(rows[name][3][3] for name in names)])
        + [f"{100 * figure / frequency:.1f}" for figure in (sum(cycles[name] for name in names) / len(names),
           sum(changes[name] for name in names) / len(names), max(changes[name] for name in names))]
        + [f"{sum(figures[name] for name in names) * 1e3:.4f}" for figures in (clock_power, holding)]
        for group, names in groups.items() if names])
    output += ["Clock counts the registers' clock pins, at an energy per cycle fitted for each cell over all registers' "
               f"internal power beside their output and data transitions (rms error {100 * fit_error:.1f}%), and their share "
               "by clocked cycles of their clock gate and the buffers below it. The tree above the gates is left out, since it "
               "runs whatever the groups do. A bit's data holds in the cycles in which its output keeps its value.", ""]

    try:
        with open(arguments.out, "w") as file:
            file.write("\n".join(output))
        if arguments.instances_out:
            with open(arguments.instances_out, "w") as file:
                file.write("instance\tcell\tclass\tunit\n")
                file.writelines(f"{name}\t{cell}\t{kind}\t{target}\n" for name, (cell, kind, target, _) in rows.items())
    except OSError as error:
        fail(f"cannot write: {error}")
    print(f"power breakdown: {total * 1e3:.4f} mW over {len(rows)} cells in {time.time() - started:.1f} s, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
