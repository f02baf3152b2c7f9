#!/usr/bin/env python3

import argparse
import json
import math
import random
import re
import sys

from eco_patch import Netlist, Simulator, read_liberty


def fail(message):
    sys.exit(f"eco spares: {message}")


def plain(name):
    return name.replace("\\", "")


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


def main():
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
    arguments = parser.parse_args()

    random.seed(1)
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    places = read_places(arguments.def_file)
    change = json.load(open(arguments.change))
    report = []

    def say(line):
        print(f"eco spares: {line}")
        report.append(line)

    # registers by their source name, as the netlist keeps it ahead of the cell suffix
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master]["sequential"] and "$" in name:
            registers[plain(name).split("$")[0]] = name

    def register(source_name):
        if source_name not in registers:
            fail(f"no register {source_name} in the netlist")
        return registers[source_name]

    # the difference that the proof found, against the change
    proved = sorted({line.strip() for line in open(arguments.difference) if line.strip()})
    if not proved:
        fail("the proof found no difference between the released netlist and the changed sources")
    minor = change["minor"]
    changed = change["changed"]
    expected = sorted(set(changed) | {name for name, value in minor.items() if value})
    if [plain(register(name)) for name in expected] != sorted(plain(name) for name in proved):
        fail(f"the proved difference {proved} is not the change's {expected}")
    say(f"difference: {len(proved)} registers, " + ", ".join(expected))

    # literals of the read term: port bits by their input buffer's output, registers by their inverted output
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
                flop = register(bit)
                net = netlist.instances[flop][1].get("QN")
                if net is None:
                    fail(f"register {bit} has no inverted output")
                literals.append((bit, net, 1 - bit_value))
    literal_nets = {net: index for index, (bit, net, value) in enumerate(literals)}
    say(f"read term: {len(literals)} literals")

    # every net near the literals whose inputs are literals alone, by its truth table over them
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

    def support(net, limit=200):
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
        found = support(net)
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

    # the fewest decode nets that cover the literals, the widest first, and the rest by their own nets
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
        say(f"term {net} ({origin}, {'true' if polarity else 'inverted'}): {names}")

    # the read term as a tree of two-input gates: two true inputs take a NAND, two inverted ones a NOR
    gates = []

    def gate(kind, inputs):
        output = f"eco_version_{len(gates)}"
        gates.append((kind, inputs, output))
        return output

    true_signals = [net for net, polarity, found in chosen if polarity]
    inverted_signals = [net for net, polarity, found in chosen if not polarity]
    while len(true_signals) + len(inverted_signals) > 1:
        if len(inverted_signals) >= 2:
            true_signals.append(gate("nor", inverted_signals[:2]))
            inverted_signals = inverted_signals[2:]
        elif len(true_signals) >= 2:
            inverted_signals.append(gate("nand", true_signals[:2]))
            true_signals = true_signals[2:]
        else:
            true_signals.append(gate("inv", inverted_signals[:1]))
            inverted_signals = []
    if true_signals:
        read_net = true_signals[0]
        read_inverted = None
    else:
        read_inverted = inverted_signals[0]
        read_net = gate("inv", [read_inverted])

    # old next state of each changed register under the read, from lanes that all read VERSION
    lane_mask = (1 << arguments.lanes) - 1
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

    # lanes of which half read VERSION and half are random, shared by the released and the changed netlist
    new = Netlist(arguments.new, cells)
    new_registers = {plain(name).split("$")[0]: name for name, (master, pins) in new.instances.items()
                     if cells[master]["sequential"] and "$" in name}
    half = arguments.lanes // 2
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

    def new_input(name, pin):
        if name not in new_registers:
            fail(f"register {name} not in the changed netlist")
        return new.instances[new_registers[name]][1][pin]

    for name in sorted(set(changed) | {name for name, value in minor.items() if value}):
        flop = register(name)
        turned = old_lanes.value(netlist.instances[flop][1]["D"]) ^ new_lanes.value(new_input(name, "D"))
        if turned != read_lanes:
            fail(f"{name}: the change does not turn its next state on a read of VERSION alone")

    # a changed register is mended where possible on a decode net ahead of its own logic, set or cleared
    # by the read, so that no gate joins the end of its path: each net of the registers' input cones is
    # tried, and taken where every register and port that it reaches then agrees with the changed netlist;
    # nets that the read term itself reads are left out, and the whole edit is proved afterwards
    def combinational_inputs(net):
        if net not in netlist.driver:
            return []
        instance, pin = netlist.driver[net]
        if netlist.is_state(instance):
            return []
        master, pins = netlist.instances[instance]
        return [item for name, item in pins.items()
                if item and not item.startswith("1'b") and cells[master]["pins"][name.split("[")[0]]["direction"] == "input"]

    term_cone = set()
    stack = [net for net, polarity, found in chosen]
    while stack:
        net = stack.pop()
        if net not in term_cone:
            term_cone.add(net)
            stack.extend(combinational_inputs(net))
    depth_of = {}
    frontier = [netlist.instances[register(name)][1]["D"] for name in changed if name not in minor]
    for depth in range(10):
        following = []
        for net in frontier:
            if net in depth_of or net in term_cone or net in literal_nets:
                continue
            depth_of[net] = depth
            following.extend(combinational_inputs(net))
        frontier = following

    def reached(net):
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

    def try_mend(net, how):
        base = old_lanes.value(net)
        if how == "set" and base & read_lanes:
            return None
        if how == "clear" and (base & read_lanes) != read_lanes:
            return None
        registers_found, ports_found, cone = reached(net)
        trial = Simulator(netlist, shared, lane_mask)
        trial.values = {key: value for key, value in old_lanes.values.items() if key not in cone}
        trial.values[net] = base | read_lanes if how == "set" else base & ~read_lanes & lane_mask
        fixed = set()
        for instance, pin in registers_found:
            name = plain(instance).split("$")[0]
            if name not in new_registers or pin not in new.instances[new_registers[name]][1]:
                return None
            if trial.value(netlist.instances[instance][1][pin]) != new_lanes.value(new_input(name, pin)):
                return None
            if name in changed and pin == "D":
                fixed.add(name)
        for port in ports_found:
            if trial.value(port) != new_lanes.value(port):
                return None
        return fixed

    mends = []
    left = {name for name in changed if name not in minor}
    while left:
        best = None
        for net, depth in sorted(depth_of.items()):
            for how in ("set", "clear"):
                fixed = try_mend(net, how)
                if fixed and fixed & left:
                    rank = (len(fixed & left), depth)
                    if best is None or rank > best[0]:
                        best = (rank, net, how, fixed & left)
        if best is None:
            break
        rank, net, how, fixed = best
        mends.append((net, how, sorted(fixed)))
        left -= fixed
        say(f"mend {net} ({how} on a read, {rank[1]} gates ahead of the registers): " + ", ".join(sorted(fixed)))

    # merges: each minor bit on an XOR, whose condition is the read for a 1 and a tie for a 0; each other
    # changed register that no decode net mends on an AO22 that sets it (old value 0) or clears it (old
    # value 1) on a read
    merges = []
    for name, value in sorted(minor.items()):
        flop = register(name)
        merges.append(("xor", flop, name, "read" if value else "tie"))
    for name in sorted(changed):
        if name in minor or name not in left:
            continue
        flop = register(name)
        old = reading.value(netlist.instances[flop][1]["D"])
        if old == 0:
            merges.append(("mux", flop, name, "set"))
        elif old == lane_mask:
            merges.append(("mux", flop, name, "clear"))
        else:
            fail(f"{name}: its old next state is not fixed under a read of VERSION")

    # each mend as one gate: with the net's complement at hand, a NAND of it and the inverted read sets
    # the net and a NOR of it and the read clears it, else an AO22 does either
    def complement(net):
        if net in netlist.driver:
            instance, pin = netlist.driver[net]
            if netlist.instances[instance][0].startswith("INV"):
                return netlist.instances[instance][1]["A"]
        for instance, pin in netlist.loads.get(net, []):
            if netlist.instances[instance][0].startswith("INV"):
                return netlist.instances[instance][1]["Y"]
        return None

    mend_gates = []
    for net, how, fixed in mends:
        inverse = complement(net)
        if inverse and how == "set":
            mend_gates.append(("nand", net, how, [inverse, "read_inverted"]))
        elif inverse:
            mend_gates.append(("nor", net, how, [inverse, "read"]))
        elif how == "set":
            mend_gates.append(("mux", net, how, [net, net, "read", "read"]))
        else:
            mend_gates.append(("mux", net, how, [net, "read_inverted"]))
    if read_inverted is None and (any(how == "clear" for kind, flop, name, how in merges)
                                  or any("read_inverted" in inputs for kind, net, how, inputs in mend_gates)):
        read_inverted = gate("inv", [read_net])

    # spares of the cluster by kind, and the share of each kept for later changes
    spares = {}
    for line in open(arguments.spares).read().splitlines()[1:]:
        name, master, cluster, x, y = line.split()
        if cluster == arguments.cluster:
            kind = re.match(r"spare_\w+?_([a-z]+)_\d+$", name).group(1)
            spares.setdefault(kind, []).append(name)
    needed = {}
    for kind, inputs, output in gates:
        needed[kind] = needed.get(kind, 0) + 1
    for kind, flop, name, how in merges:
        needed[kind] = needed.get(kind, 0) + 1
    for kind, net, how, inputs in mend_gates:
        needed[kind] = needed.get(kind, 0) + 1
    say(f"cells of the {arguments.cluster} cluster, by kind: needed of those there, and left")
    for kind in sorted(set(needed) | set(spares)):
        there = len(spares.get(kind, []))
        used = needed.get(kind, 0)
        say(f"  {kind}: {used} of {there}, {there - used} left")
        if there - used < math.ceil(there * arguments.keep_share):
            fail(f"{kind}: {used} of {there} would leave less than {arguments.keep_share:.0%} for later changes")

    # each gate on the free spare of its kind nearest the cells that it joins
    def place_of(net):
        if net in netlist.driver:
            instance = netlist.driver[net][0]
            if instance in places:
                return places[instance]
        return None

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

    for kind, inputs, output in gates:
        anchors = [placed.get(item) or place_of(item) for item in inputs]
        spare = nearest(kind, anchors)
        placed[output] = places[spare]
        pins = ["A"] if kind == "inv" else ["A", "B"]
        for pin, item in zip(pins, inputs):
            connect(spare, pin, item)
        connect(spare, "Y", output)
        tie_pins[spare] = pins
    for kind, net, how, inputs in mend_gates:
        loads = list(netlist.loads.get(net, []))
        spare = nearest(kind, [places.get(instance) for instance, pin in loads])
        output = f"eco_version_mend_{net.strip('_')}"
        names = {"read": read_net, "read_inverted": read_inverted}
        pins = ["A", "B"] if kind in ("nand", "nor") else ["A1", "A2", "B1", "B2"][:len(inputs)]
        for pin, item in zip(pins, inputs):
            connect(spare, pin, names.get(item, item))
        connect(spare, "Y", output)
        tie_pins[spare] = pins
        for instance, pin in loads:
            edits.append(("connect", instance, pin, output))
        say(f"mend {net}: {kind} {spare}, {how}, its {len(loads)} loads moved to {output}")
    for kind, flop, name, how in merges:
        old = netlist.instances[flop][1]["D"]
        spare = nearest(kind, [places.get(flop)])
        output = f"eco_version_{plain(name).split('.')[-1].replace('[', '_').replace(']', '')}"
        if kind == "xor":
            connect(spare, "A", old)
            if how == "read":
                connect(spare, "B", read_net)
            tie_pins[spare] = ["A", "B"] if how == "read" else ["A"]
        elif how == "set":
            for pin, item in (("A1", old), ("A2", old), ("B1", read_net), ("B2", read_net)):
                connect(spare, pin, item)
            tie_pins[spare] = ["A1", "A2", "B1", "B2"]
        else:
            connect(spare, "A1", old)
            connect(spare, "A2", read_inverted)
            tie_pins[spare] = ["A1", "A2"]
        connect(spare, "Y", output)
        edits.append(("connect", flop, "D", output))
        say(f"merge {name}: {kind} {spare}, {how}, from {old} to {output}")

    # nets that change: new outputs, nets that gain or lose a pin, and the tie nets that the spares leave
    spare_ties = {}
    for spare in tie_pins:
        pins = netlist.instances[spare][1]
        for pin in tie_pins[spare]:
            tie = pins.get(pin)
            if tie is None or not tie.startswith("spare_"):
                fail(f"{spare}/{pin} is not on a tie net")
            spare_ties.setdefault(tie, []).append(f"{spare}/{pin}")
    for action, instance, pin, net in edits:
        if net.startswith("spare_") and net.endswith("_low"):
            spare_ties.setdefault(net, []).append(f"gains {instance}/{pin}")
    changed_nets = set()
    for action, instance, pin, net in edits:
        changed_nets.add(net)
        old = netlist.instances[instance][1].get(pin)
        if old:
            changed_nets.add(old)
    say(f"nets changed: {len(changed_nets)}, bound {arguments.net_bound}")
    if len(changed_nets) > arguments.net_bound:
        fail(f"{len(changed_nets)} nets change, over the bound of {arguments.net_bound}")
    for tie, pins in sorted(spare_ties.items()):
        say(f"tie net {tie}: " + ", ".join(pin if pin.startswith("gains") else f"loses {pin}" for pin in pins))

    with open(arguments.out, "w") as handle:
        handle.write("set eco_spares {" + " ".join(sorted(tie_pins)) + "}\n")
        handle.write("set eco_tie_nets {" + " ".join(sorted(spare_ties)) + "}\n")
        handle.write("set eco_read_net " + read_net + "\n")
        handle.write("set eco_edits {\n")
        for action, instance, pin, net in edits:
            handle.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
