# ==============================================================================
# ends.py   Wire end extensions at the corner spacing markers of the ECO routes
# ==============================================================================
"""Run as: openroad -python -exit ends.py (settings in the environment).

The ECO route holds the other nets as special wiring, against which the
router keeps no corner spacing, and its rounds can leave an ECO wire whose
end stands diagonally within 20 nm of another wire's end on the next track.
Such a pair passes once the ends overlap: each corner then faces the other
wire's side, where the spacing rule is the parallel one. For each corner
spacing marker of the router's check at an ECO net, the ECO wire's end is
extended along its track to ENDS_OVERLAP_UM past the other end, by a path
of the layer's width that overlaps the wire's own end shape.

ENDS_PHASE=find: check the database and write the extensions to ENDS_FILE.
ENDS_PHASE=apply, in a session of its own (the router's check keeps the
design that it read first): apply the extensions in ENDS_FILE, check, and
write OUTPUT_ODB. Markers that no extension clears, and any that an
extension makes, are reported and left to sign-off's routing and drc
checks. Exit status 0, or 1 on error.
"""

import os
import re
import sys
import time

import odb
import openroad


def report(text):
    print(f"ECO ends: {text}", flush=True)


start = time.time()
phase = os.environ["ENDS_PHASE"]
if phase not in ("find", "apply"):
    sys.exit(f"ECO ends: ENDS_PHASE {phase} is neither find nor apply")
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"read_db {os.environ['INPUT_ODB']}")
design.evalTclString(f"set_thread_count {os.environ.get('ECO_ROUTE_THREADS', '8')}")
design.evalTclString("set_routing_layers -signal M2-M7")
block = openroad.get_db_block()
dbu = block.getDbUnitsPerMicron()
overlap = round(float(os.environ.get("ENDS_OVERLAP_UM", "0.01")) * dbu)


def plain(name):
    return name.replace("\\", "")


ours = {}
for path in os.environ["ECO_NETS"].split():
    for line in open(path):
        name = line.strip()
        if not name:
            continue
        net = block.findNet(name)
        if net is not None:
            ours[plain(net.getName())] = net
if not ours:
    sys.exit("ECO ends: none of the ECO's nets is in the database")
boxes = [net.getTermBBox() for net in ours.values()]
boxes = [box for box in boxes if box.xMin() <= box.xMax()]
margin = 2 * dbu
check_box = (min(b.xMin() for b in boxes) - margin, min(b.yMin() for b in boxes) - margin,
             max(b.xMax() for b in boxes) + margin, max(b.yMax() for b in boxes) + margin)

MARKER = re.compile(r"^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)")


def check(name):
    """The router's check over the ECO's nets; the markers that touch one."""
    path = os.path.join(os.environ["CHECK_DIR"], f"ends_{phase}_{name}.rpt")
    design.evalTclString(f"drt::check_drc -output_file {path} -box {{{' '.join(str(v) for v in check_box)}}}")
    markers = []
    kind = None
    nets = []
    for line in open(path):
        if line.strip().startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            nets = []
        elif line.strip().startswith("srcs:"):
            nets = [plain(source[4:]) for source in line.split()[1:] if source.startswith("net:")]
        elif line.strip():
            match = MARKER.match(line)
            if match is None:
                sys.exit(f"ECO ends: unread line in {path}: {line.strip()}")
            box = tuple(round(float(value) * dbu) for value in match.groups()[:4])
            if any(net in ours for net in nets):
                markers.append((kind, match.group(5), box, nets))
    kinds = {}
    for kind, layer, _, _ in markers:
        kinds[f"{kind}/{layer}"] = kinds.get(f"{kind}/{layer}", 0) + 1
    report(f"check {name}: {len(markers)} markers at the ECO's nets"
           + (": " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) if kinds else ""))
    return markers


patch_rects = {}


def read_patches(names):
    """The RECT statements of the nets' routes, which odb's path iterator
    leaves out: the router's patches at wire ends. Read from a DEF of the
    database, since odb's wire decoder does not hand their boxes to Python."""
    path = os.path.join(os.environ["CHECK_DIR"], f"ends_{phase}.def")
    odb.write_def(block, path)
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
        if plain(name) not in names or "+ ROUTED" not in body:
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", body[body.index("+ ROUTED") + len("+ ROUTED"):])
        layer = None
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                break
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = [int(value) for value in tokens[index + 2:index + 6]]
                patch_rects.setdefault((plain(name), layer), []).append((x + dx1, y + dy1, x + dx2, y + dy2))
                index += 6
            elif token == "NEW" or index == 0:
                layer = tokens[index + 1] if token == "NEW" else token
                if token == "NEW":
                    index += 1
            index += 1


def rects(net, layer):
    """The wire's boxes on a layer: segments, the vias' metal and patches."""
    found = list(patch_rects.get((plain(net.getName()), layer), []))
    if net.getWire() is None:
        return found
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        shape = odb.dbWirePathShape()
        while iterator.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                        found.append((box.xMin() + shape.point.x(), box.yMin() + shape.point.y(),
                                      box.xMax() + shape.point.x(), box.yMax() + shape.point.y()))
            elif shape.shape.getTechLayer().getName() == layer:
                box = shape.shape.getBox()
                found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            shape = odb.dbWirePathShape()
    return found


def corners(box):
    x1, y1, x2, y2 = box
    return {(x1, y1), (x1, y2), (x2, y1), (x2, y2)}


def extension(marker):
    """An extension of an ECO wire's end that clears a corner spacing
    marker, as (net, layer, x1, y1, x2, y2), or None."""
    kind, layer_name, box, nets = marker
    if kind != "Corner Spacing" or len(nets) != 2:
        return None
    layer = tech.getDB().getTech().findLayer(layer_name)
    width = layer.getWidth()
    vertical = layer.getDirection() == "VERTICAL"
    x1, y1, x2, y2 = box
    diagonals = [((x1, y1), (x2, y2)), ((x2, y2), (x1, y1)), ((x1, y2), (x2, y1)), ((x2, y1), (x1, y2))]
    for net_name, other_name in (nets, nets[::-1]):
        if net_name not in ours:
            continue
        net = ours[net_name]
        other = block.findNet(other_name) or block.findNet(other_name.replace("[", "\\[").replace("]", "\\]").replace("/", "\\/"))
        if other is None:
            continue
        own = rects(net, layer_name)
        theirs = rects(other, layer_name)
        for corner, opposite in diagonals:
            other_rects = [r for r in theirs if opposite in corners(r)]
            if not other_rects:
                continue
            for r in own:
                if corner not in corners(r):
                    continue
                rx1, ry1, rx2, ry2 = r
                # The other wire runs on from its corner away from this
                # end: this end is extended past the other's
                if vertical:
                    if rx2 - rx1 != width:
                        continue
                    x = (rx1 + rx2) // 2
                    if ry2 == corner[1] and any(t[1] == opposite[1] and t[3] > opposite[1] for t in other_rects):
                        return (net, layer, x, ry2 - min(width, ry2 - ry1), x, opposite[1] + overlap)
                    if ry1 == corner[1] and any(t[3] == opposite[1] and t[1] < opposite[1] for t in other_rects):
                        return (net, layer, x, opposite[1] - overlap, x, ry1 + min(width, ry2 - ry1))
                else:
                    if ry2 - ry1 != width:
                        continue
                    y = (ry1 + ry2) // 2
                    if rx2 == corner[0] and any(t[0] == opposite[0] and t[2] > opposite[0] for t in other_rects):
                        return (net, layer, rx2 - min(width, rx2 - rx1), y, opposite[0] + overlap, y)
                    if rx1 == corner[0] and any(t[2] == opposite[0] and t[0] < opposite[0] for t in other_rects):
                        return (net, layer, opposite[0] - overlap, y, rx1 + min(width, rx2 - rx1), y)
    return None


def extend(net, layer, x1, y1, x2, y2):
    """Appends a path of the layer's width from (x1, y1) to (x2, y2), with no
    extension beyond its points, to the net's wire."""
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x1, y1, 0)
    encoder.addPoint(x2, y2, 0)
    encoder.end()


if phase == "find":
    before = check("before")
    read_patches({name for marker in before for name in marker[3]})
    report(f"{sum(len(v) for v in patch_rects.values())} patch rectangles on the nets of the markers")
    patches = []
    for marker in before:
        patch = extension(marker)
        if patch is None:
            report(f"no extension for {marker[0]} on {marker[1]} at {marker[2]} ({' '.join(marker[3])})")
        elif patch not in patches:
            patches.append(patch)
    with open(os.environ["ENDS_FILE"], "w") as out:
        for net, layer, x1, y1, x2, y2 in patches:
            out.write(f"{net.getName()}\t{layer.getName()}\t{x1}\t{y1}\t{x2}\t{y2}\n")
    report(f"{len(patches)} extensions for {len(before)} markers ({time.time() - start:.0f} s)")
    sys.exit(0)

applied = 0
for line in open(os.environ["ENDS_FILE"]):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 6:
        sys.exit(f"ECO ends: line not read in {os.environ['ENDS_FILE']}: {line.strip()}")
    net = block.findNet(fields[0])
    layer = tech.getDB().getTech().findLayer(fields[1])
    if net is None or layer is None:
        sys.exit(f"ECO ends: net or layer of an extension is not in the database: {line.strip()}")
    extend(net, layer, *[int(value) for value in fields[2:]])
    report(f"extended {fields[0]} on {fields[1]} from ({int(fields[2]) / dbu:.3f}, {int(fields[3]) / dbu:.3f}) "
           f"to ({int(fields[4]) / dbu:.3f}, {int(fields[5]) / dbu:.3f}) um")
    applied += 1
left = check("after")
odb.write_db(tech.getDB(), os.environ["OUTPUT_ODB"])
report(f"{applied} extensions applied, {len(left)} markers left at the ECO's nets ({time.time() - start:.0f} s)")
