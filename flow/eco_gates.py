#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

from eco_patch import Netlist, read_liberty


def fail(message):
    sys.exit(f"eco gates: {message}")


def plain(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.lines = []

    def say(self, line):
        print(f"eco gates: {line}")
        self.lines.append(line)


# input pins of each spare kind, and the kinds by cell
PINS = {
    "inv": ["A"],
    "nand": ["A", "B"],
    "nor": ["A", "B"],
    "xor": ["A", "B"],
    "mux": ["A1", "A2", "B1", "B2"],
    "flop": ["D"],
}
KINDS = {"INV": "inv", "NAND2": "nand", "NOR2": "nor", "XOR2": "xor", "AO22": "mux", "SDFH": "flop", "TIELO": "tie"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout, for the cells' places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--change", required=True, help="the change as gates on named nets")
    parser.add_argument("--difference", required=True, help="registers whose next state differs, one a line, from the proof")
    parser.add_argument("--spares", required=True, help="the spare cells' table of the routed layout")
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--keep-share", type=float, default=0.5, help="share of each kind of spare kept for later changes")
    parser.add_argument("--net-bound", type=int, default=100)
    parser.add_argument("--out", required=True, help="the edit, as commands for the layout step")
    parser.add_argument("--report", required=True)
    parser.add_argument("--register-map", required=True, help="each spare flop used and the register that it holds")
    return parser.parse_args()


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[plain(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if not places:
        fail(f"{path}: no placed components")
    return places


# registers by their source name, as the netlist keeps it ahead of the cell suffix
def source_registers(netlist):
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.cells[master]["sequential"] and "$" in name:
            registers[plain(name).split("$")[0]] = name
    return registers


# spare cells of one cluster by kind, flops also by the clock of their leaf net
def read_spares(path, cluster, netlist):
    spares = {}
    for line in open(path).read().splitlines()[1:]:
        name, master, spare_cluster, x, y = line.split()
        if spare_cluster != cluster:
            continue
        kind = next((kind for prefix, kind in KINDS.items() if master.startswith(prefix)), None)
        if kind is None:
            fail(f"spare {name} is a {master}, of no known kind")
        if kind == "flop":
            clock = netlist.instances[name][1]["CLK"]
            kind = "flop " + next((port for port in ("core_clk", "fab_clk") if clock.endswith(port)), "unclocked")
        spares.setdefault(kind, []).append(name)
    return spares


# a net named in the change: a register's or cell's pin, then steps through a driver's input pin or to
# the output of the one load of a kind
def locate(netlist, registers, name, locator):
    start = locator[0]
    if start[0] == "register":
        if start[1] not in registers:
            fail(f"{name}: no register {start[1]} in the released netlist")
        instance = registers[start[1]]
    else:
        instance = start[1]
        if instance not in netlist.instances:
            fail(f"{name}: no cell {instance} in the released netlist")
    net = netlist.instances[instance][1].get(start[2])
    if net is None:
        fail(f"{name}: {instance} has no pin {start[2]}")
    for step in locator[1:]:
        if step[0] == "through":
            if net not in netlist.driver:
                fail(f"{name}: {net} has no driver")
            driver = netlist.driver[net][0]
            net = netlist.instances[driver][1].get(step[1])
            if net is None:
                fail(f"{name}: the driver {driver} of the net has no pin {step[1]}")
        elif step[0] == "load":
            loads = [instance for instance, pin in netlist.loads.get(net, [])
                     if netlist.instances[instance][0].startswith(step[1])]
            if len(loads) != 1:
                fail(f"{name}: {net} has {len(loads)} loads of kind {step[1]}, not one")
            net = netlist.instances[loads[0]][1]["Y"]
        else:
            fail(f"{name}: step {step} not understood")
    return net


def check_driver(netlist, name, net, expected):
    if expected is None:
        return
    master = netlist.instances[netlist.driver[net][0]][0] if net in netlist.driver else "a port"
    if not master.startswith(expected):
        fail(f"{name}: {net} is driven by {master}, not by {expected}")


# the proved difference against the registers that the change names
def check_difference(path, change, registers, report):
    lines = {line.strip() for line in open(path) if line.strip()}
    new = sorted(line.split()[1] for line in lines if line.startswith("new "))
    proved = sorted(line for line in lines if not line.startswith("new "))
    if not proved and not new:
        fail("the proof found no difference between the released netlist and the changed sources")
    added = sorted(flop["register"] for flop in change["flops"])
    if new != added:
        fail(f"the proof's new registers {new} are not the change's {added}")
    expected = sorted(change["changed"])
    for register in expected:
        if register not in registers:
            fail(f"the changed register {register} is not in the released netlist")
    named = sorted(plain(registers[register]) for register in expected)
    if sorted(plain(point) for point in proved) != named:
        fail(f"the proved difference {proved} is not the change's {named}")
    report.say(f"difference: {len(proved)} registers changed, " + ", ".join(expected) + f"; {len(new)} new, " + ", ".join(new))


def count_spares(change, spares, cluster, keep_share, report):
    needed = {}
    for gate in change["gates"]:
        needed[gate["kind"]] = needed.get(gate["kind"], 0) + 1
    for flop in change["flops"]:
        kind = "flop " + flop["clock"]
        needed[kind] = needed.get(kind, 0) + 1
    report.say(f"cells of the {cluster} cluster, by kind: needed of those there, and left")
    short = []
    for kind in sorted(set(needed) | set(spares)):
        there = len(spares.get(kind, []))
        used = needed.get(kind, 0)
        report.say(f"  {kind}: {used} of {there}, {there - used} left")
        if used > there:
            short.append(f"{kind}: {used} needed and {there} there")
        elif there - used < math.ceil(there * keep_share):
            short.append(f"{kind}: {used} of {there} would leave less than {keep_share:.0%} for later changes")
    if short:
        fail("; ".join(short))


# each gate and flop on the free spare of its kind nearest the cells that it joins, the flops first
def place_on_spares(netlist, places, change, nets, spares, report):
    taken = set()
    chosen = {}

    def anchor(item):
        net = nets.get(item)
        if net in netlist.driver and netlist.driver[net][0] in places:
            return places[netlist.driver[net][0]]
        return None

    def nearest(kind, anchors):
        anchors = [point for point in anchors if point]
        x = sum(point[0] for point in anchors) / max(len(anchors), 1)
        y = sum(point[1] for point in anchors) / max(len(anchors), 1)
        free = [name for name in spares.get(kind, []) if name not in taken]
        best = min(free, key=lambda name: (abs(places[name][0] - x) + abs(places[name][1] - y), name))
        taken.add(best)
        return best

    for flop in change["flops"]:
        spare = nearest("flop " + flop["clock"], [anchor(item) for item in flop.get("near", [])])
        chosen[flop["register"]] = spare
        nets[flop["QN"]] = netlist.instances[spare][1]["QN"]
        report.say(f"register {flop['register']} ({flop['clock']}): {spare}, its QN {nets[flop['QN']]}")
    for gate in change["gates"]:
        nets.setdefault(gate["output"], f"eco_{gate['output']}")
    for gate in change["gates"]:
        spare = nearest(gate["kind"], [anchor(item) for item in gate["pins"].values()])
        chosen[gate["output"]] = spare
    return chosen


def plan_edits(netlist, change, nets, chosen, registers, report):
    edits = []
    tie_pins = {}
    for flop in change["flops"]:
        spare = chosen[flop["register"]]
        edits.append((spare, "D", nets[flop["D"]]))
        tie_pins[spare] = ["D"]
    for gate in change["gates"]:
        spare = chosen[gate["output"]]
        for pin, item in gate["pins"].items():
            if pin not in PINS[gate["kind"]]:
                fail(f"{gate['output']}: a {gate['kind']} has no pin {pin}")
            if item not in nets:
                fail(f"{gate['output']}: net {item} is not named in the change")
            edits.append((spare, pin, nets[item]))
        edits.append((spare, "Y", nets[gate["output"]]))
        tie_pins[spare] = list(gate["pins"])
        left = [pin for pin in PINS[gate["kind"]] if pin not in gate["pins"]]
        report.say(f"{gate['output']}: {gate['kind']} {spare}, " + ", ".join(
            f"{pin} {nets[item]}" for pin, item in gate["pins"].items()) + (f", {' '.join(left)} tied low" if left else "")
            + f", drives {nets[gate['output']]}")
    for move in change["moves"]:
        if "loads_of" in move:
            old, new = nets[move["loads_of"]], nets[move["to"]]
            spares_used = set(chosen.values())
            loads = [(instance, pin) for instance, pin in netlist.loads.get(old, []) if instance not in spares_used]
            if not loads:
                fail(f"{move['loads_of']}: {old} has no loads to move")
            for instance, pin in loads:
                edits.append((instance, pin, new))
            report.say(f"loads of {old} moved to {new}: " + ", ".join(f"{plain(i)}/{p}" for i, p in loads))
        else:
            net = nets[move["driver_of"]]
            if net not in netlist.driver:
                fail(f"{move['driver_of']}: {net} has no driver")
            instance = netlist.driver[net][0]
            check_cell = move.get("cell")
            if check_cell and not netlist.instances[instance][0].startswith(check_cell):
                fail(f"{move['driver_of']}: driven by {netlist.instances[instance][0]}, not by {check_cell}")
            old = netlist.instances[instance][1].get(move["pin"])
            edits.append((instance, move["pin"], nets[move["to"]]))
            report.say(f"{plain(instance)}/{move['pin']} moved from {old} to {nets[move['to']]}")
    return edits, tie_pins


# nets that change: new outputs, nets that gain or lose a pin, and the tie nets that the spares leave
def check_nets(netlist, edits, tie_pins, net_bound, report):
    spare_ties = {}
    for spare, pins in tie_pins.items():
        for pin in pins:
            tie = netlist.instances[spare][1].get(pin)
            if tie is None or tie not in netlist.driver or not netlist.instances[netlist.driver[tie][0]][0].startswith("TIELO"):
                fail(f"{spare}/{pin} is not on a tie net but on {tie}")
            spare_ties.setdefault(tie, []).append(f"{spare}/{pin}")
    changed = set()
    for instance, pin, net in edits:
        changed.add(net)
        old = netlist.instances[instance][1].get(pin)
        if old:
            changed.add(old)
    report.say(f"nets changed: {len(changed)}, bound {net_bound}")
    if len(changed) > net_bound:
        fail(f"{len(changed)} nets change, over the bound of {net_bound}")
    for tie, pins in sorted(spare_ties.items()):
        report.say(f"tie net {tie} loses " + ", ".join(pins))
    return spare_ties


def write_edits(path, edits, tie_pins, spare_ties):
    with open(path, "w") as handle:
        handle.write("set eco_spares {" + " ".join(sorted(tie_pins)) + "}\n")
        handle.write("set eco_tie_nets {" + " ".join(sorted(spare_ties)) + "}\n")
        handle.write("set eco_edits {\n")
        for instance, pin, net in edits:
            handle.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")


def main():
    arguments = parse_arguments()
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    places = read_places(arguments.def_file)
    change = json.load(open(arguments.change))
    registers = source_registers(netlist)
    report = Report()

    check_difference(arguments.difference, change, registers, report)

    nets = {}
    for name, item in change["nets"].items():
        nets[name] = locate(netlist, registers, name, item["at"])
        check_driver(netlist, name, nets[name], item.get("driver"))
        report.say(f"net {name}: {nets[name]}")

    spares = read_spares(arguments.spares, arguments.cluster, netlist)
    count_spares(change, spares, arguments.cluster, arguments.keep_share, report)

    chosen = place_on_spares(netlist, places, change, nets, spares, report)
    edits, tie_pins = plan_edits(netlist, change, nets, chosen, registers, report)
    spare_ties = check_nets(netlist, edits, tie_pins, arguments.net_bound, report)

    write_edits(arguments.out, edits, tie_pins, spare_ties)
    with open(arguments.register_map, "w") as handle:
        handle.write("".join(f"{chosen[flop['register']]} {flop['register']}\n" for flop in change["flops"]))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")


if __name__ == "__main__":
    main()
