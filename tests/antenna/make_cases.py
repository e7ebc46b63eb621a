import sys

import klayout.db as db

# one 1 um2 gate whose contact meets a Metal1 strip of 250 um2
LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0),
          "via1": (19, 0), "metal2": (10, 0)}


def case(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fncc")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, left, bottom, right, top_edge):
        top.shapes(index[name]).insert(db.DBox(left, bottom, right, top_edge))

    box("activ", 0.0, 0.0, 1.0, 1.0)
    box("gatpoly", 0.0, 0.0, 1.0, 2.0)
    box("cont", 0.42, 1.42, 0.58, 1.58)
    box("metal1", 0.3, 1.25, 500.3, 1.75)

    # diode on the strip itself
    if diode == "metal1":
        box("activ", 100.0, 0.5, 102.0, 2.5)
        box("cont", 100.92, 1.42, 101.08, 1.58)

    # diode that joins the strip only through Metal2
    if diode == "metal2":
        box("activ", 100.0, 10.0, 102.0, 12.0)
        box("cont", 100.92, 10.92, 101.08, 11.08)
        box("metal1", 100.5, 10.5, 101.5, 11.5)
        box("via1", 100.9, 10.9, 101.09, 11.09)
        box("via1", 100.9, 1.4, 101.09, 1.59)
        box("metal2", 100.7, 1.2, 101.3, 11.3)
    layout.write(path)


case(sys.argv[1] + "/no_diode.gds", None)
case(sys.argv[1] + "/diode_metal1.gds", "metal1")
case(sys.argv[1] + "/diode_metal2.gds", "metal2")
