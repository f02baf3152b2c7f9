import re
import sys

netlist = open(sys.argv[1]).read()


# a pin of the instance whose name starts with the given text
def pin(prefix, name):
    match = re.search(r"\n  \w+ " + re.escape(prefix) + r"\S* +\([^;]*?\." + name + r"\(([^()]+)\)", netlist)
    if match is None:
        sys.exit(f"no pin {name} on {prefix}")
    return match


# the core's first status acknowledge stage samples the enable of the fabric copy's clock gate, high for one fabric
# cycle, instead of the held acknowledge
stage = pin(r"\u_host.u_status.u_status_acknowledge_sync.meta$", "D")
enable = pin(r"\u_host.u_status.u_copy_gate.u_icg", "ENA").group(1)
open(sys.argv[2], "w").write(netlist[:stage.start(1)] + enable + netlist[stage.end(1):])
