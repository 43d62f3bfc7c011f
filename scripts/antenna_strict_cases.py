import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


# one 0.2 um2 gate under a Metal1 plate of the given height, and a diode joined as asked
def write_case(path, plate_height, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    box(ACTIV, 0, 0, 2, 1)
    box(GATPOLY, 0.9, -0.3, 1.1, 1.2)
    box(GATPOLY, 0.8, 1.2, 1.2, 1.6)
    box(CONT, 0.92, 1.32, 1.08, 1.48)
    box(METAL1, 0.5, 1.2, 10.5, 1.2 + plate_height)

    if diode != "none":
        box(ACTIV, 12, 0, 13, 1)
        box(CONT, 12.42, 0.42, 12.58, 0.58)
    if diode == "metal1":
        box(METAL1, 10.0, 0.2, 12.8, 1.6)
    elif diode == "metal2":
        box(METAL1, 12.2, 0.2, 12.8, 0.8)
        box(VIA1, 12.4, 0.4, 12.6, 0.6)
        box(METAL2, 10.0, 0.3, 12.7, 0.7)
        box(METAL2, 9.9, 0.3, 10.3, 4.9)
        box(VIA1, 10.0, 4.6, 10.2, 4.8)
    layout.write(path)


folder = sys.argv[1]
# plates of 60 and 42 um2 give ratios of 300 and 210 against the gate's 0.2 um2
write_case(f"{folder}/bare.gds", 6.0, "none")
write_case(f"{folder}/diode_metal1.gds", 6.0, "metal1")
write_case(f"{folder}/diode_metal2.gds", 6.0, "metal2")
write_case(f"{folder}/within.gds", 4.2, "none")
