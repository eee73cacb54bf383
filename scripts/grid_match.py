#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

SUPPLY_NETS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def section_lines(path, name):
    """Lines of one section, from its count line to its END line."""
    inside = False
    found = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not inside and words[:1] == [name] and words[-1:] == [";"]:
                    inside = True
                elif inside and words[:2] == ["END", name]:
                    return found
                elif inside:
                    found.append(line)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    if inside:
        raise Unreadable(f"{path}: section {name} has no END {name} line")
    return None


def via_shapes(path):
    """Each via the DEF defines, by name, as the text of its definition."""
    lines = section_lines(path, "VIAS")
    vias = {}
    for statement in " ".join(lines or []).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read the via definition '{statement.strip()[:60]}'")
        vias[words[1]] = " ".join(words[2:])
    return vias


def point(words, at, where):
    if words[at] != "(" or words[at + 3] != ")":
        raise Unreadable(f"{where}: expected a point at '{' '.join(words[at:at + 4])}'")
    return words[at + 1], words[at + 2]


def grid_items(path):
    """Straps, rails, fill and vias of each supply net, as a count of items.

    A wire is (layer, width, shape, start, end); a via is (layer, width,
    shape, place, via), with the via given by its definition where the DEF
    defines it, so that two DEFs that name one via differently still match.
    """
    lines = section_lines(path, "SPECIALNETS")
    if lines is None:
        raise Unreadable(f"{path} has no SPECIALNETS section")
    vias = via_shapes(path)
    nets = {}
    for statement in " ".join(lines).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: cannot read the special net statement '{statement.strip()[:60]}'")
        name = words[1]
        if name not in SUPPLY_NETS:
            continue
        if name in nets:
            raise Unreadable(f"{path}: special net {name} appears twice")
        items = Counter()
        where = f"{path}, net {name}"
        at = words.index("ROUTED") if "ROUTED" in words else len(words)
        while at < len(words):
            if words[at] in ("ROUTED", "NEW"):
                layer, width = words[at + 1], words[at + 2]
                at += 3
                shape = "NONE"
                if words[at:at + 2] == ["+", "SHAPE"]:
                    shape = words[at + 2]
                    at += 3
                start = point(words, at, where)
                at += 4
                if at < len(words) and words[at] == "(":
                    end = point(words, at, where)
                    at += 4
                    items[(name, "wire", layer, width, shape, start, end)] += 1
                elif at < len(words) and words[at] not in ("NEW", "+"):
                    via = words[at]
                    at += 1
                    items[(name, "via", layer, width, shape, start, vias.get(via, via))] += 1
                else:
                    raise Unreadable(f"{where}: a {layer} segment at {start} has neither an end point nor a via")
            elif words[at] == "+":
                raise Unreadable(f"{where}: '+ {words[at + 1] if at + 1 < len(words) else ''}' after the "
                                 "wiring is not taken by this script")
            else:
                raise Unreadable(f"{where}: cannot read the wiring at '{' '.join(words[at:at + 6])}'")
        nets[name] = items
    for name in SUPPLY_NETS:
        if name not in nets:
            raise Unreadable(f"{path} has no special net {name}")
        if not nets[name]:
            raise Unreadable(f"{path}: special net {name} has no wiring")
    return nets


def describe(item):
    name, kind, layer, width, shape, start, last = item
    if kind == "wire":
        return f"{name} {shape.lower()} {layer} width {width} from ({start[0]} {start[1]}) to ({last[0]} {last[1]})"
    return f"{name} via on {layer} at ({start[0]} {start[1]}): {last}"


def main():
    parser = argparse.ArgumentParser(description="Compare the supply nets' special wiring of two DEFs.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"reference {args.reference}", f"layout {args.layout}"]
    try:
        reference = grid_items(args.reference)
        layout = grid_items(args.layout)
    except Unreadable as error:
        lines.append(f"GRID_MATCH FAIL cannot run: {error}")
        return finish(args.report, lines, 1)

    differences = 0
    for name in SUPPLY_NETS:
        missing = reference[name] - layout[name]
        extra = layout[name] - reference[name]
        kinds = Counter(kind for _, kind, *_ in reference[name].elements())
        lines.append(f"{name}: {kinds['wire']} wires and {kinds['via']} vias in the reference, "
                     f"{sum(missing.values())} missing and {sum(extra.values())} extra in the layout")
        for item in sorted(missing)[:10]:
            lines.append(f"  missing {describe(item)}")
        for item in sorted(extra)[:10]:
            lines.append(f"  extra   {describe(item)}")
        differences += sum(missing.values()) + sum(extra.values())
    if differences:
        lines.append(f"GRID_MATCH FAIL {differences} supply wires or vias differ")
        return finish(args.report, lines, 1)
    lines.append("GRID_MATCH PASS the supply nets' special wiring is the same")
    return finish(args.report, lines, 0)


def finish(report, lines, status):
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
