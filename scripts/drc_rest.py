#!/usr/bin/env python3
"""Run the flow's DRC deck on the windows of the die that no sign-off draw judged."""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A window is cut with about 1 um of context, and a device's well tap may lie
# up to 30 um away, so the latch-up rule marks devices whose tap was cut off.
# Its markers are counted and not judged.
CONTEXT_RULES = {"ACTIVE.LUP.1"}

# GDS layers of M1 to M7
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70)

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import drc_union  # noqa: E402


def fail(message, report):
    drc_union.fail(message, report, "DRC_REST")


def stock_rules(listing, layout):
    """Rules whose markers the sign-off draws of this layout listed without
    judging them. Only draws with no judged marker count."""
    rules = set()
    text = listing.read_text()
    for section in re.split(r"\n(?=[^\n]+\n-+\n)", text):
        if not section.split("\n", 1)[0].endswith(f"layout of commit {layout}"):
            continue
        verdict = re.search(r"judged markers (\d+)", section)
        if not verdict:
            raise ValueError(f"no judged marker count in: {section.splitlines()[0]}")
        if int(verdict.group(1)) != 0:
            continue
        block = re.search(r"markers listed \d+\n((?:    \S+ \d+\n?)*)", section)
        if not block:
            raise ValueError(f"no marker list in: {section.splitlines()[0]}")
        rules.update(line.split()[0] for line in block.group(1).splitlines())
    return rules


def black_boxes(def_path, lef_paths):
    """Outline and obstructed layers of every placed macro whose LEF is given.
    The GDS has no layout for these, so their own shapes are missing."""
    macros = {}
    for path in lef_paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", match.group(2), re.S | re.M)
            if not size or not obstruction:
                raise ValueError(f"{path}: macro {match.group(1)} has no size or no obstruction")
            layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), layers)
    if not macros:
        raise ValueError("no macro in " + " ".join(str(path) for path in lef_paths))
    text = def_path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = []
    pattern = r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, x, y, orient in re.findall(pattern, text, re.M):
        if name in macros:
            width, height, layers = macros[name]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / scale, int(y) / scale
            placed.append((x0, y0, x0 + width, y0 + height, layers))
    return placed


def never_drawn(listing, layout, width, height):
    columns, rows, pitch_x, pitch_y = drc_union.grid(width, height)
    judged = set()
    for title, count, centres in drc_union.read_draws(listing, layout):
        if count is None or count != len(centres):
            raise ValueError(f"{title}: {len(centres)} centres listed against a window count of {count}")
        judged |= {(int(x // pitch_x), int(y // pitch_y)) for x, y in centres}
    windows = []
    for column in range(columns):
        for row in range(rows):
            if (column, row) not in judged:
                windows.append((column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y))
    return windows, columns * rows


def cut_windows(gds, windows, margin, work):
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    scale = 1.0 / layout.dbu
    metals = [layout.layer(number, 0) for number in METAL_LAYERS]
    paths = []
    for number, (x0, y0, x1, y1) in enumerate(windows):
        box = db.Box(round((x0 - margin) * scale), round((y0 - margin) * scale),
                     round((x1 + margin) * scale), round((y1 + margin) * scale))
        clip = layout.clip(top.cell_index(), box)
        # Deck markers come in the coordinates of the cell they are found in,
        # so each window is flattened to keep them in the die's coordinates.
        layout.flatten(clip, -1, True)
        cell = layout.cell(clip)
        if not any(cell.shapes(layer).size() for layer in metals):
            raise ValueError(f"window ({(x0 + x1) / 2:.0f},{(y0 + y1) / 2:.0f}) holds no metal shape")
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        path = work / f"window{number}.gds"
        layout.write(str(path), options)
        paths.append(path)
    return paths


def run_deck(deck, gds, timeout):
    gds = gds.resolve()
    report = gds.with_suffix(".lyrdb")
    log = gds.with_suffix(".log")
    report.unlink(missing_ok=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}",
                                     "-rd", f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    if status != 0:
        return f"deck exited with {status}, see {log}"
    if not report.exists():
        return f"deck wrote no report, see {log}"
    return None


def markers(report):
    """Rule and centre of every marker in a report database."""
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report} has no items")
    found = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        # The deck names one rule as its name twice and its description,
        # "LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner ...".
        if " : " in rule:
            rule = rule.split(" : ", 1)[0].strip()
            half = len(rule) // 2
            if half and len(rule) % 2 == 0 and rule[:half] == rule[half:]:
                rule = rule[:half]
        values = item.find("values")
        if not rule or values is None:
            raise ValueError(f"{report}: an item without rule or values")
        numbers = []
        for value in values.findall("value"):
            numbers += [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text.split(":", 1)[-1])]
        if len(numbers) < 2 or len(numbers) % 2:
            raise ValueError(f"{report}: cannot read a marker of {rule}")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rule, (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="the layout's DEF, for the die")
    parser.add_argument("--listing", type=pathlib.Path, required=True, help="run record of the DRC draws")
    parser.add_argument("--layout", required=True, help="commit of the layout, as the section titles give it")
    parser.add_argument("--deck", type=pathlib.Path, required=True, help="the flow's KLayout DRC deck")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--margin", type=float, default=1.0, help="um of context cut around each window")
    parser.add_argument("--timeout", type=int, default=900, help="s for one window")
    parser.add_argument("--black-box-lef", type=pathlib.Path, nargs="*", default=[],
                        help="LEF of the macros that the GDS holds as empty cells")
    parser.add_argument("--limit", type=int, help="run the first N windows only")
    parser.add_argument("--window", action="append", default=[], metavar="X,Y",
                        help="run the window around this point in um instead of those never drawn")
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()

    for path in (args.gds, args.def_path, args.listing, args.deck, *args.black_box_lef):
        if not path.exists():
            fail(f"no file {path}", args.report)
    size = drc_union.die_size(args.def_path)
    if size is None:
        fail(f"no die area in {args.def_path}", args.report)
    try:
        rules = stock_rules(args.listing, args.layout)
        windows, total = never_drawn(args.listing, args.layout, *size)
        boxes = black_boxes(args.def_path, args.black_box_lef) if args.black_box_lef else []
    except ValueError as error:
        fail(str(error), args.report)
    if not rules:
        fail(f"no draw of the layout of commit {args.layout} lists its markers", args.report)
    if args.window:
        columns, rows, pitch_x, pitch_y = drc_union.grid(*size)
        windows = []
        for point in args.window:
            x, y = (float(value) for value in point.split(","))
            column, row = int(x // pitch_x), int(y // pitch_y)
            windows.append((column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y))
    if args.limit:
        windows = windows[:args.limit]
    if not windows:
        fail("no window left to run", args.report)

    args.work.mkdir(parents=True, exist_ok=True)
    try:
        paths = [path.resolve() for path in cut_windows(args.gds, windows, args.margin, args.work)]
    except (ValueError, RuntimeError) as error:
        fail(str(error), args.report)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        errors = list(pool.map(lambda path: run_deck(args.deck, path, args.timeout), paths))

    lines = []
    judged = {}
    stock = {}
    context = {}
    boxed = {}
    broken = []
    for (x0, y0, x1, y1), path, error in zip(windows, paths, errors):
        if error:
            broken.append(f"{path.name}: {error}")
            continue
        try:
            found = markers(path.with_suffix(".lyrdb"))
        except (ValueError, ElementTree.ParseError) as problem:
            broken.append(f"{path.name}: {problem}")
            continue
        inside = [(rule, x, y) for rule, x, y in found if x0 <= x < x1 and y0 <= y < y1]
        own = []
        for rule, x, y in inside:
            layer = rule.split(".")[0]
            if rule in CONTEXT_RULES:
                counts = context
            elif rule in rules:
                counts = stock
            elif any(bx0 <= x <= bx1 and by0 <= y <= by1 and layer in layers for bx0, by0, bx1, by1, layers in boxes):
                counts = boxed
            else:
                counts = judged
                own.append((rule, x, y))
            counts[rule] = counts.get(rule, 0) + 1
        lines.append(f"{path.name} ({(x0 + x1) / 2:.0f},{(y0 + y1) / 2:.0f}) markers {len(inside)}, judged {len(own)}"
                     + "".join(f", {rule} at ({x:.3f},{y:.3f})" for rule, x, y in own[:5]))

    lines.append(f"stock rules, from the sign-off draws of the layout: {' '.join(sorted(rules))}")
    lines.append("markers in stock rules: " + (" ".join(f"{rule} {count}" for rule, count in sorted(stock.items())) or "none"))
    lines.append("markers in rules that need more context than the cut, not judged: "
                 + (" ".join(f"{rule} {count}" for rule, count in sorted(context.items())) or "none"))
    lines.append("markers inside a black box on a layer that its abstract obstructs, not judged: "
                 + (" ".join(f"{rule} {count}" for rule, count in sorted(boxed.items())) or "none"))
    lines.append("judged markers: " + (" ".join(f"{rule} {count}" for rule, count in sorted(judged.items())) or "none"))
    for problem in broken:
        lines.append(f"not run: {problem}")
    passed = not judged and not broken
    verdict = "PASS" if passed else "FAIL"
    chosen = "windows given" if args.window else "windows that no draw judged"
    lines.append(f"DRC_REST {verdict} {len(windows) - len(broken)} of {len(windows)} {chosen} "
                 f"(of the die's {total}) ran the deck, judged markers {sum(judged.values())}"
                 + (f", {len(broken)} not run" if broken else ""))
    text = "\n".join(lines) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
