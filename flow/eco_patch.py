#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import random
import re
import sys


def fail(message):
    sys.exit(f"eco_patch: {message}")


# liberty: pin directions, functions and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            start = match.end() - 1
            for position in range(start, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:position]
            if name in cells:
                continue
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_text = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_text)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_text.split("timing")[0])
                clock = re.search(r"\bclock\s*:\s*true", pin_text.split("timing")[0])
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_text = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_text)
                pins[bus.group(1)] = {"direction": direction.group(1) if direction else "input",
                                      "function": None, "clock": False, "bus": True}
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# structural verilog: ports, and each instance's pins with one net a bit
# an escaped name keeps its brackets as the database does, marked with a backslash, and a bit of a
# bus stays as written
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def split_top(text, separator):
    parts, depth, current = [], 0, []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(1)
    inputs, outputs, instances = set(), set(), {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [unescape(name) for name in declaration.group(5).split(",")]
            if kind in ("input", "output"):
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (inputs if kind == "input" else outputs).update(bits)
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:80]}")
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"{path}: statement not understood: {statement[:80]}")
        master, name, connections = instance.group(1), unescape(instance.group(2)), instance.group(3)
        pins = {}
        for connection in split_top(connections, ","):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin:
                fail(f"{path}: connection not understood in {name}: {connection[:80]}")
            pin_name, expression = pin.group(1), pin.group(2).strip()
            if expression.startswith("{"):
                items = [unescape(item) for item in split_top(expression[1:-1], ",")]
                for index, item in enumerate(items):
                    pins[f"{pin_name}[{len(items) - 1 - index}]"] = item or None
            elif re.match(r"\d+'b[01]$", expression):
                pins[pin_name] = expression
            else:
                pins[pin_name] = unescape(expression) or None
        instances[name] = (master, pins)
    return inputs, outputs, instances


class Netlist:
    def __init__(self, path, cells):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                fail(f"{path}: no liberty view of {master}")
            for pin, net in pins.items():
                if net is None or net.startswith(("1'b", "0'b")):
                    continue
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        if pin in pins:
            return pins[pin]["direction"]
        base = pin.split("[")[0]
        if base in pins:
            return pins[base]["direction"]
        fail(f"pin {pin} of {master} not in its liberty view")

    def is_state(self, name):
        master = self.instances[name][0]
        return self.cells[master]["sequential"] or all(
            pin.get("function") is None for pin in self.cells[master]["pins"].values()
            if pin["direction"] == "output")


# bit-parallel simulation, one python integer a net
def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\bVDD\b", "mask", expression)
    expression = re.sub(r"\bVSS\b", "0", expression)
    return compile(expression, function, "eval")


class Simulator:
    def __init__(self, netlist, sources, mask):
        self.netlist = netlist
        self.sources = sources
        self.mask = mask
        self.values = {}
        self.functions = {}

    def source_value(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(self.mask.bit_length())
        return self.sources[key]

    def value(self, net):
        if net is None:
            return 0
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.netlist.inputs and current not in self.netlist.driver:
                self.values[current] = self.source_value(("port", current))
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            if self.netlist.is_state(instance):
                self.values[current] = self.source_value(("state", instance, pin))
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            inputs = [pins.get(name) for name, data in self.netlist.cells[master]["pins"].items()
                      if data["direction"] == "input"]
            missing = [item for item in inputs if item is not None and not item.startswith("1'b")
                       and item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.netlist.cells[master]["pins"][pin]["function"]
            if (master, pin) not in self.functions:
                self.functions[(master, pin)] = compile_function(function)
            environment = {"mask": self.mask}
            for name, data in self.netlist.cells[master]["pins"].items():
                if data["direction"] == "input":
                    connected = pins.get(name)
                    environment[name] = self.value(connected) if connected and connected.startswith("1'b") \
                        else self.values.get(connected, 0)
            self.values[current] = eval(self.functions[(master, pin)], {}, environment) & self.mask
            stack.pop()
        return self.values[net]


def plain_name(name):
    return re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed sources")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-twin", nargs=2, action="append", default=[], metavar=("FLOP", "SCAN_FLOP"))
    parser.add_argument("--layout-port", action="append", default=[],
                        help="output ports that the layout drives, such as scan outputs, which are not compared")
    parser.add_argument("--xor-cell", default="XOR2x2_ASAP7_75t_R")
    parser.add_argument("--xnor-cell", default="XNOR2x2_ASAP7_75t_R")
    parser.add_argument("--lanes", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    mask = (1 << arguments.lanes) - 1
    sources = {}
    old_simulator = Simulator(old, sources, mask)
    new_simulator = Simulator(new, sources, mask)
    scan_twins = dict(arguments.scan_twin)

    # every routed net by its value; a constant or a value seen in only a few lanes says too little
    def informative(value):
        ones = bin(value).count("1")
        return 16 <= ones <= arguments.lanes - 16

    routed_by_value = {}
    for net in list(old.driver) + sorted(old.inputs):
        value = old_simulator.value(net)
        if informative(value):
            routed_by_value.setdefault(value, []).append(net)

    # points compared: inputs of registers, clock gates and macros, and output ports
    changed, added = [], []
    for name, (master, pins) in sorted(new.instances.items()):
        if not new.is_state(name):
            continue
        if name not in old.instances:
            added.append(name)
            continue
        old_pins = old.instances[name][1]
        for pin, net in sorted(pins.items()):
            data = cells[master]["pins"].get(pin.split("[")[0])
            if data is None or data["direction"] != "input" or data["clock"] or pin in ("SE", "SI"):
                continue
            if pin not in old_pins:
                fail(f"{name}: pin {pin} not in the routed netlist")
            if new_simulator.value(net) != old_simulator.value(old_pins[pin]):
                changed.append((name, pin))
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.layout_port):
            continue
        if new_simulator.value(port) != old_simulator.value(port):
            changed.append(("port", port))
    removed_state = sorted(name for name in old.instances if old.is_state(name) and name not in new.instances)

    # old D nets of changed registers are preferred, so that their hold cells stay in the path
    preferred = {old.instances[name][1][pin] for name, pin in changed if name != "port"}

    def best_routed(nets):
        def rank(net):
            driver = old.driver.get(net)
            master = old.instances[driver[0]][0] if driver else ""
            return (net not in preferred, net in old.inputs, master.startswith(("BUF", "HB")),
                    len(old.loads.get(net, [])), net)
        return min(nets, key=rank)

    # the cheapest source of each new net: a routed net, its inverse, or a copy of the new driver
    cost_memo = {}

    def cost(net):
        if net in cost_memo:
            return cost_memo[net][0]
        value = new_simulator.value(net)
        if net in new.driver and new.driver[net][0] in added:
            cost_memo[net] = (0, "new_state")
        elif value in routed_by_value:
            cost_memo[net] = (0, "routed")
        elif net in new.inputs:
            cost_memo[net] = (0, "port")
        else:
            cost_memo[net] = (10 ** 9, "pending")
            instance, pin = new.driver[net]
            if new.is_state(instance):
                fail(f"net {net} comes from {instance}, which matches nothing in the routed design")
            master, pins = new.instances[instance]
            copy = 1 + sum(cost(item) for name, item in pins.items()
                           if cells[master]["pins"][name.split("[")[0]]["direction"] == "input"
                           and item and not item.startswith("1'b"))
            inverse = (mask ^ value) in routed_by_value
            cost_memo[net] = (1, "inverse") if inverse and copy > 1 else (copy, "copy")
        return cost_memo[net][0]

    edits, created, resolved = [], [], {}
    counter = [0]

    def new_name(prefix):
        counter[0] += 1
        return f"eco_{prefix}_{counter[0]}"

    def resolve(net):
        if net in resolved:
            return resolved[net]
        cost(net)
        how = cost_memo[net][1]
        value = new_simulator.value(net)
        if how == "routed":
            result = best_routed(routed_by_value[value])
        elif how == "port":
            result = net
        elif how == "new_state":
            fail(f"net {net} of a new register was not made before its loads")
        elif how == "inverse":
            result = new_name("net")
            cell = new_name("cell")
            edits.append(("net", result))
            edits.append(("cell", cell, "INVx1_ASAP7_75t_R"))
            edits.append(("connect", cell, "A", best_routed(routed_by_value[mask ^ value])))
            edits.append(("connect", cell, "Y", result))
            created.append(cell)
        else:
            instance, pin = new.driver[net]
            master, pins = new.instances[instance]
            result = new_name("net")
            cell = new_name("cell")
            resolved[net] = result
            edits.append(("net", result))
            edits.append(("cell", cell, master))
            created.append(cell)
            for name, item in sorted(pins.items()):
                direction = cells[master]["pins"][name.split("[")[0]]["direction"]
                if direction == "output":
                    if name == pin:
                        edits.append(("connect", cell, name, result))
                elif item is not None:
                    edits.append(("connect", cell, name, item if item.startswith("1'b") else resolve(item)))
        resolved[net] = result
        return result

    # new registers, on the scan twin of their flop
    for name in added:
        master, pins = new.instances[name]
        twin = scan_twins.get(master)
        if not twin:
            fail(f"new register {name} on {master}, which has no scan twin given")
        edits.append(("cell", name, twin))
        siblings = sorted(other for other, (other_master, other_pins) in new.instances.items()
                          if other in old.instances and new.is_state(other) and other != name
                          and cells[other_master]["sequential"] and "CLK" in other_pins
                          and other_pins.get("CLK") == pins.get("CLK") and "QN" in other_pins)
        if not siblings:
            fail(f"new register {name}: no routed register shares its clock {pins.get('CLK')}")
        edits.append(("flop", name, siblings[:200]))
    for name in added:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin == "CLK" or net is None:
                continue
            direction = cells[master]["pins"][pin]["direction"]
            if direction == "output":
                state_net = plain_name(f"eco_{name}_{pin}")
                resolved[net] = state_net
                if ("net", state_net) not in edits:
                    edits.append(("net", state_net))
                edits.append(("connect", name, pin, state_net))
    for name in added:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin != "CLK" and net is not None and cells[master]["pins"][pin]["direction"] == "input":
                edits.append(("connect", name, pin, resolve(net)))

    # changed inputs of routed registers, clock gates and macros, and changed output ports
    # where the change is the old input inverted under a condition that the new netlist forms on its
    # own net, one XOR on the old input keeps every routed gate and hold cell of that path
    new_by_value = {}
    for net in list(new.driver) + sorted(new.inputs):
        value = new_simulator.value(net)
        if informative(value):
            new_by_value.setdefault(value, []).append(net)
    rewired = []
    corrected = 0
    for name, pin in changed:
        if name == "port":
            fail(f"output port {pin} changed; a port's driver is not patched")
        net = new.instances[name][1][pin]
        old_net = old.instances[name][1][pin]
        difference = new_simulator.value(net) ^ old_simulator.value(old_net)
        options = [(cost(item), item, arguments.xor_cell) for item in new_by_value.get(difference, [])]
        options += [(cost(item), item, arguments.xnor_cell) for item in new_by_value.get(mask ^ difference, [])]
        best = min(options, default=None)
        edits.append(("disconnect", name, pin))
        if best is not None and best[0] <= cost(net):
            _, condition, gate = best
            result = new_name("net")
            cell = new_name("cell")
            edits.append(("net", result))
            edits.append(("cell", cell, gate))
            created.append(cell)
            edits.append(("connect", cell, "A", old_net))
            edits.append(("connect", cell, "B", resolve(condition)))
            edits.append(("connect", cell, "Y", result))
            edits.append(("connect", name, pin, result))
            corrected += 1
        else:
            edits.append(("connect", name, pin, resolve(net)))
            rewired.append((name, pin, old_net))

    # routed gates that drive nothing once the patch is in
    loads = {net: set(items) for net, items in old.loads.items()}
    for name, pin, old_net in rewired:
        loads[old_net].discard((name, pin))
    for edit in edits:
        if edit[0] == "connect" and (edit[3] in old.driver or edit[3] in old.inputs):
            loads.setdefault(edit[3], set()).add((edit[1], edit[2]))
    dead = set()
    candidates = [old_net for _, _, old_net in rewired]
    while candidates:
        net = candidates.pop()
        if loads.get(net) or net in old.outputs or net not in old.driver:
            continue
        instance, _ = old.driver[net]
        if instance in dead or old.is_state(instance):
            continue
        master, pins = old.instances[instance]
        outputs = [item for name, item in pins.items() if old.direction(master, name) == "output"]
        if any(loads.get(item) or item in old.outputs for item in outputs if item):
            continue
        dead.add(instance)
        for name, item in pins.items():
            if item and old.direction(master, name) != "output" and item in loads:
                loads[item].discard((instance, name))
                candidates.append(item)
    for instance in sorted(dead):
        edits.append(("remove", instance))

    with open(arguments.out, "w") as handle:
        handle.write("# generated by flow/eco_patch.py from the routed and the resynthesized netlist\n")
        for edit in edits:
            kind = edit[0]
            if kind == "net":
                handle.write(f"eco_net {{{edit[1]}}}\n")
            elif kind == "cell":
                handle.write(f"eco_cell {{{edit[1]}}} {edit[2]}\n")
            elif kind == "connect":
                handle.write(f"eco_connect {{{edit[1]}}} {edit[2]} {{{edit[3]}}}\n")
            elif kind == "disconnect":
                handle.write(f"eco_disconnect {{{edit[1]}}} {edit[2]}\n")
            elif kind == "remove":
                handle.write(f"eco_remove {{{edit[1]}}}\n")
            elif kind == "flop":
                siblings = " ".join(f"{{{item}}}" for item in edit[2])
                handle.write(f"eco_flop {{{edit[1]}}} {{{siblings}}}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"lanes {arguments.lanes}, seed {arguments.seed}\n")
        handle.write(f"routed netlist {len(old.instances)} instances, new netlist {len(new.instances)} instances\n")
        handle.write(f"changed inputs {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  changed {name}/{pin}\n")
        handle.write(f"new registers {len(added)}\n")
        for name in added:
            handle.write(f"  added {name}\n")
        handle.write(f"registers of the routed netlist missing from the new one {len(removed_state)}\n")
        for name in removed_state:
            handle.write(f"  missing {name}\n")
        handle.write(f"inputs corrected by an XOR on the old net {corrected}\n")
        handle.write(f"cells copied {len(created)}\n")
        handle.write(f"cells removed {len(dead)}\n")
        for name in sorted(dead):
            handle.write(f"  removed {name}\n")
    print(f"eco patch: {len(changed)} changed inputs, {len(added)} new registers, "
          f"{len(created)} cells copied, {len(dead)} removed")
    if removed_state:
        fail(f"{len(removed_state)} registers of the routed netlist are missing from the new one: "
             + ", ".join(removed_state[:5]))


if __name__ == "__main__":
    main()
