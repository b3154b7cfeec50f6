#!/usr/bin/env python3
"""Picture of the routed chip context: the block, the ring's port buffers and the TopMetal2 straps,
with the east edge's result ports enlarged beside it."""

import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# label, colour, fill
KINDS = [
    ("block", 0xc8c8d8, True),
    ("input buffers", 0x2ca02c, True),
    ("output and clock buffers", 0xd62728, True),
    ("VDD straps", 0xff7f0e, False),
    ("VSS straps", 0x1f77b4, False),
    ("signal wires", 0x505050, True),
]
ZOOM = 8.0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=560)
    parser.add_argument("--zoom", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="area in um to show enlarged; default the east edge's result ports")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("context")
    layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(KINDS)}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(*die))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    drawn = 0
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        if master == "track_fitter":
            label = "block"
        elif name.startswith("u_in_") and master == "sg13g2_buf_2":
            label = "input buffers"
        else:
            label = "output and clock buffers"
        width, height = sizes[master]
        x, y = int(x) / units, int(y) / units
        top.shapes(layers[label]).insert(db.DBox(x, y, x + width, y + height))
        drawn += 1

    straps = 0
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    for net, body in re.findall(r"^\s*-\s+(VDD|VSS)\b(.*?);\s*$", special, re.S | re.M):
        for width, x1, y1, x2, y2 in re.findall(
                r"TopMetal2\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                body):
            half = int(width) / 2 / units
            low, high = sorted((int(x1) / units, int(x2) / units))
            top.shapes(layers[f"{net} straps"]).insert(
                db.DBox(low, int(y1) / units - half, high, int(y1) / units + half))
            straps += 1

    wires = 0
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for layer, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(Metal\d)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)", nets):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        path = db.DPath([db.DPoint(int(x1) / units, int(y1) / units), db.DPoint(int(x2) / units, int(y2) / units)], 0.2)
        top.shapes(layers["signal wires"]).insert(path)
        wires += 1

    # the enlarged area, drawn to the east of the die, and its frame on the die
    if args.zoom:
        area = db.DBox(*args.zoom)
    else:
        ports = [(float(y) / units) for y in re.findall(
            r"-\s+result_\S+\s+\+\s+NET.*?\+\s+FIXED\s+\(\s*-?\d+\s+(-?\d+)\s*\)", text, re.S)]
        area = db.DBox(die[2] - 60, min(ports) - 15, die[2], max(ports) + 15)
    frame = layout.layer(101, 0)
    enlarged = layout.create_cell("enlarged")
    for index in list(layers.values()) + [outline]:
        region = db.Region(top.begin_shapes_rec(index)) & db.Region(area.to_itype(layout.dbu))
        enlarged.shapes(index).insert(region)
    placement = db.DCplxTrans(ZOOM, 0, False, die[2] + 60 - area.left * ZOOM, die[3] / 2 - area.center().y * ZOOM)
    picture = layout.create_cell("picture")
    picture.insert(db.DCellInstArray(top.cell_index(), db.DTrans()))
    picture.insert(db.DCellInstArray(enlarged.cell_index(), placement))
    picture.shapes(frame).insert(area)
    picture.shapes(frame).insert(placement * area)
    picture.shapes(frame).insert(db.DPath([area.p2, (placement * area).p1], 1.0))
    right = (placement * area).right

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for label, colour, fill in KINDS:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layers[label]).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    for source, colour in (("100/0@1", 0x000000), ("101/0@1", 0x0000a0)):
        properties = lay.LayerProperties()
        properties.source = source
        properties.frame_color = colour
        properties.dither_pattern = 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.select_cell(picture.cell_index(), 0)
    view.zoom_box(db.DBox(die[0] - 10, die[1] - 10, right + 10, die[3] + 10))
    view.max_hier()
    height = int(args.width * (die[3] - die[1] + 20) / (right - die[0] + 20))
    view.save_image(args.out, args.width, height)
    print(f"picture: {drawn} instances, {straps} straps and {wires} wire segments drawn into {args.out}, "
          f"({area.left:.1f}, {area.bottom:.1f}) to ({area.right:.1f}, {area.top:.1f}) um enlarged {ZOOM:g} times")


if __name__ == "__main__":
    main()
