#!/usr/bin/env python3
"""Count the DRC windows that the draws of one layout have judged together."""
import argparse
import math
import pathlib
import re
import sys

WINDOW_UM = 10.0


def fail(message, report, check="DRC_UNION"):
    line = f"{check} FAIL {message}"
    if report:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(line + "\n")
    print(line)
    sys.exit(1)


def die_size(def_path):
    text = def_path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        return None
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def grid(width, height):
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    return columns, rows, width / columns, height / rows


def read_draws(listing, layout):
    """Each section whose title names the layout gives one draw: its window
    count and the centres that follow."""
    draws = []
    lines = listing.read_text().splitlines()
    for number, line in enumerate(lines):
        if not line.endswith(f"layout of commit {layout}"):
            continue
        if number + 1 >= len(lines) or not set(lines[number + 1]) == {"-"}:
            continue
        count = None
        centres = []
        in_centres = False
        for offset, body in enumerate(lines[number + 2:], number + 3):
            if body and set(body) == {"-"}:
                break
            stripped = body.strip()
            if stripped.startswith("windows "):
                count = int(stripped.split()[1])
            elif stripped.startswith("centres um"):
                in_centres = True
                stripped = stripped[len("centres um"):]
            elif not stripped.startswith("("):
                in_centres = False
            if in_centres:
                pairs = re.findall(r"\((-?\d+),(-?\d+)\)", stripped)
                if re.sub(r"\((-?\d+),(-?\d+)\)", "", stripped).strip():
                    raise ValueError(f"line {offset}: cannot read centres in: {body}")
                centres.extend((int(x), int(y)) for x, y in pairs)
        draws.append((line, count, centres))
    return draws


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing", type=pathlib.Path, help="run record of the DRC draws")
    parser.add_argument("--layout", required=True, help="commit of the layout, as the section titles give it")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="the layout's DEF, for the die")
    parser.add_argument("--min-share", type=float, default=0.9, help="share of the die's windows to be judged")
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()

    for path in (args.listing, args.def_path):
        if not path.exists():
            fail(f"no file {path}", args.report)
    size = die_size(args.def_path)
    if size is None:
        fail(f"no die area in {args.def_path}", args.report)
    columns, rows, pitch_x, pitch_y = grid(*size)

    try:
        draws = read_draws(args.listing, args.layout)
    except ValueError as error:
        fail(str(error), args.report)
    if not draws:
        fail(f"no draw on the layout of commit {args.layout} in {args.listing}", args.report)

    judged = set()
    lines = []
    for title, count, centres in draws:
        if count is None or count != len(centres):
            fail(f"{title}: {len(centres)} centres listed against a window count of {count}", args.report)
        cells = set()
        for x, y in centres:
            column = int(x // pitch_x)
            row = int(y // pitch_y)
            if not (0 <= column < columns and 0 <= row < rows):
                fail(f"{title}: centre ({x},{y}) lies outside the die", args.report)
            cells.add((column, row))
        new = len(cells - judged)
        judged |= cells
        lines.append(f"{title}: {len(cells)} windows, {new} new, {len(judged)} so far")

    total = columns * rows
    never = sorted(set((c, r) for c in range(columns) for r in range(rows)) - judged)
    share = len(judged) / total
    lines.append(f"grid {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um over the die")
    lines.append(f"never drawn {len(never)}, centres um " + " ".join(
        f"({(c + 0.5) * pitch_x:.0f},{(r + 0.5) * pitch_y:.0f})" for c, r in never))
    verdict = "PASS" if share >= args.min_share else "FAIL"
    lines.append(f"DRC_UNION {verdict} {len(judged)} of {total} windows judged by {len(draws)} draws "
                 f"({100 * share:.1f}%), at least {100 * args.min_share:.0f}% needed")
    text = "\n".join(lines) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
