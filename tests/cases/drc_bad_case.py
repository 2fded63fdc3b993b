"""Writes a small GDS with a fault that the kit's main DRC deck finds only
with the kit's cell layouts in place:

    drc_bad_case.py OUT.gds

The kit's bond pad (from the flow's platform folder under FLOW_HOME), with a
TopVia2 array of 35 by 35 cuts drawn over it at the pitch and enclosure of
the router's array, out of step with the bond pad's own cuts (TV2.a, TV2.b).
"""

import os
import sys

import pya

TOP_VIA2 = (133, 0)
CUT, PITCH, ENCLOSURE, CUTS = 0.9, 1.96, 1.23, 35


def main(path):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    layout = pya.Layout()
    layout.read(os.path.join(platform, "gds", "bondpad_70x70.gds"))
    pad = layout.cell("bondpad_70x70")
    if pad is None:
        raise RuntimeError("no bondpad_70x70 in the platform's GDS")
    top = layout.create_cell("drc_bad_case")
    top.insert(pya.DCellInstArray(pad.cell_index(), pya.DTrans(0, 0)))
    layer = layout.layer(*TOP_VIA2)
    for i in range(CUTS):
        for j in range(CUTS):
            x, y = ENCLOSURE + PITCH * i, ENCLOSURE + PITCH * j
            top.shapes(layer).insert(pya.DBox(x, y, x + CUT, y + CUT))
    options = pya.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(path, options)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
