# ============================================================================
# antenna_bad_input.py : one gate on a long Metal1 wire
# ============================================================================
# Bad input for the antenna check: a 0.13 um2 gate whose poly is contacted
# to 100 um2 of Metal1 and reaches no diode, a ratio of about 770.
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}
index = {name: layout.layer(*number) for name, number in layers.items()}


def box(layer, x0, y0, x1, y1):
    top.shapes(index[layer]).insert(db.DBox(x0, y0, x1, y1))


box("Activ", 0.0, 0.0, 1.0, 1.0)
box("GatPoly", 0.40, -0.30, 0.53, 1.30)
box("GatPoly", 0.30, 1.30, 0.66, 1.66)
box("Cont", 0.40, 1.40, 0.56, 1.56)
box("Metal1", 0.30, 1.30, 100.30, 2.30)
layout.write(output)
