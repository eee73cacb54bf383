#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

from placed_cells import Unreadable, masters_of, read_def, read_lefs

SUFFIXES = {"SLVT": "_ASAP7_75t_SL", "LVT": "_ASAP7_75t_L", "RVT": "_ASAP7_75t_R"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the logic cells of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--limit", type=float, default=0.28)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"layout {args.def_file}"]
    try:
        masters, sites = read_lefs(args.lef_dir)
        layout = read_def(args.def_file, sites)
        placed = masters_of(layout, masters)
    except Unreadable as error:
        lines.append(f"SLVT_SHARE FAIL cannot run: {error}")
        return finish(args.report, lines, False)

    # Taps, fill and decap carry no logic, and the flow puts them in LVT or
    # RVT, so counting them would lower the share. They are left out.
    logic = [master for master in placed if master.is_logic]
    physical = sum(1 for master in placed if not master.is_logic and not master.is_macro)
    if not logic:
        lines.append("SLVT_SHARE FAIL cannot run: the layout holds no logic cell")
        return finish(args.report, lines, False)
    counts, areas = Counter(), Counter()
    for master in logic:
        counts[threshold(master.name)] += 1
        areas[threshold(master.name)] += master.area

    lines.append(f"logic cells {len(logic)}, not counted: {physical} tap, fill and decap cells, "
                 f"{sum(1 for master in placed if master.is_macro)} macros")
    lines.append(f"{'threshold':<10}{'cells':>10}{'share':>9}{'area um2':>12}{'area share':>12}")
    total_area = sum(areas.values())
    for vt in list(SUFFIXES) + ["other"]:
        if vt in counts or vt != "other":
            lines.append(f"{vt:<10}{counts[vt]:>10}{100 * counts[vt] / len(logic):>8.2f}%"
                         f"{areas[vt]:>12.1f}{100 * areas[vt] / total_area:>11.2f}%")
    share = counts["SLVT"] / len(logic)
    passed = share <= args.limit
    verdict = "PASS" if passed else "FAIL"
    lines.append(f"SLVT_SHARE {verdict} {100 * share:.2f}% of {len(logic)} logic cells are SLVT, limit {100 * args.limit:.0f}%")
    return finish(args.report, lines, passed)


def threshold(name):
    return next((vt for vt, suffix in SUFFIXES.items() if name.endswith(suffix)), "other")


def finish(report, lines, passed):
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
