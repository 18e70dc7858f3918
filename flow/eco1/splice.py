# ==============================================================================
# splice.py   Copies the ECO routes from the scratch copy into the database
# ==============================================================================
"""Run as: openroad -python -exit splice.py (settings in the environment).

The scratch copy writes its routed nets to a DEF. Each changed net's wire in
the database is replaced by the DEF's, encoded path by path as the DEF
reader does. Every other wire of the database stays as it was.
"""

import os
import re
import sys
import time

import odb


def report(text):
    print(f"ECO splice: {text}", flush=True)


start = time.time()
changed_names = {line.strip() for line in open(os.environ["CHANGED_NETS"]) if line.strip()}
text = open(os.environ["ROUTES_DEF"]).read()

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_ODB"])
block = db.getChip().getBlock()
tech = db.getTech()

# ------------------------------------------------------------------------------
# Vias of the routes
# ------------------------------------------------------------------------------

vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
via_text = {}
if vias_section:
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", vias_section.group(1), re.M | re.S):
        via_text[match.group(1)] = match.group(2)


def find_via(name):
    via = tech.findVia(name)
    if via is not None:
        return via, True
    via = block.findVia(name)
    if via is not None:
        return via, False
    body = via_text.get(name, "")
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if not rects or "VIARULE" in body:
        sys.exit(f"ECO splice: via {name} is in neither database")
    via = odb.dbVia_create(block, name)
    for layer, x1, y1, x2, y2 in rects:
        odb.dbBox_create(via, tech.findLayer(layer), int(x1), int(y1), int(x2), int(y2))
    report(f"via {name} added to the database")
    return via, False


# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
entries = re.findall(r"^\s*- (\S+)(.*?);\s*$", nets_section, re.M | re.S)
routes = {}
for name, body in entries:
    name = name.replace("\\", "")
    routes[name] = body

copied = 0
for name in sorted(changed_names):
    net = block.findNet(name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")) or block.findNet(name)
    if net is None:
        sys.exit(f"ECO splice: net {name} is not in the database")
    plain = name.replace("\\", "")
    if plain not in routes:
        sys.exit(f"ECO splice: net {name} is not in the routes")
    body = routes[plain]
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if "+ ROUTED" not in body:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            sys.exit(f"ECO splice: net {name} has no route")
        continue
    if re.search(r"\bMASK\b|\bVIRTUAL\b|\bSHAPE\b|\bTAPER|\bSTYLE\b", body):
        sys.exit(f"ECO splice: net {name} has a route statement that the splice does not read")
    tokens = re.findall(r"\(|\)|[^\s()]+", body[body.index("+ ROUTED") + len("+ ROUTED"):])
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    index = 0
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW",):
            index += 1
            continue
        if token == "+":
            break
        layer = tech.findLayer(token)
        if layer is not None and (index == 0 or tokens[index - 1] == "NEW"):
            encoder.newPath(layer, "ROUTED")
            index += 1
            continue
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) > 2:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            continue
        if token == "RECT":
            encoder.addRect(*[int(value) for value in tokens[index + 2:index + 6]])
            index += 7
            continue
        via, is_tech = find_via(token)
        if is_tech:
            encoder.addTechVia(via)
        else:
            encoder.addVia(via)
        index += 1
    encoder.end()
    copied += 1

report(f"{copied} routes copied into the database, {len(changed_names) - copied} nets without wires")
odb.write_db(db, os.environ["OUTPUT_ODB"])
report(f"done ({time.time() - start:.0f} s)")
