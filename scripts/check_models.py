#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Both figures are derived in "Own sign-off checks", section "Checks of the
# views".
TOLERANCE = 3.0               # ps, model less flat layout at any port
CORNER_RATIO = (1.4, 2.2)     # slow over fast clock-to-output

COLUMNS = ("setup", "hold", "late", "early")


class Unreadable(Exception):
    pass


def read_table(path):
    """{port: (direction, {column: ps or None})} from a table of the port timing script."""
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", *COLUMNS]:
        raise Unreadable(f"{path} has no header")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("input", "output"):
            raise Unreadable(f"{path}: cannot read '{line}'")
        try:
            values = {column: None if value == "-" else float(value) for column, value in zip(COLUMNS, fields[2:])}
        except ValueError:
            raise Unreadable(f"{path}: cannot read '{line}'") from None
        rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Unreadable(f"{path} lists no port")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold a timing model's port timing to the flat layout's.")
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--slow-model", type=Path, help="the slow model's table, when the model is the fast one")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"flat {args.flat}", f"model {args.model}"]
    try:
        flat = read_table(args.flat)
        model = read_table(args.model)
        slow = read_table(args.slow_model) if args.slow_model else None
    except Unreadable as error:
        lines.append(f"VIEW_MODEL FAIL cannot run: {error}")
        return finish(args.report, lines, [], False)
    faults = []

    # PORTS
    # A port with timing in one and none in the other is an arc too many or
    # too few. Supply ports have no timing in either.
    worst = {column: (0.0, "") for column in COLUMNS}
    compared = 0
    for port in sorted(set(flat) | set(model)):
        flat_values = flat.get(port, ("", {}))[1]
        model_values = model.get(port, ("", {}))[1]
        for column in COLUMNS:
            expected, found = flat_values.get(column), model_values.get(column)
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                faults.append(f"{port} {column}: {'no arc in the model' if found is None else 'an arc that the layout lacks'}")
                continue
            compared += 1
            difference = found - expected
            if abs(difference) > abs(worst[column][0]):
                worst[column] = (difference, port)
            if abs(difference) > TOLERANCE:
                faults.append(f"{port} {column}: model {found:.1f} ps, layout {expected:.1f} ps")
    if not compared:
        faults.append("no port is timed in both")
    lines.append(f"{len(flat)} ports, {compared} figures compared, tolerance {TOLERANCE} ps")
    for column in COLUMNS:
        difference, port = worst[column]
        lines.append(f"worst {column} difference, model less layout: {difference:+.2f} ps at {port or 'none'}")

    # CORNERS
    # The slow model's clock-to-output over the fast one's, at every output
    if slow is not None:
        ratios = {}
        for port, (direction, values) in model.items():
            late = values.get("late")
            slow_late = slow.get(port, ("", {}))[1].get("late")
            if direction == "output" and late and slow_late:
                ratios[port] = slow_late / late
        if not ratios:
            faults.append("no output has a clock-to-output in both models")
        else:
            low, high = min(ratios, key=ratios.get), max(ratios, key=ratios.get)
            lines.append(f"slow over fast clock-to-output: {ratios[low]:.3f} at {low} to {ratios[high]:.3f} at {high}, "
                         f"{len(ratios)} outputs, allowed {CORNER_RATIO[0]} to {CORNER_RATIO[1]}")
            for port, ratio in sorted(ratios.items()):
                if not CORNER_RATIO[0] <= ratio <= CORNER_RATIO[1]:
                    faults.append(f"{port} slow over fast clock-to-output {ratio:.3f}")
    return finish(args.report, lines, faults, True)


def finish(report, lines, faults, ran):
    for fault in faults[:20]:
        lines.append(f"fault: {fault}")
    if len(faults) > 20:
        lines.append(f"and {len(faults) - 20} more faults")
    if faults:
        lines.append(f"VIEW_MODEL FAIL {len(faults)} faults, first: {faults[0]}")
    elif ran:
        lines.append("VIEW_MODEL PASS every port agrees with the layout")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if ran and not faults else 1


if __name__ == "__main__":
    sys.exit(main())
