#!/usr/bin/env python3
"""Gcell edges over capacity in a global route's congestion report, and those of one corridor."""

import argparse
import re
import sys

ENTRY = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:\d+\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", default="")
    parser.add_argument("--corridor", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    options = parser.parse_args()

    text = open(options.report).read()
    entries = ENTRY.findall(text)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"{options.report}: {text.count('violation type:')} entries, {len(entries)} read")
    over = 0
    for kind, nets, capacity, usage, x0, y0, x1, y1 in entries:
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        over += int(usage) - int(capacity)
        inside = ""
        if options.corridor:
            cx0, cy0, cx1, cy1 = options.corridor
            if x1 > cx0 and x0 < cx1 and y1 > cy0 and y0 < cy1:
                inside = ", in the corridor"
        print(f"{options.label}: ({x0}, {y0}) um, {kind}, capacity {capacity}, usage {usage}{inside}")
    print(f"{options.label}: {over} tracks over capacity on {len(entries)} gcell edges")


if __name__ == "__main__":
    main()
