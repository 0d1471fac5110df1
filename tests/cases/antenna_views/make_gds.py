# Writes the GDS of the antenna_views cases (cells.gds, macro_good.gds, macro_bad.gds) into the folder
# given by -rd out; the LEFs beside this file describe the same cells. Run by `make antenna-views-cases`:
#   klayout -zz -r tests/cases/antenna_views/make_gds.py -rd out=FOLDER
#
# tc__diode: diffusion and its contact, no poly; its LEF gives DIODE a gate area, which must be dropped.
# tc__inv: a 0.15 um2 gate on A; Y joins 0.4 um2 of diffusion, which its LEF overstates as 0.5.
# tm__mem (good): input a on met3 with 5 um of the macro's met3 behind it and a 0.15 um2 gate, and
#   output q on met4 with 30 um of the macro's met4, joined down to 0.64 um2 of driver diffusion.
# tm__mem (bad): the same, with 200 um of met3 behind a, more than the stated gate area may hide.
import os
import sys

import klayout.db as db

out = globals().get("out")
if not out:
    sys.exit("make_gds: out must be given with -rd")
os.makedirs(out, exist_ok=True)

LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "li1_label": (67, 5),
    "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
    "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
}


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout


def box(layout, cell, name, x0, y0, x1, y1):
    cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x0, y0, x1, y1))


def label(layout, cell, text, x, y):
    cell.shapes(layout.layer(*LAYERS["li1_label"])).insert(db.DText(text, x, y))


def cells():
    layout = new_layout()
    diode = layout.create_cell("tc__diode")
    box(layout, diode, "diff", 0.0, 0.0, 0.5, 0.5)
    box(layout, diode, "licon", 0.165, 0.165, 0.335, 0.335)
    box(layout, diode, "li1", 0.1, 0.1, 0.4, 0.4)
    label(layout, diode, "DIODE", 0.25, 0.25)

    inv = layout.create_cell("tc__inv")
    box(layout, inv, "diff", 0.0, 0.0, 1.0, 1.0)
    box(layout, inv, "poly", 0.4, -0.2, 0.55, 1.2)
    box(layout, inv, "poly", 0.3, 1.2, 0.65, 1.55)
    box(layout, inv, "licon", 0.39, 1.29, 0.56, 1.46)
    box(layout, inv, "li1", 0.3, 1.2, 0.65, 1.6)
    label(layout, inv, "A", 0.47, 1.4)
    box(layout, inv, "licon", 0.1, 0.4, 0.27, 0.57)
    box(layout, inv, "li1", 0.05, 0.35, 0.32, 0.62)
    label(layout, inv, "Y", 0.18, 0.48)
    layout.write(os.path.join(out, "cells.gds"))


def macro(name, input_length):
    layout = new_layout()
    mem = layout.create_cell("tm__mem")
    # input a: met3 from the pin into the macro, down to a gate at its far end
    box(layout, mem, "met3", 0.0, 10.0, input_length, 10.3)
    x = input_length - 0.6
    box(layout, mem, "via2", x + 0.1, 10.05, x + 0.3, 10.25)
    box(layout, mem, "met2", x, 9.9, x + 0.6, 10.5)
    box(layout, mem, "via", x + 0.15, 10.05, x + 0.3, 10.2)
    box(layout, mem, "met1", x, 9.9, x + 0.6, 10.5)
    box(layout, mem, "mcon", x + 0.2, 10.1, x + 0.37, 10.27)
    box(layout, mem, "li1", x, 9.9, x + 0.6, 10.5)
    box(layout, mem, "licon", x + 0.2, 10.1, x + 0.37, 10.27)
    box(layout, mem, "poly", x - 0.1, 9.8, x + 0.6, 10.6)
    box(layout, mem, "poly", x - 0.1, 8.0, x + 0.05, 10.6)
    box(layout, mem, "diff", x - 0.6, 8.5, x + 0.4, 9.5)
    # output q: met4 from the pin, down the stack to the driver's diffusion
    box(layout, mem, "met4", 0.0, 20.0, 30.0, 20.3)
    box(layout, mem, "via3", 29.05, 20.05, 29.25, 20.25)
    for layer in ("met3", "met2", "met1", "li1"):
        box(layout, mem, layer, 28.9, 19.9, 29.5, 20.5)
    box(layout, mem, "via2", 29.1, 20.1, 29.3, 20.3)
    box(layout, mem, "via", 29.1, 20.1, 29.25, 20.25)
    box(layout, mem, "mcon", 29.1, 20.1, 29.27, 20.27)
    box(layout, mem, "licon", 29.1, 20.1, 29.27, 20.27)
    box(layout, mem, "diff", 28.8, 19.8, 29.6, 20.6)
    layout.write(os.path.join(out, name))


cells()
macro("macro_good.gds", 5.0)
macro("macro_bad.gds", 200.0)
