#!/usr/bin/env python3
"""Drive-1 and drive-2 cells on large loads along the worst setup path to each endpoint."""

import argparse
import math
import re
import sys

UNIT = re.compile(r"^ (\w+) 1(\w+)$")
BOUND = re.compile(r"^slack bound (\S+)$")
WORST = re.compile(r"^worst slack max (\S+)$")
PIN = re.compile(r"^(\S+)/([^/\s]+) \((\S+)\)$")
PORT = re.compile(r"^\S+ \((?:in|out)\)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((?:rise|fall) edge\)$")
SLACK = re.compile(r"^slack \((?:MET|VIOLATED)\)$")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")

# rows of a path that carry no pin
TEXT_ROWS = {
    "clock network delay (propagated)", "clock network delay (ideal)", "clock source latency",
    "clock uncertainty", "clock reconvergence pessimism", "input external delay",
    "output external delay", "library setup time", "library recovery time", "max_delay",
    "time borrowed from endpoint", "data arrival time", "data required time",
}

# The kit's cell names end in the drive strength (sg13g2_inv_2 is drive 2, sg13g2_nand2_1
# drive 1). Macros and cells without such a suffix have no drive here.
DRIVE = re.compile(r"_(\d+)$")


def fail(report, number, text):
    sys.exit(f"{report}:{number}: {text}")


def number(field):
    field = field.strip()
    if not field:
        return None
    value = float(field)
    if not math.isfinite(value):
        raise ValueError(field)
    return value


def read_paths(report):
    units = {}
    bound = worst = None
    paths = []
    path = None
    columns = None
    complete = False
    unannotated = {}
    names_due = 0
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        sys.exit(f"{report}: {error.strerror}")
    for index, line in enumerate(lines, 1):
        if names_due:
            unannotated[kind].add(line.strip())
            names_due -= 1
            continue
        if path is None:
            if not line.strip() or line == "No paths found.":
                continue
            if line == "end of report":
                complete = True
                continue
            if line.startswith("[WARNING "):
                print(line, file=sys.stderr)
                continue
            if match := ANNOTATION.match(line):
                kind = match[2]
                names_due = int(match[1])
                unannotated[kind] = set()
            elif match := UNIT.match(line):
                units[match[1]] = match[2]
            elif match := BOUND.match(line):
                bound = float(match[1])
            elif match := WORST.match(line):
                try:
                    worst = number(match[1])
                except ValueError:
                    fail(report, index, f"worst slack {match[1]} is not a figure")
            elif line.startswith("Startpoint: "):
                path = {"cells": [], "drivers": [], "bare": 0, "section": "head"}
            else:
                fail(report, index, f"unparsed line: {line}")
            continue

        # path header
        if path["section"] == "head":
            if line.startswith("Endpoint: "):
                path["end"] = line.split()[1]
            elif line == "Path Type: max":
                path["type"] = "max"
            elif not line.strip() or line.startswith("Path Group: "):
                continue
            elif line.split() == ["Cap", "Delay", "Time", "Description"]:
                columns = [line.index(word) + len(word) for word in ("Cap", "Delay", "Time")]
                columns.append(line.index("Description"))
            elif set(line) == {"-"} and columns:
                if "end" not in path or "type" not in path:
                    fail(report, index, "path without endpoint or type")
                path["section"] = "arrival"
            else:
                fail(report, index, f"unparsed line: {line}")
            continue

        # rows: right-aligned figures under their headings, then the edge and the description
        if set(line) == {"-"}:
            continue
        if not line.strip():
            if "slack" in path and "endpoint" in path:
                paths.append(path)
                path = None
            elif path["section"] != "required":
                fail(report, index, "blank line inside the arrival rows")
            continue
        cap_end, delay_end, time_end, text_start = columns
        edge = line[time_end + 1:text_start].strip()
        text = line[text_start:]
        try:
            cap = number(line[:cap_end])
            number(line[cap_end:delay_end])
            time = number(line[delay_end:time_end])
        except ValueError:
            fail(report, index, f"unparsed row: {line}")
        if edge not in ("", "^", "v") or line[time_end:time_end + 1].strip():
            fail(report, index, f"unparsed row: {line}")

        if SLACK.match(text):
            path["slack"] = time
        elif text == "data arrival time":
            if "last" not in path:
                fail(report, index, "arrival rows without a pin")

            # Only the launching clock pin and the endpoint come without a load.
            if path["bare"] > 2:
                fail(report, index, f"{path['bare']} pins of the path without a load")
            path["endpoint"] = path["last"]
            path["section"] = "required"
        elif match := PIN.match(text):
            if path["section"] == "arrival":
                path["last"] = f"{match[1]}/{match[2]}"
                if cap is None:
                    path["bare"] += 1
                else:
                    path["cells"].append((match[1], match[3], cap))
                    path["drivers"].append(path["last"])
        elif PORT.match(text):
            if path["section"] == "arrival":
                path["last"] = text.split()[0]
                if cap is not None:
                    path["drivers"].append(path["last"])
        elif not (text in TEXT_ROWS or CLOCK_EDGE.match(text)):
            fail(report, index, f"unparsed row: {line}")
        if time is None and not (text in TEXT_ROWS or CLOCK_EDGE.match(text)):
            fail(report, index, f"row without time: {line}")

    if path is not None or not complete:
        sys.exit(f"{report}: the report is cut short")
    if units.get("time") != "ns" or units.get("capacitance") != "fF":
        sys.exit(f"{report}: units are not ns and fF ({units})")
    if bound is None or worst is None:
        sys.exit(f"{report}: no slack bound or no worst slack")

    # Drivers of no net (spare cells, unread inputs) have no parasitics. Any other gap means
    # that the SPEF is not this layout's, and its loads would be pin capacitance alone.
    if set(unannotated) != {"unannotated", "partially unannotated"}:
        sys.exit(f"{report}: no parasitic annotation summary")
    if unannotated["partially unannotated"]:
        sys.exit(f"{report}: {len(unannotated['partially unannotated'])} drivers partly annotated, "
                 f"as {sorted(unannotated['partially unannotated'])[0]}")
    for path in paths:
        missing = [pin for pin in path["drivers"] if pin in unannotated["unannotated"]]
        if missing:
            sys.exit(f"{report}: {missing[0]} on the path to {path['endpoint']} has no parasitics")
    return bound, worst, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--load-ff", type=float, default=100.0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    bound, worst, paths = read_paths(options.report)

    # An endpoint pin can end paths of two groups (a register input under a path delay
    # exception and under its clock), and its worst path is the one counted.
    worst_path = {}
    for path in paths:
        end = path["endpoint"]
        if path["slack"] < bound and (end not in worst_path or path["slack"] < worst_path[end]["slack"]):
            worst_path[end] = path
    below = list(worst_path.values())
    if not below:
        sys.exit(f"{options.report}: no path below {bound} ns (worst slack {worst} ns), "
                 f"so there is nothing to count")

    # A report cut short or read from another session would miss the design's worst path.
    least = min(path["slack"] for path in below)
    if abs(least - worst) > 1e-4:
        sys.exit(f"{options.report}: least path slack {least} ns, worst slack {worst} ns")

    weak = {}
    paths_with_weak = 0
    for path in below:
        found = False
        for instance, master, load in path["cells"]:
            match = DRIVE.search(master)
            if not match or int(match[1]) not in (1, 2) or load <= options.load_ff:
                continue
            found = True
            if instance not in weak or path["slack"] < weak[instance][3]:
                weak[instance] = (master, int(match[1]), load, path["slack"], path["endpoint"])
        paths_with_weak += found

    summary = (f"weak cells: {len(weak)} on {paths_with_weak} paths below {bound} ns "
               f"({len(below)} endpoints)")
    with open(options.out, "w") as out:
        out.write(f"# {summary}\n")
        out.write(f"# drive 1 or 2, load over {options.load_ff:g} fF, worst slack {worst:.4f} ns\n")
        out.write("instance\tmaster\tdrive\tload_ff\tworst_slack_ns\tendpoint\n")
        rows = sorted(weak.items(), key=lambda item: (item[1][3], -item[1][2], item[0]))
        for instance, (master, drive, load, slack, end) in rows:
            out.write(f"{instance}\t{master}\t{drive}\t{load:.2f}\t{slack:.4f}\t{end}\n")
    print(summary)


if __name__ == "__main__":
    main()
