#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LINE_FILES = ("setRC.tcl", "openRoad/make_tracks.tcl")
KLAYOUT_TECH = "KLayout/asap7.lyt"

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE)\s+(\S+)")
INNER_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
MAP_ENTRY = re.compile(r"'([^':]+?)\s*:\s*[^']*'")


def mentions(text, names):
    return any(re.search(rf"(?<![\w.]){re.escape(name)}(?![\w])", text) for name in names)


def lef_blocks(lines):
    """Yields (kind, name, first, last) for each top-level LAYER, VIA, VIARULE, NONDEFAULTRULE or SITE."""
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match or lines[index].rstrip().endswith(";"):
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(rf"^\s*END\s+{re.escape(name)}\s*$")
        last = index + 1
        while last < len(lines) and not end.match(lines[last]):
            last += 1
        if last == len(lines):
            raise SystemExit(f"{kind} {name} has no END")
        yield kind, name, index, last
        index = last + 1


def uses_removed(kind, name, body):
    if kind == "LAYER":
        return name in REMOVED
    return any(match.group(1) in REMOVED for match in map(INNER_LAYER.match, body) if match)


def trim_lef(text):
    lines = text.splitlines(keepends=True)
    dropped = set()
    removed = []
    for kind, name, first, last in lef_blocks(lines):
        if uses_removed(kind, name, lines[first:last + 1]):
            dropped.update(range(first, last + 1))
            removed.append(f"{kind} {name}")
    return "".join(line for number, line in enumerate(lines) if number not in dropped), removed


def trim_lines(text):
    kept, removed = [], []
    for line in text.splitlines(keepends=True):
        if not line.lstrip().startswith("#") and mentions(line, REMOVED):
            removed.append(line.strip())
        else:
            kept.append(line)
    return "".join(kept), removed


def trim_klayout(text):
    kept, removed = [], []
    for line in text.splitlines(keepends=True):
        if "<layer-map>layer_map(" in line:
            entries = MAP_ENTRY.findall(line)
            gone = [entry for entry in entries if entry.split(".")[0] in REMOVED]
            for entry in gone:
                line = re.sub(rf";?'{re.escape(entry)}\s*:[^']*'", "", line, count=1)
            line = line.replace("layer_map(;", "layer_map(")
            removed += [f"layer-map {entry}" for entry in gone]
            kept.append(line)
        elif re.search(r"<(connection|symbols)>", line) and mentions(line, REMOVED):
            removed.append(line.strip())
        else:
            kept.append(line)
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 platform without M8, M9, V7, V8, V9 and Pad.")
    parser.add_argument("--from", dest="source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--to", dest="target", type=Path, required=True)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    if not (args.source / TECH_LEF).is_file():
        sys.exit(f"{args.source} holds no {TECH_LEF}")
    if args.target.exists():
        shutil.rmtree(args.target)
    shutil.copytree(args.source, args.target, symlinks=False)

    # The extraction rules and the layer display file stay as installed: their
    # entries above M7 are looked up by layer and never match a trimmed layout.
    edits = [(TECH_LEF, trim_lef)] + [(name, trim_lines) for name in LINE_FILES] + [(KLAYOUT_TECH, trim_klayout)]
    for name, trim in edits:
        path = args.target / name
        text, removed = trim(path.read_text())
        if not removed:
            sys.exit(f"{name}: nothing to remove, so the installed platform is not the one this script knows")
        path.write_text(text)
        if not args.quiet:
            print(f"{name}: removed {len(removed)}: {', '.join(removed)}")


if __name__ == "__main__":
    main()
