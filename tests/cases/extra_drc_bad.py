#!/usr/bin/env python3
# Writes a small layout that breaks one of the kit's extra rules (Slt.c.M1, a
# Metal1 plate wider than 30 um without a slit). Cut into two tiles, the plate
# lies in both, so the extra DRC script must find it twice and count it once.
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("plate")
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(kdb.DBox(0.0, 0.0, 10.0, 40.0))
top.shapes(metal1).insert(kdb.DBox(35.0, 0.0, 75.0, 40.0))
top.shapes(metal1).insert(kdb.DBox(100.0, 0.0, 110.0, 40.0))
layout.write(sys.argv[1])
