# ==============================================================================
# route.py   Routes the changed nets with every other wire held
# ==============================================================================
"""Run as: openroad -python -exit route.py (settings in the environment).

The released database's router stops with DRT-1231 on pins that no change
touches, so the changed nets are routed in a scratch copy that holds only
the neighbourhood of their pins. There every other net's wires become
special wiring, which the router never moves, and the area outside the
neighbourhood is blocked. The routes are then copied into the database,
opcode by opcode, and every other wire stays as it was.
"""

import os
import sys
import time

import odb
import openroad

MARGIN_UM  = float(os.environ.get("ECO_ROUTE_MARGIN", "6"))
BIN_UM     = 1.0
LAYERS     = ["M2", "M3", "M4", "M5", "M6", "M7"]


def report(text):
    print(f"ECO route: {text}", flush=True)


def elapsed(since):
    return f"{time.time() - since:.0f} s"


start = time.time()
input_odb = os.environ["INPUT_ODB"]
output_odb = os.environ["OUTPUT_ODB"]
changed_names = [line.strip() for line in open(os.environ["CHANGED_NETS"]) if line.strip()]

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"read_db {input_odb}")
block = openroad.get_db_block()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

changed = {}
for name in changed_names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"ECO route: net {name} is not in {input_odb}")
    changed[name] = net

# Every wire shape of the block, by net. A net whose wire crosses a new cell
# on a layer that the cell itself uses (M1, and M2 and V1 in the flops)
# would short with it, so it is routed again with the changed nets.
# The edit's route checks its added cells; the repair's route checks the
# cells that the repair placed (CROSSING_KIND placed), since the ECO's
# earlier routes were made with the edit's cells in place.
new_cells = []
crossing_kind = os.environ.get("CROSSING_KIND", "added")
for line in open(os.environ["CELL_LIST"]):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == crossing_kind:
        inst = block.findInst(fields[1])
        if inst is None or inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            continue
        layers = {box.getTechLayer().getName() for box in inst.getMaster().getObstructions()}
        for mterm in inst.getMaster().getMTerms():
            for mpin in mterm.getMPins():
                layers |= {box.getTechLayer().getName() for box in mpin.getGeometry()}
        new_cells.append((inst.getBBox(), layers))


def crosses(box, layers):
    return any(box.xMin() < b.xMax() and b.xMin() < box.xMax() and box.yMin() < b.yMax() and b.yMin() < box.yMax()
               and layers & cell_layers for b, cell_layers in new_cells)


since = time.time()
net_shapes = {}
crossing = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    shapes = []
    found = False
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        shape = odb.dbWirePathShape()
        while iterator.getNextShape(shape):
            box = shape.shape.getBox()
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                shapes.append((box, (via, shape.point.x(), shape.point.y())))
            else:
                layers = {shape.shape.getTechLayer().getName()}
                shapes.append((box, (shape.shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            if not found and crosses(box, layers):
                found = True
            shape = odb.dbWirePathShape()
    net_shapes[net.getName()] = shapes
    if found and net.getName() not in changed:
        crossing.append(net.getName())
for name in crossing:
    changed[name] = block.findNet(name)
with open(os.environ["CHANGED_NETS"], "a") as out:
    out.write("".join(f"{name}\n" for name in crossing))
report(f"{len(crossing)} nets with wires over new cells are routed again: {' '.join(crossing)} ({elapsed(since)})")

for net in changed.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# ------------------------------------------------------------------------------
# Neighbourhood of the changed nets
# ------------------------------------------------------------------------------

margin = int(MARGIN_UM * dbu)
size = int(BIN_UM * dbu)
columns = die.xMax() // size + 1
rows = die.yMax() // size + 1
allowed = set()
windows = []
for net in changed.values():
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if not boxes:
        continue
    x1 = max(die.xMin(), min(b.xMin() for b in boxes) - margin)
    y1 = max(die.yMin(), min(b.yMin() for b in boxes) - margin)
    x2 = min(die.xMax(), max(b.xMax() for b in boxes) + margin)
    y2 = min(die.yMax(), max(b.yMax() for b in boxes) + margin)
    windows.append((x1, y1, x2, y2))
    for column in range(x1 // size, x2 // size + 1):
        for row in range(y1 // size, y2 // size + 1):
            allowed.add((column, row))
report(f"{len(changed)} nets, {len(windows)} windows, {len(allowed)} bins of {BIN_UM} um open")


def inside(box):
    for column in range(max(0, box.xMin() // size), min(columns, box.xMax() // size + 1)):
        for row in range(max(0, box.yMin() // size), min(rows, box.yMax() // size + 1)):
            if (column, row) in allowed:
                return True
    return False


largest = sorted(windows, key=lambda w: (w[2] - w[0]) * (w[3] - w[1]))[-5:]
for x1, y1, x2, y2 in largest:
    report(f"window {(x2 - x1) / dbu:.1f} x {(y2 - y1) / dbu:.1f} um at {x1 / dbu:.1f} {y1 / dbu:.1f}")

# ------------------------------------------------------------------------------
# Scratch copy: cells, held wires and blockages
# ------------------------------------------------------------------------------

since = time.time()
kept = 0
for inst in list(block.getInsts()):
    if inside(inst.getBBox()):
        kept += 1
    else:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
report(f"{kept} cells kept in the neighbourhood ({elapsed(since)})")

# Every other net with a wire shape in the neighbourhood is held there
since = time.time()
held = 0
held_shapes = 0
removed = 0
for net in list(block.getNets()):
    if net.getName() in changed or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [shape for box, shape in net_shapes.get(net.getName(), []) if inside(box)]
    if not shapes:
        net.setDoNotTouch(False)
        odb.dbNet_destroy(net)
        removed += 1
        continue
    odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        odb.dbSBox_create(swire, *shape, "NONE")
    held += 1
    held_shapes += len(shapes)
report(f"{held} nets held as {held_shapes} special shapes, {removed} nets left out ({elapsed(since)})")

# Every routing layer is blocked outside the neighbourhood, in runs of bins
since = time.time()
blockages = 0
for row in range(rows):
    column = 0
    while column < columns:
        if (column, row) in allowed:
            column += 1
            continue
        first = column
        while column < columns and (column, row) not in allowed:
            column += 1
        box = (first * size, row * size, min(column * size, die.xMax()), min((row + 1) * size, die.yMax()))
        if box[2] <= box[0] or box[3] <= box[1]:
            continue
        for name in LAYERS:
            odb.dbObstruction_create(block, tech.getDB().getTech().findLayer(name), *box)
        blockages += 1
report(f"{blockages} blockages on {len(LAYERS)} layers ({elapsed(since)})")

# Markers of the router's check on earlier rounds' splices (check.tcl) are
# kept out, each on its own layer: the held wire in a marker cannot move
keepouts = 0
if os.environ.get("KEEPOUTS") and os.path.exists(os.environ["KEEPOUTS"]):
    for line in open(os.environ["KEEPOUTS"]):
        if not line.strip():
            continue
        name, *box = line.split()
        layer = tech.getDB().getTech().findLayer(name)
        if layer is None or len(box) != 4:
            sys.exit(f"ECO route: keep-out line not read: {line.strip()}")
        odb.dbObstruction_create(block, layer, *[int(value) for value in box])
        keepouts += 1
    report(f"{keepouts} keep-outs at earlier rounds' markers")

# The released database keeps the router's access points, which the scratch
# copy no longer matches (the router crashes writing them back)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for access_point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(access_point)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

since = time.time()
threads = os.environ.get("ECO_ROUTE_THREADS", "8")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal M2-M7 -clock {os.environ.get('MIN_CLK_ROUTING_LAYER', 'M4')}-M7")
design.evalTclString("global_route -verbose")
report(f"global route ({elapsed(since)})")

since = time.time()
drc_report = os.environ["DRC_REPORT"]
design.evalTclString(
    f"detailed_route -output_drc {drc_report} "
    f"-droute_end_iter {os.environ.get('DETAILED_ROUTE_END_ITERATION', '64')} -verbose 1")
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
report(f"detailed route, {violations} violations ({elapsed(since)})")
if violations:
    # A held wire that blocks a new pin cannot move in the scratch copy. The
    # nets that the violations name are routed again with the changed ones
    # in the next round.
    blocking = set()
    for line in open(drc_report):
        if line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:") and source[4:] not in changed:
                    blocking.add(source[4:])
    with open(os.environ["BLOCKING_NETS"], "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(blocking)))
    odb.write_db(tech.getDB(), output_odb.replace(".odb", "_scratch_failed.odb"))
    report(f"{violations} violations, {len(blocking)} held nets in them: {' '.join(sorted(blocking))}")
    sys.exit(3 if blocking else 4)
# Only the changed nets, with the cells that they connect, go to the DEF
for inst in block.getInsts():
    inst.setDoNotTouch(False)
for net in list(block.getNets()):
    if net.getName() not in changed:
        net.setDoNotTouch(False)
        odb.dbNet_destroy(net)
for inst in list(block.getInsts()):
    if all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")):
        odb.dbInst_destroy(inst)
for obstruction in list(block.getObstructions()):
    odb.dbObstruction_destroy(obstruction)
odb.write_def(block, os.environ["ROUTES_DEF"])
report(f"done ({elapsed(start)})")
