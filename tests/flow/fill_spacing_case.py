#!/usr/bin/env python3
"""Writes a small top cell for check_fill_spacing.py's bad case: on TopMetal2 a 7.6 x 9.8 um
fill piece abuts a 6.2 um strap, as the partition's lane fill did against the top's straps
in release 1.0 and the release 1.1 candidate; on TopMetal1 a fill piece stands 3.5 um from
a strap, which passes."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tde_top")
um = lambda value: int(round(value / layout.dbu))
for number, fill_x, fill_width in ((134, 76.2, 7.6), (126, 74.3, 6.0)):
    drawn = layout.layer(number, 0)
    fill = layout.layer(number, 22)
    top.shapes(drawn).insert(db.Box(um(83.8), um(0.0), um(90.0), um(40.0)))
    top.shapes(fill).insert(db.Box(um(fill_x), um(10.0), um(fill_x + fill_width), um(19.8)))
layout.write(sys.argv[1])
