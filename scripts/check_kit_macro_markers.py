#!/usr/bin/env python3
"""DRC markers of a context run that lie inside the kit's SRAMs, which the block carries in its GDS.

At the block's own level the kit's SRAMs are black boxes to the deck. Inside the hardened block's
GDS they are not, so their own layout is checked too. This check passes only where every marker
lies inside an SRAM instance and every SRAM cell of the merged GDS has the kit's own shapes on every layer.
"""
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SRAM = re.compile(r"^RM_IHPSG13_1P_\w+_c\d_bm_bist$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def markers(run):
    files = sorted(glob.glob(os.path.join(run, "drc", "*.lyrdb")))
    if not files:
        sys.exit(f"{run}/drc: no marker database")
    found = []
    for path in files:
        root = ElementTree.parse(path).getroot()
        for item in root.iter("item"):
            category = item.findtext("category", "").strip("'")
            for value in item.iter("value"):
                text = value.text or ""
                numbers = [float(n) for n in NUMBER.findall(text.split(":", 1)[-1])]
                if len(numbers) < 2 or len(numbers) % 2:
                    sys.exit(f"{path}: marker not understood: {text}")
                xs, ys = numbers[0::2], numbers[1::2]
                found.append((os.path.basename(path), category, min(xs), min(ys), max(xs), max(ys)))
    return found


def same_layout(ours, ours_cell, kit, kit_cell):
    """Each layer's merged shapes equal; repeated copies of a shape do not count."""
    layers = {}
    for layout, cell, side in ((ours, ours_cell, 0), (kit, kit_cell, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = (layout, cell, index)
    differing = []
    for key, sides in sorted(layers.items()):
        regions = []
        for side in sides:
            if side is None:
                regions.append(db.Region())
            else:
                layout, cell, index = side
                region = db.Region(cell.begin_shapes_rec(index))
                region.transform(db.ICplxTrans(layout.dbu / 0.001))
                regions.append(region)
        if not (regions[0] ^ regions[1]).is_empty():
            differing.append(key)
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the context's sign-off run folder")
    parser.add_argument("--gds", required=True, help="the merged GDS that the run checked")
    parser.add_argument("--kit-gds", required=True, help="folder of the kit's SRAM GDS files")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    boxes = []
    names = set()
    instances = top.begin_instances_rec()
    instances.targets = [cell.cell_index() for cell in layout.each_cell() if SRAM.match(cell.name)]
    for instance in instances:
        cell = layout.cell(instance.inst_cell().cell_index())
        if SRAM.match(cell.name):
            box = cell.dbbox().transformed(instance.dtrans() * instance.inst_dtrans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            names.add(cell.name)
    if not boxes:
        sys.exit(f"{args.gds}: no kit SRAM instance")

    failed = 0
    for name in sorted(names):
        kit = db.Layout()
        kit.read(os.path.join(args.kit_gds, f"{name}.gds"))
        differing = same_layout(layout, layout.cell(name), kit, kit.cell(name))
        failed += bool(differing)
        print(f"{name}: {'as the kit' if not differing else 'differs from the kit'}'s layout"
              + (f" on layers {differing}" if differing else ""))

    inside = {}
    outside = []
    for source, category, left, bottom, right, top_edge in markers(args.run):
        if any(box[0] <= left and box[1] <= bottom and right <= box[2] and top_edge <= box[3] for box in boxes):
            inside[category] = inside.get(category, 0) + 1
        else:
            outside.append((source, category, left, bottom))
    print(f"{len(boxes)} SRAM instances")
    for category, count in sorted(inside.items()):
        print(f"inside the kit's SRAMs: {category}: {count}")
    for source, category, left, bottom in outside[:20]:
        print(f"OUTSIDE: {source} {category} at ({left:.3f}, {bottom:.3f})")
    print(f"{sum(inside.values())} markers inside the kit's SRAMs, {len(outside)} outside")
    sys.exit(1 if outside or failed else 0)


if __name__ == "__main__":
    main()
