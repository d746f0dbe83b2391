# a transistor gate whose poly joins a 100 um Metal1 plate and no diode, for
# the strict antenna run to fail on; klayout -zz -r antenna_fault.py -rd out=GDS
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x0, y0, x1, y1))


box(1, 0.0, 0.0, 2.0, 0.5)
box(5, 0.9, -0.3, 1.03, 1.5)
box(5, 0.7, 1.1, 1.23, 1.6)
box(6, 0.89, 1.27, 1.05, 1.43)
box(8, 0.8, 1.2, 100.8, 101.2)
layout.write(out)
