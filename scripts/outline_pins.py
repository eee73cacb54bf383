#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS")

# Sections between a count line and their END line, none of which the
# chip's top reads from the block
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                    "COMPONENTS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                    "SCANCHAINS", "GROUPS", "STYLES", "BEGINEXT")
SKIPPED_STATEMENTS = ("TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID")


class Unreadable(Exception):
    pass


def statements(lines):
    """Top-level statements as token lists with their first line number.

    END lines carry no ';' and come as statements of their own. A section
    that is not kept is passed over up to its END line and yields only its
    name.
    """
    tokens = []
    first = None
    skipping = None
    for number, line in enumerate(lines, 1):
        if skipping:
            if line.split()[:2] == ["END", skipping]:
                skipping = None
            continue
        if line.lstrip().startswith("#"):
            continue
        words = line.split()
        if not tokens and words[:1] == ["END"]:
            yield number, words
            continue
        for token in line.replace(";", " ; ").split():
            if not tokens and token in SKIPPED_SECTIONS:
                skipping = token
                yield number, [token]
                break
            if first is None:
                first = number
            if token == ";":
                yield first, tokens
                tokens, first = [], None
            else:
                tokens.append(token)
    if skipping:
        raise Unreadable(f"section {skipping} has no END {skipping} line")
    if tokens:
        raise Unreadable(f"statement at line {first} has no closing ';'")


def point(tokens, at, where):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise Unreadable(f"{where}: expected a point ( x y ) at '{' '.join(tokens[at:at + 4])}'")
    try:
        return int(tokens[at + 1]), int(tokens[at + 2])
    except ValueError:
        raise Unreadable(f"{where}: point ( {tokens[at + 1]} {tokens[at + 2]} ) is not in whole units") from None


def parse_row(tokens, line):
    where = f"line {line}, ROW"
    if len(tokens) != 13 or tokens[6] != "DO" or tokens[8] != "BY" or tokens[10] != "STEP":
        raise Unreadable(f"{where}: expected 'ROW name site x y orient DO n BY m STEP dx dy', "
                         f"found '{' '.join(tokens)}'")
    try:
        [int(value) for value in tokens[3:5] + tokens[7:8] + tokens[9:10] + tokens[11:13]]
    except ValueError:
        raise Unreadable(f"{where}: a number of '{' '.join(tokens)}' is not whole") from None
    return tokens


def parse_pin(tokens, line):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"line {line}: a pin statement must start with '- name'")
    pin = {"name": tokens[1], "net": None, "special": False, "direction": None, "use": None, "ports": []}
    where = f"line {line}, pin {pin['name']}"
    at = 2
    port = None
    while at < len(tokens):
        if tokens[at] != "+":
            raise Unreadable(f"{where}: expected '+' at '{tokens[at]}'")
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if at >= len(tokens):
                raise Unreadable(f"{where}: {keyword} has no value")
            pin[keyword.lower()] = tokens[at]
            at += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[at]
            at += 1
            if tokens[at] != "(":
                raise Unreadable(f"{where}: layer {layer} has '{tokens[at]}' before its shape, "
                                 "which this script does not take")
            low = point(tokens, at, where)
            high = point(tokens, at + 4, where)
            at += 8
            port["shapes"].append((layer, low, high))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            location = point(tokens, at, where)
            if at + 4 >= len(tokens):
                raise Unreadable(f"{where}: {keyword} has no orientation")
            port["place"] = (keyword, location, tokens[at + 4])
            at += 5
        else:
            raise Unreadable(f"{where}: '+ {keyword}' is not taken by this script")
    if pin["net"] is None or pin["direction"] is None:
        raise Unreadable(f"{where}: NET or DIRECTION is missing")
    if not pin["ports"]:
        raise Unreadable(f"{where}: the pin has no shape")
    for port in pin["ports"]:
        if not port["shapes"]:
            raise Unreadable(f"{where}: a port has no LAYER shape")
        if port["place"] is None:
            raise Unreadable(f"{where}: a port is not placed")
    return pin


def read_outline(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    found = {"header": [], "design": None, "units": None, "die": None, "rows": [], "pins": None}
    with handle:
        stream = statements(handle)
        for line, tokens in stream:
            keyword = tokens[0]
            if keyword in HEADER_KEYWORDS:
                found["header"].append(tokens)
            elif keyword == "DESIGN":
                if len(tokens) != 2:
                    raise Unreadable(f"line {line}: DESIGN must name one design")
                found["design"] = tokens[1]
            elif keyword == "UNITS":
                if tokens[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(tokens) != 4 or not tokens[3].isdigit():
                    raise Unreadable(f"line {line}: expected 'UNITS DISTANCE MICRONS n'")
                found["units"] = int(tokens[3])
            elif keyword == "DIEAREA":
                if len(tokens) != 9:
                    raise Unreadable(f"line {line}: DIEAREA must be a rectangle of two points")
                found["die"] = (point(tokens, 1, f"line {line}, DIEAREA"), point(tokens, 5, f"line {line}, DIEAREA"))
            elif keyword == "ROW":
                found["rows"].append(parse_row(tokens, line))
            elif keyword == "PINS":
                if len(tokens) != 2 or not tokens[1].isdigit():
                    raise Unreadable(f"line {line}: expected 'PINS n'")
                declared = int(tokens[1])
                pins = []
                for pin_line, pin_tokens in stream:
                    if pin_tokens[:2] == ["END", "PINS"]:
                        break
                    pins.append(parse_pin(pin_tokens, pin_line))
                else:
                    raise Unreadable("section PINS has no END PINS line")
                if len(pins) != declared:
                    raise Unreadable(f"PINS declares {declared} pins and holds {len(pins)}")
                found["pins"] = pins
            elif keyword == "END" and tokens[1:] == ["DESIGN"]:
                break
            elif keyword in SKIPPED_SECTIONS or keyword in SKIPPED_STATEMENTS:
                continue
            else:
                raise Unreadable(f"line {line}: statement '{keyword}' is not known to this script")
    for key, name in (("design", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA"), ("pins", "PINS")):
        if found[key] is None:
            raise Unreadable(f"{path} has no {name}")
    if not found["rows"]:
        raise Unreadable(f"{path} has no ROW, so its core is not defined")
    return found


def shape_text(low, high):
    return f"( {low[0]} {low[1]} ) ( {high[0]} {high[1]} )"


def write_outline(found, comment, out):
    lines = [f"# {comment}"]
    lines += [" ".join(tokens) + " ;" for tokens in found["header"]]
    lines.append(f"DESIGN {found['design']} ;")
    lines.append(f"UNITS DISTANCE MICRONS {found['units']} ;")
    lines.append(f"DIEAREA {shape_text(*found['die'])} ;")
    lines += [" ".join(tokens) + " ;" for tokens in found["rows"]]
    lines.append(f"PINS {len(found['pins'])} ;")
    for pin in found["pins"]:
        head = f"    - {pin['name']} + NET {pin['net']}"
        if pin["special"]:
            head += " + SPECIAL"
        head += f" + DIRECTION {pin['direction']}"
        if pin["use"]:
            head += f" + USE {pin['use']}"
        lines.append(head)
        for port in pin["ports"]:
            lines.append("      + PORT")
            for layer, low, high in port["shapes"]:
                lines.append(f"        + LAYER {layer} {shape_text(low, high)}")
            status, location, orient = port["place"]
            lines.append(f"        + {status} ( {location[0]} {location[1]} ) {orient}")
        lines[-1] += " ;"
    lines.append("END PINS")
    lines.append("END DESIGN")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Outline, rows and pins of a final DEF, as the chip's top sees them.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the first line of the output")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        found = read_outline(args.def_file)
    except Unreadable as error:
        print(f"OUTLINE_PINS FAIL {error}", file=sys.stderr)
        return 1
    write_outline(found, f"Written by scripts/outline_pins.py from {args.source}", args.out)
    (x0, y0), (x1, y1) = found["die"]
    print(f"OUTLINE_PINS wrote {args.out}: die {x1 - x0} x {y1 - y0}, {len(found['rows'])} rows, "
          f"{len(found['pins'])} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
