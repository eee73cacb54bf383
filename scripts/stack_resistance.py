#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

CHECKED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6")

# The grid layers' figures in ohms a square or a cut, as the specification
# states them
STATED = {"M5": 0.463, "M6": 0.380, "M7": 0.401, "V4": 11.8, "V5": 11.8, "V6": 8.2}

TOLERANCE = 0.005
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RC_SETTINGS = "setRC.tcl"

# The flow's RC settings give kilohms a micron and kilohms a cut, the units of
# the kit's Liberty files.
OHMS = 1000.0


class Unreadable(Exception):
    pass


def lef_layers(path):
    """Type, width in um and stated resistance (or None) of each LAYER block of a technology LEF."""
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    text = re.sub(r"#[^\n]*", "", path.read_text())
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = re.sub(r'"[^"]*"', "", body)
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        resistance = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;", body, re.M)
        layers[name] = (kind and kind[1], width and float(width[1]), resistance and float(resistance[1]))
    if not layers:
        raise Unreadable(f"{path} has no LAYER")
    return layers


def rc_settings(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    values = {}
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line.startswith("set_layer_rc"):
            continue
        match = re.fullmatch(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+([\d.eE+-]+)(\s+-capacitance\s+\S+)?", line)
        if not match:
            raise Unreadable(f"{path}: cannot read '{line}'")
        values[match[2]] = float(match[3])
    return values


def database_table(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    rows = [line.split("\t") for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not rows or rows[0] != ["layer", "type", "resistance", "width_um"]:
        raise Unreadable(f"{path} has no table of layers")
    table = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise Unreadable(f"{path}: cannot read '{' '.join(row)}'")
        try:
            table[row[0]] = float(row[2])
        except ValueError:
            raise Unreadable(f"{path}: cannot read '{' '.join(row)}'") from None
    if not table:
        raise Unreadable(f"{path} lists no layer")
    return table


def close(value, wanted):
    return value is not None and value > 0 and abs(value - wanted) <= TOLERANCE * wanted


def shown(value):
    return "none" if not value else f"{value:.4g}"


def main():
    parser = argparse.ArgumentParser(description="Compare the layer resistances of the trimmed stack with the installed kit's.")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"installed kit {args.kit}", f"technology LEF {args.lef}", f"database table {args.database}"]
    try:
        installed = lef_layers(args.kit / TECH_LEF)
        settings = rc_settings(args.kit / RC_SETTINGS)
        trimmed = lef_layers(args.lef)
        database = database_table(args.database)
    except Unreadable as error:
        lines.append(f"STACK_RESISTANCE FAIL cannot run: {error}")
        return finish(args.report, lines, False)

    # KIT VALUES
    # A figure that the installed technology LEF states wins. The kit states
    # none, so each comes from the RC settings, a routing layer's per micron
    # times its least width.
    kit, faults = {}, []
    for name in CHECKED:
        kind, width, stated = installed.get(name, (None, None, None))
        if stated:
            kit[name] = (stated, "installed technology LEF")
        elif name in settings and kind == "ROUTING" and width:
            kit[name] = (settings[name] * OHMS * width, f"RC settings, {settings[name]:.4g} kohm/um x {width} um")
        elif name in settings and kind == "CUT":
            kit[name] = (settings[name] * OHMS, f"RC settings, {settings[name]:.4g} kohm")
        else:
            lines.append(f"STACK_RESISTANCE FAIL cannot run: the installed kit gives no resistance for {name}")
            return finish(args.report, lines, False)
        if name in STATED and not close(kit[name][0], STATED[name]):
            faults.append(f"{name}: the kit gives {kit[name][0]:.4g}, the specification {STATED[name]}")

    # COMPARISON
    lines.append(f"{'layer':<6}{'unit':<8}{'kit':>8}{'installed LEF':>15}{'trimmed LEF':>13}{'database':>10}  kit source")
    for name in CHECKED:
        value, source = kit[name]
        unit = "ohm/sq" if installed[name][0] == "ROUTING" else "ohm/cut"
        in_lef = trimmed.get(name, (None, None, None))[2]
        in_database = database.get(name)
        lines.append(f"{name:<6}{unit:<8}{value:>8.4g}{shown(installed[name][2]):>15}{shown(in_lef):>13}"
                     f"{shown(in_database):>10}  {source}")
        # The trimmed LEF must state what the installed one states, which for
        # this kit is nothing, so the database has to carry the figure.
        if in_lef != installed[name][2]:
            faults.append(f"{name}: the trimmed LEF gives {shown(in_lef)}, the installed LEF {shown(installed[name][2])}")
        if not close(in_database, value):
            faults.append(f"{name}: the database gives {shown(in_database)}, the kit {value:.4g} {unit}")

    lines += faults
    passed = not faults
    if passed:
        lines.append(f"STACK_RESISTANCE PASS {len(CHECKED)} layers carry the kit's resistance within {100 * TOLERANCE:.1f}%")
    else:
        lines.append(f"STACK_RESISTANCE FAIL {len(faults)} figures missing or different")
    return finish(args.report, lines, passed)


def finish(report, lines, passed):
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
