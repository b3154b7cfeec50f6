#!/usr/bin/env python3
"""Compares the context timed flat with the context timed by the block's Liberty view."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_NS = 0.020
INTERFACES = [
    (r"hit\d_", "hit streams"),
    (r"track_(valid|data)", "track input"),
    (r"track_ready", "track_ready"),
    (r"result_(valid|data)", "result"),
    (r"result_ready", "result_ready"),
    (r"daq_in", "daq_in"),
    (r"daq_out", "daq_out"),
    (r"ahb_rst_n", "ahb_rst_n"),
    (r"ahb_h(readyout|resp|rdata)", "AHB outputs"),
    (r"ahb_h", "AHB inputs"),
    (r"rst_n", "rst_n"),
    (r"scan_in", "scan_in"),
    (r"scan_out", "scan_out"),
]
FIELDS = {"source": 3, "annotation": 3, "check": 6, "arrival": 5}


def interface(port):
    for pattern, name in INTERFACES:
        if re.match(pattern, port):
            return name
    return "other"


def read_table(path, faults):
    table = {"source": {}, "annotation": {}, "check": {}, "arrival": {}}
    if not path.is_file():
        faults.append(f"{path}: missing")
        return None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            faults.append(f"{path}:{number}: line not understood: {line}")
            continue
        if fields[0] == "check":
            _, port, direction, kind, slack, far = fields
            table["check"][port, direction] = (kind, float(slack), far)
        elif fields[0] == "arrival":
            table["arrival"][fields[1]] = fields[2:]
        else:
            table[fields[0]][fields[1]] = fields[2]
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the timing tables")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="full comparison written here")
    arguments = parser.parse_args()
    folder = Path(arguments.dir)

    faults = []
    rows = []
    arrivals = []
    notes = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            flat = read_table(folder / f"{mode}_{corner}_flat.tsv", faults)
            model = read_table(folder / f"{mode}_{corner}_model.tsv", faults)
            if flat is None or model is None:
                continue
            where = f"{mode} {corner}"
            if not flat["check"] or not model["check"]:
                faults.append(f"{where}: no checks timed")

            # parasitics of the flat run
            for name, value in sorted(flat["source"].items()):
                notes.append(f"{where}: {name.replace('_', ' ')} {value}")
            partial = flat["annotation"].get("partially_annotated_drivers")
            if partial is None:
                faults.append(f"{where}: parasitic annotation not read")
            elif partial != "0":
                faults.append(f"{where}: {partial} drivers partially annotated")
            block_open = flat["annotation"].get("block_unannotated_loaded_drivers")
            if block_open is None:
                faults.append(f"{where}: block annotation not read")
            elif block_open != "0":
                faults.append(f"{where}: {block_open} loaded drivers of the block without parasitics")

            for (port, direction), (kind, slack, far) in sorted(flat["check"].items()):
                if (port, direction) not in model["check"]:
                    rows.append((mode, corner, port, direction, kind, slack, "-", None, None, "no view"))
                    faults.append(f"{where}: {port} {direction}: flat {kind} {slack:+.4f} ns has no view counterpart")
                    continue
                view_kind, view_slack, _ = model["check"][port, direction]
                difference = view_slack - slack
                flag = ""
                if difference > LIMIT_NS:
                    flag = "optimistic"
                    faults.append(f"{where}: {port} {direction}: view {difference:+.4f} ns against flat {kind}")
                elif difference < -LIMIT_NS:
                    flag = "pessimistic"
                rows.append((mode, corner, port, direction, kind, slack, view_kind, view_slack, difference, flag))
            for (port, direction), (view_kind, view_slack, _) in sorted(model["check"].items()):
                if (port, direction) not in flat["check"]:
                    rows.append((mode, corner, port, direction, "-", None, view_kind, view_slack, None, "view only"))

            for clock, values in sorted(flat["arrival"].items()):
                measured, typed, count = values
                if measured == "none":
                    faults.append(f"{where}: {clock}: no port register timed")
                    arrivals.append((mode, corner, clock, None, float(typed), int(count)))
                    continue
                arrivals.append((mode, corner, clock, float(measured), float(typed), int(count)))
                if abs(float(measured) - float(typed)) > LIMIT_NS:
                    faults.append(f"{where}: {clock}: port registers at {float(measured):.4f} ns after the "
                                  f"block's clock pin, typed {float(typed):.4f} ns")
            if set(flat["arrival"]) != {"clk", "ahb_clk"}:
                faults.append(f"{where}: port register arrival not measured for both clocks")

    def number(value):
        return "-" if value is None else f"{value:+.4f}"

    # every row
    header = "mode\tcorner\tport\tdirection\tflat check\tflat slack (ns)\tview check\tview slack (ns)\tview less flat (ns)\tnote"
    lines = [header]
    for mode, corner, port, direction, kind, slack, view_kind, view_slack, difference, flag in rows:
        lines.append("\t".join([mode, corner, port, direction, kind, number(slack), view_kind, number(view_slack),
                                number(difference), flag]))
    Path(arguments.table).write_text("\n".join(lines) + "\n")

    print(f"Flat against view, {arguments.revision}: {len(rows)} rows in {arguments.table}")
    for note in sorted(set(notes)):
        print(f"  {note}")

    # worst row of each interface, mode and corner
    print(f"\n{'mode':<6} {'corner':<16} {'interface':<13} {'dir':<6} {'port':<18} {'flat check':<13} "
          f"{'flat':>8} {'view':>8} {'view-flat':>9} {'over 20 ps':>10}")
    groups = {}
    for row in rows:
        if row[8] is None:
            continue
        key = (row[0], row[1], interface(row[2]), row[3])
        groups.setdefault(key, []).append(row)
    for key in sorted(groups, key=lambda key: (arguments.modes.index(key[0]), arguments.corners.index(key[1]),
                                               key[2], key[3])):
        group = groups[key]
        worst = max(group, key=lambda row: row[8])
        over = sum(1 for row in group if abs(row[8]) > LIMIT_NS)
        print(f"{key[0]:<6} {key[1]:<16} {key[2]:<13} {key[3]:<6} {worst[2]:<18} {worst[4]:<13} "
              f"{worst[5]:>+8.4f} {worst[7]:>+8.4f} {worst[8]:>+9.4f} {over:>5}/{len(group):<4}")

    compared = [row for row in rows if row[8] is not None]
    if compared:
        optimistic = max(compared, key=lambda row: row[8])
        pessimistic = min(compared, key=lambda row: row[8])
        print(f"\nlargest difference, view above flat: {optimistic[8]:+.4f} ns, {optimistic[2]} {optimistic[3]} "
              f"({optimistic[0]}, {optimistic[1]})")
        print(f"largest difference, view below flat: {pessimistic[8]:+.4f} ns, {pessimistic[2]} {pessimistic[3]} "
              f"({pessimistic[0]}, {pessimistic[1]})")
        listed = sum(1 for row in compared if abs(row[8]) > LIMIT_NS)
        print(f"differences over 20 ps either way: {listed} of {len(compared)}, each listed in {arguments.table}")
    only = [row for row in rows if row[9] == "view only"]
    if only:
        print(f"view checks without a flat check: {len(only)}, listed in {arguments.table}")

    print(f"\n{'mode':<6} {'corner':<16} {'clock':<8} {'measured (ns)':>13} {'typed (ns)':>10} {'registers':>9}")
    for mode, corner, clock, measured, typed, count in arrivals:
        print(f"{mode:<6} {corner:<16} {clock:<8} {number(measured):>13} {typed:>+10.4f} {count:>9}")

    if faults:
        print()
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"flat against view, {arguments.revision}: {len(faults)} failures")
        sys.exit(1)
    print(f"flat against view, {arguments.revision}: pass")


if __name__ == "__main__":
    main()
