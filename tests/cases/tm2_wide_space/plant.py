# ----------------------------------------------------------------------------
# plant.py   Planted TopMetal2 lines for the space beside wide lines
# ----------------------------------------------------------------------------

# Three pairs of TopMetal2 lines over a run of 200 um: two 10 um lines
# 3.0 um apart, as the core ring's two rails stood, and a 2.2 um strap
# 4.4 um beside a 10 um line, each of which TM2.bR must mark once, and two
# 10 um lines 5.0 um apart, which it must not mark. Run as:
# klayout -b -r plant.py -rd output=FILE

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")

topmetal2 = layout.layer(134, 0)


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


# Two wide lines 3.0 um apart: marked at y = 11.5
box(topmetal2, 0.0, 0.0, 200.0, 10.0)
box(topmetal2, 0.0, 13.0, 200.0, 23.0)

# A strap 4.4 um beside a wide line: marked at y = 67.2
box(topmetal2, 0.0, 55.0, 200.0, 65.0)
box(topmetal2, 0.0, 69.4, 200.0, 71.6)

# Two wide lines 5.0 um apart: not marked
box(topmetal2, 0.0, 123.0, 200.0, 133.0)
box(topmetal2, 0.0, 138.0, 200.0, 148.0)

layout.write(output)
print(f"plant: wrote {output}")
