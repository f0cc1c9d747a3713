# Mooring-QP mask list of a metal-only change: the GDS layers in which two layouts differ
# Shapes of the top cell and its via cells are compared layer by layer, and the other cells' placements
# as a whole. A report, not a
# check: it names the masks that the change needs.
import sys

import klayout.db as db

base_path, changed_path, out_path = sys.argv[1:4]


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        texts = set()
        for shape in top.shapes(index).each():
            if shape.is_text():
                texts.add("text %s %s" % (shape.text_string, shape.text_trans))
            else:
                texts.add(str(shape.polygon))
        shapes[(info.layer, info.datatype)] = texts
    # Via cells are wiring: their shapes count on their layers. Every other cell counts as a placement.
    placements = set()
    for inst in top.each_inst():
        if inst.cell.name.startswith("VIA_"):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                for shape in inst.cell.shapes(index).each():
                    if not shape.is_text():
                        shapes.setdefault((info.layer, info.datatype), set()).add(
                            str(shape.polygon.transformed(inst.cplx_trans)))
        else:
            placements.add("%s %s" % (inst.cell.name, inst.trans))
    return layout.dbu, shapes, placements


base_dbu, base_shapes, base_cells = read(base_path)
changed_dbu, changed_shapes, changed_cells = read(changed_path)
if base_dbu != changed_dbu:
    sys.exit("mask_list: the layouts have different units")

lines = ["layer datatype  shapes in base  shapes in change  removed  added"]
differing = []
for key in sorted(set(base_shapes) | set(changed_shapes)):
    before = base_shapes.get(key, set())
    after = changed_shapes.get(key, set())
    removed = len(before - after)
    added = len(after - before)
    if removed or added:
        differing.append(key)
    lines.append("%5d %8d  %14d  %16d  %7d  %5d" % (key[0], key[1], len(before), len(after), removed, added))
lines.append("cell placements: %d in base, %d in change, %d removed, %d added"
             % (len(base_cells), len(changed_cells), len(base_cells - changed_cells), len(changed_cells - base_cells)))
lines.append("layers that differ: " + (" ".join("%d/%d" % key for key in differing) if differing else "none"))
with open(out_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
