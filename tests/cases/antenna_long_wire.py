# Two NMOS gates of 0.13 um2, each joined only through Metal1 to a long Metal2
# and Metal3 run, with no diode and no driver on the net. The cumulative
# Metal3 ratio reads 401.5 on the first gate and 209.2 on the second.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("jpe_top")

# Kit layers
activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)


def box(layer, x, y, left, bottom, right, upper):
    top.shapes(layer).insert(pya.DBox(x + left, y + bottom, x + right, y + upper))


def gate_on_wire(x, y, metal2_length, metal3_length):
    # Transistor, W 1.0 and L 0.13
    box(activ, x, y, 0.0, 0.0, 0.81, 1.0)
    box(gatpoly, x, y, 0.34, -0.18, 0.47, 1.25)
    box(gatpoly, x, y, 0.255, 1.25, 0.555, 1.55)

    # Source and drain on pads of their own
    for left in (0.07, 0.58):
        box(cont, x, y, left, 0.42, left + 0.16, 0.58)
        box(metal1, x, y, left - 0.05, 0.2, left + 0.21, 0.8)

    # Poly contact up to Via1
    box(cont, x, y, 0.325, 1.32, 0.485, 1.48)
    box(metal1, x, y, 0.255, 1.27, 0.555, 1.94)
    box(via1, x, y, 0.31, 1.70, 0.50, 1.89)

    # Long runs
    end = 0.26 + metal2_length
    box(metal2, x, y, 0.26, 1.695, end, 1.895)
    box(via2, x, y, end - 0.24, 1.70, end - 0.05, 1.89)
    box(metal3, x, y, end - 0.29, 1.695, end - 0.29 + metal3_length, 1.895)


gate_on_wire(0.0, 0.0, 100.0, 160.0)
gate_on_wire(0.0, 5.0, 60.0, 75.0)

layout.write(out_file)
