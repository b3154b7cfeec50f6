#!/usr/bin/env python3
"""Sum sign-off's per-instance power (power/instances.tsv) by unit and by kind of cell."""

import argparse
import collections
import csv
import re

KINDS = [
    ("clock gate", lambda name, cell: "lgcp" in cell),
    ("tree buffer", lambda name, cell: re.match(r"(clkbuf|clkinv|clkload|clock_trim|macro_clock)", name)),
    ("hold buffer", lambda name, cell: name.startswith("hold")),
    ("setup repair", lambda name, cell: re.match(r"(rebuffer|remap|split|gate_clone|sizeup|wire)", name)),
    ("design repair", lambda name, cell: re.match(r"(fanout|load_slew|max_cap|max_length)", name)),
    ("port buffer", lambda name, cell: re.match(r"(input|output)\d", name)),
    ("macro", lambda name, cell: cell.startswith("RM_")),
    ("register", lambda name, cell: re.match(r"sg13g2_(s?df|dl)", cell)),
    ("tie, spare, antenna, filler", lambda name, cell: re.match(r"(tie|spare|ANTENNA|FILLER|scan_)", name)
     or re.match(r"sg13g2_(tie|fill|antenna|decap)", cell)),
]


def kind_of(name, cell):
    for kind, test in KINDS:
        if test(name, cell):
            return kind
    return "logic"


def unit_of(name):
    match = re.match(r"(u_[A-Za-z0-9_]+)(\\?\[\d+\\?\])?\.", name)
    return match.group(1) if match else "(layout or unnamed)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", nargs="+", help="power/instances.tsv of one or more runs")
    args = parser.parse_args()
    for path in args.instances:
        by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        by_unit = collections.defaultdict(float)
        total = 0.0
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
                entry = by_kind[kind_of(row["instance"], row["cell"])]
                entry[0] += 1
                entry[1] += internal
                entry[2] += switching
                entry[3] += leakage
                by_unit[unit_of(row["instance"])] += internal + switching + leakage
                total += internal + switching + leakage
        print(f"{path}: {total * 1e3:.3f} mW")
        print(f"  {'kind':30s}{'cells':>8s}{'internal mW':>13s}{'switching mW':>14s}{'total mW':>10s}")
        for kind, (count, internal, switching, leakage) in sorted(by_kind.items(), key=lambda item: -sum(item[1][1:])):
            print(f"  {kind:30s}{count:8d}{internal * 1e3:13.3f}{switching * 1e3:14.3f}{(internal + switching + leakage) * 1e3:10.3f}")
        print(f"  {'unit':30s}{'total mW':>10s}")
        for unit, power in sorted(by_unit.items(), key=lambda item: -item[1]):
            print(f"  {unit:30s}{power * 1e3:10.3f}")


if __name__ == "__main__":
    main()
