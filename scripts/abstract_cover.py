#!/usr/bin/env python3
"""Block metal that its abstract leaves uncovered, by layer; exits 1 on any."""

import argparse
import re
import sys

import klayout.db as db

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GDS_LAYER = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
             "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
VIAS = {"V1": ("M1", "M2"), "V2": ("M2", "M3"), "V3": ("M3", "M4"), "V4": ("M4", "M5"),
        "V5": ("M5", "M6"), "V6": ("M6", "M7")}

# Drawing and pin purposes of the flow's GDS
DATATYPES = (0, 251)


def read_lef(path, macro):
    """OBS and PIN rectangles of one macro, by layer, in um."""
    obstructions = {}
    pins = {}
    size = None
    inside = False
    section = None
    pin_name = None
    layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = "pin"
                pin_name = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and section:
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                if words[0] == "RECT":
                    x0, y0, x1, y1 = numbers[:4]
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                else:
                    points = list(zip(numbers[0::2], numbers[1::2]))
                target = obstructions if section == "obs" else pins
                target.setdefault(layer, []).append((pin_name if section == "pin" else None, points))
    if size is None:
        sys.exit(f"abstract_cover: macro {macro} not found in {path}")
    return size, obstructions, pins


def to_region(shapes, dbu):
    region = db.Region()
    for _, points in shapes:
        region.insert(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--cell", default="btu_slice")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the macro to check, in um (default: all of it)")
    parser.add_argument("--list", type=int, default=5, help="uncovered shapes listed per layer")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"abstract_cover: no cell {args.cell} in {args.gds}")
    size, obstructions, pins = read_lef(args.lef, args.cell)
    height = size[1]

    if args.window:
        x0, y0, x1, y1 = args.window
        window = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
    else:
        window = cell.bbox()
    window_region = db.Region(window)

    # A metal shape must lie under the obstruction or a pin of its own layer, and a
    # via under both of its metals, or the top's router can't see it.
    def drawn(name):
        region = db.Region()
        for datatype in DATATYPES:
            index = layout.find_layer(GDS_LAYER[name], datatype)
            if index is not None:
                region += db.Region(cell.begin_shapes_rec_touching(index, window))
        return region.merged() & window_region

    covers = {}
    for name in METALS:
        covers[name] = (to_region(obstructions.get(name, []), dbu) + to_region(pins.get(name, []), dbu)).merged()

    print(f"{args.cell} {size[0]:.3f} x {size[1]:.3f} um, window "
          f"{window.left * dbu:.3f} {window.bottom * dbu:.3f} {window.right * dbu:.3f} {window.top * dbu:.3f}")
    print(f"{'layer':6} {'shapes':>8} {'uncovered':>10} {'area um2':>10} {'deepest from top edge um':>25}")
    total = 0
    for name in METALS + list(VIAS):
        shapes = drawn(name)
        if name in VIAS:
            below, above = VIAS[name]
            open_part = shapes - (covers[below] & covers[above])
        else:
            open_part = shapes - covers[name]
        pieces = [polygon for polygon in open_part.each()]
        if not pieces and shapes.is_empty():
            continue
        area = sum(polygon.area() for polygon in pieces) * dbu * dbu
        deepest = max((height - polygon.bbox().bottom * dbu for polygon in pieces), default=0.0)
        print(f"{name:6} {shapes.count():8d} {len(pieces):10d} {area:10.4f} {deepest:25.3f}")
        for polygon in sorted(pieces, key=lambda p: (p.bbox().left, p.bbox().bottom))[:args.list]:
            box = polygon.bbox()
            print(f"       {box.left * dbu:9.3f} {box.bottom * dbu:9.3f} {box.right * dbu:9.3f} {box.top * dbu:9.3f}")
        total += len(pieces)

    print(f"uncovered shapes: {total}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
