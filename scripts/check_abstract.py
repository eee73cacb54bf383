#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

METALS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(0, 7)]


class Unreadable(Exception):
    pass


def tokens(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    return path.read_text().replace(";", " ; ").split()


def read_abstract(path):
    """The abstract's size, pins as {name: {(layer, rect)}} and obstructions as {layer: [rect]}, in microns."""
    words = tokens(path)
    macros = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    macro = words[macros[0] + 1]
    size, origin, pins, obstructions = None, (0.0, 0.0), {}, {}
    position = macros[0] + 2
    pin, layer, in_obstruction = None, None, False
    while position < len(words):
        word = words[position]
        if word == "SIZE" and pin is None and not in_obstruction:
            size = (float(words[position + 1]), float(words[position + 3]))
        elif word == "ORIGIN" and pin is None:
            origin = (float(words[position + 1]), float(words[position + 2]))
        elif word == "PIN":
            pin = words[position + 1]
            pins.setdefault(pin, set())
        elif word == "OBS":
            in_obstruction = True
        elif word == "LAYER":
            layer = words[position + 1]
            if in_obstruction:
                obstructions.setdefault(layer, [])
        elif word == "RECT":
            values = words[position + 1:position + 5]
            if values[0] == "MASK":
                values = words[position + 3:position + 7]
            try:
                rect = tuple(round(float(value), 4) for value in values)
            except ValueError:
                raise Unreadable(f"{path}: cannot read RECT {' '.join(values)}") from None
            if layer is None:
                raise Unreadable(f"{path}: RECT before any LAYER")
            if in_obstruction:
                obstructions[layer].append(rect)
            elif pin is not None:
                pins[pin].add((layer, rect))
        elif word in ("POLYGON", "PATH", "VIA"):
            raise Unreadable(f"{path}: {word} shapes are not read by this check")
        elif word == "END":
            following = words[position + 1] if position + 1 < len(words) else ""
            if following == macro:
                break
            if pin is not None and following == pin:
                pin, layer = None, None
            elif pin is None and in_obstruction:
                in_obstruction, layer = False, None
        position += 1
    if size is None:
        raise Unreadable(f"{path} gives no SIZE")
    return size, origin, pins, obstructions


def read_def_pins(path):
    """The die and every pin's shapes in absolute microns, from the PINS section alone."""
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    units, die, text = None, None, []
    with path.open() as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: the die is not a rectangle")
                die = numbers
            elif line.startswith("PINS") or text:
                text.append(line)
                if line.startswith("END PINS"):
                    break
    if units is None or die is None or len(text) < 3:
        raise Unreadable(f"{path} lacks UNITS, DIEAREA or pins")
    pins = {}
    for statement in " ".join(text[1:-1]).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: cannot read pin statement '{statement.strip()[:60]}'")
        name = words[1]
        shapes, pending = pins.setdefault(name, set()), []
        position = 2
        while position < len(words):
            word = words[position]
            if word == "LAYER":
                layer = words[position + 1]
                offset = 4 if words[position + 2] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 2
                box = [int(value) for value in words[position + offset:position + offset + 4]]
                pending.append((layer, box))
                position += offset + 4
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[position + 1]), int(words[position + 2]), words[position + 3]
                for layer, box in pending:
                    shapes.add((layer, place(box, x, y, orientation, units)))
                pending = []
                position += 4
                continue
            position += 1
        if pending:
            raise Unreadable(f"{path}: pin {name} has shapes but no place")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return (die[0] / units, die[1] / units), (width, height), pins


def place(box, x, y, orientation, units):
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "E": (-y2, x1, -y1, x2), "W": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1), "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }[orientation]
    return tuple(round(value / units, 4) for value in (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y))


def edges(rect, size):
    found = []
    if rect[0] <= 0:
        found.append("west")
    if rect[2] >= size[0]:
        found.append("east")
    if rect[1] <= 0:
        found.append("south")
    if rect[3] >= size[1]:
        found.append("north")
    return found


def layer_types(tech_lef):
    words = tokens(tech_lef)
    types = {}
    for index, word in enumerate(words[:-3]):
        if word == "LAYER" and words[index + 2] == "TYPE":
            types[words[index + 1]] = words[index + 3]
    return types


def read_metal(def_file, lefs):
    """The routed DEF with the cells' own metal, and the layer indexes of M1 to M7 (of any purpose but labels)."""
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_blockages = False
    config.produce_regions = False
    config.macro_resolution_mode = 1
    layout = kdb.Layout()
    try:
        layout.read(str(def_file), options)
    except RuntimeError as error:
        raise Unreadable(f"{def_file}: {error}") from None
    if layout.top_cell() is None:
        raise Unreadable(f"{def_file} holds no design")
    layers = {name: [] for name in METALS}
    for index in layout.layer_indexes():
        name, _, purpose = layout.get_info(index).name.partition(".")
        if name in layers and purpose != "LABEL":
            layers[name].append(index)
    return layout, layers


def uncovered(layout, indexes, cover):
    """The shapes of the layer that lie outside the cover, as a region in dbu."""
    top = layout.top_cell()
    extent = kdb.Box()
    for index in indexes:
        extent += top.bbox(index)
    # Flattening every cell costs minutes at this size, so the shapes are
    # visited only when their extent is not wholly covered.
    if extent.empty() or (kdb.Region(extent) - cover).is_empty():
        return extent, kdb.Region()
    metal = kdb.Region()
    for index in indexes:
        metal.insert(top.begin_shapes_rec(index))
    metal.merged_semantics = False
    return extent, metal.not_inside(cover)


def main():
    parser = argparse.ArgumentParser(description="Hold the block's LEF abstract to the final DEF.")
    parser.add_argument("--abstract", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--cell-lef", type=Path, nargs="*", default=[])
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"abstract {args.abstract}", f"layout {args.def_file}"]
    try:
        size, origin, pins, obstructions = read_abstract(args.abstract)
        die_origin, die_size, def_pins = read_def_pins(args.def_file)
        types = layer_types(args.tech_lef)
        layout, layers = read_metal(args.def_file, [args.tech_lef] + args.cell_lef)
    except Unreadable as error:
        lines.append(f"VIEW_ABSTRACT FAIL cannot run: {error}")
        return finish(args.report, lines, [])
    faults = []

    # OUTLINE
    lines.append(f"die {die_size[0]:.3f} x {die_size[1]:.3f} um, abstract {size[0]:.3f} x {size[1]:.3f} um")
    if abs(size[0] - die_size[0]) > 0.001 or abs(size[1] - die_size[1]) > 0.001:
        faults.append(f"size {size[0]:.3f} x {size[1]:.3f} against the die's {die_size[0]:.3f} x {die_size[1]:.3f}")
    if origin != (0.0, 0.0) or die_origin != (0.0, 0.0):
        faults.append(f"origin {origin} against the die's {die_origin}")

    # PINS
    # Each pin must have exactly the DEF's shapes, and a signal pin must lie
    # on the die edge on which it is placed.
    for name in sorted(set(def_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(def_pins)):
        faults.append(f"pin {name} is not in the layout")
    sides = {}
    for name in sorted(set(pins) & set(def_pins)):
        placed, written = def_pins[name], pins[name]
        if placed != written:
            extra = sorted(written - placed)[:1]
            lacking = sorted(placed - written)[:1]
            faults.append(f"pin {name} has {extra or 'no shape'} where the layout has {lacking or 'none'}")
        for layer, rect in placed:
            touched = edges(rect, die_size)
            if name not in ("VDD", "VSS") and len(touched) != 1:
                faults.append(f"pin {name} on {layer} touches {touched or 'no'} die edge")
            for edge in touched:
                sides.setdefault((edge, layer), 0)
                sides[(edge, layer)] += 1
    lines.append(f"{len(def_pins)} pins in the layout, {len(pins)} in the abstract")
    lines.append("pin shapes by edge and layer: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(sides.items())))

    # LAYERS
    # Only M1 to M7, their cuts and the layers below metal may appear.
    used = {layer for shapes in pins.values() for layer, _ in shapes} | set(obstructions)
    for layer in sorted(used):
        if layer not in METALS and layer not in CUTS and types.get(layer) not in ("IMPLANT", "MASTERSLICE"):
            faults.append(f"layer {layer} is not on the seven-metal stack")

    # METAL COVER
    # All metal of a layer, routed or inside a cell, must lie under the
    # obstructions or pins of that layer.
    dbu = layout.dbu
    if all(layout.top_cell().bbox(index).empty() for indexes in layers.values() for index in indexes):
        faults.append("the layout has no metal on M1 to M7")
    for name in METALS:
        cover = kdb.Region()
        for rect in obstructions.get(name, []) + [rect for shapes in pins.values() for layer, rect in shapes if layer == name]:
            cover.insert(kdb.Box(*(round(value / dbu) for value in rect)))
        extent, outside = uncovered(layout, layers[name], cover.merged())
        if extent.empty():
            lines.append(f"note: the layout has no {name} metal")
            continue
        lines.append(f"{name}: metal within ({extent.left * dbu:.3f} {extent.bottom * dbu:.3f}) "
                     f"({extent.right * dbu:.3f} {extent.top * dbu:.3f}), {len(obstructions.get(name, []))} obstructions, "
                     f"{outside.count()} shapes uncovered")
        if outside.count():
            box = outside.bbox()
            faults.append(f"{outside.count()} {name} shapes lie outside the obstructions, within "
                          f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})")
    return finish(args.report, lines, faults)


def finish(report, lines, faults):
    passed = not faults and not lines[-1].startswith("VIEW_ABSTRACT FAIL")
    for fault in faults[:20]:
        lines.append(f"fault: {fault}")
    if len(faults) > 20:
        lines.append(f"and {len(faults) - 20} more faults")
    if faults:
        lines.append(f"VIEW_ABSTRACT FAIL {len(faults)} faults, first: {faults[0]}")
    elif passed:
        lines.append("VIEW_ABSTRACT PASS die, pins and obstructions agree with the layout")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
