import sys
from pathlib import Path

import klayout.db as kdb

# GDS numbers from the layer map of the ASAP7 platform's KLayout technology
# file, typed in so that the cases do not share the check's reading of it
KEPT = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
        "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}
M8 = (80, 0)


def write(path, layers):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gds_case")
    for step, (number, datatype) in enumerate(layers):
        box = kdb.Box(step * 200, 0, step * 200 + 100, 1000)
        top.shapes(layout.layer(number, datatype)).insert(box)
    layout.write(str(path))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # One wire on every kept layer must pass, and the same with one more on
    # M8 must fail.
    write(folder / "kept_layers.gds", list(KEPT.values()))
    write(folder / "one_m8_shape.gds", list(KEPT.values()) + [M8])

    write(folder / "no_shapes.gds", [])
    (folder / "not_a_gds.gds").write_text("this is not a GDS stream\n")


if __name__ == "__main__":
    main()
