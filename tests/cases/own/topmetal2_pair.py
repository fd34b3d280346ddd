import os
import sys

import klayout.db as db

# Two TopMetal2 lines 10 um wide run side by side for 60 um, 3 um apart, which breaks TM2.bR.
# A TopMetal1 strap beside them lets the check see that it read the layers.
map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
layers = {}
with open(map_file) as lines:
    for line in lines:
        words = line.split()
        if len(words) == 4 and "NET" in words[1].split(","):
            layers[words[0]] = (int(words[2]), int(words[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_pair")
metal2 = layout.layer(*layers["TopMetal2"])
metal1 = layout.layer(*layers["TopMetal1"])
top.shapes(metal2).insert(db.DBox(0.0, 0.0, 10.0, 60.0))
top.shapes(metal2).insert(db.DBox(13.0, 0.0, 23.0, 60.0))
top.shapes(metal1).insert(db.DBox(40.0, 0.0, 44.0, 60.0))
layout.write(sys.argv[1])
