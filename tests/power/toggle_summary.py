#!/usr/bin/env python3
"""Transitions of a tile netlist's cell outputs by unit, from one replay with delays and one without."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# units of registers by name, as the power breakdown names them, where no list of units is given
REGISTER_UNITS = [
    ("input and weight registers", r"(act|weight)\["),
    ("multipliers and product registers", r"g_channel\[\d+\]\.u_channel\.product\["),
    ("accumulators", r"g_channel\[\d+\]\.u_channel\.accumulator\["),
    ("shadow registers", r"g_channel\[\d+\]\.u_channel\.shadow\["),
    ("requantizer", r"u_requant\."),
    ("drain", r"u_drain\."),
    ("configuration", r"u_config\."),
]
CLOCK = "clock network"
OTHER = "other"

SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", re.S)
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()\s]*)\s*\)")


def fail(message):
    sys.exit(f"toggle summary: {message}")


def lines_of(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")


def plain(name):
    return name.replace("\\", "").strip()


def read_liberty(paths):
    cells, voltage = {}, None
    for path in paths:
        cell = pin = None
        for line in lines_of(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "nom_voltage" and voltage is None:
                voltage = float(words[-1].rstrip(";"))
            elif words[0] == "cell" and len(words) > 1:
                cell, pin = words[1].strip('()"'), None
                cells[cell] = {}
            elif words[0] == "pg_pin":
                pin = None
            elif words[0] == "pin" and len(words) > 1 and cell:
                pin = words[1].strip('()"')
                cells[cell][pin] = ["", 0.0]
            elif words[0] == "direction" and pin:
                cells[cell][pin][0] = words[-1].rstrip(";")
            elif words[0] == "capacitance" and pin:
                cells[cell][pin][1] = float(words[-1].rstrip(";"))
    if not cells or voltage is None:
        fail(f"no cells and supply voltage in {' '.join(paths)}")
    return cells, voltage


def read_netlist(path):
    ports, instances = {}, {}
    text = "\n".join(lines_of(path))
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "assign")):
            if statement.startswith("assign"):
                fail(f"{path}: an assign statement is not read: {statement[:60]}")
            continue
        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in names.split(","):
                name = plain(name)
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                if direction != "wire":
                    ports.update((bit, direction) for bit in bits)
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            fail(f"{path}: unparsed statement: {statement[:60]}")
        cell, name, body = instance.groups()
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(body) if plain(net)}
        if body.count(".") != len(CONNECTION.findall(body)):
            fail(f"{path}: unparsed connection of {plain(name)}")
        instances[plain(name)] = (cell, connections)
    if not instances:
        fail(f"{path} holds no cell")
    return ports, instances


def read_saif(path):
    duration, nets, inside = None, {}, False
    for number, line in enumerate(lines_of(path), 1):
        line = line.strip()
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line == "(NET":
            inside = True
        elif inside and line == ")":
            inside = False
        elif inside:
            match = SAIF_NET.fullmatch(line)
            if not match:
                fail(f"{path} line {number}: unparsed: {line[:60]}")
            name = plain(match.group(1))
            low, high, unknown, count = (int(value) for value in match.groups()[1:])
            if duration is None or low + high + unknown != duration:
                fail(f"{path} line {number}: times of {name} do not add up to the duration")
            nets[name] = (count, unknown)
    if not nets:
        fail(f"{path} holds no net")
    return duration, nets


def read_spef(path):
    names, capacitance, scale = {}, {}, None
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}.get(words[2].upper(), 0.0)
            if not scale:
                fail(f"{path} line {number}: unknown capacitance unit {words[2]}")
        elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and not capacitance:
            names[words[0]] = plain(words[1])
        elif words[0] == "*D_NET":
            if scale is None or len(words) != 3:
                fail(f"{path} line {number}: unparsed: {line[:60]}")
            capacitance[plain(names.get(words[1], words[1]))] = float(words[2]) * scale
    if not capacitance:
        fail(f"{path} holds no net")
    return capacitance


def read_units(path, instances):
    lines = lines_of(path)
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "unit" not in header:
        fail(f"{path} has no instance and unit columns")
    instance_column, unit_column = header.index("instance"), header.index("unit")
    units = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[unit_column]:
            fail(f"{path} line {number}: unparsed: {line[:60]}")
        units[fields[instance_column]] = fields[unit_column]
    missing = [name for name in instances if name not in units]
    if missing:
        fail(f"{path} gives no unit for {len(missing)} cells, such as {missing[0]}")
    return units


def rough_units(instances, outputs, loads, cells):
    units = {}
    for name, (cell, _) in instances.items():
        if cell.startswith("ICG"):
            units[name] = CLOCK
        elif "CLK" in cells[cell]:
            units[name] = next((unit for unit, pattern in REGISTER_UNITS if re.match(pattern, name)), OTHER)

    # cells that drive only clock pins and clock cells belong to the clock network
    changed = True
    while changed:
        changed = False
        for name in instances:
            if name in units:
                continue
            ends = [end for net in outputs[name] for end in loads[net]]
            if ends and all(pin == "CLK" or units.get(load) == CLOCK for load, pin in ends):
                units[name] = CLOCK
                changed = True

    # the rest by the register units that their fan-out reaches
    reached = {}

    def reach(name):
        if name not in reached:
            reached[name] = set()
            for load, pin in (end for net in outputs[name] for end in loads[net]):
                if load is not None and pin not in ("SE", "SI"):
                    reached[name] |= {units[load]} if load in units else reach(load)
            reached[name].discard(CLOCK)
        return reached[name]

    for name in [name for name in instances if name not in units]:
        found = reach(name)
        if len(found) == 1:
            units[name] = next(iter(found))
        elif found == {"accumulators", "shadow registers"}:
            units[name] = "accumulators"
        else:
            units[name] = OTHER
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the tile's netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' typical libraries")
    parser.add_argument("--spef", required=True, help="the parasitics that the delays were written from")
    parser.add_argument("--delayed", required=True, help="activity of the replay with delays")
    parser.add_argument("--zero", required=True, help="activity of the replay without delays")
    parser.add_argument("--cycles", type=int, required=True, help="core cycles that the activity covers")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock", default="core_clk", help="the clock port")
    parser.add_argument("--units", help="TSV of instance and unit; else units by register names and fan-out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells, voltage = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist)
    wire = read_spef(arguments.spef)
    delayed_duration, delayed = read_saif(arguments.delayed)
    zero_duration, zero = read_saif(arguments.zero)
    window_ps = arguments.cycles * arguments.period_ns * 1000
    for path, duration in ((arguments.delayed, delayed_duration), (arguments.zero, zero_duration)):
        if abs(duration - window_ps) > 2:
            fail(f"{path} covers {duration} ps, not {arguments.cycles} cycles of {arguments.period_ns} ns")

    # each cell's output nets, and the pins that load each net
    outputs, loads, load_capacitance = defaultdict(list), defaultdict(list), defaultdict(float)
    for port, direction in ports.items():
        if direction == "output":
            loads[port].append((None, port))
    for name, (cell, connections) in instances.items():
        if cell not in cells:
            fail(f"cell {cell} of {name} is in none of the libraries")
        for pin, net in connections.items():
            if pin not in cells[cell]:
                fail(f"cell {cell} has no pin {pin}")
            direction, capacitance = cells[cell][pin]
            if direction == "output":
                outputs[name].append(net)
            elif direction == "input":
                loads[net].append((name, pin))
                load_capacitance[net] += capacitance
            else:
                fail(f"pin {pin} of cell {cell} has no direction")

    units = read_units(arguments.units, instances) if arguments.units else rough_units(instances, outputs, loads, cells)

    # transitions and switched load of each unit's output nets
    totals = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    missing = defaultdict(int)
    unknown = 0
    for name, nets in outputs.items():
        unit = units.get(name)
        if unit is None:
            fail(f"no unit for {name}")
        totals[unit][0] += 1
        for net in nets:
            if net not in delayed or net not in zero:
                missing[unit] += 1
                continue
            # a net that drives nothing, such as an unused adder output, has no wire to extract
            if net not in wire and loads[net]:
                fail(f"net {net} of {name} is not in {arguments.spef}")
            capacitance = wire.get(net, 0.0) + load_capacitance[net]
            unknown += delayed[net][1] > 0 or zero[net][1] > 0
            totals[unit][1] += delayed[net][0]
            totals[unit][2] += zero[net][0]
            totals[unit][3] += delayed[net][0] * capacitance
            totals[unit][4] += zero[net][0] * capacitance
    if missing:
        unit = max(missing, key=missing.get)
        fail(f"{sum(missing.values())} output nets have no activity in both files, {missing[unit]} of them in {unit}")
    if unknown:
        fail(f"{unknown} output nets are unknown for part of the window")

    # the clock port must show two transitions a cycle in both, or the window is not the one named
    every = [net for nets in outputs.values() for net in nets]
    for path, activity in ((arguments.delayed, delayed), (arguments.zero, zero)):
        count = activity.get(arguments.clock, (0, 0))[0]
        if count != 2 * arguments.cycles:
            fail(f"{arguments.clock} makes {count} transitions in {path}, not 2 in each of {arguments.cycles} cycles")

    def share(with_delays, without):
        return f"{(with_delays - without) / with_delays:.1%}" if with_delays else "-"

    def row(label, values):
        cells_count, with_delays, without, switched_delays, switched_zero = values
        return [label, f"{cells_count:,}", f"{with_delays / arguments.cycles:,.1f}", f"{without / arguments.cycles:,.1f}",
                share(with_delays, without), f"{switched_delays / arguments.cycles:,.0f}",
                f"{switched_zero / arguments.cycles:,.0f}", share(switched_delays, switched_zero)]

    order = sorted(totals, key=lambda unit: -totals[unit][1])
    table = [row(unit, totals[unit]) for unit in order]
    table.append(row("total", [sum(values[i] for values in totals.values()) for i in range(5)]))
    header = ["Unit", "Cells", "Transitions, delays", "Transitions, no delays", "Glitch share", "Load fF, delays",
              "Load fF, no delays", "Glitch share of load"]
    widths = [max(len(line[i]) for line in table + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def text(line):
        return " ".join(cell.ljust(width) if i == 0 else cell.rjust(width) for i, (cell, width) in enumerate(zip(line, widths)))

    energy = 0.5 * voltage ** 2 * sum(values[3] for values in totals.values()) / arguments.cycles / 1000
    energy_zero = 0.5 * voltage ** 2 * sum(values[4] for values in totals.values()) / arguments.cycles / 1000
    grouping = f"unit as {arguments.units} gives it"
    if not arguments.units:
        grouping = "unit, registers by name and other cells by the registers that their fan-out reaches"
    with open(arguments.out, "w") as file:
        file.write("Toggle counts with and without delays\n=====================================\n\n")
        file.write(f"Transitions of the cells' output nets per core cycle, over {arguments.cycles:,} cycles of "
                   f"{arguments.period_ns} ns, by {grouping}. The glitch share is the part of the transitions with "
                   f"delays that the replay without delays does not show. The load switched per cycle weighs each "
                   f"transition by its net's wire and pin capacitance, which gives {energy:.3f} pJ per cycle at "
                   f"{voltage} V with delays and {energy_zero:.3f} pJ without.\n\n")
        file.write("\n".join([rule, text(header), rule] + [text(line) for line in table] + [rule]) + "\n")
    print(f"toggle summary: {len(every):,} output nets in {len(order)} units, "
          f"{share(sum(v[1] for v in totals.values()), sum(v[2] for v in totals.values()))} of the transitions are glitches")


if __name__ == "__main__":
    main()
