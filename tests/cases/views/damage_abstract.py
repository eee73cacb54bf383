import argparse
import re
from pathlib import Path


def signal_pin(text):
    """The first signal pin, its block of text, and the start of that block."""
    for match in re.finditer(r"  PIN (\S+)\n(.*?)  END \1\n", text, re.S):
        if "USE SIGNAL" in match[2]:
            return match[1], match[0], match.start()
    raise SystemExit("the abstract has no signal pin")


def moved(block, size):
    # Along the pin's own edge by 2.16 um, so the pin stays on the die boundary
    # and only its place is wrong.
    match = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    if x1 <= 0 or x2 >= size[0]:
        y1, y2 = y1 - 2.16, y2 - 2.16
    else:
        x1, x2 = x1 - 2.16, x2 - 2.16
    return block.replace(match[0], f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of a LEF abstract.")
    parser.add_argument("abstract", type=Path)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    text = args.abstract.read_text()
    args.folder.mkdir(parents=True, exist_ok=True)
    size_match = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    size = (float(size_match[1]), float(size_match[2]))
    name, block, start = signal_pin(text)

    cases = {}
    cases["moved_pin"] = text.replace(block, moved(block, size), 1)

    layer = re.search(r"LAYER (M\d) ;", block)[1]
    other = "M6" if layer != "M6" else "M7"
    cases["pin_layer"] = text.replace(block, block.replace(f"LAYER {layer} ;", f"LAYER {other} ;"), 1)

    obstructions = text.index("  OBS\n")
    kept = re.sub(r"    LAYER M6 ;\n(     RECT .*\n)+", "", text[obstructions:], count=1)
    cases["missing_obstruction"] = text[:obstructions] + kept

    cases["m8_shape"] = text.replace("  OBS\n", f"  OBS\n    LAYER M8 ;\n     RECT  0 0 {size[0]} {size[1]} ;\n", 1)

    cases["wrong_size"] = text.replace(size_match[0], f"SIZE {size[0] - 0.54:.3f} BY {size[1]} ;", 1)

    for case, damaged in cases.items():
        if damaged == text:
            raise SystemExit(f"the {case} case left the abstract unchanged")
        (args.folder / f"{case}.lef").write_text(damaged)
    print(f"damaged copies of {args.abstract} in {args.folder}, pin {name}: {', '.join(cases)}")


if __name__ == "__main__":
    main()
