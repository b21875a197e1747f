#!/usr/bin/env python3
# Spare cluster picture
#
# usage: draw_spares.py PLACED.def REGIONS.tsv OUT.png LEF...
# Draws the macros, their halos, the keep-out, the spare regions and the spare clusters of a placed layout.
# Runs in a Python that has the klayout module ($PYTHON_EXE).
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

WIDTH_PIXELS = 900
MACRO_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def read_def(path, sizes):
    die = None
    macros, clusters, halos, keepout = [], defaultdict(list), [], None
    section = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    blockage = re.compile(r"PLACEMENT (\+ SOFT )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / unit for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (float(x) / unit, float(y) / unit, float(x) / unit + width, float(y) / unit + height)
                if master in MACRO_MASTERS:
                    macros.append(box)
                elif name.startswith("spare_"):
                    clusters[name.split("_")[1]].append(box)
            elif section == "BLOCKAGES":
                match = blockage.search(line)
                if match:
                    box = tuple(float(value) / unit for value in match.groups()[1:])
                    if match.group(1):
                        halos.append(box)
                    else:
                        keepout = box
    if die is None or keepout is None or not clusters:
        sys.exit(f"draw_spares: {path} has no die area, keep-out or spare cells")
    return die, macros, clusters, halos, keepout


def main(argv):
    if len(argv) < 4:
        sys.exit("usage: draw_spares.py PLACED.def REGIONS.tsv OUT.png LEF...")
    layout_path, regions_path, image_path, lef_files = argv[0], argv[1], argv[2], argv[3:]
    die, macros, clusters, halos, keepout = read_def(layout_path, read_sizes(lef_files))
    with open(regions_path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    regions = [tuple(float(value) for value in row[2:6]) for row in rows]
    print(f"draw_spares: {len(macros)} macros, {len(clusters)} clusters, {len(regions)} regions")

    # Build a layout of boxes, one layer each
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("plb_spares")
    layers = {}
    for index, name in enumerate(("die", "region", "halo", "macro", "keepout", "full", "small")):
        layers[name] = layout.layer(index + 1, 0)

    def add(layer, box):
        top.shapes(layers[layer]).insert(db.DBox(*box))

    add("die", die)
    for box in regions:
        add("region", box)
    for box in halos:
        add("halo", box)
    for box in macros:
        add("macro", box)
    add("keepout", keepout)
    for cells in clusters.values():
        kind = "full" if len(cells) > 16 else "small"
        add(kind, (min(c[0] for c in cells) - 0.5, min(c[1] for c in cells) - 0.5,
                   max(c[2] for c in cells) + 0.5, max(c[3] for c in cells) + 0.5))

    # Draw the layers
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    styles = {
        "die": (0x000000, 0xffffff, 1),
        "region": (0x3060c0, 0xe8eef8, 0),
        "halo": (0xd0d0d0, 0xe0e0e0, 0),
        "macro": (0x606060, 0xa0a0a0, 0),
        "keepout": (0xc03030, 0xf0c0c0, 0),
        "full": (0x008000, 0x20b020, 0),
        "small": (0xc06000, 0xff9020, 0),
    }
    view.clear_layers()
    for name, (frame, fill, hollow) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2.0, 2.0))
    height_pixels = int(WIDTH_PIXELS * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(image_path, WIDTH_PIXELS, height_pixels)
    print(f"draw_spares: {image_path} written")


if __name__ == "__main__":
    main(sys.argv[1:])
