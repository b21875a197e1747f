#!/usr/bin/env python3
# Pin order against the floorplan
import csv
import sys

HEADER = ["port", "edge", "index", "distance_um", "layer", "x_um", "y_um", "width_um", "height_um"]
EDGES = ("west", "north", "east", "south")
LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


class Unusable(Exception):
    pass


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def intended_groups():
    """Return the floorplan's pin groups of each edge, each in order from the start of the edge.

    West and east run from the south corner, north and south from the west corner, and every bus has
    bit 0 first. The lanes run rxN_valid, rxN_desc, rxN_ready, lane 0 first. Each responder runs
    valid, desc, pool, marker, credit, mret_valid, mret_tag, responder 0 first. The north edge holds
    core_rst_n and core_clk in the clock gap, then the ring beyond the north row. The scan and test
    pins run scan_in, scan_out, scan_en, test_mode.
    """
    lanes = []
    for lane in range(4):
        lanes += [f"rx{lane}_valid", *bus(f"rx{lane}_desc", 64), f"rx{lane}_ready"]
    responders = []
    for responder in range(8):
        name = f"rsp{responder}"
        responders += [f"{name}_valid", *bus(f"{name}_desc", 64), *bus(f"{name}_pool", 6),
                       f"{name}_marker", f"{name}_credit", f"{name}_mret_valid", *bus(f"{name}_mret_tag", 5)]
    core = ["core_rst_n", "core_clk"]
    ring = ["ring_rst_n", "ring_clk", "ring_in_valid", *bus("ring_in_data", 16),
            "ring_out_valid", *bus("ring_out_data", 16)]
    test = [*bus("scan_in", 8), *bus("scan_out", 8), "scan_en", "test_mode"]
    return {
        "west": [("lanes", lanes)],
        "north": [("core", core), ("ring", ring)],
        "east": [("responders", responders)],
        "south": [("test", test)],
    }


def read_pins(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unusable(f"can't read {path}: {error.strerror}")
    with handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        raise Unusable(f"{path} does not start with the header {','.join(HEADER)}")
    pins = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != len(HEADER) or row[1] not in EDGES:
                raise ValueError
            name, edge, layer = row[0], row[1], row[4]
            index = int(row[2])
            distance, x, y, width, height = (float(value) for value in row[3:4] + row[5:])
        except ValueError:
            raise Unusable(f"unparsed line {number}: {','.join(row)}")
        if name in pins:
            raise Unusable(f"port {name} is listed twice")
        pins[name] = dict(edge=edge, index=index, distance=distance, layer=layer, x=x, y=y,
                          width=width, height=height)
    return pins


def pitches(distances):
    steps = [later - earlier for earlier, later in zip(distances, distances[1:])]
    if not steps:
        return "one pin"
    return f"pitch {min(steps):.3f} to {max(steps):.3f} um, mean {sum(steps) / len(steps):.3f} um"


def check(path):
    print(f"pins: reading {path}", flush=True)
    pins = read_pins(path)
    groups = intended_groups()
    intended = [name for edge in EDGES for _, names in groups[edge] for name in names]
    missing = [name for name in intended if name not in pins]
    if missing:
        raise Unusable(f"{len(missing)} of the {len(intended)} ports are missing, first {' '.join(missing[:4])}")
    unknown = sorted(set(pins) - set(intended))
    print(f"pins: {len(pins)} ports listed, {len(intended)} in the floorplan rules")
    faults = []
    if unknown:
        faults.append(f"{len(unknown)} listed ports are not in the rules, first {' '.join(unknown[:4])}")

    # Compare each edge with the rules
    for edge in EDGES:
        listed = sorted((pin["distance"], name) for name, pin in pins.items() if pin["edge"] == edge)
        order = [name for _, name in listed]
        expected = [name for _, names in groups[edge] for name in names]
        print(f"pins: {edge} edge, {len(order)} ports", flush=True)

        # Check position, layer and index of every pin
        for index, name in enumerate(order):
            pin = pins[name]
            centre = pin["y"] if edge in ("west", "east") else pin["x"]
            if pin["index"] != index or abs(pin["distance"] - centre) > 0.0005:
                faults.append(f"{name} has index {pin['index']} at {pin['distance']:.3f} um, "
                              f"counted {index} at {centre:.3f} um")
            if pin["layer"] != LAYERS[edge]:
                faults.append(f"{name} is on {pin['layer']}, not {LAYERS[edge]}")
        distances = [distance for distance, _ in listed]
        if len(set(distances)) != len(distances):
            faults.append(f"two {edge} pins share one position")

        # Compare the order
        wrong = [(index, got, want) for index, (got, want) in enumerate(zip(order, expected)) if got != want]
        if len(order) != len(expected):
            faults.append(f"{edge} edge holds {len(order)} ports, the rules place {len(expected)} there")
        for index, got, want in wrong[:4]:
            print(f"pins: {edge} position {index} holds {got} where the rules place {want}")
        if wrong:
            faults.append(f"{len(wrong)} of the {len(order)} {edge} positions out of order, "
                          f"first {wrong[0][1]} at position {wrong[0][0]}")

        # Report the pitch of each group
        for label, names in groups[edge]:
            group = sorted(pins[name]["distance"] for name in names if pins[name]["edge"] == edge)
            if not group:
                continue
            print(f"pins: {edge} {label}, {len(group)} pins from {group[0]:.3f} to {group[-1]:.3f} um, "
                  f"{pitches(group)}")
    return len(pins), faults


def main(argv):
    if len(argv) != 1:
        sys.exit("usage: check_pin_order.py PINS.csv")
    try:
        count, faults = check(argv[0])
    except Unusable as problem:
        print(f"pins: FAIL  {problem}")
        return 1
    for fault in faults[:10]:
        print(f"pins: {fault}")
    if faults:
        more = f", and {len(faults) - 1} more faults" if len(faults) > 1 else ""
        print(f"pins: FAIL  {faults[0]}{more}")
        return 1
    print(f"pins: PASS  {count} ports in the floorplan order on all four edges")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
