#!/usr/bin/env python3
"""Picture of a placed or routed level with each unit's cells in its own colour.

usage: unit_picture.py DEF PNG WIDTH LEF...

Run with a Python that has the klayout module. Cells are drawn as filled boxes
from the DEF's components and the LEF sizes, without wires, so that the units'
shapes stay readable at the size of a page. Only cells whose names carry their
unit are drawn, which in a flat netlist are the registers; gates and buffers
have generated names and are left out. Macros and hardened partitions are
drawn as outlines with their names.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6,
           0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8, 0x800000, 0xaaffc3,
           0x808000, 0xffd8b1, 0x000075, 0xa9a9a9]


def read_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes, blocks


def read_def(path):
    units_per_micron = 1000.0
    die = None
    components = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units_per_micron = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match is None:
        sys.exit("unit_picture: no DIEAREA in " + path)
    die = [int(value) / units_per_micron for value in match.groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if section is None:
        sys.exit("unit_picture: no COMPONENTS in " + path)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section.group(1).split(";"):
        match = pattern.search(entry)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units_per_micron,
                               int(y) / units_per_micron, orient))
    return die, components


def unit_of(name):
    match = re.match(r"([A-Za-z0-9_]+)[.\[]", name)
    return match.group(1) if match else None


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes, blocks = read_sizes(sys.argv[4:])
    die, components = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    counts = {}
    outline = layout.layer(db.LayerInfo(100, 0, "outline"))
    labels = layout.layer(db.LayerInfo(101, 0, "labels"))
    top.shapes(outline).insert(db.DBox(*die))
    centres = {}

    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit("unit_picture: no LEF size for " + master)
        width_um, height_um = sizes[master]
        if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
            width_um, height_um = height_um, width_um
        box = db.DBox(x, y, x + width_um, y + height_um)
        if master in blocks or width_um * height_um > 100:
            top.shapes(outline).insert(box)
            top.shapes(labels).insert(db.DText(unit_of(name) or name, db.DTrans(box.center())))
            continue
        unit = unit_of(name)
        if unit is None:
            continue
        if unit not in layers:
            layers[unit] = layout.layer(db.LayerInfo(len(layers) + 1, 0, unit))
        top.shapes(layers[unit]).insert(box)
        counts[unit] = counts.get(unit, 0) + 1
        sx, sy, count = centres.get(unit, (0.0, 0.0, 0))
        centres[unit] = (sx + x, sy + y, count + 1)

    for unit, (sx, sy, count) in centres.items():
        if count >= 200:
            top.shapes(labels).insert(db.DText(unit, db.DTrans(db.DPoint(sx / count, sy / count))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(max(die[2] - die[0], die[3] - die[1]) / 70))
    view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    for number, (unit, layer) in enumerate(sorted(layers.items())):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % (layout.get_info(layer).layer)
        colour = PALETTE[number % len(PALETTE)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = unit
        view.insert_layer(view.end_layers(), properties)
    for source, colour in (("100/0@1", 0x000000), ("101/0@1", 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(png_path, width, height)

    for unit in sorted(counts):
        print("unit %-20s %7d cells, colour #%06x" % (unit, counts[unit],
              PALETTE[sorted(layers).index(unit) % len(PALETTE)]))


if __name__ == "__main__":
    main()
