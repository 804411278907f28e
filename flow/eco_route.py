# ============================================================================
# eco_route.py : routes the ECO's changed nets with every other wire held
# ============================================================================
# The router, run again on a routed block, rips up and moves wires that the
# change never touched, clock trunks among them, and loses pin access on
# untouched cells. In this scratch session, read from the DEF, every routed
# net outside the change becomes a special net whose shapes are special
# wires, so the router sees them as fixed metal and routes the changed nets
# alone. Its DEF is only a source of the changed nets' wiring, and sign-off's
# DRC judges the spliced block.

import os
import sys
import time

import odb
from openroad import Design, Tech

flow_home = os.environ["FLOW_HOME"]
platform = f"{flow_home}/platforms/asap7"
eco_dir = os.environ["ECO_DIR"]
threads = int(os.environ.get("FLOW_THREADS", "8"))
source_def = os.environ.get("ECO_ROUTE_DEF", f"{eco_dir}/edit.def")
changed_file = os.environ.get("ECO_CHANGED", f"{eco_dir}/changed_nets.txt")
routed_def = os.environ.get("ECO_ROUTED_DEF", f"{eco_dir}/route_scratch.def")

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavor in ("L", "R", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28", "fakeregfile_32x46"):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readDef(source_def)
block = design.getBlock()

with open(changed_file) as listing:
    changed = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"ECO_ROUTE changed nets not in the DEF: {missing[:5]}")

# ----------------------------------------------------------------------------
# Neighbours released by an earlier round
# ----------------------------------------------------------------------------
# A new cell sits in a gap of the start's rows, under wires that may leave
# its pins no access, and the router cannot move held metal. The signal nets
# that an earlier round's remaining violations name are routed again with
# the change. Clock and supply nets are never released.
released = set()
if os.path.exists(os.environ.get("ECO_RELEASE", "")):
    with open(os.environ["ECO_RELEASE"]) as listing:
        released = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}
for name in sorted(released):
    net = block.findNet(name)
    if net is None or net.getSigType() != "SIGNAL" or net.isSpecial():
        sys.exit(f"ECO_ROUTE cannot release {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"ECO_ROUTE {len(released)} neighbour nets released")
with open(f"{eco_dir}/routed_nets.txt", "w") as listing:
    listing.write("# nets routed by the ECO: changed nets and released neighbours (flow/eco_route.py)\n")
    for name in sorted(changed | released):
        listing.write(f"{name}\n")
changed |= released

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------
# Only the metal within the margin of a changed net's pins is kept, so that
# the router's workers elsewhere have nothing to load; wires farther away
# are dropped from this scratch block, and their nets made special too.
margin = int(float(os.environ.get("ECO_ROUTE_MARGIN", "10")) * block.getDbUnitsPerMicron())
tile = 5 * block.getDbUnitsPerMicron()
near = set()
for name in changed:
    net = block.findNet(name)
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    x_min = min(box.xMin() for box in boxes) - margin
    y_min = min(box.yMin() for box in boxes) - margin
    x_max = max(box.xMax() for box in boxes) + margin
    y_max = max(box.yMax() for box in boxes) + margin
    for column in range(x_min // tile, x_max // tile + 1):
        for row in range(y_min // tile, y_max // tile + 1):
            near.add((column, row))


def is_near(x_min, y_min, x_max, y_max):
    return any((column, row) in near
               for column in range(x_min // tile, x_max // tile + 1)
               for row in range(y_min // tile, y_max // tile + 1))


start = time.time()
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
held = 0
boxes = 0
dropped = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if not is_near(item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                dropped += 1
                continue
            if item.isVia():
                origin = item.getViaXY()
                via = item.getTechVia() or item.getVia()
                odb.dbSBox_create(special, via, origin[0], origin[1], "NONE")
            else:
                odb.dbSBox_create(special, item.getTechLayer(), item.xMin(), item.yMin(),
                                  item.xMax(), item.yMax(), "NONE")
            boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"ECO_ROUTE held {held} nets: {boxes} shapes near the change kept as special wiring, "
      f"{dropped} farther away dropped, in {time.time() - start:.0f} s")

unrouted = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) > 1]
print(f"ECO_ROUTE {len(unrouted)} nets to route, {len(changed)} listed as changed")
extra = sorted(set(unrouted) - changed)
if extra:
    sys.exit(f"ECO_ROUTE unrouted nets outside the change: {extra[:5]}")

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M5-M6")
design.evalTclString("global_route -verbose")
iterations = os.environ.get("ECO_ROUTE_ITERATIONS", "")
end_iteration = f"-droute_end_iter {iterations}" if iterations else ""
design.evalTclString(f"detailed_route -output_drc {eco_dir}/route_scratch.drc.rpt {end_iteration} -verbose 1")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Held signal nets named in a remaining violation are written out for the
# next round.
violations = 0
offenders = set()
held_clock = set()
if os.path.exists(f"{eco_dir}/route_scratch.drc.rpt"):
    with open(f"{eco_dir}/route_scratch.drc.rpt") as report:
        for line in report:
            if "violation type:" in line:
                violations += 1
            elif line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if not source.startswith("net:"):
                        continue
                    net = block.findNet(source[4:])
                    if net is None or net.getName() in changed:
                        continue
                    if net.getSigType() == "SIGNAL":
                        offenders.add(net.getName())
                    elif net.getSigType() == "CLOCK":
                        held_clock.add(net.getName())
with open(f"{eco_dir}/route_offenders.txt", "w") as listing:
    listing.write("# held signal nets in the remaining violations (flow/eco_route.py)\n")
    for name in sorted(offenders | released):
        listing.write(f"{name}\n")
open_nets = [name for name in changed if block.findNet(name).getWire() is None
             and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
print(f"ECO_ROUTE router violations {violations}, changed nets without wires {len(open_nets)}, "
      f"held signal nets in them {len(offenders)}, held clock nets in them {len(held_clock)}")
design.evalTclString(f"write_def {routed_def}")
if violations or open_nets:
    sys.exit(3)
