import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb


def lefdef_layer_map(technology):
    # The trimmed stack's technology file maps only M1 to M7 and their vias.
    tree = ElementTree.parse(technology)
    text = tree.find("reader-options/lefdef/layer-map").text
    entries = text.strip()[len("layer_map("):-1].split(";")
    layer_map = kdb.LayerMap()
    for index, entry in enumerate(entries):
        layer_map.map(entry.strip().strip("'"), index)
    return layer_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CELL LAYOUTS
    cell_layouts = []
    for gds in args.gds:
        layout = kdb.Layout()
        layout.read(gds)
        cell_layouts.append(layout)

    # DEF WITH LEF ABSTRACTS
    # LEF paths are given whole, because the reader would count relative ones
    # from the DEF's folder and drop every via it cannot find.
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.layer_map = lefdef_layer_map(args.technology)
    config.create_other_layers = False
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0

    design = kdb.Layout()
    design.read(args.def_file, options)

    top = design.cell(args.top)
    if top is None:
        sys.exit(f"no top cell {args.top} in {args.def_file}")

    # EMPTY CELLS
    # A cell used by the top with no shapes has no layout in any GDS. Only the
    # SRAMs may stand so, as black boxes.
    empty = []
    for index in top.called_cells():
        cell = design.cell(index)
        if cell.is_empty() and cell.name not in args.black_box:
            empty.append(cell.name)
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])} ({len(empty)})")

    for cell in list(design.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            design.delete_cell(cell.cell_index())

    design.write(args.out)
    print(f"wrote {args.out}: {len(list(top.each_inst()))} instances, "
          f"{len(list(top.called_cells()))} cells called")


if __name__ == "__main__":
    main()
