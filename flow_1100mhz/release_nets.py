# Nets that the grade's repair routes again besides the ones it changed
# usage: openroad -python -no_init -exit flow_1100mhz/release_nets.py ROUTED.odb REPAIRED.odb OUT.odb REPORT
import sys

import odb

routed_path, repaired_path, out_path, report_path = sys.argv[1:5]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def cell_key(inst):
    return inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient()


def signal(net):
    return net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


def fail(message):
    raise SystemExit(f"release_nets: {message}")


_, routed = load(routed_path)
db, block = load(repaired_path)
um = block.getDbUnitsPerMicron()
before = {inst.getName(): cell_key(inst) for inst in routed.getInsts()}
moved = [inst for inst in block.getInsts() if before.get(inst.getName()) != cell_key(inst)]
released = {net.getName() for net in block.getNets() if signal(net) and net.getWire() is None}

# The held-wire router does not check a kept wire against a cell, so every net with an M1 or M2 shape within
# 150 nm of a new or moved cell is routed again
reach = int(0.15 * um)
bin_size = int(1.0 * um)
areas = {}
for inst in moved:
    box = inst.getBBox()
    area = (box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
    for i in range(area[0] // bin_size, area[2] // bin_size + 1):
        for j in range(area[1] // bin_size, area[3] // bin_size + 1):
            areas.setdefault((i, j), []).append(area)


def near(x0, y0, x1, y1):
    for i in range(x0 // bin_size, x1 // bin_size + 1):
        for j in range(y0 // bin_size, y1 // bin_size + 1):
            for a0, b0, a1, b1 in areas.get((i, j), ()):
                if x0 <= a1 and a0 <= x1 and y0 <= b1 and b0 <= y1:
                    return True
    return False


low_layers = {"M1", "M2"}
crowded = set()
for net in block.getNets():
    if not signal(net) or net.getWire() is None or net.getName() in released:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    hit = False
    while not hit and paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                if via is None:
                    fail(f"a via of net {net.getName()} has no definition")
                if via.getBottomLayer().getName() not in low_layers:
                    continue
                x, y = item.getViaXY()
                box = (x - reach, y - reach, x + reach, y + reach)
            else:
                if item.getTechLayer().getName() not in low_layers:
                    continue
                rect = item.getBox()
                box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            if near(*box):
                hit = True
                break
    if hit:
        crowded.add(net.getName())

# A kept wire on the next pin of the same cell can close a rerouted pin in: in a trial, a released net on
# one input and a kept net on the one beside it held four spacing markers through 26 router passes. So the
# small nets on every cell that a released net reaches are routed again as well; clock nets and nets of
# more than six pins stay, since they are hard to route again among kept wires.
neighbours = set()
for name in released | crowded:
    for iterm in block.findNet(name).getITerms():
        for other in iterm.getInst().getITerms():
            net = other.getNet()
            if (signal(net) and net.getWire() is not None and net.getSigType() != "CLOCK"
                    and len(net.getITerms()) + len(net.getBTerms()) <= 6
                    and net.getName() not in released and net.getName() not in crowded):
                neighbours.add(net.getName())

for name in crowded | neighbours:
    net = block.findNet(name)
    odb.dbWire.destroy(net.getWire())
    if len(net.getITerms()) + len(net.getBTerms()) > 1 and not net.getGuides():
        fail(f"net {name} is to be routed again but has no guides")
odb.write_db(db, out_path)

with open(report_path, "w") as report:
    report.write(f"cells new, resized or moved  {len(moved)}\n")
    report.write(f"nets changed by the repair   {len(released)}\n")
    report.write(f"nets near those cells        {len(crowded)}\n")
    report.write(f"small nets on shared cells   {len(neighbours)}\n")
    report.write(f"nets to route                {len(released) + len(crowded) + len(neighbours)}\n")
with open(report_path) as report:
    print(report.read(), end="")
