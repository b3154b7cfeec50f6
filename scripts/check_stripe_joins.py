#!/usr/bin/env python3
"""Counts the TopVia2 arrays that join the context's straps to the block's supply stripes."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STRIPE_LAYER = "TopMetal1"
STRAP_LAYER = "TopMetal2"
CUT_LAYER = "TopVia2"


def def_section(text, name):
    match = re.search(rf"^{name}\b.*?$(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else None


# cut layer of each via of the DEF, or of the technology's own vias named in it
def read_vias(text):
    vias = {}
    section = def_section(text, "VIAS") or ""
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
        if layers:
            vias[match.group(1)] = layers.group(2)
        else:
            cuts = set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S*Via\S*)", match.group(2)))
            vias[match.group(1)] = cuts.pop() if len(cuts) == 1 else None
    return vias


def read_special_nets(text, nets):
    section = def_section(text, "SPECIALNETS")
    if section is None:
        sys.exit("FAIL  no SPECIALNETS section")
    wiring = {net: {"straps": [], "vias": []} for net in nets}
    current = None
    for line in section.splitlines():
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            current = wiring.get(head.group(1))
            continue
        if current is None:
            continue
        match = re.match(r"\s*(?:\+\s+(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+(.*)", line)
        if not match:
            continue
        layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)]
        tail = rest[rest.rfind(")") + 1:].split()
        if tail and tail[0] != ";" and points:
            current["vias"].append((tail[0], points[-1]))
        elif layer == STRAP_LAYER and len(points) == 2 and points[0][1] == points[1][1]:
            low, high = sorted(x for x, _ in points)
            current["straps"].append((low, points[0][1] - width // 2, high, points[0][1] + width // 2))
    return wiring


# the supply stripes of the block's abstract: pin shapes that run the block's whole height
def read_stripes(lef_path, nets):
    text = Path(lef_path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL  no MACRO in {lef_path}")
    width, height = (float(value) for value in
                     re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2)).groups())
    stripes = {}
    for net in nets:
        pin = re.search(rf"^\s*PIN\s+{net}\s*$(.*?)^\s*END\s+{net}\s*$", macro.group(2), re.S | re.M)
        if not pin:
            sys.exit(f"FAIL  {lef_path}: no pin {net}")
        found = set()
        layer = None
        for statement in pin.group(1).split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            if "RECT" in words and layer == STRIPE_LAYER:
                x1, y1, x2, y2 = (float(value) for value in words[words.index("RECT") + 1:][:4])
                if abs(y2 - y1) >= 0.99 * height:
                    found.add((min(x1, x2), max(x1, x2)))
        stripes[net] = sorted(found)
    return macro.group(1), (width, height), stripes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed context")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--instance", default="u_fitter")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    master, size, stripes = read_stripes(args.lef, args.nets)
    placed = re.search(rf"^\s*-\s+{re.escape(args.instance)}\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", def_section(text, "COMPONENTS") or "", re.M)
    if not placed or placed.group(1) != master:
        sys.exit(f"FAIL  no placed instance {args.instance} of {master} in {args.def_path}")
    if placed.group(4) != "N":
        sys.exit(f"FAIL  {args.instance} is turned ({placed.group(4)}); the check reads R0 only")
    origin = (int(placed.group(2)), int(placed.group(3)))
    bottom = origin[1]
    top = origin[1] + round(size[1] * units)

    vias = read_vias(text)
    wiring = read_special_nets(text, args.nets)
    failures = 0
    for net in args.nets:
        other = [name for name in args.nets if name != net]
        straps = [strap for strap in wiring[net]["straps"] if strap[1] < top and strap[3] > bottom]
        arrays = [(name, point) for name, point in wiring[net]["vias"] if vias.get(name) == CUT_LAYER]
        unknown = sorted({name for name, _ in wiring[net]["vias"] if name not in vias and name.lower().startswith("via")})
        if unknown:
            print(f"FAIL  {net}: vias not defined in the DEF: {', '.join(unknown[:3])}")
            failures += 1
        if not stripes[net] or not straps:
            print(f"FAIL  {net}: {len(stripes[net])} block stripes, {len(straps)} straps over the block")
            failures += 1
            continue

        # each crossing of a strap and a stripe of this net needs an array
        per_stripe = []
        missing = []
        for low, high in stripes[net]:
            x1 = origin[0] + round(low * units)
            x2 = origin[0] + round(high * units)
            count = 0
            for strap in straps:
                inside = [point for _, point in arrays
                          if x1 <= point[0] <= x2 and strap[1] <= point[1] <= strap[3]]
                if inside:
                    count += 1
                else:
                    missing.append((x1 / units, (strap[1] + strap[3]) / 2 / units))
            per_stripe.append(count)
        joined = sum(1 for count in per_stripe if count > 0)
        print(f"{net}: {joined} of {len(stripes[net])} block stripes joined, {len(straps)} straps over the block, "
              f"{min(per_stripe)} to {max(per_stripe)} TopVia2 arrays a stripe, {sum(per_stripe)} in all")
        for x, y in missing[:5]:
            print(f"FAIL  {net}: no TopVia2 array where the strap at y {y:.2f} um crosses the stripe at x {x:.2f} um")
        if missing:
            failures += 1

        # an array of this net over a stripe of another would short the two
        for name in other:
            for low, high in stripes[name]:
                x1 = origin[0] + round(low * units)
                x2 = origin[0] + round(high * units)
                wrong = [point for _, point in arrays if x1 <= point[0] <= x2 and bottom <= point[1] <= top]
                if wrong:
                    print(f"FAIL  {net}: TopVia2 array at ({wrong[0][0] / units:.2f}, {wrong[0][1] / units:.2f}) um "
                          f"on a {name} stripe")
                    failures += 1

    print("STRIPE JOINS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
