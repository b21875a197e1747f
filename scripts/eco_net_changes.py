#!/usr/bin/env python3
"""ECO net changes by cause"""

import argparse
import re
import sys

# Cells that the stage's repair adds, by the names that the repair gives them
REPAIR_NAMES = r"^(load_slew|max_cap|max_length|fanout|split|wire|rebuffer|hold|input|output)[0-9]+$"
CAUSES = ["new", "removed", "changed pins", "rewired beside the change", "repair", "clock"]


def read_nets(path):
    """Return {net: (pins, wiring, use)} and the names of the cells other than fill of a DEF file."""
    nets = {}
    components = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                if not statement[2].startswith("FILLER"):
                    components.add(statement[1])
            else:
                name, entry = parse_net(statement)
                nets[name] = entry
            statement = []
    if not nets or not components:
        sys.exit(f"eco_net_changes: FAIL  {path} has no COMPONENTS or no NETS section")
    return nets, components


def parse_net(words):
    """Split one net statement into its pins, its wiring and its use."""
    if words[0] != "-":
        sys.exit(f"eco_net_changes: FAIL  unparsed net statement: {' '.join(words[:8])}")
    name = words[1]
    pins = set()
    position = 2
    while position < len(words) and words[position] == "(":
        pins.add((words[position + 1], words[position + 2]))
        position += 4
    wiring = []
    use = "SIGNAL"
    routed = False
    for index in range(position, len(words)):
        word = words[index]
        if word == "+":
            routed = words[index + 1] in ("ROUTED", "FIXED", "COVER")
            if words[index + 1] == "USE":
                use = words[index + 2]
            continue
        if routed:
            wiring.append(word)
    return name, (frozenset(pins), " ".join(wiring), use)


def net_cells(entry):
    return {instance for instance, _ in entry[0] if instance != "PIN"}


def classify(start, end, added_repair):
    """Give every net whose pins or wires differ one cause, in the order of CAUSES from the last."""
    start_nets, start_cells = start
    end_nets, _ = end
    causes = {}
    for name in sorted(set(start_nets) | set(end_nets)):
        before = start_nets.get(name)
        after = end_nets.get(name)
        if before is not None and after is not None and before[:2] == after[:2]:
            continue
        entry = after if after is not None else before
        cells = net_cells(entry)
        if entry[2] == "CLOCK" or name.startswith("clknet_"):
            cause = "clock"
        elif cells & added_repair:
            cause = "repair"
        elif before is None:
            cause = "new"
        elif after is None:
            cause = "removed"
        elif before[0] != after[0]:
            cause = "changed pins"
        else:
            cause = "rewired beside the change"
        causes[name] = cause
    return causes


def main():
    parser = argparse.ArgumentParser(description="Compare the nets of an ECO's layout with those of its start")
    parser.add_argument("start_def")
    parser.add_argument("end_def")
    parser.add_argument("--list", help="write every changed net with its cause to this file")
    arguments = parser.parse_args()

    print(f"eco_net_changes: reading {arguments.start_def}", flush=True)
    start = read_nets(arguments.start_def)
    print(f"eco_net_changes: reading {arguments.end_def}", flush=True)
    end = read_nets(arguments.end_def)

    # Pick the repair cells among the added ones
    added = end[1] - start[1]
    added_repair = {cell for cell in added if re.match(REPAIR_NAMES, cell)}
    print(f"eco_net_changes: {len(added)} cells added, {len(start[1] - end[1])} removed, "
          f"{len(added_repair)} of the added by repair, fill not counted")

    causes = classify(start, end, added_repair)
    for cause in CAUSES:
        count = sum(1 for value in causes.values() if value == cause)
        print(f"eco_net_changes: {cause:<26} {count:5d}")
    print(f"eco_net_changes: {'nets rerouted':<26} {len(causes):5d}")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for name, cause in sorted(causes.items(), key=lambda item: (CAUSES.index(item[1]), item[0])):
                entry = end[0].get(name) or start[0].get(name)
                cells = " ".join(sorted(net_cells(entry)))
                handle.write(f"{cause}\t{name}\t{cells}\n")
        print(f"eco_net_changes: net list in {arguments.list}")


if __name__ == "__main__":
    main()
