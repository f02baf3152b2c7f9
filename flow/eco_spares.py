#!/usr/bin/env python3

import argparse
import json
import math
import random
import re
import sys
from dataclasses import dataclass

from eco_patch import Netlist, Simulator, read_liberty


def fail(message):
    sys.exit(f"eco spares: {message}")


def plain(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.lines = []

    def say(self, line):
        print(f"eco spares: {line}")
        self.lines.append(line)


@dataclass
class Design:
    cells: dict
    netlist: Netlist
    places: dict
    change: dict
    registers: dict


@dataclass
class ReadTerm:
    literals: list
    literal_nets: dict
    chosen: list
    gates: list
    read_net: str
    read_inverted: str | None


@dataclass
class Lanes:
    new_netlist: Netlist
    new_registers: dict
    shared: dict
    mask: int
    old: Simulator
    new: Simulator
    read: int


@dataclass
class Mapping:
    merges: list
    mend_gates: list


@dataclass
class Edit:
    edits: list
    tie_pins: dict


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed sources")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout, for the cells' places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--change", required=True, help="the change: the new read term and the registers that it reaches")
    parser.add_argument("--difference", required=True, help="registers whose next state differs, one a line, from the proof")
    parser.add_argument("--spares", required=True, help="the spare cells' table of the routed layout")
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--keep-share", type=float, default=0.5, help="share of each kind of spare kept for later changes")
    parser.add_argument("--net-bound", type=int, default=100)
    parser.add_argument("--lanes", type=int, default=4096)
    parser.add_argument("--out", required=True, help="the edit, as commands for the layout step")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# placed cells from the layout's DEF: name to (x, y) in database units
def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not places:
        fail(f"{path}: no placed components")
    return places


# registers by their source name, as the netlist keeps it ahead of the cell suffix
def source_registers(netlist, cells):
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master]["sequential"] and "$" in name:
            registers[plain(name).split("$")[0]] = name
    return registers


def find_register(registers, source_name):
    if source_name not in registers:
        fail(f"no register {source_name} in the netlist")
    return registers[source_name]


def read_design(arguments):
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    places = read_places(arguments.def_file)
    change = json.load(open(arguments.change))
    return Design(cells, netlist, places, change, source_registers(netlist, cells))


def read_difference(path):
    return sorted({line.strip() for line in open(path) if line.strip()})


def read_changed_netlist(path, cells):
    new = Netlist(path, cells)
    return new, source_registers(new, cells)


# spare cells of one cluster by kind
def read_spares(path, cluster):
    spares = {}
    for line in open(path).read().splitlines()[1:]:
        name, master, spare_cluster, x, y = line.split()
        if spare_cluster == cluster:
            kind = re.match(r"spare_\w+?_([a-z]+)_\d+$", name).group(1)
            spares.setdefault(kind, []).append(name)
    return spares


# the difference that the proof found, against the change
def check_difference(proved, design, report):
    if not proved:
        fail("the proof found no difference between the released netlist and the changed sources")
    minor = design.change["minor"]
    changed = design.change["changed"]
    expected = sorted(set(changed) | {name for name, value in minor.items() if value})
    if [plain(find_register(design.registers, name)) for name in expected] != sorted(plain(name) for name in proved):
        fail(f"the proved difference {proved} is not the change's {expected}")
    report.say(f"difference: {len(proved)} registers, " + ", ".join(expected))
    return expected


# literals of the read term: port bits by their input buffer's output, registers by their inverted output
def read_literals(change, netlist, registers):
    literals = []
    for signal, value in change["read"].items():
        match = re.match(r"(.*)\[(\d+):(\d+)\]$", signal)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            bits = [(f"{base}[{bit}]", (value >> (bit - low)) & 1) for bit in range(low, high + 1)]
        else:
            bits = [(signal, value)]
        for bit, bit_value in bits:
            if bit in netlist.inputs:
                loads = netlist.loads.get(bit, [])
                if len(loads) != 1 or not netlist.instances[loads[0][0]][0].startswith(("BUF", "HB")):
                    fail(f"port {bit} does not feed exactly one buffer")
                buffer = loads[0][0]
                net = netlist.instances[buffer][1]["Y"]
                literals.append((bit, net, bit_value))
            else:
                flop = find_register(registers, bit)
                net = netlist.instances[flop][1].get("QN")
                if net is None:
                    fail(f"register {bit} has no inverted output")
                literals.append((bit, net, 1 - bit_value))
    return literals


def support(netlist, cells, literal_nets, net, limit=200):
    found, stack, seen = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        if current in literal_nets:
            found.add(literal_nets[current])
            continue
        if current not in netlist.driver:
            return None
        instance, pin = netlist.driver[current]
        if netlist.is_state(instance):
            return None
        master, pins = netlist.instances[instance]
        for name, item in pins.items():
            if cells[master]["pins"][name.split("[")[0]]["direction"] == "input" and item:
                stack.append(item)
    return found


# every net near the literals whose inputs are literals alone, by its truth table over them
def find_decode_terms(netlist, cells, literals, literal_nets):
    count = len(literals)
    lanes = 1 << count
    mask = (1 << lanes) - 1
    patterns = {}
    for index, (bit, net, value) in enumerate(literals):
        block = 1 << index
        pattern = 0
        unit = ((1 << block) - 1) << block
        for start in range(0, lanes, 2 * block):
            pattern |= unit << start
        patterns[net] = pattern

    candidates = set()
    frontier = list(literal_nets)
    for depth in range(5):
        following = []
        for net in frontier:
            for instance, pin in netlist.loads.get(net, []):
                if netlist.is_state(instance):
                    continue
                master, pins = netlist.instances[instance]
                for name, item in pins.items():
                    if item and cells[master]["pins"][name.split("[")[0]]["direction"] == "output" and item not in candidates:
                        candidates.add(item)
                        following.append(item)
        frontier = following
    simulator = Simulator(netlist, {}, mask)
    simulator.values.update(patterns)
    terms = []
    for net in sorted(candidates):
        found = support(netlist, cells, literal_nets, net)
        if not found or len(found) < 2:
            continue
        product = mask
        for index in found:
            product &= patterns[literals[index][1]] if literals[index][2] else mask ^ patterns[literals[index][1]]
        value = simulator.value(net)
        if value == product:
            terms.append((net, 1, frozenset(found)))
        elif value == mask ^ product:
            terms.append((net, 0, frozenset(found)))
    return terms


# the fewest decode nets that cover the literals, the widest first, and the rest by their own nets
def choose_terms(terms, literals, netlist, report):
    chosen, covered = [], set()
    for net, polarity, found in sorted(terms, key=lambda term: (-len(term[2]), term[0])):
        if found - covered and len(found - covered) >= 2:
            chosen.append((net, polarity, found))
            covered |= found
    for index, (bit, net, value) in enumerate(literals):
        if index not in covered:
            chosen.append((net, value, frozenset([index])))
    for net, polarity, found in chosen:
        names = ", ".join(literals[index][0] for index in sorted(found))
        origin = "decode net" if len(found) > 1 else "port buffer" if literals[min(found)][0] in netlist.inputs else "register"
        report.say(f"term {net} ({origin}, {'true' if polarity else 'inverted'}): {names}")
    return chosen


def add_gate(gates, kind, inputs):
    output = f"eco_version_{len(gates)}"
    gates.append((kind, inputs, output))
    return output


# the read term as a tree of two-input gates: two true inputs take a NAND, two inverted ones a NOR
def build_read_tree(chosen):
    gates = []
    true_signals = [net for net, polarity, found in chosen if polarity]
    inverted_signals = [net for net, polarity, found in chosen if not polarity]
    while len(true_signals) + len(inverted_signals) > 1:
        if len(inverted_signals) >= 2:
            true_signals.append(add_gate(gates, "nor", inverted_signals[:2]))
            inverted_signals = inverted_signals[2:]
        elif len(true_signals) >= 2:
            inverted_signals.append(add_gate(gates, "nand", true_signals[:2]))
            true_signals = true_signals[2:]
        else:
            true_signals.append(add_gate(gates, "inv", inverted_signals[:1]))
            inverted_signals = []
    if true_signals:
        read_net = true_signals[0]
        read_inverted = None
    else:
        read_inverted = inverted_signals[0]
        read_net = add_gate(gates, "inv", [read_inverted])
    return gates, read_net, read_inverted


def read_term(design, report):
    literals = read_literals(design.change, design.netlist, design.registers)
    literal_nets = {net: index for index, (bit, net, value) in enumerate(literals)}
    report.say(f"read term: {len(literals)} literals")
    terms = find_decode_terms(design.netlist, design.cells, literals, literal_nets)
    chosen = choose_terms(terms, literals, design.netlist, report)
    gates, read_net, read_inverted = build_read_tree(chosen)
    return ReadTerm(literals, literal_nets, chosen, gates, read_net, read_inverted)


# old next state of each changed register under the read, from lanes that all read VERSION
def read_version_lanes(netlist, literals, lane_count):
    lane_mask = (1 << lane_count) - 1
    sources = {}
    for bit, net, value in literals:
        driver = netlist.driver[net]
        if netlist.is_state(driver[0]):
            sources[("state", driver[0], driver[1])] = lane_mask if value else 0
        else:
            port = netlist.instances[driver[0]][1]["A"]
            sources[("port", port)] = lane_mask if value else 0
    reading = Simulator(netlist, sources, lane_mask)
    for bit, net, value in literals:
        if reading.value(net) != (lane_mask if value else 0):
            fail(f"literal {bit} does not follow its source")
    return reading


# lanes of which half read VERSION and half are random, shared by the released and the changed netlist
def share_lanes(netlist, new, new_registers, literals, lane_count):
    lane_mask = (1 << lane_count) - 1
    half = lane_count // 2
    read_half = ((1 << half) - 1) << half
    shared = {}
    for bit, net, value in literals:
        driver = netlist.driver[net]
        key = ("state", driver[0], driver[1]) if netlist.is_state(driver[0]) \
            else ("port", netlist.instances[driver[0]][1]["A"])
        shared[key] = random.getrandbits(half) | (read_half if value else 0)
    old_lanes = Simulator(netlist, shared, lane_mask)
    new_lanes = Simulator(new, shared, lane_mask)
    read_lanes = lane_mask
    for bit, net, value in literals:
        read_lanes &= old_lanes.value(net) if value else lane_mask ^ old_lanes.value(net)
    if read_lanes & read_half != read_half:
        fail("the read lanes do not read VERSION")
    return Lanes(new, new_registers, shared, lane_mask, old_lanes, new_lanes, read_lanes)


def new_input(lanes, name, pin):
    if name not in lanes.new_registers:
        fail(f"register {name} not in the changed netlist")
    return lanes.new_netlist.instances[lanes.new_registers[name]][1][pin]


def check_turned(netlist, registers, lanes, expected):
    for name in expected:
        flop = find_register(registers, name)
        turned = lanes.old.value(netlist.instances[flop][1]["D"]) ^ lanes.new.value(new_input(lanes, name, "D"))
        if turned != lanes.read:
            fail(f"{name}: the change does not turn its next state on a read of VERSION alone")


def combinational_inputs(netlist, cells, net):
    if net not in netlist.driver:
        return []
    instance, pin = netlist.driver[net]
    if netlist.is_state(instance):
        return []
    master, pins = netlist.instances[instance]
    return [item for name, item in pins.items()
            if item and not item.startswith("1'b") and cells[master]["pins"][name.split("[")[0]]["direction"] == "input"]


def reached(netlist, cells, net):
    registers_found, ports_found, cone, stack = set(), set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in cone:
            continue
        cone.add(current)
        if current in netlist.outputs:
            ports_found.add(current)
        for instance, pin in netlist.loads.get(current, []):
            master, pins = netlist.instances[instance]
            if netlist.is_state(instance):
                registers_found.add((instance, pin))
                continue
            for name, item in pins.items():
                if item and cells[master]["pins"][name.split("[")[0]]["direction"] == "output":
                    stack.append(item)
    return registers_found, ports_found, cone


def try_mend(netlist, cells, lanes, changed, net, how):
    base = lanes.old.value(net)
    if how == "set" and base & lanes.read:
        return None
    if how == "clear" and (base & lanes.read) != lanes.read:
        return None
    registers_found, ports_found, cone = reached(netlist, cells, net)
    trial = Simulator(netlist, lanes.shared, lanes.mask)
    trial.values = {key: value for key, value in lanes.old.values.items() if key not in cone}
    trial.values[net] = base | lanes.read if how == "set" else base & ~lanes.read & lanes.mask
    fixed = set()
    for instance, pin in registers_found:
        name = plain(instance).split("$")[0]
        if name not in lanes.new_registers or pin not in lanes.new_netlist.instances[lanes.new_registers[name]][1]:
            return None
        if trial.value(netlist.instances[instance][1][pin]) != lanes.new.value(new_input(lanes, name, pin)):
            return None
        if name in changed and pin == "D":
            fixed.add(name)
    for port in ports_found:
        if trial.value(port) != lanes.new.value(port):
            return None
    return fixed


# a changed register is mended where possible on a decode net ahead of its own logic, set or cleared
# by the read, so that no gate joins the end of its path: each net of the registers' input cones is
# tried, and taken where every register and port that it reaches then agrees with the changed netlist;
# nets that the read term itself reads are left out, and the whole edit is proved afterwards
def find_mends(design, term, lanes, report):
    netlist, cells = design.netlist, design.cells
    minor = design.change["minor"]
    changed = design.change["changed"]
    term_cone = set()
    stack = [net for net, polarity, found in term.chosen]
    while stack:
        net = stack.pop()
        if net not in term_cone:
            term_cone.add(net)
            stack.extend(combinational_inputs(netlist, cells, net))
    depth_of = {}
    frontier = [netlist.instances[find_register(design.registers, name)][1]["D"] for name in changed if name not in minor]
    for depth in range(10):
        following = []
        for net in frontier:
            if net in depth_of or net in term_cone or net in term.literal_nets:
                continue
            depth_of[net] = depth
            following.extend(combinational_inputs(netlist, cells, net))
        frontier = following

    mends = []
    left = {name for name in changed if name not in minor}
    while left:
        best = None
        for net, depth in sorted(depth_of.items()):
            for how in ("set", "clear"):
                fixed = try_mend(netlist, cells, lanes, changed, net, how)
                if fixed and fixed & left:
                    rank = (len(fixed & left), depth)
                    if best is None or rank > best[0]:
                        best = (rank, net, how, fixed & left)
        if best is None:
            break
        rank, net, how, fixed = best
        mends.append((net, how, sorted(fixed)))
        left -= fixed
        report.say(f"mend {net} ({how} on a read, {rank[1]} gates ahead of the registers): " + ", ".join(sorted(fixed)))
    return mends, left


# merges: each minor bit on an XOR, whose condition is the read for a 1 and a tie for a 0; each other
# changed register that no decode net mends on an AO22 that sets it (old value 0) or clears it (old
# value 1) on a read
def find_merges(design, reading, left, lane_mask):
    minor = design.change["minor"]
    merges = []
    for name, value in sorted(minor.items()):
        flop = find_register(design.registers, name)
        merges.append(("xor", flop, name, "read" if value else "tie"))
    for name in sorted(design.change["changed"]):
        if name in minor or name not in left:
            continue
        flop = find_register(design.registers, name)
        old = reading.value(design.netlist.instances[flop][1]["D"])
        if old == 0:
            merges.append(("mux", flop, name, "set"))
        elif old == lane_mask:
            merges.append(("mux", flop, name, "clear"))
        else:
            fail(f"{name}: its old next state is not fixed under a read of VERSION")
    return merges


def complement(netlist, net):
    if net in netlist.driver:
        instance, pin = netlist.driver[net]
        if netlist.instances[instance][0].startswith("INV"):
            return netlist.instances[instance][1]["A"]
    for instance, pin in netlist.loads.get(net, []):
        if netlist.instances[instance][0].startswith("INV"):
            return netlist.instances[instance][1]["Y"]
    return None


# each mend as one gate: with the net's complement at hand, a NAND of it and the inverted read sets
# the net and a NOR of it and the read clears it, else an AO22 does either
def plan_mend_gates(netlist, mends):
    mend_gates = []
    for net, how, fixed in mends:
        inverse = complement(netlist, net)
        if inverse and how == "set":
            mend_gates.append(("nand", net, how, [inverse, "read_inverted"]))
        elif inverse:
            mend_gates.append(("nor", net, how, [inverse, "read"]))
        elif how == "set":
            mend_gates.append(("mux", net, how, [net, net, "read", "read"]))
        else:
            mend_gates.append(("mux", net, how, [net, "read_inverted"]))
    return mend_gates


def map_difference(design, term, reading, lanes, report):
    mends, left = find_mends(design, term, lanes, report)
    merges = find_merges(design, reading, left, lanes.mask)
    mend_gates = plan_mend_gates(design.netlist, mends)
    if term.read_inverted is None and (any(how == "clear" for kind, flop, name, how in merges)
                                       or any("read_inverted" in inputs for kind, net, how, inputs in mend_gates)):
        term.read_inverted = add_gate(term.gates, "inv", [term.read_net])
    return Mapping(merges, mend_gates)


# spares of the cluster by kind, and the share of each kept for later changes
def check_spare_counts(gates, mapping, spares, cluster, keep_share, report):
    needed = {}
    for kind, inputs, output in gates:
        needed[kind] = needed.get(kind, 0) + 1
    for kind, flop, name, how in mapping.merges:
        needed[kind] = needed.get(kind, 0) + 1
    for kind, net, how, inputs in mapping.mend_gates:
        needed[kind] = needed.get(kind, 0) + 1
    report.say(f"cells of the {cluster} cluster, by kind: needed of those there, and left")
    for kind in sorted(set(needed) | set(spares)):
        there = len(spares.get(kind, []))
        used = needed.get(kind, 0)
        report.say(f"  {kind}: {used} of {there}, {there - used} left")
        if there - used < math.ceil(there * keep_share):
            fail(f"{kind}: {used} of {there} would leave less than {keep_share:.0%} for later changes")


def place_of(netlist, places, net):
    if net in netlist.driver:
        instance = netlist.driver[net][0]
        if instance in places:
            return places[instance]
    return None


# each gate on the free spare of its kind nearest the cells that it joins
def place_on_spares(design, term, mapping, spares, report):
    netlist, places = design.netlist, design.places
    taken = set()
    placed = {}

    def nearest(kind, anchors):
        anchors = [anchor for anchor in anchors if anchor]
        if anchors:
            x = sum(anchor[0] for anchor in anchors) / len(anchors)
            y = sum(anchor[1] for anchor in anchors) / len(anchors)
        else:
            x, y = 0, 0
        free = [name for name in spares.get(kind, []) if name not in taken]
        best = min(free, key=lambda name: (abs(places[name][0] - x) + abs(places[name][1] - y), name))
        taken.add(best)
        return best

    edits = []
    tie_pins = {}

    def connect(instance, pin, net):
        edits.append(("connect", instance, pin, net))

    for kind, inputs, output in term.gates:
        anchors = [placed.get(item) or place_of(netlist, places, item) for item in inputs]
        spare = nearest(kind, anchors)
        placed[output] = places[spare]
        pins = ["A"] if kind == "inv" else ["A", "B"]
        for pin, item in zip(pins, inputs):
            connect(spare, pin, item)
        connect(spare, "Y", output)
        tie_pins[spare] = pins
    for kind, net, how, inputs in mapping.mend_gates:
        loads = list(netlist.loads.get(net, []))
        spare = nearest(kind, [places.get(instance) for instance, pin in loads])
        output = f"eco_version_mend_{net.strip('_')}"
        names = {"read": term.read_net, "read_inverted": term.read_inverted}
        pins = ["A", "B"] if kind in ("nand", "nor") else ["A1", "A2", "B1", "B2"][:len(inputs)]
        for pin, item in zip(pins, inputs):
            connect(spare, pin, names.get(item, item))
        connect(spare, "Y", output)
        tie_pins[spare] = pins
        for instance, pin in loads:
            edits.append(("connect", instance, pin, output))
        report.say(f"mend {net}: {kind} {spare}, {how}, its {len(loads)} loads moved to {output}")
    for kind, flop, name, how in mapping.merges:
        old = netlist.instances[flop][1]["D"]
        spare = nearest(kind, [places.get(flop)])
        output = f"eco_version_{plain(name).split('.')[-1].replace('[', '_').replace(']', '')}"
        if kind == "xor":
            connect(spare, "A", old)
            if how == "read":
                connect(spare, "B", term.read_net)
            tie_pins[spare] = ["A", "B"] if how == "read" else ["A"]
        elif how == "set":
            for pin, item in (("A1", old), ("A2", old), ("B1", term.read_net), ("B2", term.read_net)):
                connect(spare, pin, item)
            tie_pins[spare] = ["A1", "A2", "B1", "B2"]
        else:
            connect(spare, "A1", old)
            connect(spare, "A2", term.read_inverted)
            tie_pins[spare] = ["A1", "A2"]
        connect(spare, "Y", output)
        edits.append(("connect", flop, "D", output))
        report.say(f"merge {name}: {kind} {spare}, {how}, from {old} to {output}")
    return Edit(edits, tie_pins)


# nets that change: new outputs, nets that gain or lose a pin, and the tie nets that the spares leave
def check_nets(netlist, edit, net_bound, report):
    spare_ties = {}
    for spare in edit.tie_pins:
        pins = netlist.instances[spare][1]
        for pin in edit.tie_pins[spare]:
            tie = pins.get(pin)
            if tie is None or not tie.startswith("spare_"):
                fail(f"{spare}/{pin} is not on a tie net")
            spare_ties.setdefault(tie, []).append(f"{spare}/{pin}")
    for action, instance, pin, net in edit.edits:
        if net.startswith("spare_") and net.endswith("_low"):
            spare_ties.setdefault(net, []).append(f"gains {instance}/{pin}")
    changed_nets = set()
    for action, instance, pin, net in edit.edits:
        changed_nets.add(net)
        old = netlist.instances[instance][1].get(pin)
        if old:
            changed_nets.add(old)
    report.say(f"nets changed: {len(changed_nets)}, bound {net_bound}")
    if len(changed_nets) > net_bound:
        fail(f"{len(changed_nets)} nets change, over the bound of {net_bound}")
    for tie, pins in sorted(spare_ties.items()):
        report.say(f"tie net {tie}: " + ", ".join(pin if pin.startswith("gains") else f"loses {pin}" for pin in pins))
    return spare_ties


def write_edits(path, edit, spare_ties, read_net):
    with open(path, "w") as handle:
        handle.write("set eco_spares {" + " ".join(sorted(edit.tie_pins)) + "}\n")
        handle.write("set eco_tie_nets {" + " ".join(sorted(spare_ties)) + "}\n")
        handle.write("set eco_read_net " + read_net + "\n")
        handle.write("set eco_edits {\n")
        for action, instance, pin, net in edit.edits:
            handle.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")


def write_report(path, report):
    with open(path, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")


def main():
    arguments = parse_arguments()
    random.seed(1)
    design = read_design(arguments)
    report = Report()

    expected = check_difference(read_difference(arguments.difference), design, report)

    term = read_term(design, report)

    reading = read_version_lanes(design.netlist, term.literals, arguments.lanes)
    new, new_registers = read_changed_netlist(arguments.new, design.cells)
    lanes = share_lanes(design.netlist, new, new_registers, term.literals, arguments.lanes)
    check_turned(design.netlist, design.registers, lanes, expected)

    mapping = map_difference(design, term, reading, lanes, report)

    spares = read_spares(arguments.spares, arguments.cluster)
    check_spare_counts(term.gates, mapping, spares, arguments.cluster, arguments.keep_share, report)

    edit = place_on_spares(design, term, mapping, spares, report)
    spare_ties = check_nets(design.netlist, edit, arguments.net_bound, report)

    write_edits(arguments.out, edit, spare_ties, term.read_net)
    write_report(arguments.report, report)


if __name__ == "__main__":
    main()
