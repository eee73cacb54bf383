#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import sys
from pathlib import Path

REMOVED = {"M8", "M9", "V7", "V8", "V9", "Pad"}

# Files that the router, the extraction of the flow and the GDS step read, which must not know the removed layers.
MUST_BE_CLEAN = re.compile(r"(\.lef|\.lyt|(^|/)setRC\.tcl|(^|/)make_tracks\.tcl)$")

BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE)\s+(\S+)\s*(\S.*)?$")
INNER_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
MAP_ENTRY = re.compile(r"'([^']*)'")


def names_removed(line):
    words = set(re.findall(r"[A-Za-z]\w*", line.split("#")[0]))
    return words & REMOVED


def blocks(lines):
    found, index = [], 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if match and not lines[index].rstrip().endswith(";"):
            name = match.group(2)
            last = next((number for number in range(index + 1, len(lines)) if lines[number].split() == ["END", name]), None)
            if last is None:
                raise ValueError(f"{match.group(1)} {name} at line {index + 1} has no END")
            found.append((match.group(1), name, index, last))
            index = last + 1
        else:
            index += 1
    return found


def layers_of(kind, name, body):
    own = {name} if kind == "LAYER" else set()
    return own | {match.group(1) for match in map(INNER_LAYER.match, body) if match}


def compare_lef(before, after):
    old, new = before.splitlines(keepends=True), after.splitlines(keepends=True)
    old_blocks, new_blocks = blocks(old), blocks(new)
    kept = {(kind, name) for kind, name, _, _ in new_blocks}
    dropped, faults = set(), []
    for kind, name, first, last in old_blocks:
        uses = layers_of(kind, name, old[first:last + 1]) & REMOVED
        if (kind, name) in kept and uses:
            faults.append(f"{kind} {name} uses {', '.join(sorted(uses))} and is still there")
        elif (kind, name) not in kept and not uses:
            faults.append(f"{kind} {name} was removed, though it uses none of the removed layers")
        if (kind, name) not in kept:
            dropped.update(range(first, last + 1))
    missing = REMOVED - {name for kind, name, _, _ in old_blocks if kind == "LAYER"}
    if missing:
        faults.append(f"the input has no layer {', '.join(sorted(missing))}")
    expected = [line for number, line in enumerate(old) if number not in dropped]
    faults += [f"changed beyond the removal: {line}" for line in unified(expected, new)]
    return faults


def compare_map(old_line, new_line):
    old_entries, new_entries = MAP_ENTRY.findall(old_line), MAP_ENTRY.findall(new_line)
    expected = [entry for entry in old_entries if entry.split(":")[0].strip().split(".")[0] not in REMOVED]
    faults = []
    if new_entries != expected:
        faults.append(f"layer map differs beyond the removal: {sorted(set(expected) ^ set(new_entries))}")
    if MAP_ENTRY.sub("", old_line).replace(";", "") != MAP_ENTRY.sub("", new_line).replace(";", ""):
        faults.append("layer map line changed outside its entries")
    return faults


def compare_lines(before, after):
    old, new = before.splitlines(keepends=True), after.splitlines(keepends=True)
    faults = []
    for tag, old_first, old_last, new_first, new_last in difflib.SequenceMatcher(None, old, new, autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        if tag == "replace" and old_last - old_first == new_last - new_first and all("layer_map(" in line for line in old[old_first:old_last]):
            for old_line, new_line in zip(old[old_first:old_last], new[new_first:new_last]):
                faults += compare_map(old_line, new_line)
            continue
        if tag != "delete":
            faults += [f"changed beyond the removal: {line}" for line in unified(old[old_first:old_last], new[new_first:new_last])]
            continue
        faults += [f"removed, though it names no removed layer: {line.strip()}" for line in old[old_first:old_last] if not names_removed(line)]
    return faults


def unified(old, new):
    return [line.rstrip("\n") for line in difflib.unified_diff(old, new, n=0, lineterm="\n") if line[:1] in "+-" and line[:3] not in ("+++", "---")]


def files_under(root):
    return {path.relative_to(root).as_posix() for path in root.rglob("*") if path.is_file() or path.is_symlink()}


def main():
    parser = argparse.ArgumentParser(description="Compare a trimmed platform with the installed one.")
    parser.add_argument("--from", dest="source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--to", dest="target", type=Path, required=True)
    args = parser.parse_args()

    if not args.target.is_dir():
        sys.exit(f"FAIL: {args.target} does not exist")
    before, after = files_under(args.source), files_under(args.target)
    faults = [f"{name}: missing" for name in sorted(before - after)] + [f"{name}: not in the installed platform" for name in sorted(after - before)]
    trimmed = 0
    for name in sorted(before & after):
        old_path, new_path = args.source / name, args.target / name
        if new_path.is_symlink():
            faults.append(f"{name}: a link, not a copy")
            continue
        old_bytes, new_bytes = old_path.read_bytes(), new_path.read_bytes()
        if MUST_BE_CLEAN.search(name):
            left = sorted({word for line in new_bytes.decode(errors="replace").splitlines() for word in names_removed(line)})
            if left:
                faults.append(f"{name}: still names {', '.join(left)}")
        if old_bytes == new_bytes:
            continue
        trimmed += 1
        try:
            old_text, new_text = old_bytes.decode(), new_bytes.decode()
        except UnicodeDecodeError:
            faults.append(f"{name}: binary file differs")
            continue
        compare = compare_lef if name.endswith(".lef") else compare_lines
        faults += [f"{name}: {fault}" for fault in compare(old_text, new_text)]

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS: {len(after)} files, {trimmed} trimmed, no other difference")


if __name__ == "__main__":
    main()
