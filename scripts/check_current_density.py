#!/usr/bin/env python3
"""Holds every segment and via of the supply nets to the technology LEF's DC current limits."""

import argparse
import csv
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET_UM = 4.0
TOLERANCE_DBU = 1.5
ORIENTATIONS = ("N", "S", "FN", "FS", "W", "E", "FW", "FE")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        print("note  " + text)


class Boxes:
    """Rectangles of one layer, found by point."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)

    def add(self, box, data=None):
        low_x = int((box[0] - TOLERANCE_DBU) // self.bucket)
        high_x = int((box[2] + TOLERANCE_DBU) // self.bucket)
        low_y = int((box[1] - TOLERANCE_DBU) // self.bucket)
        high_y = int((box[3] + TOLERANCE_DBU) // self.bucket)
        for column in range(low_x, high_x + 1):
            for row in range(low_y, high_y + 1):
                self.cells[(column, row)].append((box, data))

    def at(self, x, y):
        found = []
        for box, data in self.cells.get((int(x // self.bucket), int(y // self.bucket)), []):
            if (box[0] - TOLERANCE_DBU <= x <= box[2] + TOLERANCE_DBU
                    and box[1] - TOLERANCE_DBU <= y <= box[3] + TOLERANCE_DBU):
                found.append((box, data))
        return found

    def overlapping(self, box):
        found = {}
        for column in range(int(box[0] // self.bucket), int(box[2] // self.bucket) + 1):
            for row in range(int(box[1] // self.bucket), int(box[3] // self.bucket) + 1):
                for other, data in self.cells.get((column, row), []):
                    if (other[0] - TOLERANCE_DBU <= box[2] and box[0] <= other[2] + TOLERANCE_DBU
                            and other[1] - TOLERANCE_DBU <= box[3] and box[1] <= other[3] + TOLERANCE_DBU):
                        found[data] = other
        return found


# LEF statements, each from its keyword on, since PORT and END run into the next one
def statements(text, keywords=("LAYER", "RECT", "POLYGON", "DCCURRENTDENSITY")):
    found = []
    for part in text.split(";"):
        words = part.split()
        first = next((index for index, word in enumerate(words) if word in keywords), None)
        if first is not None:
            found.append(words[first:])
    return found


def numbers(words):
    values = []
    for word in words:
        try:
            values.append(float(word))
        except ValueError:
            pass
    return values


def lef_text(path):
    return re.sub(r"#[^\n]*", "", Path(path).read_text())


# technology LEF: layers in order with their limits, and the cut shapes of its vias
def read_tech_lef(path):
    text = lef_text(path)
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        limit = None
        for words in statements(body):
            if words[0] != "DCCURRENTDENSITY":
                continue
            if len(words) == 3 and words[1] == "AVERAGE" and len(numbers(words)) == 1:
                limit = numbers(words)[0]
            else:
                limit = "not read: " + " ".join(words)
        layers.append({"name": name, "type": kind.group(1) if kind else None, "limit": limit})

    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        layer = None
        shapes = defaultdict(list)
        for words in statements(body):
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(numbers(words)) == 4:
                shapes[layer].append(numbers(words))
        vias[name] = shapes
    return layers, vias


# supply pin rectangles of each cell and macro, in microns, with its size
def read_cell_lefs(paths, pin_names):
    masters = {}
    for path in paths:
        text = lef_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$",
                                            body, re.S | re.M):
                if pin not in pin_names:
                    continue
                layer = None
                rects = []
                for words in statements(pin_body):
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer and len(numbers(words)) == 4:
                        x1, y1, x2, y2 = numbers(words)
                        rects.append((layer, (min(x1, x2) + shift[0], min(y1, y2) + shift[1],
                                              max(x1, x2) + shift[0], max(y1, y2) + shift[1])))
                pins[pin] = rects
            if size:
                masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return masters


# a rectangle of a master placed at location in orient
def place_box(box, size, orient, location):
    width, height = size
    turn = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orient]
    points = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs = [location[0] + x for x, _ in points]
    ys = [location[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def def_section(lines, name):
    inside = False
    for line in lines:
        if not inside:
            inside = line.startswith(name + " ")
            continue
        if line.startswith("END " + name):
            return
        yield line


def read_def(path):
    lines = Path(path).read_text().splitlines()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:200])).group(1))
    design = {"units": units, "vias": {}, "components": [], "nets": {}}

    text = " ".join(def_section(lines, "VIAS"))
    for entry in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry)
        if match:
            design["vias"][match.group(1)] = match.group(2)

    for line in def_section(lines, "COMPONENTS"):
        match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"].append((name, master, int(x), int(y), orient))

    net = None
    for line in def_section(lines, "SPECIALNETS"):
        head = re.match(r"\s*-\s+(\S+)(.*)", line)
        if head:
            net = {"pins": re.findall(r"\(\s*\*\s+(\S+)\s*\)", head.group(2)),
                   "wires": [], "vias": [], "unread": []}
            design["nets"][head.group(1)] = net
        elif net is not None and line.strip() not in ("", ";"):
            read_special_wire(line, net)
    return design


# One special wire: a path, or a via at its last point. Ends are flush unless a point
# gives its own extension.
def read_special_wire(line, net):
    match = re.match(r"\s*(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)"
                     r"(?:\s+\+\s+SHAPE\s+\S+)?\s+(.*?)\s*;?\s*$", line)
    if not match:
        if not re.match(r"\s*\+\s+(USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|FIXEDBUMP)\b", line):
            net["unread"].append(line.strip())
        return
    layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
    points = []
    previous = (None, None)
    for x, y, extension in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)", rest):
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
        points.append((x, y, int(extension) if extension else 0))
        previous = (x, y)
    tail = rest[rest.rfind(")") + 1:].split()
    if tail and points:
        net["vias"].append((tail[0], points[-1][:2], tail[1:]))
    elif len(points) < 2 or width == 0:
        net["unread"].append(line.strip())
        return
    half = width / 2
    for start, end in zip(points, points[1:]):
        if start[1] == end[1]:
            low, high = sorted((start, end))
            net["wires"].append((layer, (low[0] - low[2], start[1] - half,
                                         high[0] + high[2], start[1] + half)))
        elif start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            net["wires"].append((layer, (start[0] - half, low[1] - low[2],
                                         start[0] + half, high[1] + high[2])))
        else:
            net["unread"].append(line.strip())


# cut layer, cut count and outline of a via, relative to its origin, in database units
def via_shape(name, design, lef_vias, layer_types):
    units = design["units"]
    spec = design["vias"].get(name)
    if spec and "+ VIARULE" in spec:
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", spec)
        cut = [int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", spec).groups()]
        space = [int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", spec).groups()]
        enclosure = [int(value) for value in
                     re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", spec).groups()]
        rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", spec)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        origin = re.search(r"\+\s+ORIGIN\s+(-?\d+)\s+(-?\d+)", spec)
        dx, dy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
        half_x = (columns * cut[0] + (columns - 1) * space[0]) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * cut[1] + (rows - 1) * space[1]) / 2 + max(enclosure[1], enclosure[3])
        return layers.group(2), rows * columns, (dx - half_x, dy - half_y, dx + half_x, dy + half_y)

    shapes = defaultdict(list)
    if spec:
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", spec):
            shapes[layer].append([int(x1), int(y1), int(x2), int(y2)])
    elif name in lef_vias:
        for layer, boxes in lef_vias[name].items():
            shapes[layer] = [[value * units for value in box] for box in boxes]
    cuts = [layer for layer in shapes if layer_types.get(layer) == "CUT"]
    if len(cuts) != 1:
        return None, 0, None
    corners = [box for boxes in shapes.values() for box in boxes]
    outline = (min(min(box[0], box[2]) for box in corners), min(min(box[1], box[3]) for box in corners),
               max(max(box[0], box[2]) for box in corners), max(max(box[1], box[3]) for box in corners))
    return cuts[0], len(shapes[cuts[0]]), outline


# Width of a segment: the widest shape that holds both ends, else the narrower of the shapes
# that hold each end. A shape's width is its smaller side, which never overstates it.
def segment_width(boxes, start, end):
    def side(box):
        return min(box[2] - box[0], box[3] - box[1])
    at_start = {box for box, _ in boxes.at(*start)}
    at_end = {box for box, _ in boxes.at(*end)}
    if not at_start or not at_end:
        return None
    both = at_start & at_end
    if both:
        return max(side(box) for box in both)
    return min(max(side(box) for box in at_start), max(side(box) for box in at_end))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# the run's corner, window and layout
def check_run(run, def_path, corner, report):
    try:
        run_report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        report.check(False, f"sign-off report of {run} can't be read: {error}")
        return
    checks = run_report.get("checks", {})
    power = {item["name"]: item["text"] for item in checks.get("power", {}).get("items", [])}
    total = power.get("total", "")
    report.check(f"corner {corner}" in total,
                 f"currents of {run}, corner {corner} wanted: {total or 'no power figure'}")
    for text in checks.get("power", {}).get("notes", []) + checks.get("ir", {}).get("notes", []):
        if "activity is counted" in text or "supplies" in text:
            report.note("sign-off: " + text)
    layout = digest(def_path)
    report.check(layout in run_report.get("inputs", {}).values(),
                 f"{def_path} ({layout[:12]}) is the layout of that run")


# worst figure of each layer and cut
def keep_worst(worst, layer, limits, net_name, current, over, place):
    share = current / over[0]
    limit = limits.get(layer)
    ratio = share / limit if isinstance(limit, float) and limit > 0 else float("inf")
    if layer not in worst or ratio > worst[layer]["ratio"]:
        worst[layer] = {"ratio": ratio, "current": current, "over": over, "net": net_name, "place": place}


def check_net(net_name, design, masters, lef_vias, layers, csv_path, worst, report):
    units = design["units"]
    net = design["nets"][net_name]
    limits = {layer["name"]: layer["limit"] for layer in layers}
    layer_types = {layer["name"]: layer["type"] for layer in layers}
    cut_between = {}
    for index, layer in enumerate(layers):
        below = [other["name"] for other in layers[:index] if other["type"] == "ROUTING"]
        above = [other["name"] for other in layers[index + 1:] if other["type"] == "ROUTING"]
        if layer["type"] == "CUT" and below and above:
            cut_between[frozenset((below[-1], above[0]))] = layer["name"]

    report.check(not net["unread"], f"{net_name}: {len(net['unread'])} special wiring lines not read"
                 + (f", first: {net['unread'][0]}" if net["unread"] else ""))

    # stripes, rails and supply pins
    shapes = defaultdict(lambda: Boxes(BUCKET_UM * units))
    for layer, box in net["wires"]:
        shapes[layer].add(box)
    missing = set()
    for _, master, x, y, orient in design["components"]:
        cell = masters.get(master)
        if cell is None or orient not in ORIENTATIONS:
            missing.add(master if cell is None else f"{master} in {orient}")
            continue
        size = (cell["size"][0] * units, cell["size"][1] * units)
        for pin in net["pins"]:
            for layer, box in cell["pins"].get(pin, []):
                scaled = tuple(value * units for value in box)
                shapes[layer].add(place_box(scaled, size, orient, (x, y)))
    report.check(not missing, f"{net_name}: {len(missing)} masters without supply pin shapes"
                 + (f": {', '.join(sorted(missing)[:5])}" if missing else ""))

    # vias
    vias = defaultdict(lambda: Boxes(BUCKET_UM * units))
    via_current = {}
    undefined = []
    for name, origin, rest in net["vias"]:
        cut, count, outline = via_shape(name, design, lef_vias, layer_types)
        if not count or rest:
            undefined.append(f"{name} {' '.join(rest)}".strip())
            continue
        key = (name, origin, cut, count)
        via_current[key] = None
        vias[cut].add((origin[0] + outline[0], origin[1] + outline[1],
                       origin[0] + outline[2], origin[1] + outline[3]), key)
    report.check(not undefined, f"{net_name}: {len(undefined)} vias without a cut count"
                 + (f", first {undefined[0]}" if undefined else ""))

    # segments and vias of the solver
    rows = 0
    unread = []
    no_width = []
    no_via = []
    try:
        stream = open(csv_path, newline="")
    except OSError as error:
        report.check(False, f"{net_name}: {error}")
        return
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1].strip() != "Current":
            report.check(False, f"{net_name}: {csv_path} has no header of seven columns ending in Current")
            return
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                start = (float(x0) * units, float(y0) * units)
                end = (float(x1) * units, float(y1) * units)
                current = abs(float(amperes)) * 1e3
            except ValueError:
                unread.append(number)
                continue
            rows += 1

            if layer0 == layer1:
                width = segment_width(shapes[layer0], start, end) if layer0 in shapes else None
                if width is None:
                    no_width.append((number, row))
                    continue
                place = ((start[0] + end[0]) / 2 / units, (start[1] + end[1]) / 2 / units)
                keep_worst(worst, layer0, limits, net_name, current, (width / units, "um"), place)
                continue

            cut = cut_between.get(frozenset((layer0, layer1)))
            if cut is None:
                unread.append(number)
                continue
            found = {key for point in (start, end) for _, key in vias[cut].at(*point)}
            # Where a strap crosses a narrower stripe, as the chip context's straps do, the
            # solver may put a via's two nodes on the layers' own node grids, outside the via.
            # The via is then the one that the box between the two nodes overlaps.
            if not found:
                span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
                found = set(vias[cut].overlapping(span))
            if not found:
                no_via.append((number, row))
                continue
            # Where vias of one cut layer overlap, the one with the fewest cuts takes the current.
            key = min(found, key=lambda key: key[3])
            via_current[key] = (via_current[key] or 0.0) + current

    report.check(rows > 0, f"{net_name}: {rows} segments and vias in {csv_path}")
    report.check(not unread, f"{net_name}: {len(unread)} lines not read"
                 + (f", first line {unread[0]}" if unread else ""))
    report.check(not no_width, f"{net_name}: {len(no_width)} segments without a width"
                 + (f", first line {no_width[0][0]}: {','.join(no_width[0][1])}" if no_width else ""))
    report.check(not no_via, f"{net_name}: {len(no_via)} vias of the solver not found in the layout"
                 + (f", first line {no_via[0][0]}: {','.join(no_via[0][1])}" if no_via else ""))
    left_out = [key for key, current in via_current.items() if current is None]
    report.check(not left_out, f"{net_name}: {len(via_current)} vias in the layout, {len(left_out)} "
                 f"of them not in {csv_path.name}"
                 + (f", first {left_out[0][0]} at ({left_out[0][1][0] / units:.3f}, "
                    f"{left_out[0][1][1] / units:.3f})" if left_out else ""))

    # Each via's current is shared evenly by its cuts.
    for key, current in via_current.items():
        if current is not None:
            name, origin, cut, count = key
            keep_worst(worst, cut, limits, net_name, current, (count, "cuts"),
                       (origin[0] / units, origin[1] / units))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder with report.json and ir/")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs of the layout")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--corner", required=True, help="corner that the run's power must be taken at")
    args = parser.parse_args()
    report = Report()
    run = Path(args.run)

    check_run(run, args.def_path, args.corner, report)

    layers, lef_vias = read_tech_lef(args.tech_lef)
    report.note(f"limits: DCCURRENTDENSITY AVERAGE of {args.tech_lef}, in mA per um of drawn width "
                "on routing layers and in mA per cut on cut layers")
    report.note("the technology LEF states no temperature for these limits; the kit's SG13G2 Process "
                "Specification (section \"Maximum Current Densities\") gives the same figures for "
                "11 years at 105 C")

    design = read_def(args.def_path)
    absent = [net for net in args.nets if net not in design["nets"]]
    if absent:
        report.check(False, f"no special net {', '.join(absent)} in {args.def_path}")
        return 1
    pin_names = {pin for net in args.nets for pin in design["nets"][net]["pins"]}
    masters = read_cell_lefs(args.lef, pin_names)

    worst = {}
    for net_name in args.nets:
        check_net(net_name, design, masters, lef_vias, layers, run / "ir" / f"{net_name}.current.csv",
                  worst, report)

    # worst of each layer and cut, in the LEF's order
    limits = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers] + sorted(set(worst) - set(limits))
    print()
    print(f"{'layer':10} {'limit':>12} {'ratio':>7} {'current':>11} {'over':>10}  {'net':4} place (um)")
    for name in [name for name in order if name in worst]:
        figure = worst[name]
        limit = limits.get(name, {}).get("limit")
        unit = "mA/um" if limits.get(name, {}).get("type") == "ROUTING" else "mA/cut"
        limit_text = f"{limit:g} {unit}" if isinstance(limit, float) else "none"
        over = f"{figure['over'][0]:.3f} um" if figure["over"][1] == "um" else f"{figure['over'][0]} cuts"
        print(f"{name:10} {limit_text:>12} {figure['ratio']:7.4f} {figure['current']:8.4f} mA "
              f"{over:>10}  {figure['net']:4} ({figure['place'][0]:.3f}, {figure['place'][1]:.3f})")
    print()

    for name in [name for name in order if name in worst]:
        limit = limits.get(name, {}).get("limit")
        report.check(isinstance(limit, float) and limit > 0,
                     f"{name}: limit {limit if limit is not None else 'not stated'}")
    if worst:
        name = max(worst, key=lambda name: worst[name]["ratio"])
        figure = worst[name]
        report.check(figure["ratio"] <= 1.0,
                     f"worst ratio {figure['ratio']:.4f} (at most 1) on {name}, {figure['net']} at "
                     f"({figure['place'][0]:.3f}, {figure['place'][1]:.3f})")
    else:
        report.check(False, "no segment was judged")
    print("CURRENT DENSITY " + ("FAIL" if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
