import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    sys.exit(f"eco route: {message}")


environment = os.environ
changed = set(open(environment["ECO_CHANGED_NETS"]).read().split())
if not changed:
    fail("no changed nets")
# held nets that an earlier run found in the way, routed again with the changed ones
released = set()
if environment.get("ECO_RELEASED_NETS") and os.path.exists(environment["ECO_RELEASED_NETS"]):
    released = set(open(environment["ECO_RELEASED_NETS"]).read().split()) - changed

tech = Tech()
for lef in environment["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(environment["ECO_DEF"])
block = design.getBlock()

# the patches of each routed net, which the wire's path shapes leave out, from the layout's own DEF: a
# RECT is given from the last point of its path, on the layer that the path has reached
def patches(def_text):
    found = {}
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M)
    for entry in re.findall(r"^\s*- .*?;\s*$", nets.group(1), re.S | re.M):
        if " RECT " not in entry:
            continue
        routing = entry.split("+ ROUTED", 1)[1].split(" + ", 1)[0].rstrip().rstrip(";")
        boxes = []
        for path in routing.split(" NEW "):
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
            layer = tokens[0]
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token.startswith("("):
                    point = token[1:-1].split()
                    if last is not None:
                        point = [last[i] if value == "*" else value for i, value in enumerate(point[:2])]
                    last = [int(value) for value in point[:2]]
                elif token == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1][1:-1].split())
                    boxes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    index += 1
                elif token in ("MASK", "+", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
                    index += 1 if token in ("MASK", "SHAPE", "STYLE", "TAPERRULE") else 0
                else:
                    via = re.fullmatch(r"VIA(\d)(\d)\w*", token)
                    if not via:
                        fail(f"routing word not understood: {token}")
                    lower, upper = sorted((int(via.group(1)), int(via.group(2))))
                    layer = f"M{upper}" if layer == f"M{lower}" else f"M{lower}"
                index += 1
        found[entry.split()[1]] = boxes
    return found


edited_patches = patches(open(environment["ECO_DEF"]).read())
technology = design.getTech().getDB().getTech()

# every other net becomes special, a routed one, its wires special wires of the same shapes, so that the router
# takes them as fixed and routes the changed nets alone around them
for name in sorted(released):
    net = block.findNet(name)
    if net is None:
        fail(f"released net {name} not in the layout")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
changed |= released
if released:
    print(f"eco route: {len(released)} held nets released to the router: {' '.join(sorted(released))}")

held = 0
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if name in changed:
        continue
    if wire is None:
        net.setSpecial()
        continue
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    # the iterator hands back one shape object, refilled at each step, so each is copied at once
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                shapes.append((shape.getTechVia() or shape.getVia(), *shape.getViaXY()))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, x_min, y_min, x_max, y_max in edited_patches.get(name, []):
        shapes.append((technology.findLayer(layer), x_min, y_min, x_max, y_max))
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        odb.dbSBox_create(special, *shape, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco route: {held} routed nets held as special wiring, {len(changed)} nets to route")

for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} not in the layout")
    if net.getWire() is not None:
        fail(f"net {name} still has its old wires")

# the changed nets on the lowest layers that route them
bottom = environment["ECO_BOTTOM_LAYER"]
top = environment["ECO_TOP_LAYER"]
threads = environment["ECO_THREADS"]
reports = environment["ECO_REPORTS"]
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")


design.evalTclString(f"global_route -guide_file {reports}/eco_route.guide -congestion_report_file {reports}/eco_route.congestion.rpt")
design.evalTclString(f"detailed_route -output_drc {reports}/eco_route.drc.rpt -verbose 1")

unrouted = [name for name in sorted(changed) if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} changed nets left unrouted: {unrouted[:10]}")
sources = []
if os.path.exists(f"{reports}/eco_route.drc.rpt"):
    sources = [line.split()[1:] for line in open(f"{reports}/eco_route.drc.rpt") if line.strip().startswith("srcs:")]
print(f"eco route: {len(sources)} routing violations against the held wiring")

# the held nets that the changed wiring meets are written out, so that a next run can release them to the router
if sources:
    neighbours = {item[4:] for items in sources for item in items if item.startswith("net:")} - changed
    with open(f"{reports}/eco_route.neighbours.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(neighbours)))
    fail(f"{len(sources)} routing violations, in {reports}/eco_route.drc.rpt, beside {len(neighbours)} held nets")
scratch = environment["ECO_SCRATCH_DEF"]
design.evalTclString(f"write_def {scratch}")


# the changed nets' new wiring, and any via that the router defined for them, spliced into the edited layout
def sections(text):
    found = {}
    for name in ("VIAS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        found[name] = match
    return found


def entries(body):
    items = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = entry.split()[1]
        items[name] = entry
    return items


edited_text = open(environment["ECO_DEF"]).read()
routed_text = open(scratch).read()
edited = sections(edited_text)
routed = sections(routed_text)
if edited["NETS"] is None or routed["NETS"] is None:
    fail("a layout without its NETS section")
routed_nets = entries(routed["NETS"].group(1))
edited_nets = entries(edited["NETS"].group(1))
for name in changed:
    escaped = name.replace("[", "\\[").replace("]", "\\]") if name not in routed_nets else name
    if escaped not in routed_nets and name not in routed_nets:
        fail(f"net {name} not in the routed scratch layout")
net_body = edited["NETS"].group(1)
spliced = 0
for key, entry in edited_nets.items():
    plain_key = key.replace("\\", "")
    if key in changed or plain_key in changed:
        net_body = net_body.replace(entry, routed_nets[key])
        spliced += 1
if spliced != len(changed):
    fail(f"{spliced} of {len(changed)} changed nets spliced")
new_vias = {}
if routed["VIAS"] is not None:
    edited_vias = entries(edited["VIAS"].group(1)) if edited["VIAS"] is not None else {}
    for name, entry in entries(routed["VIAS"].group(1)).items():
        if name not in edited_vias:
            new_vias[name] = entry
        elif edited_vias[name].split() != entry.split():
            fail(f"via {name} differs between the layouts")
output = edited_text[:edited["NETS"].start(1)] + net_body + edited_text[edited["NETS"].end(1):]
if new_vias:
    if edited["VIAS"] is None:
        fail("the router defined vias, and the edited layout has no VIAS section")
    vias = edited["VIAS"].group(1) + "".join(entry + "\n" for entry in new_vias.values())
    count = len(entries(vias))
    output = output.replace(edited["VIAS"].group(0), f"VIAS {count} ;\n{vias}END VIAS\n")
with open(environment["ECO_ROUTED_DEF"], "w") as handle:
    handle.write(output)
print(f"eco route: {spliced} nets spliced, {len(new_vias)} vias added")
