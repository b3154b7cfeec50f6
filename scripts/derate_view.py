#!/usr/bin/env python3
"""Moves a block's timing model to the figures that the block's derates give."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TABLE = re.compile(r'^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*$')
INDEX = re.compile(r'(index_\d|variable_\d)\s*(?:\(\s*"([^"]*)"\s*\)|:\s*(\w+))\s*;')

CAPACITANCE_RANGE = re.compile(r'^(\s*)(rise|fall)_capacitance_range\s*\(\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\);')

CHECKS = {"setup_rising": "max", "hold_rising": "min"}
KEPT = {"min_pulse_width", "minimum_period"}


def read_paths(path):
    """Each path's slack, arrival, check, margin, bound and figure in the model's own terms."""
    paths = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["port"], row["clock"], row["side"], row["edge"])
            slack = float(row["slack"]) * 1e9 if row["slack"] != "-" else None
            arrival = float(row["arrival"]) * 1e9
            margin = float(row["margin"]) * 1e9
            # A check arc holds the data path less the capture clock's tree plus the check,
            # and a clock-to-output or clock tree arc the arrival itself.
            if row["latency"] == "-" or row["check"].startswith("output"):
                figure = arrival
            elif row["side"] == "max":
                figure = arrival - float(row["latency"]) * 1e9 + margin
            else:
                figure = float(row["latency"]) * 1e9 - arrival + margin
            paths.setdefault(key, {})[row["state"]] = (slack, arrival, row["check"], margin,
                                                       row["bound"] == "1", figure)
    return paths


def read_drivers(path):
    drivers = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            found = row["delay"] != "-"
            drivers[row["port"], row["edge"]] = tuple(float(row[key]) for key in ("delay", "slew", "capacitance")) \
                if found else None
    return drivers


def read_driver_tables(library, cell, output, related):
    """Delay and slew tables of one cell arc, each as (slews, loads, rows)."""
    lines = Path(library).read_text().splitlines()
    templates = read_templates(lines)
    tables = {}
    inside = None
    current = {}
    for number, line in enumerate(lines):
        found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if found:
            inside = found.group(1) == cell
            current = {}
            continue
        if not inside:
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if found:
            current = {"pin": found.group(1)}
            continue
        found = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?', line)
        if found:
            current["related"] = found.group(1)
            continue
        found = re.match(r'\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)', line)
        if found and current.get("pin") == output and current.get("related") == related:
            end = number
            while "values" not in lines[end]:
                end += 1
            while not lines[end].rstrip().endswith(");"):
                end += 1
            text = "\n".join(lines[number:end + 1])
            axes = dict(templates.get(found.group(2), {}))
            for key, values, word in INDEX.findall(text):
                axes[key] = word if word else [float(value) for value in values.split(",")]
            body = text[text.index("values"):]
            tables[found.group(1)] = (axes["index_1"], axes["index_2"], table_values(body))
    missing = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"} - set(tables)
    if missing:
        raise ValueError(f"{cell} {related} to {output}: no {', '.join(sorted(missing))} in {library}")
    return tables


def segment(axis, value):
    """Index and weight of the segment that holds value, extended past either end."""
    if len(axis) == 1:
        return 0, 0.0
    i = max(0, min(len(axis) - 2, next((k for k in range(len(axis) - 1) if value < axis[k + 1]), len(axis) - 2)))
    return i, (value - axis[i]) / (axis[i + 1] - axis[i])


def row_at_slew(table, slew):
    slews, _, rows = table
    i, weight = segment(slews, slew)
    if len(slews) == 1:
        return rows[0]
    return [a + weight * (b - a) for a, b in zip(rows[i], rows[i + 1])]


def value_at(table, slew, load):
    loads = table[1]
    row = row_at_slew(table, slew)
    i, weight = segment(loads, load)
    if len(loads) == 1:
        return row[0]
    return row[i] + weight * (row[i + 1] - row[i])


def load_for(table, slew, target):
    """Load at which the table, at this input slew, gives the target figure."""
    loads = table[1]
    row = row_at_slew(table, slew)
    for i in range(len(loads) - 1):
        if target <= row[i + 1] or i == len(loads) - 2:
            return loads[i] + (target - row[i]) * (loads[i + 1] - loads[i]) / (row[i + 1] - row[i])
    return loads[0]


def model_at(rows, template, conditions):
    """The table's figure where each axis takes the value that conditions gives its variable."""
    axes = [template.get(f"index_{number}", [0.0]) for number in (1, 2)]
    values = [conditions.get(template.get(f"variable_{number}"), 0.0) for number in (1, 2)]
    if len(rows) == 1 and len(rows[0]) > 1:
        return value_at(([0.0], axes[0], rows), 0.0, values[0])
    if len(rows[0]) == 1:
        return value_at((axes[0], [0.0], rows), values[0], 0.0)
    return value_at((axes[0], axes[1], rows), values[0], values[1])


def share_left_out(derated, underated, model):
    """Share of the derates that the model's figure leaves out: 1 underated, 0 derated."""
    if abs(derated - underated) < 1e-3:
        return 0.0
    return max(0.0, min(1.0, (derated - model) / (derated - underated)))


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        group = GROUP.match(line)
        if group and group.group(1) == "lu_table_template":
            name = group.group(2).strip()
            templates[name] = {}
        elif name and line.strip() == "}":
            name = None
        elif name:
            for key, values, word in INDEX.findall(line):
                templates[name][key] = word if word else [float(value) for value in values.split(",")]
    return templates


def table_values(text):
    rows = re.findall(r'"([^"]*)"', text)
    return [[float(value) for value in row.split(",")] for row in rows]


def format_values(indent, rows):
    cells = ['"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows]
    return f"{indent}values({(',' + chr(92) + chr(10) + ' ').join(cells)});\n"


def flatten_clock_axis(rows, template):
    if template.get("variable_1") == "related_pin_transition":
        return [list(rows[0]) for _ in rows]
    if template.get("variable_2") == "related_pin_transition":
        return [[row[0]] * len(row) for row in rows]
    return rows


def constraint_shift(rows, template, offset, late, early, side, share):
    """Offset at ideal edges, plus the share of the derates on the delay that each slew adds
    that the model left out."""
    axes = [template.get("variable_1"), template.get("variable_2")]
    corner = rows[0][0]
    shifted = []
    for i, row in enumerate(rows):
        shifted_row = []
        for j, value in enumerate(row):
            clock_part = data_part = 0.0
            if axes[0] == "related_pin_transition":
                clock_part = rows[i][0] - corner
            elif axes[0] == "constrained_pin_transition":
                data_part = rows[i][0] - corner
            if axes[1] == "related_pin_transition":
                clock_part += rows[0][j] - corner
            elif axes[1] == "constrained_pin_transition":
                data_part += rows[0][j] - corner
            # Setup: data late less clock early. Hold: clock late less data early.
            if side == "max":
                extra = (late - 1) * data_part - (1 - early) * clock_part
            else:
                extra = (late - 1) * clock_part - (1 - early) * data_part
            shifted_row.append(value + offset + share * extra)
        shifted.append(shifted_row)
    return shifted


def delay_shift(rows, offset, ratio, model, share):
    """Offset at the model's figure, plus the left-out share of the derate on the rest."""
    return [[value + offset + share * (ratio - 1) * (value - model) for value in row] for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty view as the timing model wrote it")
    parser.add_argument("--paths", required=True, help="port paths with and without derates")
    parser.add_argument("--drivers", help="the input driver's delay and slew into each input's net")
    parser.add_argument("--driver-library", help="cell library of the input driver")
    parser.add_argument("--driver-cell", default="sg13g2_buf_4")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = Path(arguments.model).read_text().splitlines(keepends=True)
    paths = read_paths(arguments.paths)
    templates = read_templates(lines)
    faults = []

    # Derates from the clock-to-output paths, which are delays alone: one late and one early
    # factor for each clock, held to agree over every port.
    factors = {}
    for (port, clock, side, edge), states in paths.items():
        if "derated" in states and "underated" in states and states["derated"][2].startswith("output"):
            factors.setdefault((clock, side), []).append(states["derated"][1] / states["underated"][1])
    derates = {}
    for (clock, side), ratios in sorted(factors.items()):
        if max(ratios) - min(ratios) > 1e-4:
            faults.append(f"{clock} {side}: clock-to-output ratios from {min(ratios):.5f} to {max(ratios):.5f}")
        derates[clock, side] = statistics.median(ratios)
        print(f"derate {clock} {side} {derates[clock, side]:.5f} over {len(ratios)} paths")

    # The chip times hold with the smallest capacitance of a pin's range. That is the load at
    # which the block's input driver has the delay that the timer gave it into the real net.
    loads = {}
    if arguments.drivers:
        tables = read_driver_tables(arguments.driver_library, arguments.driver_cell, "X", "A")
        for (port, edge), found in read_drivers(arguments.drivers).items():
            if found is None:
                loads[port, edge] = None
                continue
            delay, slew, total = found
            # The driving cell takes a step at its input, as set_driving_cell has no input
            # transition. The timer counts its delay less that into no load, which the input
            # delay already holds.
            unloaded = value_at(tables[f"cell_{edge}"], 0.0, 0.0)
            loads[port, edge] = (load_for(tables[f"cell_{edge}"], 0.0, delay + unloaded),
                                 load_for(tables[f"{edge}_transition"], 0.0, slew), total)

    shifts = {}
    shares = {}
    pending = []
    capacitance = {}
    bounds = []
    ranges = []
    kept = []
    out = []
    pin = None
    timing = None
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        group = GROUP.match(line)
        if group:
            depth += 1
            if group.group(1) == "pin":
                pin = group.group(2).strip().strip('"')
                capacitance[pin] = None
            elif group.group(1) == "timing":
                timing = {"related_pin": None, "timing_type": None, "sdf_cond": None, "depth": depth}
        elif line.strip() == "}":
            if timing is not None and depth == timing["depth"]:
                timing = None
            depth -= 1
        elif timing is not None:
            attribute = ATTRIBUTE.match(line)
            if attribute and attribute.group(1) in timing:
                timing[attribute.group(1)] = attribute.group(2)
        elif pin is not None:
            attribute = ATTRIBUTE.match(line)
            if attribute and attribute.group(1) in ("capacitance", "rise_capacitance"):
                capacitance[pin] = float(attribute.group(2))
        capacitance_range = CAPACITANCE_RANGE.match(line)
        if capacitance_range and (pin, capacitance_range.group(2)) in loads:
            edge = capacitance_range.group(2)
            low, high = float(capacitance_range.group(3)), float(capacitance_range.group(4))
            found = loads[pin, edge]
            if found is None:
                kept.append(f"{pin} {edge}")
            else:
                by_delay, by_slew, total = found
                if abs(total - high) > 0.01 * high + 0.0005:
                    faults.append(f"{pin} {edge}: driven net {total:.4f} pF against the view's {high:.4f} pF")
                low = min(high, max(by_delay, 0.0))
                ranges.append((low / high if high else 1.0, pin, edge, low, high, by_slew))
                line = f"{capacitance_range.group(1)}{edge}_capacitance_range ({low:.6f}, {high:.6f});\n"
        table = TABLE.match(line) if timing is not None else None
        if not table:
            out.append(line)
            index += 1
            continue

        # one table: header, values over one or more lines, closing brace
        end = index + 1
        while not lines[end].rstrip().endswith(");"):
            end += 1
        if lines[end + 1].strip() != "}":
            faults.append(f"{pin} {table.group(2)}: table does not close after its values")
        depth -= 1
        rows = table_values("".join(lines[index + 1:end + 1]))
        indent = re.match(r'\s*', lines[index + 1]).group(0)
        kind = timing["timing_type"]
        clock = timing["related_pin"]
        edge = "rise" if table.group(2) in ("rise_constraint", "cell_rise") else "fall"
        if kind in KEPT:
            out.extend(lines[index:end + 2])
            index = end + 2
            continue
        # The session times every arc at ideal edges, and each output with its pin's own load.
        template = templates[table.group(3)]
        ideal = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": capacitance.get(pin) or 0.0}
        for variable in (template.get("variable_1"), template.get("variable_2")):
            if variable is not None and variable not in ideal:
                faults.append(f"{pin} {kind} {edge}: table axis {variable} not timed in the session")
        if kind in CHECKS:
            side = CHECKS[kind]
            states = paths.get((pin, clock, side, edge), {})
            if "derated" not in states or "underated" not in states:
                faults.append(f"{pin} {kind} {edge}: no path to {clock} timed")
                new_rows = rows
            else:
                # Each arc is moved from the model's own figure to the derated one, whether the
                # model writer carried the derates or not.
                _, arrival, _, margin, bound, derated = states["derated"]
                underated = states["underated"][5]
                model = model_at(rows, template, ideal)
                offset = derated - model
                share = share_left_out(derated, underated, model)
                # A bound without clock latency takes the derated path from the pin and the
                # check, with no tree, which the model writer would subtract.
                # Under test_mode such a bound can reach more registers, and the arc takes the
                # longer of the two modes.
                if side == "max" and bound:
                    modes = {"functional": arrival + margin}
                    if "shift" in states and states["shift"][4]:
                        modes["test_mode"] = states["shift"][1] + states["shift"][3]
                    else:
                        faults.append(f"{pin} {kind} {edge}: no path under test_mode timed")
                    mode = max(modes, key=modes.get)
                    # The model takes the reference register's tree off the arc, so its table
                    # falls as the clock pin's slew grows. The bound has no clock latency, and
                    # its arc keeps the figure at an ideal clock edge for every clock slew.
                    rows = flatten_clock_axis(rows, template)
                    model = model_at(rows, template, ideal)
                    offset = modes[mode] - model
                    bounds.append(f"{pin} {edge}: {model:+.4f} to {modes[mode]:+.4f} ns ({mode}; "
                                  + ", ".join(f"{name} {value:+.4f}" for name, value in modes.items()) + ")")
                    share = None
                late = derates.get((clock, "max"), 1.0)
                early = derates.get((clock, "min"), 1.0)
                name = "setup" if side == "max" else "hold"
                if share is None:
                    # The bound's own figure says nothing of the slopes, which the model writer
                    # derates as it does the corner's other setup arcs, so its share waits for theirs.
                    pending.append((len(out) + 1, indent, rows, template, offset, late, early, side, pin, edge))
                    new_rows = rows
                else:
                    shares.setdefault(name, []).append((offset, share, pin, edge))
                    new_rows = constraint_shift(rows, template, offset, late, early, side, share)
                    shifts.setdefault(name, []).append((new_rows[0][0] - rows[0][0], pin, edge))
        elif kind == "rising_edge":
            side = "min" if timing["sdf_cond"] else "max"
            states = paths.get((pin, clock, side, edge), {})
            if "derated" not in states or "underated" not in states:
                faults.append(f"{pin} clock-to-output {side} {edge}: no path from {clock} timed")
                new_rows = rows
            elif capacitance.get(pin) is None:
                faults.append(f"{pin}: no capacitance for the model's load")
                new_rows = rows
            else:
                derated = states["derated"][5]
                underated = states["underated"][5]
                model = model_at(rows, template, ideal)
                share = share_left_out(derated, underated, model)
                new_rows = delay_shift(rows, derated - model, derated / underated, model, share)
                name = f"clock-to-output {'late' if side == 'max' else 'early'}"
                shares.setdefault(name, []).append((derated - model, share, pin, edge))
                shifts.setdefault(name, []).append((new_rows[0][0] - rows[0][0], pin, edge))
        elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
            side = "max" if kind.startswith("max") else "min"
            states = paths.get((pin, pin, side, edge), {})
            if "derated" not in states or "underated" not in states:
                faults.append(f"{pin} {kind} {edge}: no clock latency timed")
                new_rows = rows
            else:
                derated = states["derated"][5]
                underated = states["underated"][5]
                model = model_at(rows, template, ideal)
                share = share_left_out(derated, underated, model)
                new_rows = delay_shift(rows, derated - model, derated / underated, model, share)
                name = kind.replace("_", " ")
                shares.setdefault(name, []).append((derated - model, share, pin, edge))
                shifts.setdefault(name, []).append((new_rows[0][0] - rows[0][0], pin, edge))
        else:
            faults.append(f"{pin}: timing type {kind} not handled")
            new_rows = rows
        out.append(line)
        out.append(format_values(indent, new_rows))
        out.append(lines[end + 1])
        index = end + 2

    if depth != 0:
        faults.append(f"groups left open at the end of the model: {depth}")

    for place, indent, rows, template, offset, late, early, side, pin, edge in pending:
        found = [share for _, share, _, _ in shares.get("setup", [])]
        if not found:
            faults.append(f"{pin} {edge}: no setup arc to take the share of the derates from")
            continue
        share = statistics.median(found)
        shares.setdefault("latency-free bound", []).append((offset, share, pin, edge))
        out[place] = format_values(indent, constraint_shift(rows, template, offset, late, early, side, share))

    # Shift of each kind of arc at ideal edges and the smallest load, and the share of the
    # derates that the model writer left out (0 where it carried them, 1 where it set them aside).
    print(f"{'arcs':<24} {'count':>5} {'median ns':>10} {'largest ns':>11}  {'at':<24} {'left out':>8}")
    for kind, found in sorted(shifts.items()):
        largest = max(found, key=lambda item: abs(item[0]))
        median = statistics.median(value for value, _, _ in found)
        left_out = statistics.median(share for _, share, _, _ in shares[kind])
        print(f"{kind:<24} {len(found):>5} {median:>+10.4f} {largest[0]:>+11.4f}  "
              f"{largest[1] + ' ' + largest[2]:<24} {left_out:>8.2f}")

    for bound in bounds:
        print(f"latency-free bound {bound}")

    if arguments.drivers:
        if not ranges:
            faults.append("no input capacitance range set from the driver's delays")
        else:
            ratio, port, edge, low, high, _ = min(ranges)
            spread = max(ranges, key=lambda item: abs(item[5] - item[3]))
            print(f"input capacitance ranges: {len(ranges)} set, median minimum "
                  f"{statistics.median(item[0] for item in ranges):.3f} of the total, "
                  f"smallest {ratio:.3f} at {port} {edge} ({low:.4f} of {high:.4f} pF)")
            print(f"load for the driver's slew against its delay: largest difference "
                  f"{(spread[5] - spread[3]) * 1e3:+.2f} fF at {spread[1]} {spread[2]} "
                  f"({spread[5]:.4f} against {spread[3]:.4f} pF)")
        print(f"input capacitance ranges kept at the total, no driver delay timed: {', '.join(kept) or 'none'}")

    if faults:
        for fault in faults:
            print(f"derate fault: {fault}")
        sys.exit(1)
    out.insert(1, "/* Arcs moved by the block's derates, which the timing model sets aside. */\n")
    Path(arguments.out).write_text("".join(out))


if __name__ == "__main__":
    main()
