# Release 1.1 ECO, before detailed routing: every net that keeps its released wires is shown to the router as
# fixed wiring. Each such net becomes a special net whose special wires copy its wire's shapes (segments,
# vias and patches), so that track assignment and the router's workers see them as fixed shapes; its own
# wire stays in the database, untouched, and eco/eco1_route.tcl turns the net back after routing.
# usage: openroad -python -exit eco/fix_kept.py IN.odb OUT.odb
import os
import re
import sys
import tempfile

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
stripe = "STRIPE"

# Patches (the router's small rectangles) are not among the wire path's shapes; the DEF writer gives each one
# with its point, so they are read from a DEF of the block
with tempfile.TemporaryDirectory() as folder:
    odb.write_def(block, os.path.join(folder, "block.def"))
    with open(os.path.join(folder, "block.def")) as channel:
        text = channel.read()
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
patches = {}
name = None
for line in section.split("\n"):
    start = re.match(r"\s*- (\S+) ", line)
    if start:
        name = start.group(1)
    for layer, x, y, x0, y0, x1, y1 in re.findall(
            r"(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line):
        x, y = int(x), int(y)
        patches.setdefault(name, []).append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
written = section.count(" RECT ")
found = sum(len(items) for items in patches.values())
if found != written:
    raise SystemExit(f"fix_kept: {written} patches in the DEF, {found} read")
tech = db.getTech()
nets = segments = vias = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    if net.getSigType() in ("POWER", "GROUND"):
        raise SystemExit(f"fix_kept: supply net {net.getName()} is not special")
    swire = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                via = item.getTechVia() or item.getVia()
                if via is None:
                    raise SystemExit(f"fix_kept: a via of net {net.getName()} has no definition")
                odb.dbSBox.create(swire, via, x, y, stripe)
                vias += 1
            else:
                box = item.getBox()
                odb.dbSBox.create(swire, item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), stripe)
                segments += 1
    for layer, x0, y0, x1, y1 in patches.pop(net.getName(), []):
        odb.dbSBox.create(swire, tech.findLayer(layer), x0, y0, x1, y1, stripe)
        segments += 1
    net.setSpecial()
    nets += 1
if patches:
    raise SystemExit(f"fix_kept: patches of {len(patches)} nets that are not held: {sorted(patches)[:5]}")
odb.write_db(db, target)
print(f"fix_kept: {nets} nets held as fixed wiring, {segments} segments and patches ({found} patches), {vias} vias")
