# Release 1.1 ECO, after a detailed routing (eco/eco1_route.tcl) that ended with violations on a net that the
# ECO routes: the held nets around each such violation are let go, so that the next routing may move them as a
# full route would. A held net is let go when it drives or reads a cell within 1 um of the violation, or when
# its wire comes within 1 um of it on a layer up to one above the violation's; it drops its held copy and its wire, and keeps its guides, so that
# eco/eco1_route.tcl routes it as one of the ECO's nets. Clock nets and supplies stay as they are.
# usage: openroad -python -no_init -exit eco/eco1_release.py HELD.odb DRC_REPORT ROUTE_LOG REPORT
# HELD.odb is rewritten in place. The step fails unless the routing log ends in the ECO's violation error and
# the report names at least one violation on a net that the ECO routes.
import re
import sys

import odb

held_db, drc_report, route_log, report = sys.argv[1:5]
NEAR = 1000  # database units (1 um)

with open(route_log) as channel:
    log = channel.read()
if not re.search(r"FLW-1201\] ECO1: \d+ violations name a changed net or a new cell after \d+ rounds", log):
    raise SystemExit("eco1_release: the routing log does not end in the ECO's violation error; nothing to let go")

db = odb.dbDatabase.create()
odb.read_db(db, held_db)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def is_held(net):
    return net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


# The report's violations, each with its box and the signal nets that it names
with open(drc_report) as channel:
    text = channel.read()
entries = text.split("violation type:")[1:]
if not entries:
    raise SystemExit(f"eco1_release: no violation in {drc_report}")
boxes = []
for entry in entries:
    sources = re.search(r"srcs:([^\n]*)", entry)
    box = re.search(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)", entry)
    layer = box and db.getTech().findLayer(box.group(5))
    if not sources or not box or layer is None or layer.getRoutingLevel() == 0:
        raise SystemExit(f"eco1_release: a violation entry is not understood: {entry.strip()[:200]}")
    routed = []
    for kind, name in re.findall(r"(\w+):(\S+)", sources.group(1)):
        if kind != "net":
            continue
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"eco1_release: net {name} of the report is not in {held_db}")
        if not net.isSpecial():
            routed.append(name)
    if routed:
        corners = [round(float(value) * units) for value in box.groups()[:4]]
        boxes.append((tuple(corners), layer.getRoutingLevel(), tuple(routed)))
boxes = sorted(set(boxes))
if not boxes:
    raise SystemExit("eco1_release: no violation names a net that the ECO routes")


def level(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getBlockVia()
        return via.getBottomLayer().getRoutingLevel()
    return shape.getTechLayer().getRoutingLevel()


def near(rect, box):
    x0, y0, x1, y1 = box
    return rect.xMax() >= x0 - NEAR and rect.xMin() <= x1 + NEAR and rect.yMax() >= y0 - NEAR and rect.yMin() <= y1 + NEAR


release = {}
for box, top, routed in boxes:
    for inst in block.getInsts():
        if not near(inst.getBBox(), box):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and is_held(net) and net.getSigType() != "CLOCK":
                release.setdefault(net.getName(), net)
    for net in block.getNets():
        if not is_held(net) or net.getSigType() == "CLOCK" or net.getName() in release:
            continue
        if any(level(shape) <= top + 1 and near(shape, box) for swire in net.getSWires() for shape in swire.getWires()):
            release[net.getName()] = net

for name, net in sorted(release.items()):
    pins = len(net.getITerms()) + len(net.getBTerms())
    if pins > 1 and len(net.getGuides()) == 0:
        raise SystemExit(f"eco1_release: held net {name} has no guides")
    for swire in list(net.getSWires()):
        odb.dbSWire.destroy(swire)
    net.clearSpecial()
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())

odb.write_db(db, held_db)
with open(report, "w") as channel:
    for box, top, routed in boxes:
        x0, y0, x1, y1 = (value / units for value in box)
        channel.write(f"violation ({x0:.4f}, {y0:.4f}) - ({x1:.4f}, {y1:.4f}) um on routing level {top}, nets {' '.join(routed)}\n")
    channel.write(f"held nets let go  {len(release)}\n")
    for name in sorted(release):
        channel.write(f"  {name}\n")
print(f"eco1_release: {len(boxes)} violations on routed nets, {len(release)} held nets let go")
