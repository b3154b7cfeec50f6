#!/usr/bin/env python3
"""Writes a copy of a block's Liberty view with one arc made faster or one arc removed."""

import argparse
import re
import sys
from pathlib import Path

# faster: the late clock-to-output of result_valid, 0.3 ns less; removed: the hold arc of
# ahb_rst_n, which holds its removal check
CASES = {
    "faster": ("result_valid", "rising_edge", False),
    "removed": ("ahb_rst_n", "hold_rising", True),
}
FASTER_NS = 0.3


def faster(line):
    return re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) - FASTER_NS:.5f}", line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    port, kind, remove = CASES[args.case]

    lines = Path(args.view).read_text().splitlines(keepends=True)
    out = []
    pin = None
    index = 0
    changed = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if pin == port and line.strip() == "timing() {":
            end = index + 1
            depth = 1
            while depth:
                depth += lines[end].count("{") - lines[end].count("}")
                end += 1
            group = lines[index:end]
            text = "".join(group)
            if f"timing_type : {kind};" in text and "sdf_cond" not in text:
                changed += 1
                if not remove:
                    table = False
                    for line_in_group in group:
                        if re.match(r"\s*cell_(rise|fall)\(", line_in_group):
                            table = True
                        elif re.match(r"\s*\w+\(", line_in_group) and "values" not in line_in_group:
                            table = False
                        out.append(faster(line_in_group) if table and '"' in line_in_group else line_in_group)
            else:
                out.extend(group)
            index = end
            continue
        out.append(line)
        index += 1

    if changed != 1:
        sys.exit(f"{args.view}: {changed} {kind} arcs of {port} found, one expected")
    Path(args.out).write_text("".join(out))
    print(f"{args.out}: {kind} arc of {port} {'removed' if remove else f'{FASTER_NS} ns faster'}")


if __name__ == "__main__":
    main()
