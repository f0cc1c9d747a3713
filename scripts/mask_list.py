# Mooring-QP mask list of a metal-only change: the GDS layers in which two layouts differ, and the net of
# every shape added or removed
# Shapes of the top cell and its via cells are compared layer by layer, and the other cells' placements
# as a whole. A report, not a check: it names the masks that the change needs.
import os
import re
import sys
from collections import Counter

import klayout.db as db

base_path, changed_path, out_path = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


# Shapes by layer, each with where it comes from: ("wire",) for a shape of the top cell, or ("via", name,
# x, y) for a shape of a placed via cell
def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = "text %s %s" % (shape.text_string, shape.text_trans)
            else:
                text = str(shape.polygon)
            shapes.setdefault((info.layer, info.datatype), {}).setdefault(text, set()).add(("wire",))
    # Via cells are wiring: their shapes count on their layers. Every other cell counts as a placement.
    placements = set()
    for inst in top.each_inst():
        if inst.cell.name.startswith("VIA_"):
            origin = ("via", inst.cell.name[len("VIA_"):], inst.trans.disp.x, inst.trans.disp.y)
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                for shape in inst.cell.shapes(index).each():
                    if not shape.is_text():
                        text = str(shape.polygon.transformed(inst.cplx_trans))
                        shapes.setdefault((info.layer, info.datatype), {}).setdefault(text, set()).add(origin)
        else:
            placements.add("%s %s" % (inst.cell.name, inst.trans))
    return layout.dbu, shapes, placements


# Nets of a layout's wiring, from the DEF that its GDS was streamed from (final.def beside it): the
# reader names the net of each top-cell shape, and a via is named by its place in the net's routing
# statements
def read_nets(gds_path):
    def_path = os.path.join(os.path.dirname(gds_path), "final.def")
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(platform, "lef", name) for name in
                        ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [macro + ".lef" for macro in macros]]
    lefdef.net_property_name = "net"
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    wires = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if shape.is_text() or not shape.prop_id:
                continue
            net = dict(layout.properties(shape.prop_id)).get("net")
            if net is not None:
                wires.setdefault((info.layer, info.datatype, str(shape.polygon)), set()).add(net)

    vias = {}
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(def_path) as file:
        text = file.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match is None:
            continue
        net = match.group(1).replace("\\", "")
        for path in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", entry)[1:]:
            last = None
            for token in re.findall(r"\([^)]*\)|[^\s()]+", path):
                found = point.fullmatch(token)
                if found:
                    x = last[0] if found.group(1) == "*" else int(found.group(1))
                    y = last[1] if found.group(2) == "*" else int(found.group(2))
                    last = (x, y)
                elif last is not None and token != "RECT" and not re.fullmatch(r"-?\d+", token):
                    vias.setdefault((token, last[0], last[1]), set()).add(net)
    return wires, vias


def net_of(key, text, origins, nets):
    wires, vias = nets
    found = set()
    for origin in origins:
        if origin[0] == "wire":
            found |= wires.get((key[0], key[1], text), set())
        else:
            found |= vias.get(origin[1:], set())
    return " ".join(sorted(name.replace("\\", "") for name in found)) if found else "(no net)"


base_dbu, base_shapes, base_cells = read(base_path)
changed_dbu, changed_shapes, changed_cells = read(changed_path)
if base_dbu != changed_dbu:
    sys.exit("mask_list: the layouts have different units")

lines = ["layer datatype  shapes in base  shapes in change  removed  added"]
differing = []
removed_shapes = []
added_shapes = []
for key in sorted(set(base_shapes) | set(changed_shapes)):
    before = base_shapes.get(key, {})
    after = changed_shapes.get(key, {})
    removed = [(key, text, before[text]) for text in before if text not in after]
    added = [(key, text, after[text]) for text in after if text not in before]
    removed_shapes += removed
    added_shapes += added
    if removed or added:
        differing.append(key)
    lines.append("%5d %8d  %14d  %16d  %7d  %5d" % (key[0], key[1], len(before), len(after), len(removed), len(added)))
lines.append("cell placements: %d in base, %d in change, %d removed, %d added"
             % (len(base_cells), len(changed_cells), len(base_cells - changed_cells), len(changed_cells - base_cells)))
lines.append("layers that differ: " + (" ".join("%d/%d" % key for key in differing) if differing else "none"))

# Tracing
# Roles are those of the change's route (b1_routed_nets.txt beside the changed GDS). A branch's wiring
# belongs to its net after the splice. A net that lost a pin lists the shapes of that pin's branch in
# b1_pruned.txt; where the net kept the rest of its wiring, exactly those shapes must be gone.
base_nets = read_nets(base_path)
changed_nets = read_nets(changed_path)
folder = os.path.dirname(changed_path)
roles = {}
routed_path = os.path.join(folder, "b1_routed_nets.txt")
if os.path.exists(routed_path):
    with open(routed_path) as file:
        for line in file:
            role, name = line.split(maxsplit=1)
            roles[name.strip().strip("{}").replace("\\", "")] = role
traced = Counter()
for kind, shapes, nets in (("removed", removed_shapes, base_nets), ("added", added_shapes, changed_nets)):
    for key, text, origins in shapes:
        traced[(net_of(key, text, origins, nets), kind, key)] += 1
lines.append("")
lines.append("%-40s %-10s  %s" % ("net", "role", "removed (-) and added (+) shapes by layer"))
untouched = 0
for name in sorted({entry[0] for entry in traced}):
    role = roles.get(name, "untouched" if name != "(no net)" else "")
    counts = []
    for key in sorted({entry[2] for entry in traced if entry[0] == name}):
        parts = []
        if traced.get((name, "removed", key)):
            parts.append("-%d" % traced[(name, "removed", key)])
        if traced.get((name, "added", key)):
            parts.append("+%d" % traced[(name, "added", key)])
        counts.append("%d/%d %s" % (key[0], key[1], " ".join(parts)))
    if role in ("untouched", ""):
        untouched += sum(value for entry, value in traced.items() if entry[0] == name)
    lines.append("%-40s %-10s  %s" % (name, role, ", ".join(counts)))
lines.append("shapes on nets the change did not touch, or on no net: %d" % untouched)

pruned_path = os.path.join(folder, "b1_pruned.txt")
if os.path.exists(pruned_path):
    recorded = {}
    net = None
    with open(pruned_path) as file:
        for line in file:
            fields = line.replace("{", " ").replace("}", " ").split()
            if fields[0] == "net":
                net = fields[1].replace("\\", "")
                recorded[net] = []
            elif fields[2] == "via":
                recorded[net].append(("via", fields[7], int(fields[3]), int(fields[4])))
            else:
                recorded[net].append(("wire", str(db.Polygon(db.Box(*(int(value) for value in fields[3:7]))))))
    gone = {}
    for key, text, origins in removed_shapes:
        for name in net_of(key, text, origins, base_nets).split():
            for origin in origins:
                gone.setdefault(name, set()).add(origin if origin[0] == "via" else ("wire", text))
    for name, shapes in recorded.items():
        if roles.get(name) in ("tap_whole", "cut"):
            lines.append("pruned %s: routed again whole, so every old shape of it may go" % name)
            continue
        if roles.get(name) != "tap_held":
            lines.append("pruned %s: not among the nets of the change's route" % name)
            continue
        # A shape of the branch can stay in the mask, taken over by the net that now holds the pin
        found = 0
        taken = Counter()
        for shape in shapes:
            if shape in gone.get(name, set()):
                found += 1
                continue
            if shape[0] == "via":
                owners = changed_nets[1].get(shape[1:], set())
            else:
                owners = set().union(*[nets for key, nets in changed_nets[0].items() if key[2] == shape[1]])
            for owner in owners - {name}:
                taken[owner.replace("\\", "")] += 1
        text = "pruned %s: %d of the %d shapes recorded for the branch it lost are gone" % (name, found, len(shapes))
        if taken:
            text += ", and %s" % ", ".join("%d belongs to %s" % (count, owner) for owner, count in sorted(taken.items()))
        lines.append(text)

with open(out_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
