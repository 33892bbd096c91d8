# ==========================================================================
# make_gates.py : three gates with Metal1 antennas for the GDS check
# ==========================================================================

# klayout -b -r make_gates.py -rd output=FILE
#
# Each gate is 0.5 um2 of GatPoly over Activ, joined through a contact
# on field poly to a square Metal1 plate:
#   gate_fails      plate 20.0 um, ratio 800
#   gate_stands     plate 10.2 um, ratio 208, between the limit and 220
#   gate_drained    plate 30.0 um, joined by Metal1 to a contacted Activ
#                   diode of 1 um2, so it has no ratio in the stricter deck

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gates")

ACTIV = layout.layer(1, 0)
GATPOLY = layout.layer(5, 0)
CONT = layout.layer(6, 0)
METAL1 = layout.layer(8, 0)
TEXT = layout.layer(8, 25)


def rect(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def gate(origin, plate, name, drained=False):
    rect(ACTIV, origin, 0.0, origin + 1.0, 1.0)
    rect(GATPOLY, origin + 0.25, -0.5, origin + 0.75, 2.5)
    rect(GATPOLY, origin, 2.0, origin + 1.0, 3.0)
    rect(CONT, origin + 0.42, 2.42, origin + 0.58, 2.58)
    rect(METAL1, origin, 2.0, origin + plate, 2.0 + plate)
    top.shapes(TEXT).insert(db.DText(name, db.DTrans(origin + 0.5, 2.5)))
    if drained:
        rect(ACTIV, origin + 5.0, 5.0, origin + 6.0, 6.0)
        rect(CONT, origin + 5.42, 5.42, origin + 5.58, 5.58)


gate(0.0, 20.0, "gate_fails")
gate(100.0, 10.2, "gate_stands")
gate(200.0, 30.0, "gate_drained", drained=True)

layout.write(output)
