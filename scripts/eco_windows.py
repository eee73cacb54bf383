#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# The 10 um windows of sign-off's DRC grid that hold a cell an ECO added or
# a routed wire of a net it changed, as window centres for the DRC script.
parser = argparse.ArgumentParser()
parser.add_argument("--eco-def", type=Path, required=True, help="final DEF of the ECO")
parser.add_argument("--base-def", type=Path, required=True, help="final DEF of the released layout")
parser.add_argument("--nets", type=Path, required=True, help="the ECO's list of nets routed again")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

WINDOW = 10.0


def fail(text):
    sys.exit(f"eco_windows: {text}")


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def components(text, path):
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section(text, "COMPONENTS", path), re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not found:
        fail(f"{path} places no component")
    return found


eco = read(args.eco_def)
base = read(args.base_def)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", eco)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", eco)
if not units or not die:
    fail(f"{args.eco_def} has no units or no rectangular die")
scale = float(units.group(1))
width = (int(die.group(3)) - int(die.group(1))) / scale
height = (int(die.group(4)) - int(die.group(2))) / scale
columns = math.ceil(width / WINDOW)
rows = math.ceil(height / WINDOW)
pitch_x = width / columns
pitch_y = height / rows
windows = set()


def add(x, y):
    windows.add((min(int(x // pitch_x), columns - 1), min(int(y // pitch_y), rows - 1)))


# NEW CELLS
eco_cells = components(eco, args.eco_def)
base_cells = components(base, args.base_def)
new_cells = [name for name in eco_cells if name not in base_cells]
for name in new_cells:
    _, x, y = eco_cells[name]
    add(x / scale, y / scale)

# WIRES OF THE NETS ROUTED AGAIN
# Each wire is walked in steps of 1 um, so every window that it crosses counts.
nets = {line.strip() for line in read(args.nets).splitlines() if line.strip()}
if not nets:
    fail(f"{args.nets} lists no net")
routed = set()
for statement in section(eco, "NETS", args.eco_def).split(" ;"):
    match = re.match(r"\s*- (\S+)", statement)
    if not match or match.group(1) not in nets:
        continue
    routed.add(match.group(1))
    for path in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        points = []
        last = None
        for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = last[0] if point.group(1) == "*" else int(point.group(1))
            y = last[1] if point.group(2) == "*" else int(point.group(2))
            last = (x, y)
            points.append(last)
        for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
            steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / scale))
            for step in range(steps + 1):
                add((x0 + (x1 - x0) * step / steps) / scale, (y0 + (y1 - y0) * step / steps) / scale)
missing = sorted(nets - routed)
if missing:
    fail(f"{len(missing)} nets of {args.nets} are not in {args.eco_def}, first {missing[0]}")

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("".join(f"{(column + 0.5) * pitch_x:.3f},{(row + 0.5) * pitch_y:.3f}\n"
                            for column, row in sorted(windows, key=lambda window: (window[1], window[0]))))
print(f"ECO_WINDOWS {len(new_cells)} new cells, {len(routed)} nets, {len(windows)} windows in {args.out}")
