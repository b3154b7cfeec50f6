#!/usr/bin/env python3
"""Outline, macro places and pin places of the track fitter, from its synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# The core was sized at RTL freeze for 48% starting utilization at 1.4:1 and is fixed from
# then on, so that later netlists of the same RTL keep the outline, macro places and pins.
# A derivative gives its own fixed core with --core; --size prints the core that the freeze
# rule gives for a netlist, for the freeze of a new RTL.
CORE_WIDTH = 1588.32
CORE_HEIGHT = 2226.42
FREEZE_UTILIZATION = 0.48
FREEZE_ASPECT = 1.4

# die margin around the core, in sites and rows
MARGIN_SITES = 21
MARGIN_ROWS = 3

# Macro spacing, um. The stack's channels carry both 64-bit macros' read data, write data
# and masks out at their two mouths, and at 50 um a global route of the placed design
# overflowed there by about 12,000 tracks, so they are twice that. The column's channels
# get 60 um for the hit pins and the read data of two banks.
PIN_CHANNEL = 60.0
STACK_CHANNEL = 100.0
BACK_GAP = 10.0
DAQ_CORRIDOR = 100.0

# pin layers and the spacing of neighbouring pins, in tracks
EDGE_LAYER = {"north": "Metal2", "south": "Metal2", "west": "Metal3", "east": "Metal3"}
TRACK_PITCH = {"Metal2": 0.48, "Metal3": 0.42}
PIN_SPACING_TRACKS = 2

SMALL = "RM_IHPSG13_1P_256x16_c2_bm_bist"
WIDE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
QUEUE = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# west column, north to south: (superlayer, bank); each pair shares a pin channel
COLUMN = [
    (0, "even_bank"), (0, "odd_bank"),
    (0, "xt"), (1, "xt"),
    (1, "even_bank"), (1, "odd_bank"),
    (2, "even_bank"), (2, "odd_bank"),
    (2, "xt"), (3, "xt"),
    (3, "even_bank"), (3, "odd_bank"),
]

# north-east stack, north to south
STACK = ["queue", "bank2", "bank1", "bank0"]


def read_lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        found = re.search(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
        if found and re.search(r"CLASS\s+CORE\b", found.group(2)):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            site = (float(size.group(1)), float(size.group(2)))
    return sizes, site


def read_netlist(path):
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+(\w+)", text)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
            else:
                ports.append((name, direction))
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances
                 if master not in ("module", "input", "output", "inout", "wire")]
    return header.group(1), ports, instances


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def find_macros(instances):
    found = {}
    for master, name in instances:
        plain = name.replace("/", ".")
        match = re.match(r"u_hit_writer(\d)\.u_(xt|even_bank|odd_bank)\.", plain)
        if master == SMALL and match:
            found[(int(match.group(1)), match.group(2))] = (master, name)
            continue
        match = re.match(r"u_coef\.u_(bank\d)\.", plain)
        if master == WIDE and match:
            found[match.group(1)] = (master, name)
            continue
        if master == QUEUE and plain.startswith("u_queue."):
            found["queue"] = (master, name)
            continue
        if master.startswith("RM_IHPSG13"):
            sys.exit(f"floorplan: macro {name} ({master}) has no place in the floorplan")
    missing = [key for key in COLUMN + STACK if key not in found]
    if missing:
        sys.exit(f"floorplan: no macro found for {missing}")
    return found


def stack_down(keys, found, sizes, top, row, core_y, channel):
    """Places face-to-face pairs from the top down: the upper one R0 with its pins facing
    down, the lower one mirrored (MX) with its pins facing up."""
    places = []
    edge = top
    for index, key in enumerate(keys):
        master, name = found[key]
        height = sizes[master][1]
        upper = index % 2 == 0
        if index > 0:
            edge -= BACK_GAP if upper else channel
        y = snap_down(edge - height, row, core_y)
        places.append({"key": key, "name": name, "master": master, "y": y,
                       "width": sizes[master][0], "height": height,
                       "orientation": "R0" if upper else "MX"})
        edge = y
    return places


def spread(names, center, pitch, low, high, grid):
    length = (len(names) - 1) * pitch
    start = min(max(center - length / 2, low), high - length)
    start = snap_up(start, grid)
    if start < low - 1e-6 or start + length > high + 1e-6:
        sys.exit(f"floorplan: {len(names)} pins do not fit between {low:.2f} and {high:.2f}")
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        default=(CORE_WIDTH, CORE_HEIGHT), help="fixed core size, um")
    parser.add_argument("--size", action="store_true",
                        help="print the core that the freeze rule gives for the netlist, and stop")
    args = parser.parse_args()
    if not args.size and not args.out:
        parser.error("--out is needed unless --size is given")

    sizes, (site_width, row) = read_lef_sizes(args.lef)
    top, ports, instances = read_netlist(args.netlist)
    found = find_macros(instances)

    # outline
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for master, _ in instances:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
        else:
            cell_area += width * height
            cells += 1
    if args.size:
        core_area = (cell_area + macro_area) / FREEZE_UTILIZATION
        width = snap_up(math.sqrt(core_area / FREEZE_ASPECT), site_width)
        height = snap_up(width * FREEZE_ASPECT, row)
        margin_x = MARGIN_SITES * site_width
        margin_y = MARGIN_ROWS * row
        die_width = width + 2 * margin_x
        die_height = height + 2 * margin_y
        print(f"freeze size: {cells} cells, {cell_area:.1f} um2 of cells and {macro_area:.1f} um2 "
              f"of macros at {100 * FREEZE_UTILIZATION:.0f}% and {FREEZE_ASPECT}:1: core "
              f"{width:.2f} x {height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
              f"die area {die_width * die_height:.0f} um2")
        return
    core_width, core_height = args.core
    if abs(core_width / site_width - round(core_width / site_width)) > 1e-6 or \
            abs(core_height / row - round(core_height / row)) > 1e-6:
        sys.exit("floorplan: the core is not a whole number of sites and rows")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    margin_x = MARGIN_SITES * site_width
    margin_y = MARGIN_ROWS * row
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)

    # west column, flush with the core's west and north edges
    column = stack_down(COLUMN, found, sizes, core[3], row, core[1], PIN_CHANNEL)
    for place in column:
        place["x"] = core[0]
    column_east = core[0] + sizes[SMALL][0]

    # north-east stack, west of the macro-free corridor
    stack_west = snap_down(core[2] - DAQ_CORRIDOR - sizes[WIDE][0], site_width, core[0])
    stack = stack_down(STACK, found, sizes, core[3], row, core[1], STACK_CHANNEL)
    for place in stack:
        place["x"] = stack_west
    corridor = (stack_west + sizes[WIDE][0], core[2])
    if column[-1]["y"] < core[1] or stack[-1]["y"] < core[1] or stack_west < column_east:
        sys.exit("floorplan: the macros do not fit in the core")

    # pins
    names = [name for name, _ in ports]
    def bus(prefix):
        return [name for name in names if name == prefix or name.startswith(prefix + "[")]
    def slot_of(superlayer, bank):
        return next(place for place in column if place["key"] == (superlayer, bank))

    groups = []
    for upper, lower in ((0, 1), (2, 3)):
        channel_top = slot_of(upper, "xt")["y"]
        channel_bottom = slot_of(lower, "xt")["y"] + sizes[SMALL][1]
        middle = (channel_top + channel_bottom) / 2
        groups.append(("west", bus(f"hit{upper}_valid") + bus(f"hit{upper}_data"),
                       (middle + channel_top) / 2, middle + 1.0, channel_top - 1.0))
        groups.append(("west", bus(f"hit{lower}_valid") + bus(f"hit{lower}_data"),
                       (middle + channel_bottom) / 2, channel_bottom + 1.0, middle - 1.0))
    middle_region = (column_east + 20.0, stack_west - 20.0)
    groups.append(("north", bus("track_valid") + bus("track_data") + bus("track_ready"),
                   sum(middle_region) / 2, *middle_region))
    groups.append(("north", bus("daq_out"), sum(corridor) / 2, corridor[0] + 2.0, corridor[1] - 2.0))
    groups.append(("south", bus("daq_in"), sum(corridor) / 2, corridor[0] + 2.0, corridor[1] - 2.0))
    groups.append(("east", bus("result_valid") + bus("result_data") + bus("result_ready"),
                   core[1] + 0.4 * core_height, core[1], stack[-1]["y"] - 20.0))
    south_width = corridor[0] - core[0]
    groups.append(("south", bus("test_mode") + bus("scan_en") + bus("scan_in") + bus("scan_out"),
                   core[0] + 0.15 * south_width, core[0], core[0] + 0.3 * south_width))
    ahb = ["ahb_clk", "ahb_rst_n"] + [name for name in names
                                      if name.startswith("ahb_h")]
    groups.append(("south", ahb, core[0] + 0.45 * south_width,
                   core[0] + 0.3 * south_width, core[0] + 0.6 * south_width))
    groups.append(("south", ["rst_n", "clk"], core[0] + 0.7 * south_width,
                   core[0] + 0.6 * south_width, corridor[0]))

    pin_places = []
    placed = set()
    for edge, members, center, low, high in groups:
        layer = EDGE_LAYER[edge]
        grid = TRACK_PITCH[layer]
        for name, position in spread(members, center, PIN_SPACING_TRACKS * grid, low, high, grid):
            if edge in ("north", "south"):
                location = (position, die[3] if edge == "north" else die[1])
            else:
                location = (die[0] if edge == "west" else die[2], position)
            pin_places.append((name, edge, layer, location))
            placed.add(name)
    unplaced = sorted(set(names) - placed)
    if unplaced:
        sys.exit(f"floorplan: no edge for ports {unplaced}")
    daq = {name: location for name, _, _, location in pin_places if name.startswith("daq_")}
    for bit in range(len(bus("daq_in"))):
        if abs(daq[f"daq_in[{bit}]"][0] - daq[f"daq_out[{bit}]"][0]) > 1e-6:
            sys.exit(f"floorplan: daq_in[{bit}] and daq_out[{bit}] are not at the same x")

    # outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text(
        "# generated by flow/floorplan.py from the synthesized netlist\n"
        f"export DIE_AREA = {die[0]:.2f} {die[1]:.2f} {die[2]:.2f} {die[3]:.2f}\n"
        f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}\n")

    lines = ["# generated by flow/floorplan.py from the synthesized netlist"]
    for place in column + stack:
        lines.append(f"place_macro -macro_name {{{place['name']}}} "
                     f"-location {{{place['x']:.2f} {place['y']:.2f}}} "
                     f"-orientation {place['orientation']} -exact")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# generated by flow/floorplan.py from the synthesized netlist"]
    for name, edge, layer, (x, y) in pin_places:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "design": top,
        "cells": cells,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "core": [round(value, 3) for value in core],
        "die": [round(value, 3) for value in die],
        "core_width_um": round(core_width, 2),
        "core_height_um": round(core_height, 2),
        "column_east_um": round(column_east, 2),
        "stack_west_um": round(stack_west, 2),
        "corridor_um": [round(value, 2) for value in corridor],
        "macros": [{"name": place["name"], "master": place["master"], "x": round(place["x"], 3),
                    "y": round(place["y"], 3), "orientation": place["orientation"]}
                   for place in column + stack],
        "pins": {name: edge for name, edge, _, _ in pin_places},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: {cells} cells, {cell_area / 1e6:.3f} mm2 of cells and "
          f"{macro_area / 1e6:.3f} mm2 of macros, core {core_width:.2f} x {core_height:.2f} um, "
          f"starting utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
