#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

REMOVED = ("M8", "M9", "V7", "V8", "V9")

# The installed platform's KLayout technology file holds the layer map with
# which the GDS step writes every layer. The trimmed copy no longer maps the
# removed layers, so their numbers are read from the installed one.
INSTALLED_MAP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyt"


class Unreadable(Exception):
    pass


def layer_map(path):
    """Each entry of the map as (layer name, GDS layer, datatype)."""
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    try:
        node = ElementTree.parse(path).find("reader-options/lefdef/layer-map")
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: {error}") from None
    if node is None or not node.text:
        raise Unreadable(f"{path} holds no LEF/DEF layer map")
    entries = []
    for entry in re.findall(r"'([^']*)'", node.text):
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            raise Unreadable(f"{path}: cannot read layer map entry '{entry}'")
        entries.append((match[1], int(match[2]), int(match[3])))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape of M8, M9 or their vias in a GDS.")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--layer-map", type=Path, default=INSTALLED_MAP)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"layout {args.gds}", f"layer map {args.layer_map}"]
    try:
        entries = layer_map(args.layer_map)
        unmapped = [name for name in REMOVED if name not in {entry[0] for entry in entries}]
        if unmapped:
            raise Unreadable(f"the layer map has no entry for {', '.join(unmapped)}")
        if not args.gds.is_file():
            raise Unreadable(f"{args.gds} does not exist")
        layout = kdb.Layout()
        try:
            layout.read(str(args.gds))
        except RuntimeError as error:
            raise Unreadable(f"{args.gds}: {error}") from None
        if layout.cells() == 0 or all(layout.cell(index).is_empty() for index in layout.each_top_cell()):
            raise Unreadable(f"{args.gds} holds no shapes")
    except Unreadable as error:
        lines.append(f"GDS_LAYERS FAIL cannot run: {error}")
        return finish(args.report, lines, False)

    # REMOVED LAYERS
    # A shape on any datatype of a removed layer's GDS number counts, unless
    # that number also belongs to a kept layer.
    kept_numbers = {number for name, number, _ in entries if name.split(".")[0] not in REMOVED}
    removed = {}
    for name, number, datatype in entries:
        if name.split(".")[0] in REMOVED:
            removed[(number, datatype)] = name
    removed_numbers = {number: name.split(".")[0] for (number, _), name in removed.items() if number not in kept_numbers}
    lines.append("removed layers: " + ", ".join(f"{name} {number}/{datatype}" for (number, datatype), name in removed.items()))

    # SHAPES BY LAYER
    metals = {(number, datatype): name for name, number, datatype in entries if re.fullmatch(r"M\d", name)}
    found, kept = {}, {name: 0 for name in metals.values() if name.split(".")[0] not in REMOVED}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = removed.get((info.layer, info.datatype)) or removed_numbers.get(info.layer)
        shapes = sum(layout.cell(cell).shapes(index).size() for cell in range(layout.cells()))
        if metals.get((info.layer, info.datatype)) in kept:
            kept[metals[(info.layer, info.datatype)]] += shapes
        if name and shapes:
            cells = [layout.cell(cell).name for cell in range(layout.cells()) if layout.cell(cell).shapes(index).size()]
            found[f"{name} {info.layer}/{info.datatype}"] = (shapes, cells)
    lines.append(f"{layout.cells()} cells, top {', '.join(layout.cell(index).name for index in layout.each_top_cell())}, "
                 f"{len(layout.layer_indexes())} layers")
    lines.append("shapes on the kept metals: " + ", ".join(f"{name} {kept[name]}" for name in sorted(kept)))
    for layer, (shapes, cells) in found.items():
        lines.append(f"{layer}: {shapes} shapes in {', '.join(cells[:5])}" + (" and more" if len(cells) > 5 else ""))

    passed = not found
    if passed:
        lines.append("GDS_LAYERS PASS no shape on " + ", ".join(REMOVED))
    else:
        lines.append(f"GDS_LAYERS FAIL {sum(shapes for shapes, _ in found.values())} shapes on removed layers")
    return finish(args.report, lines, passed)


def finish(report, lines, passed):
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
