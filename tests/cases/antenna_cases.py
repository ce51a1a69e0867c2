# Small layouts for the GDS antenna check (scripts/antenna_gds.sh)
#
# Run as: klayout -b -r tests/cases/antenna_cases.py -rd out=DIR
# Writes three GDS files to DIR, each with one gate of 0.25 um2 under a stack of Metal1 to Metal3
# that ends in a Metal3 plate of 100 um2 (a cumulative ratio of about 400 against 200):
#   antenna_none.gds   no diode on the net: the check must fail (Ant.b, Metal3 and above)
#   antenna_late.gds   a diode that joins the net only on Metal4: the check must still fail at
#                      Metal3, where the kit's own deck counts the diode and passes
#   antenna_early.gds  the same diode joined to the gate's Metal1: the check must pass
# Layer numbers are the kit's (layer/datatype): Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0,
# Via1 19/0, Metal2 10/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0.

import os
import pya

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}


def box(cell, layout, name, x0, y0, x1, y1):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """Contact, metals and vias from Metal1 up to the metal named top, centred on (x, y)"""
    box(cell, layout, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, "Metal1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    for via, metal in (("Via1", "Metal2"), ("Via2", "Metal3"), ("Via3", "Metal4")):
        box(cell, layout, via, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        box(cell, layout, metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if metal == top:
            break


def write_case(path, diode):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    # Gate: GatPoly 0.5 um wide across an Activ strip 0.5 um high, with a poly pad above it
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 0.5)
    box(cell, layout, "GatPoly", 0.75, -0.3, 1.25, 1.3)
    box(cell, layout, "GatPoly", 0.75, 1.0, 1.25, 1.6)
    stack(cell, layout, 1.0, 1.35, "Metal2")
    # Metal3 plate of 10 um by 10 um over the gate's stack
    box(cell, layout, "Via2", 0.9, 1.25, 1.1, 1.45)
    box(cell, layout, "Metal3", -4.0, 1.0, 6.0, 11.0)
    if diode is not None:
        # N+ diode of 2 um by 2 um, 20 um to the right of the gate
        box(cell, layout, "Activ", 20.0, 0.0, 22.0, 2.0)
        if diode == "late":
            # Diode stack up to Metal3, joined to the gate's plate by Metal4 only
            stack(cell, layout, 21.0, 1.0, "Metal4")
            box(cell, layout, "Via3", 0.9, 5.9, 1.1, 6.1)
            box(cell, layout, "Metal4", 0.8, 0.8, 21.2, 6.2)
        else:
            # Diode joined to the gate's Metal1 directly
            stack(cell, layout, 21.0, 1.0, "Metal1")
            box(cell, layout, "Metal1", 0.8, 0.8, 21.2, 1.55)
    layout.write(path)
    print(f"antenna case: {path} written")


os.makedirs(out, exist_ok=True)
write_case(os.path.join(out, "antenna_none.gds"), None)
write_case(os.path.join(out, "antenna_late.gds"), "late")
write_case(os.path.join(out, "antenna_early.gds"), "early")
