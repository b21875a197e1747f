#!/usr/bin/env python3
# Outline, pins and pin order against those of release 1.0
import sys
from pathlib import Path

from abstract_pins import read_abstract


def reference(path):
    """Return a reference file's lines without its first line, which names its source."""
    lines = Path(path).read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("#"):
        raise SystemExit(f"views: FAIL  {path} has no source line")
    return lines[1:]


def main(argv):
    if len(argv) != 2:
        raise SystemExit("usage: views_equal.py REFERENCE_DIR VIEWS_DIR")
    references, views = Path(argv[0]), Path(argv[1])
    failed = 0

    # Compare the abstract's outline and pins
    abstract = read_abstract(views / "plb.lef")
    expected = reference(references / "plb_abstract_pins.txt")
    pins = sum(1 for line in abstract if line.startswith("PIN "))
    if abstract == expected:
        print(f"views: pass  plb.lef outline and {pins} pins equal to release 1.0")
    else:
        first = next(i for i, (a, b) in enumerate(zip(abstract + [""], expected + [""])) if a != b)
        print(f"views: FAIL  plb.lef differs from release 1.0 at line {first + 1}: "
              f"'{abstract[first] if first < len(abstract) else ''}' against "
              f"'{expected[first] if first < len(expected) else ''}'")
        failed += 1

    # Compare the pin order
    order = (views / "plb_pins.csv").read_text().splitlines()
    expected = reference(references / "plb_pins.csv")
    if order == expected:
        print(f"views: pass  plb_pins.csv equal to release 1.0 ({len(order) - 1} ports)")
    else:
        first = next(i for i, (a, b) in enumerate(zip(order + [""], expected + [""])) if a != b)
        print(f"views: FAIL  plb_pins.csv differs from release 1.0 at row {first + 1}")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
