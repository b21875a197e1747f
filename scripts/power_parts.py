#!/usr/bin/env python3
# Power by part from the sign-off power report
import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict

MACRO_KINDS = {
    "fakeram_256x128": "ownership SRAMs",
    "fakeram_256x64": "park SRAMs",
    "fakeregfile_128x64": "counter regfiles",
}
UNITS = (
    (re.compile(r"^u_lane\d"), "lanes"),
    (re.compile(r"^u_redirect"), "redirect table"),
    (re.compile(r"^u_rebalance"), "rebalance engine"),
    (re.compile(r"^(g_pool|u_xbar|g_responder|u_responder)"), "pool queues"),
    (re.compile(r"^(u_ring|u_regs|u_.*reset)"), "register ring and resets"),
)


def part_of(name, cell):
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    for macro, label in MACRO_KINDS.items():
        if cell == macro:
            return f"macro: {label}"
    if cell.startswith("ICG"):
        return "clock gates: macro pins" if cell.startswith("ICGx8") else "clock gates: registers"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("clkbuf", "clkload", "delaybuf", "cts")):
        return "clock tree buffers"
    kind = "registers" if cell.startswith(("DFF", "SDF", "ASYNC")) else "logic"
    for pattern, unit in UNITS:
        if pattern.match(name):
            return f"{kind}: {unit}"
    return f"{kind}: other (ports, repair and unnamed)"


def main():
    parser = argparse.ArgumentParser(description="Sum power/instances.tsv by part")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw is added to each macro")
    args = parser.parse_args()
    print(f"power parts: reading {args.instances}", flush=True)

    stated = {}
    if args.limits:
        with open(args.limits, "rb") as handle:
            stated = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        if not stated:
            sys.exit(f"power parts: FAIL  {args.limits} states no macro_mw")

    totals = defaultdict(float)
    counts = defaultdict(int)
    rows = 0
    with open(args.instances, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or ())
        if missing:
            sys.exit(f"power parts: FAIL  no column {', '.join(sorted(missing))}")
        for row in reader:
            rows += 1
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power parts: FAIL  unreadable line {rows + 1}: {row}")
            part = part_of(row["instance"], row["cell"])
            if part is None:
                continue
            totals[part] += watts * 1e3
            counts[part] += 1
            if row["cell"] in stated:
                totals["macro: stated SRAM power"] += stated[row["cell"]]
                counts["macro: stated SRAM power"] += 1
    if rows == 0:
        sys.exit("power parts: FAIL  the report has no instances")

    print(f"{'part':48} {'instances':>9} {'mW':>8}")
    for part in sorted(totals):
        print(f"{part:48} {counts[part]:9d} {totals[part]:8.2f}")
    print(f"{'total':48} {sum(counts.values()):9d} {sum(totals.values()):8.2f}")


if __name__ == "__main__":
    main()
