# Bad case of the strict antenna check (scripts/antenna_strict.sh): one transistor gate, 0.13 x 0.50 um of
# GatPoly over Activ, joined by a contact to a 20 x 20 um Metal1 plate. Its cumulative Metal1 ratio is
# about 6,150 against the kit's 200, with no diode, so the check must fail on it.
# Usage: $PYTHON_EXE tests/cases/antenna_bad.py OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, datatype, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


box(1, 0, 0.0, 0.0, 2.0, 0.5)        # Activ
box(5, 0, 0.935, -0.4, 1.065, 1.5)   # GatPoly across it, with a head above
box(5, 0, 0.8, 1.0, 1.2, 1.5)        # poly head under the contact
box(6, 0, 0.91, 1.16, 1.07, 1.32)    # Cont on the head
box(8, 0, -9.0, 1.0, 11.0, 21.0)     # Metal1 plate over the contact
layout.write(sys.argv[1])
