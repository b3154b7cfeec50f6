#!/usr/bin/env python3
"""Holds the routed layout and the sign-off run to the targets that sign-off does not judge,
and prints with its source each figure of the run that the targets quote."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

ASPECT = 1.4
ASPECT_TOLERANCE = 0.03
STARTING_UTILIZATION = (46.0, 50.0)
MACRO_BRANCH_SLOW = (0.9, 1.1)
EVALUATORS = (1, 3)
TRACK_RATE = 16.0
LATENCY = 60.0
CHAIN_LENGTH = 1000
MODES = ("func", "shift")
INTERFACES = ("hit", "track", "result", "daq_in", "daq_out", "ahb")
SLOW = "slow_1p08V_125C"
TYPICAL = "typ_1p20V_25C"
FAST = "fast_1p32V_m40C"
CLOCKS = ("clk", "ahb_clk")
SHORT = {SLOW: "slow", TYPICAL: "typical", FAST: "fast"}
RAILS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, verdict, name, value, bar, source=""):
        print(f"{verdict:6s}{name:44s}{value:>12s}   {bar:46s} {source}".rstrip())
        if verdict == "FAIL":
            self.failures += 1

    def hold(self, name, read, bar, test, source, digits=3):
        """Reads one figure, prints it with its bar, and fails it when it can't be read."""
        try:
            value = read()
        except Unreadable as error:
            self.line("FAIL", name, "unreadable", f"{bar} ({error})", source)
            return None
        verdict = "PASS" if test(value) else "FAIL"
        self.line(verdict, name, f"{value:.{digits}f}", bar, source)
        return value

    def show(self, name, read, source, digits=3, note="measured, no limit"):
        """A measured figure without a verdict here: printed, and a failure only if it can't be read."""
        try:
            value = read()
        except Unreadable as error:
            self.line("FAIL", name, "unreadable", f"{note} ({error})", source)
            return
        self.line("INFO", name, f"{value:.{digits}f}", note, source)


def figure(figures, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Unreadable(f"no figure {name} in the sign-off report")
    return float(value)


def item(run, check, name):
    """The leading number of one item of a sign-off check, with the item's own text."""
    for entry in run.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            text = str(entry.get("text", ""))
            found = re.match(r"\s*([-+0-9.eE]+)\s", text)
            if not found:
                raise Unreadable(f"no number in the {check} item {name}: {text}")
            return float(found.group(1)), text
    raise Unreadable(f"no {check} item {name} in the sign-off report")


def read_goal(path, name):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    for goal in limits.get("goal", []):
        if goal.get("figure") == name and isinstance(goal.get("max"), (int, float)):
            return float(goal["max"])
    raise Unreadable(f"no goal with a max for {name} in {path}")


def read_ports(path, run_folder):
    """Port slacks by (mode, corner, check, interface), once the file's inputs are the run's own."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    inputs = {}
    slacks = {}
    for line in lines:
        fields = line.split()
        if line.startswith("# input "):
            if len(fields) != 4:
                raise Unreadable(f"unparsed line in {path}: {line}")
            inputs[Path(fields[3]).resolve()] = fields[2]
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise Unreadable(f"unparsed line in {path}: {line}")
        mode, corner, check, interface, slack, start, end = fields
        slacks[(mode, corner, check, interface)] = (slack, start, end)
    for needed in (Path(run_folder) / "layout" / "final.v",
                   Path(run_folder) / "parasitics" / f"{SLOW}.spef",
                   Path(run_folder) / "parasitics" / f"{FAST}.spef"):
        if needed.resolve() not in inputs:
            raise Unreadable(f"{path} was not timed from {needed}")
        try:
            current = sha256(needed)
        except OSError as error:
            raise Unreadable(str(error))
        if inputs[needed.resolve()] != current:
            raise Unreadable(f"{path} was timed from another {needed}; run make port-budgets")
    return slacks


def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")


def read_cell_area(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    match = re.search(r"^area \(um2\)\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        raise Unreadable(f"no area line in {path}")
    return float(match.group(1))


def read_macro_branch(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    offsets = {}
    for corner, value in re.findall(
            r"^(slow|fast): setup \S+ ns, hold \S+ ns, macro branch ([-0-9.]+) ns ahead of the "
            r"registers$", text, re.M):
        offsets[corner] = float(value)
    return offsets


def read_chains(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    lengths = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise Unreadable(f"unparsed line in {path}: {line}")
        lengths[fields[0]] = lengths.get(fields[0], 0) + 1
    if not lengths:
        raise Unreadable(f"no chain in {path}")
    return lengths


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that was signed off")
    parser.add_argument("--timing", required=True, help="the flow's final timing report")
    parser.add_argument("--cells", required=True, help="cell report of synthesis")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--ports", required=True, help="port budget slacks of the sign-off run's layout")
    parser.add_argument("--limits", required=True, help="the locked limits, or the configuration, that holds the die-area goal")
    args = parser.parse_args()
    report = Report()
    report_name = Path(args.report).name

    # sign-off run of this layout
    run = {}
    try:
        run = read_report(args.report)
        signed = {name: digest for name, digest in run.get("inputs", {}).items()
                  if name.endswith(".def")}
        # An ECO run also reads its start database; the layout is the DEF of that name.
        named = {name: digest for name, digest in signed.items()
                 if Path(args.layout).resolve() == Path(name).resolve()}
        if len(named) == 1:
            signed = named
        if len(signed) != 1:
            raise Unreadable("the report names no single DEF among its inputs")
        layout_name, layout_digest = next(iter(signed.items()))
        current = sha256(args.layout)
        report.line("PASS" if current == layout_digest else "FAIL", "report of this layout",
                    "", f"the report's {layout_name} is {args.layout}", args.report)
    except (Unreadable, OSError) as error:
        report.line("FAIL", "report of this layout", "unreadable", str(error), args.report)
    figures = run.get("figures", {})

    def from_report(*names):
        return f"{report_name} " + ", ".join(names)

    # outline
    def aspect():
        width = figure(figures, "core_width_um")
        height = figure(figures, "core_height_um")
        return height / width
    low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
    report.hold("core height over width", aspect, f"{low:.3f} to {high:.3f} (1.4:1, taller than wide)",
                lambda value: low <= value <= high, from_report("core_height_um", "core_width_um"))

    # Starting utilization counts the synthesized cells and the macros, as the floorplan
    # sized the core, and not the buffers and tree cells that layout added.
    def starting_utilization():
        area = figure(figures, "core_width_um") * figure(figures, "core_height_um")
        return 100.0 * read_cell_area(args.cells) / area
    low, high = STARTING_UTILIZATION
    report.hold("starting utilization (%)", starting_utilization, f"{low:.0f} to {high:.0f} (48 within 2)",
                lambda value: low <= value <= high, f"{Path(args.cells).name} area, core size", 2)
    report.show("measured utilization (%)", lambda: figure(figures, "utilisation_pct"),
                from_report("utilisation_pct"), 2)

    # Die area against the goal that the outline joined at RTL freeze. The sign-off's goals
    # check judges it from the first run that includes the goal, so it is shown here only.
    def die_area_note():
        goal = read_goal(args.limits, "die_area_um2")
        judged = [entry.get("status") for entry in run.get("checks", {}).get("goals", {}).get("items", [])
                  if entry.get("name") == "die_area_um2"]
        verdict = f"sign-off goals: {judged[0]}" if judged else "not judged in this run"
        return f"goal at most {goal:.0f} ({verdict})"
    try:
        note = die_area_note()
    except Unreadable as error:
        report.line("FAIL", "die area (um2)", "unreadable", str(error), args.limits)
    else:
        report.show("die area (um2)", lambda: figure(figures, "die_area_um2"), from_report("die_area_um2"),
                    1, note)

    # cells
    report.show("synthesized cells", lambda: figure(figures, "synth_cells"), from_report("synth_cells"), 0,
                "macros aside")
    report.show("placed cells", lambda: figure(figures, "placed_cells"), from_report("placed_cells"), 0,
                "filler and macros aside")

    # static IR drop, judged by sign-off at 3% a rail
    for rail in RAILS:
        report.show(f"static IR drop {rail} (%)", lambda rail=rail: item(run, "ir", f"drop/{rail}")[0],
                    f"{report_name} ir drop/{rail}", 3, "at most 3, judged by sign-off")

    # Clock insertion delay is the mean arrival over a clock's registers. The skew beside it is
    # the largest offset from that mean among the registers on port paths, which is what the
    # port budgets count from. Both are the same in shift mode, on the same tree.
    for clock in CLOCKS:
        for corner in (SLOW, TYPICAL, FAST):
            name = f"clock_arrival_{clock}_func_{corner}_ns"
            report.show(f"{clock} insertion delay, {SHORT[corner]} (ns)", lambda name=name: figure(figures, name),
                        from_report(name), 3, "mean arrival at the clock's registers")
            key = f"port_skew/func/{corner}/{clock}"
            label = f"{clock} skew at port registers, {SHORT[corner]} (ns)"
            source = f"{report_name} clocks {key}"
            try:
                value, text = item(run, "clocks", key)
                registers = re.search(r"of (\d+) port registers", text)
                if not registers:
                    raise Unreadable(f"no register count in the clocks item {key}")
            except Unreadable as error:
                report.line("FAIL", label, "unreadable", str(error), source)
                continue
            report.line("INFO", label, f"{value:.3f}",
                        f"largest offset from the mean, {registers.group(1)} registers", source)
    report.show("clk skew over all registers, slow (ns)", lambda: figure(figures, "clock_skew_ns"),
                from_report("clock_skew_ns"), 3, "latest minus earliest arrival, func")

    # macro clock branch
    try:
        offsets = read_macro_branch(args.timing)
    except Unreadable as error:
        offsets = {}
        print(f"note: {error}")

    def offset(corner):
        if corner not in offsets:
            raise Unreadable(f"no {corner} macro branch line in {args.timing}")
        return offsets[corner]
    low, high = MACRO_BRANCH_SLOW
    report.hold("macro branch ahead, slow (ns)", lambda: offset("slow"), f"{low} to {high}",
                lambda value: low <= value <= high, Path(args.timing).name)
    report.hold("macro branch ahead, fast (ns)", lambda: offset("fast"), "above 0",
                lambda value: value > 0, Path(args.timing).name)

    # hold margin, judged by sign-off
    for mode in MODES:
        name = f"hold_slack_{mode}_{FAST}_ns"
        report.show(f"hold margin, {mode} fast (ns)", lambda name=name: figure(figures, name),
                    from_report(name), 3, "worst hold slack, judged by sign-off")

    # Port budgets: setup at the slow corner and hold at the fast one, from the timer's run on
    # the sign-off run's own netlist and parasitics. Each interface must keep its budget.
    try:
        slacks = read_ports(args.ports, Path(args.report).parent)
    except Unreadable as error:
        slacks = None
        report.line("FAIL", "port budgets of this run", "unreadable", str(error), args.ports)
    else:
        report.line("PASS", "port budgets of this run", "", "timed from the run's netlist and parasitics",
                    args.ports)
    for mode in MODES if slacks is not None else ():
        for check, corner in (("setup", SLOW), ("hold", FAST)):
            for interface in INTERFACES:
                def slack(key=(mode, corner, check, interface)):
                    if key not in slacks:
                        raise Unreadable(f"no {' '.join(key)} line")
                    value = slacks[key][0]
                    try:
                        return float(value)
                    except ValueError:
                        raise Unreadable(f"{' '.join(key)} has no path ({value})")
                path = slacks.get((mode, corner, check, interface), ("", "", ""))
                source = f"{Path(args.ports).name} {path[1]} to {path[2]}" if path[1] else Path(args.ports).name
                report.hold(f"port {interface}, {mode} {check} {SHORT[corner]} (ns)", slack, "at least 0",
                            lambda value: value >= 0, source)

    # throughput and latency from the bench's workload
    low, high = EVALUATORS
    report.hold("evaluators", lambda: figure(figures, "bench_evaluators"), f"{low} to {high}",
                lambda value: low <= value <= high and value == int(value), from_report("bench_evaluators"), 0)
    report.hold("track interval x evaluators",
                lambda: figure(figures, "bench_track_interval_cycles") * figure(figures, "bench_evaluators"),
                f"at most {TRACK_RATE:.0f} cycles", lambda value: value <= TRACK_RATE,
                from_report("bench_track_interval_cycles", "bench_evaluators"), 1)
    report.hold("latency without contention", lambda: figure(figures, "bench_latency_cycles"),
                f"at most {LATENCY:.0f} cycles", lambda value: value <= LATENCY,
                from_report("bench_latency_cycles"), 0)

    # scan chains
    try:
        chains = read_chains(args.chains)
    except Unreadable as error:
        chains = {}
        report.line("FAIL", "longest scan chain", "unreadable", str(error), args.chains)
    for chain, length in sorted(chains.items(), key=lambda item: int(item[0])):
        report.line("PASS" if length <= CHAIN_LENGTH else "FAIL", f"scan chain {chain} (flops)",
                    str(length), f"at most {CHAIN_LENGTH}", Path(args.chains).name)

    print(f"targets: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
