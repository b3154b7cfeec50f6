#!/usr/bin/env python3
"""Counts the standard cells of the synthesized and the routed netlist by design unit."""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

# Rows in table order. A register takes the row of the first prefix that its name starts with.
UNITS = [
    ("hit writers", "Hit writers and slot tracker", ("u_hit_writer", "u_slots.")),
    ("track queue", "Track queue", ("u_queue.",)),
    ("window unit", "Window unit", ("u_pipeline.u_window.",)),
    ("candidate lanes", "Candidate lanes", ("u_pipeline.u_lane",)),
    ("coefficient banks", "Coefficient banks", ("u_coef.",)),
    ("evaluator", "Combination evaluator", ("u_pipeline.u_evaluator",)),
    ("best select", "Best select", ("u_pipeline.u_best.",)),
    ("fit", "Fit and refit", ("u_pipeline.u_fit.",)),
    ("pipeline", "Pipeline control and track records", ("u_pipeline.",)),
    ("result buffer", "Result buffer", ("u_results.",)),
    ("registers and AHB", "Register file and AHB side", ("u_regs.", "u_ahb.")),
    ("DAQ", "DAQ stages", ("u_daq.",)),
    ("reset", "Reset synchronizer", ("u_reset.",)),
]
LAYOUT_ROWS = [
    ("scan", "Scan ties and scan port buffers"),
    ("clock tree", "Clock tree buffers"),
    ("repair", "Repair buffers (slew, capacitance, fanout, setup)"),
    ("hold", "Hold buffers"),
    ("change order", "Change-order cells"),
    ("spares", "Spare cells"),
    ("ties", "Other tie cells"),
    ("ports", "Port buffers"),
    ("antenna", "Antenna diodes"),
    ("others", "Other cells (no unit by name or by fanout)"),
]
ORDER = [key for key, _, _ in UNITS] + [key for key, _ in LAYOUT_ROWS]
TITLES = {key: title for key, title, _ in UNITS}
TITLES.update(dict(LAYOUT_ROWS))

# Cells that the flow names after their purpose
NAMED = [
    (re.compile(r"spare_"), "spares"),
    (re.compile(r"u_scan_tie_|scan_in_buffer_|scan_out_buffer_"), "scan"),
    (re.compile(r"clkbuf_|clock_trim_|macro_clock_root"), "clock tree"),
    (re.compile(r"hold\d"), "hold"),
    (re.compile(r"(rebuffer|load_slew|fanout|max_cap|max_length|split|wire)\d"), "repair"),
    (re.compile(r"(input|output)\d"), "ports"),
    (re.compile(r"ANTENNA_"), "antenna"),
    (re.compile(r"eco_"), "change order"),
]

# output ports by interface
PORT_UNITS = [
    ("track_", "track queue"),
    ("result_", "result buffer"),
    ("daq_out", "DAQ"),
    ("ahb_h", "registers and AHB"),
    ("scan_out", "scan"),
]

OUTPUT_PINS = {"Y", "X", "Z", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK"}
MACRO_PREFIX = "RM_IHPSG13_"
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
TIE_MASTER = re.compile(r"sg13g2_tie(lo|hi)$")


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    source = Path(path).read_text()
    body = source[source.index(";") + 1:]
    outputs = set()
    for found in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
        name = found.group(4)
        if found.group(1):
            high, low = int(found.group(2)), int(found.group(3))
            outputs.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(name)
    aliases = {}
    for found in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        aliases[found.group(2)] = found.group(1)
    cells = []
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for found in instance.finditer(body):
        master, name, pins = found.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            connections[pin.group(1)] = [net.lstrip("\\").strip() for net in bits(pin.group(2))]
        cells.append((master, name.lstrip("\\"), connections))
    if not cells:
        raise SystemExit(f"{path}: no cell instances found")
    return cells, outputs, aliases


def register_unit(name):
    for key, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return key
    return None


def named_row(master, name):
    for pattern, key in NAMED:
        if pattern.match(name):
            return key
    if TIE_MASTER.match(master):
        return "ties"
    return None


def port_unit(port):
    for prefix, key in PORT_UNITS:
        if port.startswith(prefix):
            return key
    return None


def count(path):
    cells, outputs, aliases = read_netlist(path)
    rows = Counter()
    macros = 0

    # endpoints: registers, clock gates and macros by their names, and output ports
    endpoint_units = []
    endpoint_of_cell = {}
    walked = []
    row_of = {}
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith(MACRO_PREFIX):
            macros += 1
            endpoint_of_cell[index] = len(endpoint_units)
            endpoint_units.append(register_unit(name) or "others")
            continue
        if FILL_MASTER.match(master):
            continue
        row = named_row(master, name) or register_unit(name)
        sequential = bool(CLOCK_PINS & pins.keys())
        if sequential:
            endpoint_of_cell[index] = len(endpoint_units)
            endpoint_units.append(row or "others")
        if row:
            row_of[index] = row
        elif not sequential:
            walked.append(index)
        else:
            row_of[index] = "others"
    port_endpoint = {}
    for port in sorted(outputs):
        port_endpoint[port] = len(endpoint_units)
        endpoint_units.append(port_unit(port) or "others")

    # fanout of every net
    loads = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                loads.setdefault(net, []).append(index)

    # The first endpoints that each cell's outputs reach through combinational cells, as a
    # depth and a bit set of endpoints, worked out from the endpoints backwards.
    reach = {}

    def successors(index):
        found = []
        for pin, nets in cells[index][2].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                port = aliases.get(net, net)
                if port in port_endpoint:
                    found.append(("end", port_endpoint[port]))
                for load in loads.get(net, ()):
                    if load in endpoint_of_cell:
                        found.append(("end", endpoint_of_cell[load]))
                    else:
                        found.append(("cell", load))
        return found

    combinational = {index for index, (master, name, pins) in enumerate(cells)
                     if index not in endpoint_of_cell and not FILL_MASTER.match(master)}
    for start in walked:
        if start in reach:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            index, expanded = stack.pop()
            if index in reach:
                continue
            if not expanded:
                open_cells.add(index)
                stack.append((index, True))
                for kind, target in successors(index):
                    if kind == "cell" and target in combinational and target not in reach \
                            and target not in open_cells:
                        stack.append((target, False))
                continue
            depth, members = None, 0
            for kind, target in successors(index):
                if kind == "end":
                    candidate, found = 1, 1 << target
                elif target in reach and reach[target][0] is not None:
                    candidate, found = reach[target][0] + 1, reach[target][1]
                else:
                    continue
                if depth is None or candidate < depth:
                    depth, members = candidate, found
                elif candidate == depth:
                    members |= found
            reach[index] = (depth, members)
            open_cells.discard(index)

    # A walked cell takes the unit with the most endpoints among those it reaches first, and on a
    # tie the unit higher in the table.
    masks = {}
    for endpoint, unit in enumerate(endpoint_units):
        masks[unit] = masks.get(unit, 0) | (1 << endpoint)
    ranked = [unit for unit in ORDER if unit in masks]
    for index in walked:
        depth, members = reach.get(index, (None, 0))
        if depth is None:
            row_of[index] = "others"
            continue
        row_of[index] = max(ranked, key=lambda unit: ((members & masks[unit]).bit_count(),
                                                      -ORDER.index(unit)))

    rows.update(row_of.values())
    return rows, macros


def count_fill(path):
    fill = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) > 2 and FILL_MASTER.match(fields[2]):
                    fill += 1
    return fill


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def table(columns, fills, macros, notes):
    """columns: (header, counts by row); fills: (revision, filler count)."""
    header = ("Unit",) + tuple(title for title, _ in columns)
    lines = [(TITLES[key],) + tuple(f"{counts[key]:,}" for _, counts in columns)
             for key in ORDER if any(counts[key] for _, counts in columns)]
    lines.append(("Total",) + tuple(f"{sum(counts.values()):,}" for _, counts in columns))
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def row(line):
        return " ".join(text.ljust(width) if column == 0 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(line, widths))).rstrip()
    text = [rule, row(header), rule] + [row(line) for line in lines] + [rule]
    fill_text = ", ".join(f"the {fill:,} filler cells of the {revision}" for revision, fill in fills)
    text += ["", f"The counts leave out {fill_text}, and the {macros} SRAM macros.", ""]
    text += [" ".join(notes)]
    return "\n".join(text) + "\n"


def revision(synthesized, placed, layout, report, run, what, start=None):
    """Counts one revision's netlists, once the report names its synthesized netlist and one DEF."""
    inputs = json.loads(Path(report).read_text()).get("inputs", {})
    layouts = [digest for name, digest in inputs.items() if name.endswith(".def")]

    # A change order's report also names the DEF that it started from, for the frozen comparison.
    if start:
        if start not in layouts:
            raise SystemExit(f"{report}: does not name the DEF of sha256 {start[:12]} as the start")
        layouts = [digest for digest in layouts if digest != start]
    if len(layouts) != 1:
        raise SystemExit(f"{report}: names no single DEF among its inputs")
    if inputs.get(synthesized) != digest(synthesized):
        raise SystemExit(f"{synthesized} is not the synthesized netlist that {report} names")
    synthesized_counts, _ = count(synthesized)
    placed_counts, macros = count(placed)
    note = (f"The {what} columns are from {run}, with the synthesized netlist of sha256 "
            f"{digest(synthesized)[:12]} and the routed netlist of the layout whose DEF has sha256 "
            f"{layouts[0][:12]}.")
    return synthesized_counts, placed_counts, count_fill(layout), macros, layouts[0], note


BEGIN = ".. cells-by-unit begin"
END = ".. cells-by-unit end"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synthesized", required=True, help="netlist of synthesis")
    parser.add_argument("--placed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF, for the filler count")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--run", required=True, help="name of the run that the routed netlist is from")
    parser.add_argument("--n2", nargs=5, metavar=("SYNTHESIZED", "PLACED", "DEF", "REPORT", "RUN"),
                        help="the same five inputs of the two-evaluator derivative, for its columns")
    parser.add_argument("--n2-eco", nargs=5, metavar=("SYNTHESIZED", "PLACED", "DEF", "REPORT", "RUN"),
                        help="the same five inputs of the derivative's ECO revision, for its columns")
    parser.add_argument("--out", required=True, help="table in reStructuredText")
    parser.add_argument("--document", help="document whose generated table is replaced")
    args = parser.parse_args()
    if args.n2_eco and not args.n2:
        parser.error("--n2-eco needs --n2, whose layout the change order starts from")

    # Each revision's columns must be of one run: its synthesized netlist is the one that the
    # run's report names.
    synthesized, placed, fill, macros, _, note = revision(
        args.synthesized, args.placed, args.layout, args.report, args.run, "base")
    columns = [("Synthesized", synthesized), ("Placed", placed)]
    fills = [("base layout", fill)]
    notes = [f"Generated by ``make cells-by-unit``. {note}"]
    if args.n2:
        synthesized, placed, fill, macros_n2, n2_layout, note = revision(*args.n2, "N = 2")
        if macros_n2 != macros:
            raise SystemExit(f"the derivative holds {macros_n2} macros and the base {macros}")
        columns += [("N = 2 synthesized", synthesized), ("N = 2 placed", placed)]
        fills.append(("derivative's layout", fill))
        notes.append(note)
    if args.n2_eco:
        synthesized, placed, fill, macros_eco, _, note = revision(
            *args.n2_eco, "N = 2 ECO", start=n2_layout)
        if macros_eco != macros:
            raise SystemExit(f"the derivative's ECO revision holds {macros_eco} macros and the base "
                             f"{macros}")
        columns += [("N = 2 ECO synthesized", synthesized), ("N = 2 ECO placed", placed)]
        fills.append(("derivative ECO revision's layout", fill))
        notes.append(note)
    text = table(columns, fills, macros, notes)
    Path(args.out).write_text(text)
    print(text, end="")

    if args.document:
        document = Path(args.document).read_text()
        if document.count(BEGIN) != 1 or document.count(END) != 1:
            print(f"{args.document}: needs exactly one '{BEGIN}' and one '{END}' line")
            return 1
        head, rest = document.split(BEGIN, 1)
        _, tail = rest.split(END, 1)
        Path(args.document).write_text(f"{head}{BEGIN}\n\n{text}\n{END}{tail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
