#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from placed_cells import Unreadable, masters_of, read_def, read_lefs


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def main():
    parser = argparse.ArgumentParser(description="Utilization of a DEF: logic cells and macros over the core.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--target", type=float, default=0.56)
    parser.add_argument("--limit", type=float, default=0.70)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"layout {args.def_file}"]
    try:
        masters, sites = read_lefs(args.lef_dir)
        layout = read_def(args.def_file, sites)
        placed = masters_of(layout, masters)
        if not layout.rows:
            raise Unreadable("the layout has no rows, so the core cannot be read")
    except Unreadable as error:
        lines.append(f"UTILIZATION FAIL cannot run: {error}")
        return finish(args.report, lines, False)

    # OUTLINES
    # The core is the box around every row, as the database takes it when
    # read from a DEF.
    die_x = [x for x, _ in layout.die]
    die_y = [y for _, y in layout.die]
    if len(layout.die) == 2:
        die_area = (max(die_x) - min(die_x)) * (max(die_y) - min(die_y))
    else:
        die_area = polygon_area(layout.die)
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    sizes = {
        "die": (layout.um(max(die_x) - min(die_x)), layout.um(max(die_y) - min(die_y)), die_area / layout.units ** 2),
        "core": (layout.um(core[2] - core[0]), layout.um(core[3] - core[1]),
                 layout.um(core[2] - core[0]) * layout.um(core[3] - core[1])),
    }
    if min(value for size in sizes.values() for value in size) <= 0:
        lines.append("UTILIZATION FAIL cannot run: the die or the core has no area")
        return finish(args.report, lines, False)
    lines.append(f"{'outline':<8}{'width um':>11}{'height um':>11}{'area um2':>13}")
    for name, (width, height, area) in sizes.items():
        lines.append(f"{name:<8}{width:>11.3f}{height:>11.3f}{area:>13.1f}")

    # AREAS
    # Taps, fill and decap are listed but not counted, as in the floorplan's
    # sizing.
    logic = sum(master.area for master in placed if master.is_logic)
    macros = sum(master.area for master in placed if master.is_macro)
    physical = sum(master.area for master in placed if not master.is_logic and not master.is_macro)
    core_area = sizes["core"][2]
    utilization = (logic + macros) / core_area
    lines.append(f"logic cells {sum(1 for master in placed if master.is_logic)}, {logic:.1f} um2")
    lines.append(f"macros {sum(1 for master in placed if master.is_macro)}, {macros:.1f} um2")
    lines.append(f"taps, fill and decap {physical:.1f} um2, not counted "
                 f"({100 * (logic + macros + physical) / core_area:.1f}% with them)")
    if logic <= 0:
        lines.append("UTILIZATION FAIL cannot run: the layout holds no logic cell")
        return finish(args.report, lines, False)

    passed = utilization <= args.limit
    verdict = "PASS" if passed else "FAIL"
    lines.append(f"UTILIZATION {verdict} {100 * utilization:.1f}% of the core, {100 * (utilization - args.target):+.1f} points "
                 f"from the floorplan's {100 * args.target:.0f}%, routing limit {100 * args.limit:.0f}%")
    return finish(args.report, lines, passed)


def finish(report, lines, passed):
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
