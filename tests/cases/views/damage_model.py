import argparse
import re
from pathlib import Path


def group_end(text, start):
    """The index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced braces")


def pin_group(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"the model has no pin {pin}")
    return start, group_end(text, start)


def timing_groups(text, start, end):
    groups = []
    position = text.find("timing()", start, end)
    while position >= 0:
        stop = group_end(text, position)
        groups.append((position, stop))
        position = text.find("timing()", stop, end)
    return groups


def scaled(group, factor):
    # Only the delay tables change; the transitions stay as they were.
    def scale(match):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number[0]) * factor:.2f}", match[2])
        return match[1] + values
    return re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^;]*)", scale, group)


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of a slow timing model.")
    parser.add_argument("model", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--scale-pin", default="dec_valid", help="output whose clock-to-output is scaled")
    parser.add_argument("--factor", type=float, default=1.1)
    parser.add_argument("--remove-pin", default="harq_rsp_valid", help="input whose checks are removed")
    args = parser.parse_args()
    text = args.model.read_text()
    args.folder.mkdir(parents=True, exist_ok=True)

    # One clock-to-output arc, its late and early tables, scaled
    start, end = pin_group(text, args.scale_pin)
    arcs = [(first, last) for first, last in timing_groups(text, start, end) if "rising_edge" in text[first:last]]
    if not arcs:
        raise SystemExit(f"{args.scale_pin} has no clock-to-output arc")
    damaged = text
    for first, last in reversed(arcs):
        damaged = damaged[:first] + scaled(damaged[first:last], args.factor) + damaged[last:]
    (args.folder / "scaled_arc.lib").write_text(damaged)

    # Every setup and hold arc of one input removed
    start, end = pin_group(text, args.remove_pin)
    groups = timing_groups(text, start, end)
    if not groups:
        raise SystemExit(f"{args.remove_pin} has no arc")
    damaged = text
    for first, last in reversed(groups):
        damaged = damaged[:first] + damaged[last:]
    (args.folder / "missing_arc.lib").write_text(damaged)

    # The slow model under the fast model's name, which is what the fast
    # view amounts to when it takes the slow corner's delays
    library = re.search(r"library \((\w+)_slow\)", text)
    if library is None:
        raise SystemExit(f"{args.model} is not a slow model")
    (args.folder / "slow_as_fast.lib").write_text(text.replace(library[0], f"library ({library[1]}_fast)", 1))
    print(f"damaged copies of {args.model} in {args.folder}: scaled_arc ({args.scale_pin} x {args.factor}), "
          f"missing_arc ({args.remove_pin}), slow_as_fast")


if __name__ == "__main__":
    main()
