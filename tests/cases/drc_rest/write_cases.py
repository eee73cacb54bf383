#!/usr/bin/env python3
"""Write the GDS cases of the DRC check of windows never drawn."""
import pathlib
import sys

import klayout.db as db

# M2 lines of 18 nm at a 144 nm pitch. The thin case narrows the middle one
# to 10 nm, under the deck's minimum width of M2.
CASES = {"clean": 0.018, "thin_m2": 0.010}

out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for name, width in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    m2 = layout.layer(20, 0)
    for line in range(5):
        bottom = 2.0 + line * 0.144
        top.shapes(m2).insert(db.DBox(1.0, bottom, 9.0, bottom + (width if line == 2 else 0.018)))
    layout.write(str(out / f"{name}.gds"))

# A window with an n-well and no metal, as a layout cut from the wrong file
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
top.shapes(layout.layer(1, 0)).insert(db.DBox(1.0, 1.0, 9.0, 9.0))
layout.write(str(out / "no_metal.gds"))
