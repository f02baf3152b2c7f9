import re
import sys

netlist = open(sys.argv[1]).read()


# a pin of the instance whose name starts with the given text
def pin(prefix, name):
    match = re.search(r"\n  \w+ " + re.escape(prefix) + r"\S* +\([^;]*?\." + name + r"\(([^()]+)\)", netlist)
    if match is None:
        sys.exit(f"no pin {name} on {prefix}")
    return match


# flops of the stage's clock in front of its D, with an inverter after an odd count since each flop gives QN
def lengthen(prefix, clock, count):
    global netlist
    stage = pin(prefix, "D")
    net = stage.group(1)
    cells = ""
    for index in range(count):
        output = f"slow_{clock}_{index}"
        cells += f"  wire {output};\n  DFFHQNx1_ASAP7_75t_R slow_{clock}_flop_{index} (\n"
        cells += f"    .QN({output}),\n    .CLK({clock}),\n    .D({net})\n  );\n"
        net = output
    if count % 2:
        cells += f"  wire slow_{clock}_true;\n  INVx1_ASAP7_75t_R slow_{clock}_inverter (\n"
        cells += f"    .Y(slow_{clock}_true),\n    .A({net})\n  );\n"
        net = f"slow_{clock}_true"
    netlist = netlist[:stage.start(1)] + net + netlist[stage.end(1):]
    return cells


# the status crossing slowed past the specification's 12 fabric cycles, its request synchronizer two fabric stages
# longer and its acknowledge synchronizer five core stages longer; the new cells go ahead of the first instance
cells = lengthen(r"\u_host.u_status.u_status_request_sync.meta$", "fab_clk", 2)
cells += lengthen(r"\u_host.u_status.u_status_acknowledge_sync.meta$", "core_clk", 5)
first = re.search(r"\n  \w+ \S+ +\(\n", netlist).start() + 1
open(sys.argv[2], "w").write(netlist[:first] + cells + netlist[first:])
