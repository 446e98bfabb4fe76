# ----------------------------------------------------------------------------
# plant.py   Planted gate with an unprotected Metal1 antenna
# ----------------------------------------------------------------------------

# A 0.13 x 2 um gate whose poly is joined by a contact to a 0.5 x 200 um
# Metal1 wire, with no diode on the net: a ratio of about 385, which the
# antenna rules must mark. Run as: klayout -b -r plant.py -rd output=FILE

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")

activ   = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont    = layout.layer(6, 0)
metal1  = layout.layer(8, 0)


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


# Transistor: gate poly across the active area, with a landing pad on field
box(activ, 0.0, 0.0, 1.0, 2.0)
box(gatpoly, 0.435, -0.5, 0.565, 2.5)
box(gatpoly, 0.25, 2.5, 0.75, 3.0)

# Contact on the pad and the long Metal1 wire
box(cont, 0.41, 2.66, 0.59, 2.84)
box(metal1, 0.25, 2.5, 200.25, 3.0)

layout.write(output)
print(f"plant: wrote {output}")
