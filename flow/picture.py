#!/usr/bin/env python3
"""Picture of a placed or routed layout, drawn from its DEF, with the cells coloured by unit."""

import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# first match wins: (label, colour, instance name pattern)
UNITS = [
    ("change-order cells", 0x00b0ff, r"eco_"),
    ("spare cells", 0xff00ff, r"spare_"),
    ("pass-through stages", 0x000000, r"u_daq\."),
    ("capture registers", 0xffd700, r".*\.read_(data|strobe)_q"),
    ("hit writers", 0x2ca02c, r"u_hit_writer"),
    ("candidate lanes", 0xff7f0e, r"u_pipeline\.u_lane"),
    ("second evaluator", 0xe377c2, r"u_pipeline\.u_evaluator\[1\]"),
    ("evaluators", 0xd62728, r"u_pipeline\.u_evaluator"),
    ("window, select, fit", 0x8c564b, r"u_pipeline\."),
    ("AHB slave, register file", 0x9467bd, r"u_(ahb|regs)\."),
    ("queue, coefficients, results", 0x17becf, r"u_(queue|coef|results|slots)\."),
]
OTHER = ("other cells", 0xb0b0b0)
MACRO = ("macros", 0x404060)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section):
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--mark", help="instance name pattern whose cells get a dark blue ring, to show them at a small scale")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placed")
    kinds = [MACRO] + [(label, colour) for label, colour, _ in UNITS] + [OTHER]
    layers = {label: layout.layer(index + 1, 0) for index, (label, _) in enumerate(kinds)}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
    rings = layout.layer(101, 0)
    mark = re.compile(args.mark) if args.mark else None
    marked = 0

    patterns = [(label, re.compile(pattern)) for label, _, pattern in UNITS]
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_IHPSG13"):
            label = MACRO[0]
        else:
            label = next((label for label, pattern in patterns if pattern.match(name)), OTHER[0])
        top.shapes(layers[label]).insert(db.DBox(x, y, x + width, y + height))
        if mark and mark.match(name):
            top.shapes(rings).insert(db.DBox(x - 6, y - 6, x + width + 6, y + height + 6))
            marked += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for label, colour in kinds:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layers[label]).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerProperties()
    properties.source = "100/0@1"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerProperties()
    properties.source = "101/0@1"
    properties.frame_color = 0x0000a0
    properties.dither_pattern = 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 10))
    view.max_hier()
    height = int(args.width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20))
    view.save_image(args.out, args.width, height)
    print(f"picture: {len(components)} instances drawn into {args.out}"
          + (f", {marked} of them ringed" if mark else ""))


if __name__ == "__main__":
    main()
