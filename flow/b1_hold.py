# Mooring-QP revision B1: the held copy, in which every net that the change leaves alone is special wiring
# The detailed router moves neighbouring wires and clock trunks on a routed design, whatever their wire type,
# but never special wiring. The held copy serves only the route of the touched nets, whose wiring is then
# spliced into the change's own DEF.
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACRO_MASTERS"].split()
change_layers = os.environ["B1_LAYERS"].split()
margin_um = float(os.environ["B1_NEIGHBOUR_MARGIN"])

tech = Tech()
tech.readLef(os.path.join(platform, "lef", "sg13g2_tech.lef"))
tech.readLef(os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
for master in macros:
    tech.readLef(os.path.join(platform, "lef", master + ".lef"))
design = Design(tech)
design.readDef(os.path.join(build, "b1_connect.def"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl_name(text):
    return text.strip().strip("{}")


roles = {}
with open(os.path.join(build, "b1_nets.txt")) as file:
    for line in file:
        role, name = line.split(maxsplit=1)
        roles[tcl_name(name)] = role
missing = [name for name in roles if block.findNet(name) is None]
if missing:
    sys.exit("b1_hold: touched nets not in the design: " + " ".join(missing))

used = []
with open(os.path.join(build, "b1_spares.txt")) as file:
    for line in file:
        used.append(block.findInst(tcl_name(line.split()[0])))


# Patches (RECT) of the regular wiring, which odb's path iterator leaves out and its decoder gives only to C++
patches = {}
patch_pattern = re.compile(r"(?:ROUTED|NEW) (\w+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                           r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
with open(os.path.join(build, "b1_connect.def")) as file:
    inside = False
    name = None
    for line in file:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
            if " RECT " in text:
                match = patch_pattern.search(text)
                if match is None:
                    sys.exit("b1_hold: unread patch of %s: %s" % (name, text))
                patches.setdefault(name, []).append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))


# Shapes of a net's wiring, as (layer, x1, y1, x2, y2, via, via x, via y)
# The path iterator reuses its shape, so each is copied at once.
def wire_shapes(net):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            box = item.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append((None, box.xMin(), box.yMin(), box.xMax(), box.yMax(), via,
                               item.point.getX(), item.point.getY()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               None, 0, 0))
    for layer, x, y, dx1, dy1, dx2, dy2 in patches.get(net.getName(), []):
        shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2, None, 0, 0))
    return shapes


def via_layers(via):
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def within_change(shapes):
    for layer, x1, y1, x2, y2, via, via_x, via_y in shapes:
        names = via_layers(via) if via is not None else {layer}
        if not names <= set(change_layers):
            return False
    return True


# A net whose wiring is destroyed must reach its pins again. Where another net that stays held crosses one
# of its pins with Metal2, the router can only short to it (run 24: _08361_ under _09262_), so such a net
# is kept as it is. The Metal2 shapes of every wired net are gathered once, by name.
metal2 = {}
bucket_size = int(10 * dbu)


def metal2_buckets():
    # Metal2 shapes of every wired net, in 10 um squares: {(i, j): [(net, x1, y1, x2, y2)]}
    if not metal2:
        for other in block.getNets():
            if other.isSpecial() or other.getWire() is None:
                continue
            for shape in wire_shapes(other):
                if shape[0] != "Metal2":
                    continue
                x1, y1, x2, y2 = shape[1:5]
                for i in range(x1 // bucket_size, x2 // bucket_size + 1):
                    for j in range(y1 // bucket_size, y2 // bucket_size + 1):
                        metal2.setdefault((i, j), []).append((other.getName(), x1, y1, x2, y2))
    return metal2


def pins_reachable(net, leaving):
    buckets = metal2_buckets()
    for iterm in net.getITerms():
        box = iterm.getBBox()
        px1, py1, px2, py2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        for i in range(px1 // bucket_size, px2 // bucket_size + 1):
            for j in range(py1 // bucket_size, py2 // bucket_size + 1):
                for other, x1, y1, x2, y2 in buckets.get((i, j), []):
                    if other == net.getName() or other in leaving:
                        continue
                    if (x1 <= px1 and x2 >= px2 and y1 < py2 and y2 > py1) or \
                            (y1 <= py1 and y2 >= py2 and x1 < px2 and x2 > px1):
                        return False
    return True


# Neighbours
# Other wires cross the spare groups, over pins that were tied until now. Nets on Metal1 to Metal3 with a
# shape within 20 um of a used spare may be moved aside, so they are routed again whole. Within 1 um, the
# route of run 24's revision B1 kept one short on Metal3 16 um from spare_south_04_nand2_1, where the idle
# tap's new wire met a held net's Metal3 along the group; within 20 um, 329 nets moved and the route check
# passed.
margin = int(margin_um * dbu)
approach = int(20 * dbu)
areas = []
for inst in used:
    box = inst.getBBox()
    areas.append((box.xMin() - approach, box.yMin() - approach, box.xMax() + approach, box.yMax() + approach))

moved = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in roles or net.getWire() is None or net.getSigType() == "CLOCK":
        continue
    shapes = wire_shapes(net)
    over = any(shape[1] < area[2] and shape[3] > area[0] and shape[2] < area[3] and shape[4] > area[1]
               for shape in shapes for area in areas)
    if over and within_change(shapes):
        moved.append(net.getName())
leaving = set(moved) | set(roles)
moved = [name for name in moved if pins_reachable(block.findNet(name), leaving)]
for name in moved:
    roles[name] = "moved"
    odb.dbWire_destroy(block.findNet(name).getWire())


# Taps
# A tapped net on Metal1 to Metal3 alone is routed again whole. One that reaches Metal4 keeps its wiring,
# held like the rest, and gains a branch: the new loads form a net of their own with a pin cut out of the
# nearest straight piece of the net's Metal2 or Metal3 wire, and the splice adds the branch's wiring to the
# net's own.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


new_loads = {}
with open(os.path.join(build, "b1_taps.txt")) as file:
    for line in file:
        fields = line.split()
        name = tcl_name(" ".join(fields[:-2]))
        new_loads.setdefault(name, []).append((fields[-2], fields[-1]))

pin_length = int(0.48 * dbu)
end_clearance = int(0.6 * dbu)
piece_clearance = int(1.0 * dbu)
cuts = {}
branches = []
for name, loads in sorted(new_loads.items()):
    # A tap on a net that is new or lost a pin is routed whole under that role
    if roles.get(name) != "tap":
        continue
    net = block.findNet(name)
    shapes = wire_shapes(net)
    if within_change(shapes):
        roles[name] = "tap_whole"
        odb.dbWire_destroy(net.getWire())
        continue
    pins = []
    for inst_name, pin in loads:
        iterm = block.findInst(inst_name).findITerm(pin)
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != name:
            sys.exit("b1_hold: %s/%s is not on %s" % (inst_name, pin, name))
        pins.append(iterm)
    points = [centre(iterm.getInst()) for iterm in pins]
    x = sum(point[0] for point in points) // len(points)
    y = sum(point[1] for point in points) // len(points)
    vias = [shape[1:5] for shape in shapes if shape[5] is not None]

    # The pin's place: on a straight piece, clear of the piece's ends and of every via of the net
    best = None
    for index, (layer, x1, y1, x2, y2, via, via_x, via_y) in enumerate(shapes):
        if via is not None or layer not in change_layers[1:]:
            continue
        horizontal = x2 - x1 > y2 - y1
        low, high = (x1, x2) if horizontal else (y1, y2)
        if high - low < 2 * piece_clearance + pin_length:
            continue
        along = x if horizontal else y
        start = min(max(along - pin_length // 2, low + piece_clearance), high - piece_clearance - pin_length)
        if horizontal:
            cut = (start, y1, start + pin_length, y2)
        else:
            cut = (x1, start, x2, start + pin_length)
        clear = all(v[2] + end_clearance <= cut[0] or v[0] - end_clearance >= cut[2]
                    or v[3] + end_clearance <= cut[1] or v[1] - end_clearance >= cut[3] for v in vias)
        if not clear:
            continue
        distance = abs((cut[0] + cut[2]) // 2 - x) + abs((cut[1] + cut[3]) // 2 - y)
        if best is None or distance < best[0]:
            best = (distance, index, layer, cut)
    if best is None:
        sys.exit("b1_hold: no straight Metal2 or Metal3 piece of %s to branch from" % name)
    distance, index, layer, cut = best

    branch = odb.dbNet_create(block, "b1_branch_%d" % len(branches))
    for iterm in pins:
        iterm.disconnect()
        iterm.connect(branch)
    terminal = odb.dbBTerm_create(branch, branch.getName())
    terminal.setIoType("INOUT")
    terminal.setSigType("SIGNAL")
    pin = odb.dbBPin_create(terminal)
    odb.dbBox_create(pin, tech.getDB().getTech().findLayer(layer), *cut)
    pin.setPlacementStatus("FIRM")
    cuts[name] = (index, cut)
    roles[branch.getName()] = "branch"
    roles[name] = "tap_held"
    branches.append((name, branch.getName(), layer, cut, distance / dbu))

# Neighbours of the branch pins
# A branch's pin lies between the held wires beside its piece, and the router shorted new wires to them at
# three of four branch pins on run 24's revision B. Nets on Metal1 to Metal3 near a pin are moved aside too.
pin_areas = [(cut[0] - margin * 2, cut[1] - margin * 2, cut[2] + margin * 2, cut[3] + margin * 2)
             for name, branch_name, layer, cut, distance in branches]
near_pins = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in roles or net.getWire() is None or net.getSigType() == "CLOCK":
        continue
    shapes = wire_shapes(net)
    over = any(shape[1] < area[2] and shape[3] > area[0] and shape[2] < area[3] and shape[4] > area[1]
               for shape in shapes for area in pin_areas)
    if over and within_change(shapes):
        near_pins.append(net.getName())
leaving = set(near_pins) | set(roles)
near_pins = [name for name in near_pins if pins_reachable(block.findNet(name), leaving)]
for name in near_pins:
    roles[name] = "moved"
    odb.dbWire_destroy(block.findNet(name).getWire())
moved += near_pins

with open(os.path.join(build, "b1_branches.txt"), "w") as file:
    for name, branch, layer, cut, distance in branches:
        file.write("%s %s %s %s %.1f\n" % (name, branch, layer, " ".join(str(value) for value in cut), distance))
with open(os.path.join(build, "b1_routed_nets.txt"), "w") as file:
    for name, role in sorted(roles.items()):
        file.write("%s %s\n" % (role, name))


# Held wiring
# Shapes are copied box for box, so the router sees them exactly where they are. A truncated end style
# keeps it from extending each box by half its width. A branch's pin is cut out of its piece.
def hold_box(swire, layer, x1, y1, x2, y2):
    if x2 > x1 and y2 > y1:
        odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer), x1, y1, x2, y2, "STRIPE")


held = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or (name in roles and roles[name] != "tap_held"):
        continue
    if net.getWire() is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            sys.exit("b1_hold: untouched net %s has no wiring" % name)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for index, (layer, x1, y1, x2, y2, via, via_x, via_y) in enumerate(wire_shapes(net)):
        if via is not None:
            odb.dbSBox_create(swire, via, via_x, via_y, "STRIPE")
        elif name in cuts and cuts[name][0] == index:
            cut = cuts[name][1]
            if x2 - x1 > y2 - y1:
                hold_box(swire, layer, x1, y1, cut[0], y2)
                hold_box(swire, layer, cut[2], y1, x2, y2)
            else:
                hold_box(swire, layer, x1, y1, x2, cut[1])
                hold_box(swire, layer, x1, cut[3], x2, y2)
        else:
            hold_box(swire, layer, x1, y1, x2, y2)
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    held += 1

print("b1_hold: %d nets held; %d moved aside, %d branches, %d nets to route"
      % (held, len(moved), len(branches), sum(1 for role in roles.values() if role != "tap_held")))
odb.write_def(block, os.path.join(build, "b1_held.def"))
