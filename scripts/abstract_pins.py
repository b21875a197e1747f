#!/usr/bin/env python3
# Outline and pins of a LEF abstract
import sys


def read_abstract(path):
    """Return the SIZE line and every PIN block of the one MACRO in a LEF file, whitespace normalized."""
    lines = []
    pin = None
    size = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = " ".join(words)
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                lines.append(" ".join(words))
            elif pin is not None:
                lines.append("  " + " ".join(words))
                if words[0] == "END" and words[1:] == [pin]:
                    pin = None
    if size is None:
        raise SystemExit(f"abstract: FAIL  {path} has no SIZE")
    if pin is not None:
        raise SystemExit(f"abstract: FAIL  {path} ends inside PIN {pin}")
    if not any(line.startswith("PIN ") for line in lines):
        raise SystemExit(f"abstract: FAIL  {path} has no PIN")
    return [size] + lines


def main(argv):
    if len(argv) != 1:
        raise SystemExit("usage: abstract_pins.py LEF")
    for line in read_abstract(argv[0]):
        print(line)


if __name__ == "__main__":
    main(sys.argv[1:])
