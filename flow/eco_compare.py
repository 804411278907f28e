# ============================================================================
# eco_compare.py : what the ECO changed against the released block
# ============================================================================
# openroad -python -exit flow/eco_compare.py, with ECO_START and ECO_RESULT
# naming the two databases, ECO_CHANGED the nets that the edit made or cut
# and ECO_ROUTED every net that the ECO routes.
# It fails if a cell of the start moved, changed or went, or if a net
# outside the list has other wiring than at the start.

import os
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def physical_only(inst):
    return inst.getMaster().getName().startswith(("FILLER", "TAPCELL", "DECAP"))


def wiring(net):
    """The net's shapes as a sorted list of (layer or via, box)."""
    wire = net.getWire()
    if wire is None:
        return []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    shapes = []
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                shapes.append((via.getName(),) + tuple(item.getViaXY()))
            else:
                shapes.append((item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return sorted(shapes)


start = load(os.environ["ECO_START"])
result = load(os.environ["ECO_RESULT"])
def names(path):
    with open(path) as listing:
        return {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}


changed = names(os.environ["ECO_CHANGED"])
routed = names(os.environ["ECO_ROUTED"])

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
moved, removed, resized = [], [], []
for inst in start.getInsts():
    if physical_only(inst):
        continue
    twin = result.findInst(inst.getName())
    if twin is None:
        removed.append(inst.getName())
    elif twin.getMaster().getName() != inst.getMaster().getName():
        resized.append(inst.getName())
    elif twin.getLocation() != inst.getLocation() or twin.getOrient() != inst.getOrient():
        moved.append(inst.getName())
added = [inst for inst in result.getInsts() if not physical_only(inst) and start.findInst(inst.getName()) is None]
kinds = {}
for inst in added:
    kind = "spare" if inst.getName().startswith("spare_") else "delay" if inst.getName().startswith("eco_hold_") else "other"
    kinds[kind] = kinds.get(kind, 0) + 1

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
rewired, clock_rewired = [], []
clock_routed = sorted(name for name in routed if start.findNet(name) is not None
                      and start.findNet(name).getSigType() == "CLOCK")
for net in start.getNets():
    if net.isSpecial() or net.getName() in routed:
        continue
    twin = result.findNet(net.getName())
    if twin is None or wiring(twin) != wiring(net):
        rewired.append(net.getName())
        if net.getSigType() == "CLOCK":
            clock_rewired.append(net.getName())
clock_nets = sum(1 for net in start.getNets() if net.getSigType() == "CLOCK")

lines = [
    f"ECO_COMPARE cells added {len(added)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}), "
    f"removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
    f"ECO_COMPARE nets routed by the ECO {len(routed)} ({len(changed)} made or cut by the edit, "
    f"{len(routed - changed)} neighbours over new pins), other nets rewired {len(rewired)}, "
    f"clock nets rewired {len(clock_rewired)} of {clock_nets}",
]
for label, names in (("removed", removed), ("resized", resized), ("moved", moved), ("rewired", rewired)):
    for name in names[:10]:
        lines.append(f"ECO_COMPARE {label}: {name}")
print("\n".join(lines))
if "ECO_REPORT" in os.environ:
    with open(os.environ["ECO_REPORT"], "w") as report:
        report.write("\n".join(lines) + "\n")
if removed or resized or moved or rewired or clock_routed or kinds.get("other"):
    print("ECO_COMPARE FAIL")
    sys.exit(1)
print("ECO_COMPARE PASS")
