#!/usr/bin/env python3
"""Scan twin of a patched netlist

usage: eco_scan_netlist.py LAYOUT_NETLIST PATCHED_NETLIST OUTPUT

Gives every register of the patched netlist the scan flop, scan enable and
scan input that it has in the layout, and the scan outputs their last flops,
so that the layout takes on only the functional change. New registers become
scan flops too and join the chain of the layout flop whose name they share
most, right behind it. The chain lengths are printed as the stitching prints
them.
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
CHAINS = 8

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def fail(message):
    print(f"eco: FAIL  {message}")
    sys.exit(1)


def strip(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), strip(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: strip(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins, match.start(), match.end())
    return instances


def drivers(instances, text):
    driven = {}
    for name, (master, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driven[net] = (name, pin)
    aliases = {strip(left): strip(right) for left, right in ASSIGN.findall(text)}
    return driven, aliases


# Trace a scan input back through buffers to its flop or port
def scan_source(net, instances, driven, aliases):
    inverted = False
    for _ in range(200):
        if net in aliases:
            net = aliases[net]
            continue
        if net.startswith("scan_in["):
            if inverted:
                fail(f"scan net {net} passes an odd number of inverters")
            return ("port", net)
        if net not in driven:
            fail(f"scan net {net} has no driver")
        name, pin = driven[net]
        master = instances[name][0]
        if master.startswith("SDFH") and pin == "QN":
            if inverted:
                fail(f"scan net {net} from {name} passes an odd number of inverters")
            return ("flop", name)
        if master.startswith(("BUF", "HB", "INV")):
            inverted ^= master.startswith("INV")
            net = instances[name][1]["A"]
            continue
        fail(f"scan net {net} is driven by {master} {name}, not a buffer, an inverter or a scan flop")
    fail(f"scan net {net} does not end")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?|[0-9]+'[bh][0-9a-fA-F]+", name):
        return name
    return f"\\{name} "


def main(layout_path, patched_path, output_path):
    layout_text = open(layout_path).read()
    patched_text = open(patched_path).read()
    layout = read_instances(layout_text)
    patched = read_instances(patched_text)
    print(f"eco: {len(layout)} cells in the layout netlist, {len(patched)} in the patched netlist")

    # Find the layout's chains
    driven, aliases = drivers(layout, layout_text)
    scan_flops = {name: cell for name, cell in layout.items() if cell[0].startswith("SDFH")}
    source = {name: scan_source(cell[1]["SI"], layout, driven, aliases) for name, cell in scan_flops.items()}
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = aliases.get(port, port)
        source[port] = scan_source(net, layout, driven, aliases)
    successor = {}
    for sink, link in source.items():
        if link in successor:
            fail(f"{link[1]} feeds two scan inputs")
        successor[link] = sink
    print(f"eco: {len(scan_flops)} scan flops in the layout")

    # Sort the registers of the patched netlist
    flops = {name: cell for name, cell in patched.items() if cell[0].split("_ASAP7")[0] in SCAN_TWIN}
    kept_plain = [name for name in flops if name in layout and not layout[name][0].startswith("SDFH")]
    new_flops = sorted(name for name in flops if name not in layout)
    lost = [name for name in scan_flops if name not in flops]
    if lost:
        fail(f"{len(lost)} scan flops of the layout are not registers of the patched netlist, such as {lost[0]}")
    print(f"eco: {len(flops)} registers, {len(new_flops)} new, {len(kept_plain)} plain in the layout")

    # Put new registers behind the layout flop with the longest common name
    if new_flops:
        stem = re.sub(r"\[[0-9]+\].*$", "", new_flops[0])
        anchor = max(sorted(scan_flops), key=lambda name: len(prefix(name, stem)))
        print(f"eco: new registers join the chain behind {anchor}")
        after = successor[("flop", anchor)]
        previous = ("flop", anchor)
        for name in new_flops:
            source[name] = previous
            previous = ("flop", name)
        source[after] = previous

    # Name the output net of every source flop
    wires = []
    qn_net = {}
    for link in set(source.values()):
        if link[0] != "flop":
            continue
        pins = flops[link[1]][1]
        net = pins.get("QN", "")
        if not net:
            net = f"eco_scan_{len(wires)}"
            wires.append(net)
        qn_net[link[1]] = net

    def link_net(link):
        return link[1] if link[0] == "port" else qn_net[link[1]]

    # Rewrite the registers
    edits = []
    for name, (master, pins, start, end) in flops.items():
        if name in layout:
            if not layout[name][0].startswith("SDFH"):
                continue
            scan_master = layout[name][0]
        else:
            kind, flavour = master.split("_ASAP7")
            scan_master = f"{SCAN_TWIN[kind]}_ASAP7{flavour}"
        connections = dict(pins)
        connections["QN"] = qn_net.get(name, pins.get("QN", ""))
        connections["SE"] = "scan_en"
        connections["SI"] = link_net(source[name])
        body = ",\n".join(f"    .{pin}({escaped(net) if net else ''})" for pin, net in connections.items())
        edits.append((start, end, f"  {scan_master} {escaped(name)} (\n{body}\n  );"))

    # Drive the scan outputs from their last flops
    tie_nets = set()
    for name, (master, pins, start, end) in patched.items():
        if master.startswith("BUF") and pins.get("Y", "").startswith("scan_out["):
            tie_nets.add(pins["A"])
            edits.append((start, end, ""))
    for name, (master, pins, start, end) in patched.items():
        if master.startswith("TIELO") and pins.get("L") in tie_nets:
            users = sum(1 for cell in patched.values() for net in cell[1].values() if net == pins["L"])
            if users == CHAINS + 1:
                edits.append((start, end, ""))
    assigns = "".join(f"  assign scan_out[{chain}] = {escaped(link_net(source[f'scan_out[{chain}]']))};\n"
                      for chain in range(CHAINS))
    declarations = "".join(f"  wire {net};\n" for net in wires)

    # Write the netlist
    edits.sort()
    pieces = []
    cursor = 0
    for start, end, replacement in edits:
        pieces.append(patched_text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(patched_text[cursor:])
    text = "".join(pieces)
    first = INSTANCE.search(text).start()
    closing = text.rindex("endmodule")
    text = text[:first] + declarations + text[first:closing] + assigns + text[closing:]
    with open(output_path, "w") as handle:
        handle.write("// Generated by scripts/eco_scan_netlist.py from the patched netlist and the layout netlist\n")
        handle.write(text)

    # Print the chain lengths
    for chain in range(CHAINS):
        length = 0
        link = source[f"scan_out[{chain}]"]
        while link[0] == "flop":
            length += 1
            link = source[link[1]]
        if link != ("port", f"scan_in[{chain}]"):
            fail(f"chain {chain} starts at {link[1]}")
        print(f"flow: chain {chain} has {length} flops")
    print(f"eco: wrote {output_path}")


def prefix(first, second):
    length = 0
    for left, right in zip(first, second):
        if left != right:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    main(*sys.argv[1:])
