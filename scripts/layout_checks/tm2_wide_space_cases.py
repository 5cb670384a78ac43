# Two small layouts for the TM2.bR check's fault case, written by KLayout:
# klayout -b -r tm2_wide_space_cases.py -rd work=DIR
#   DIR/tm2_bad.gds: two TopMetal2 lines 18 um wide and 200 um long, 4.0 um
#     apart (the core ring's former spacing); the check must fail on it
#   DIR/tm2_edge.gds: the same two lines 5.0 um apart, and a 3.2 um line
#     5.0 um beside the second; the check must pass on it
# TopMetal2 is GDS layer 134/0. Generated at run time; nothing is committed.
import os

import pya


def write(path, boxes):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    metal = layout.layer(134, 0)
    for box in boxes:
        top.shapes(metal).insert(pya.DBox(*box))
    layout.write(path)


os.makedirs(work, exist_ok=True)
write(os.path.join(work, "tm2_bad.gds"), [(0, 0, 200, 18), (0, 22, 200, 40)])
write(os.path.join(work, "tm2_edge.gds"), [(0, 0, 200, 18), (0, 23, 200, 41), (0, 46, 200, 49.2)])
