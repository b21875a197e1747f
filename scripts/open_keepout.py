#!/usr/bin/env python3
# Keep-out opening in a block abstract
import re
import sys

USAGE = "usage: open_keepout.py IN.lef OUT.lef X0 Y0 X1 Y1 LAYER..."
RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def cut(rect, hole):
    """Return the parts of rect outside hole."""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if x1 <= h0 or x0 >= h1 or y1 <= k0 or y0 >= k1:
        return [rect]
    parts = []
    if y0 < k0:
        parts.append((x0, y0, x1, k0))
    if y1 > k1:
        parts.append((x0, k1, x1, y1))
    middle_low, middle_high = max(y0, k0), min(y1, k1)
    if x0 < h0:
        parts.append((x0, middle_low, h0, middle_high))
    if x1 > h1:
        parts.append((h1, middle_low, x1, middle_high))
    return parts


def main(argv):
    if len(argv) < 7:
        sys.exit(USAGE)
    source, target = argv[0], argv[1]
    hole = tuple(float(value) for value in argv[2:6])
    layers = set(argv[6:])
    lines = open(source).read().split("\n")

    # Rewrite the obstructions of the listed layers
    output = []
    in_obs = False
    layer = None
    opened = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer in layers and words[:1] == ["POLYGON"]:
            sys.exit(f"open_keepout: a polygon on {layer} can't be cut")
        elif in_obs and layer in layers and words[:1] == ["RECT"]:
            match = RECT.match(line)
            if not match:
                sys.exit(f"open_keepout: unparsed line: {line.strip()}")
            rect = tuple(float(value) for value in match.groups()[1:])
            parts = cut(rect, hole)
            if parts != [rect]:
                opened += 1
                for part in parts:
                    output.append(match.group(1) + "RECT  " + " ".join(f"{value:g}" for value in part) + " ;")
                continue
        output.append(line)

    # Refuse an abstract that had nothing to open
    if opened == 0:
        sys.exit("open_keepout: no obstruction covered the keep-out")
    open(target, "w").write("\n".join(output))
    print(f"open_keepout: {opened} obstructions cut around the keep-out on {' '.join(sorted(layers))}")


if __name__ == "__main__":
    main(sys.argv[1:])
