# Mooring-QP revision B1: spare pins that the change cannot reach
# A spare's signal pin is reached by a via from its Metal1 shape up to Metal2. Where another net's Metal2
# wire crosses the whole pin, and that net stays as it is in the change (a clock net, or one wired above
# Metal3, which b1_hold does not move aside), the router can only short the new net to it. Run 24's first
# attempt did so at spare_g_01_nand2_1/Y (clknet_gate_111) and spare_vector_05_inv_1/Y (_08755_).
# Writes one line a blocked pin: spare, pin and the nets over it. b1_choose takes no group for a part whose
# spares have one.
import os
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("b1_access: FAIL usage: b1_access.py DATABASE OUTPUT")
database, output = sys.argv[1:3]
if not os.path.isfile(database):
    sys.exit("b1_access: FAIL database %s not found" % database)
db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit("b1_access: FAIL %s holds no design" % database)
block = chip.getBlock()
change_layers = set(os.environ["B1_LAYERS"].split())

pins = []
for inst in block.getInsts():
    if not inst.getName().startswith("spare_") or inst.getMaster().getName().startswith("sg13g2_tie"):
        continue
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND") or mterm.getName() in ("CLK", "SCE", "SCD"):
            continue
        box = iterm.getBBox()
        pins.append((inst.getName(), mterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not pins:
    sys.exit("b1_access: FAIL no spare pins in %s" % database)
x_low = min(pin[2] for pin in pins)
x_high = max(pin[4] for pin in pins)
y_low = min(pin[3] for pin in pins)
y_high = max(pin[5] for pin in pins)

blocked = {}
held = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    kept = net.getSigType() == "CLOCK"
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getTopLayer().getName() not in change_layers:
                    kept = True
                continue
            layer = shape.getTechLayer().getName()
            if layer not in change_layers:
                kept = True
            if layer == "Metal2":
                shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if not kept:
        continue
    held += 1
    for x1, y1, x2, y2 in shapes:
        if x2 < x_low or x1 > x_high or y2 < y_low or y1 > y_high:
            continue
        for name, pin, px1, py1, px2, py2 in pins:
            across = (x1 <= px1 and x2 >= px2 and y1 < py2 and y2 > py1) or \
                     (y1 <= py1 and y2 >= py2 and x1 < px2 and x2 > px1)
            if across:
                blocked.setdefault((name, pin), set()).add(net.getName())

with open(output + ".partial", "w") as file:
    for (name, pin), nets in sorted(blocked.items()):
        file.write("%s %s %s\n" % (name, pin, " ".join(sorted(nets))))
os.replace(output + ".partial", output)
print("b1_access: %d spare pins, %d held nets, %d pins under a held Metal2 wire" % (len(pins), held, len(blocked)))
