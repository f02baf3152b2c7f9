import re
import sys

netlist = open(sys.argv[1]).read()


# a pin of the instance whose name starts with the given text
def pin(prefix, name):
    match = re.search(r"\n  \w+ " + re.escape(prefix) + r"\S* +\([^;]*?\." + name + r"\(([^()]+)\)", netlist)
    if match is None:
        sys.exit(f"no pin {name} on {prefix}")
    return match


# the fabric's first acknowledge stage samples the net of the start register's D, which is the one-cycle accept,
# instead of the held acknowledge
stage = pin(r"\u_host.u_start.u_acknowledge_sync.meta$", "D")
accept = pin(r"\u_host.u_start.start$", "D").group(1)
open(sys.argv[2], "w").write(netlist[:stage.start(1)] + accept + netlist[stage.end(1):])
