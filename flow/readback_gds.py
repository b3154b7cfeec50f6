"""Hand-off GDS read back into KLayout and held to the LEF abstract's outline and pins."""

import argparse
import csv
import re
import sys

import klayout.db as db


def layer_map(path):
    """Pin shape and pin label layers of each metal, from the flow's GDS layer map."""
    shapes, labels = {}, {}
    with open(path) as layer_file:
        for line in layer_file:
            words = line.split()
            if len(words) != 4 or words[0].startswith('#'):
                continue
            name, purposes, number, datatype = words
            if name == 'NAME' and purposes.endswith('/PIN'):
                labels[purposes[:-4]] = (int(number), int(datatype))
            elif purposes == 'PIN,LEFPIN':
                shapes[name] = (int(number), int(datatype))
    return shapes, labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--pins', required=True, help='pin list of the abstract readback')
    parser.add_argument('--map', required=True, help="the flow's GDS layer map")
    parser.add_argument('--top', default='track_fitter')
    args = parser.parse_args()
    faults = []

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f'figure top_cells {" ".join(tops)}')
    if tops != [args.top]:
        print(f'readback fault: top cells {tops}, expected {args.top} alone')
        return 1
    top = layout.top_cell()
    print(f'figure cells {layout.cells()}')

    # outline against the abstract's size
    box = top.dbbox()
    print(f'figure bbox_um {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}')
    with open(args.lef) as lef:
        size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', lef.read(), re.M)
    width, height = float(size.group(1)), float(size.group(2))
    print(f'figure lef_size_um {width:.3f} {height:.3f}')
    if box.left < 0 or box.bottom < 0 or box.right > width + 1e-3 or box.top > height + 1e-3:
        faults.append('GDS reaches outside the LEF outline')

    # cells and macros placed in the top cell; the rest of its instances are vias
    masters = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(('sg13g2_', 'RM_IHPSG13')):
            masters[name] = masters.get(name, 0) + 1
    print(f'figure cell_instances {sum(masters.values())} of {len(masters)} masters')
    for name in sorted(masters):
        if name.startswith('RM_IHPSG13'):
            outline = layout.cell(name).dbbox()
            print(f'figure macro {name} {masters[name]} of {outline.width():.2f} x {outline.height():.2f} um')
            if outline.empty():
                faults.append(f'macro {name} has no layout')

    # every LEF pin has a label of its name on its own layer, over a pin shape
    shape_layers, label_layers = layer_map(args.map)
    labels = {}
    for metal, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text.string, []).append((metal, shape.text.trans.disp))
    pin_shapes = {}
    for metal, (number, datatype) in shape_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            pin_shapes[metal] = db.Region(top.shapes(index))
            if pin_shapes[metal].count():
                print(f'figure pin_shapes {metal} {pin_shapes[metal].count()}')
    print(f'figure labels {sum(len(places) for places in labels.values())}')

    with open(args.pins) as pin_file:
        lef_pins = list(csv.DictReader(pin_file))
    missing, elsewhere, bare = [], [], []
    for pin in {row['pin']: row for row in lef_pins}.values():
        places = labels.get(pin['pin'], [])
        if not places:
            missing.append(pin['pin'])
            continue
        on_layer = [point for metal, point in places if metal == pin['layer']]
        if not on_layer:
            elsewhere.append(pin['pin'])
            continue
        region = pin_shapes.get(pin['layer'], db.Region())
        if not any(region.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).count()
                   for point in on_layer):
            bare.append(pin['pin'])
    print(f'figure pins_without_label {len(missing)}')
    print(f'figure labels_on_other_layer {len(elsewhere)}')
    print(f'figure labels_off_pin_shape {len(bare)}')
    for name, names in (('no label', missing), ('label on another layer', elsewhere),
                        ('label off the pin shapes', bare)):
        if names:
            faults.append(f'{len(names)} pins with {name}: {" ".join(names[:10])}')

    for fault in faults:
        print(f'readback fault: {fault}')
    if faults:
        return 1
    print('readback: GDS read and held to the abstract')
    return 0


if __name__ == '__main__':
    sys.exit(main())
