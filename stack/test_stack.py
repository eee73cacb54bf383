#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def run(*words):
    done = subprocess.run([sys.executable, *map(str, words)], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(description="Trim into a scratch folder, then show the check passing on it and failing on each damaged case.")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--cases", type=Path, default=HERE.parent / "tests" / "cases" / "stack")
    args = parser.parse_args()

    target = args.work / "platform"
    code, text = run(HERE / "trim_stack.py", "--to", target, "--quiet")
    if code:
        sys.exit(f"trim failed:\n{text}")

    passed, failed = 0, 0
    code, text = run(HERE / "check_stack.py", "--to", target)
    if code == 0:
        passed += 1
        print(f"clean copy: {text.strip()}")
    else:
        failed += 1
        print(f"clean copy: the check fails\n{text}")

    cases = sorted(args.cases.glob("*.json"))
    if not cases:
        sys.exit(f"no cases in {args.cases}")
    for case in cases:
        damage = json.loads(case.read_text())
        path = target / damage["file"]
        original = path.read_text()
        if original.count(damage["find"]) != 1:
            failed += 1
            print(f"{case.name}: the text to change is not found once in {damage['file']}")
            continue
        path.write_text(original.replace(damage["find"], damage["replace"]))
        code, text = run(HERE / "check_stack.py", "--to", target)
        path.write_text(original)
        if code != 0 and damage["expect"] in text:
            passed += 1
            print(f"{case.name}: caught ({damage['expect']})")
        else:
            failed += 1
            print(f"{case.name}: not caught as expected (exit {code})\n{text}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
