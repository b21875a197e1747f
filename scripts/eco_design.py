#!/usr/bin/env python3
"""Design list of the patched copy, with paths from the project's root

usage: eco_design.py COPY_ROOT OUTPUT
"""
import json
import sys


def main(root, output):
    design = json.load(open(f"{root}/design.json"))
    prefix = root.rstrip("/") + "/"

    # Point the sources and the testbench at the copy
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]
    design["spec"] = prefix + design["spec"]
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: {len(design['files'])} sources and {len(bench['files'])} testbench files of {root} in {output}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    main(*sys.argv[1:])
