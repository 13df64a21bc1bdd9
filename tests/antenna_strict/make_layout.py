# ==========================================================================
# make_layout.py: small layouts for scripts/antenna_strict.sh
# ==========================================================================
# Usage: $PYTHON_EXE make_layout.py CASE OUT.gds
# Each case is one transistor gate (0.2 um^2 of GatPoly over Activ) whose
# poly is joined by a contact to a 10 um x 10 um Metal1 plate, a ratio of
# 500 on Metal1 against the kit's 200:
#   bare     no diode
#   diode    a 1 um^2 diffusion joined to the plate on Metal1
#   late     the same diffusion joined only through Metal2: the kit's deck
#            counts it for the whole net, the strict deck from Metal2 on
import sys
import klayout.db as db

case, out = sys.argv[1], sys.argv[2]
layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
index = {name: layout.layer(*number) for name, number in layers.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(index[layer]).insert(db.DBox(x1, y1, x2, y2))


# Gate: Activ 2 x 1 crossed by a 0.2 um poly strip, contacted on the field
box("Activ", 0.0, 0.0, 2.0, 1.0)
box("GatPoly", 0.9, -0.5, 1.1, 2.0)
box("GatPoly", 0.8, 1.5, 1.2, 2.0)
box("Cont", 0.92, 1.66, 1.08, 1.82)
box("Metal1", 0.7, 1.5, 10.7, 11.5)

if case in ("diode", "late"):
    box("Activ", 20.0, 0.0, 21.0, 1.0)
    box("Cont", 20.42, 0.42, 20.58, 0.58)
    if case == "diode":
        box("Metal1", 10.0, 0.3, 20.8, 0.7)
        box("Metal1", 10.0, 0.3, 10.7, 1.6)
    else:
        box("Metal1", 20.2, 0.2, 20.8, 0.8)
        box("Via1", 20.42, 0.42, 20.61, 0.61)
        box("Via1", 10.0, 5.0, 10.19, 5.19)
        box("Metal2", 9.8, 4.8, 20.8, 5.4)
        box("Metal2", 20.2, 0.2, 20.8, 5.4)
elif case != "bare":
    sys.exit(f"make_layout: unknown case {case}")

layout.write(out)
