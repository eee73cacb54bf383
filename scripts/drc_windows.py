#!/usr/bin/env python3
"""List the windows and markers of one sign-off DRC draw."""
import argparse
import collections
import json
import pathlib
import re
import sys

import klayout.db as db


def window_centres(drc_dir):
    """Centre of each window GDS. A window holds every shape that crosses it,
    so the long straps and rails reach past it: the centre is taken between
    the 1st and 99th percentile of the small shapes' centres."""
    centres = []
    for path in sorted(drc_dir.glob("window*.gds"), key=lambda p: int(re.findall(r"\d+", p.stem)[0])):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                if box.width() < 1.0 and box.height() < 1.0:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
        if not xs:
            raise SystemExit(f"DRC_WINDOWS FAIL {path} holds no small shape")
        xs.sort()
        ys.sort()
        cut = len(xs) // 100
        centres.append(((xs[cut] + xs[-1 - cut]) / 2.0, (ys[cut] + ys[-1 - cut]) / 2.0))
    return centres


def markers(drc_dir):
    path = drc_dir / "violations.txt"
    if not path.exists():
        raise SystemExit(f"DRC_WINDOWS FAIL no {path}")
    counts = collections.Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"DRC_WINDOWS FAIL {path}:{number} cannot be read: {line}")
        counts[fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="output folder of a sign-off run with the drc check")
    args = parser.parse_args()

    drc_dir = args.run / "drc"
    centres = window_centres(drc_dir)
    if not centres:
        raise SystemExit(f"DRC_WINDOWS FAIL no windows in {drc_dir}")
    counts = markers(drc_dir)
    report = json.loads((args.run / "report.json").read_text())
    drc = report["checks"]["drc"]
    figures = drc["figures"]

    print(f"windows {len(centres)}")
    print("centres um " + " ".join(f"({x:.0f},{y:.0f})" for x, y in sorted(centres)))
    print(f"drc {drc['status']}, judged markers {figures['drc_violations']['value']}, "
          f"markers in the stock rules {figures['drc_stock_markers']['value']}")
    print(f"markers listed {sum(counts.values())}")
    for rule, count in sorted(counts.items()):
        print(f"  {rule} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
