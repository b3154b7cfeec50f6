#!/usr/bin/env python3
"""Writes a copy of a routed context with one TopVia2 array over a block stripe taken out."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract, for its outline")
    parser.add_argument("--instance", default="u_fitter")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.def_path).read_text().splitlines(keepends=True)
    text = "".join(lines)
    cut_vias = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+VIARULE.*?\+\s+LAYERS\s+\S+\s+TopVia2\s", text, re.M))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(args.lef).read_text())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.search(rf"^\s*-\s+{re.escape(args.instance)}\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    x0, y0 = int(placed.group(1)), int(placed.group(2))
    x1 = x0 + round(float(size.group(1)) * units)
    y1 = y0 + round(float(size.group(2)) * units)

    inside = False
    net = None
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            inside = True
        if not inside:
            continue
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
            continue
        match = re.match(r"\s*NEW\s+\S+\s+\d+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$", line)
        if net == args.net and match and match.group(3) in cut_vias:
            x, y = int(match.group(1)), int(match.group(2))
            if x0 < x < x1 and y0 < y < y1:
                del lines[index]
                Path(args.out).write_text("".join(lines))
                print(f"{args.out}: the {args.net} array at ({x / units:.2f}, {y / units:.2f}) um taken out")
                return 0
    sys.exit(f"no {args.net} TopVia2 array over the block in {args.def_path}")


if __name__ == "__main__":
    sys.exit(main())
