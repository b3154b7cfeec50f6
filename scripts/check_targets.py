#!/usr/bin/env python3
"""Holds the routed layout and the sign-off run to the targets that sign-off does not judge."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

ASPECT = 1.4
ASPECT_TOLERANCE = 0.03
STARTING_UTILIZATION = (46.0, 50.0)
MACRO_BRANCH_SLOW = (0.9, 1.1)
EVALUATORS = (1, 3)
TRACK_RATE = 16.0
LATENCY = 60.0
CHAIN_LENGTH = 1000


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, verdict, name, value, bar):
        print(f"{verdict:6s}{name:34s}{value:>14s}   {bar}")
        if verdict == "FAIL":
            self.failures += 1

    def hold(self, name, read, bar, test, digits=3):
        """Reads one figure, prints it with its bar, and fails it when it can't be read."""
        try:
            value = read()
        except Unreadable as error:
            self.line("FAIL", name, "unreadable", f"{bar} ({error})")
            return None
        verdict = "PASS" if test(value) else "FAIL"
        self.line(verdict, name, f"{value:.{digits}f}", bar)
        return value

    def show(self, name, read, digits=3):
        """A measured figure without a limit: printed, and a failure only if it can't be read."""
        try:
            value = read()
        except Unreadable as error:
            self.line("FAIL", name, "unreadable", f"measured, no limit ({error})")
            return
        self.line("INFO", name, f"{value:.{digits}f}", "measured, no limit")


def figure(figures, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Unreadable(f"no figure {name} in the sign-off report")
    return float(value)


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
    args = parser.parse_args()
    report = Report()

    # sign-off run of this layout
    try:
        run = read_report(args.report)
        figures = run.get("figures", {})
        signed = {name: digest for name, digest in run.get("inputs", {}).items()
                  if name.endswith(".def")}
        if len(signed) != 1:
            raise Unreadable("the report names no single DEF among its inputs")
        layout_name, layout_digest = next(iter(signed.items()))
        current = sha256(args.layout)
        report.line("PASS" if current == layout_digest else "FAIL", "report of this layout",
                    "", f"the report's {layout_name} is {args.layout}")
    except (Unreadable, OSError) as error:
        report.line("FAIL", "report of this layout", "unreadable", str(error))
        figures = {}

    # outline
    def aspect():
        width = figure(figures, "core_width_um")
        height = figure(figures, "core_height_um")
        return height / width
    low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
    report.hold("core height over width", aspect, f"{low:.3f} to {high:.3f} (1.4:1, taller than wide)",
                lambda value: low <= value <= high)

    # Starting utilization counts the synthesized cells and the macros, as the floorplan
    # sized the core, and not the buffers and tree cells that layout added.
    def starting_utilization():
        area = figure(figures, "core_width_um") * figure(figures, "core_height_um")
        return 100.0 * read_cell_area(args.cells) / area
    low, high = STARTING_UTILIZATION
    report.hold("starting utilization (%)", starting_utilization, f"{low:.0f} to {high:.0f} (48 within 2)",
                lambda value: low <= value <= high, 2)
    report.show("measured utilization (%)", lambda: figure(figures, "utilisation_pct"), 2)

    # clock tree
    report.show("clock skew (ns)", lambda: figure(figures, "clock_skew_ns"))
    report.show("clock insertion delay (ns)", lambda: figure(figures, "clock_latency_ns"))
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
                lambda value: low <= value <= high)
    report.hold("macro branch ahead, fast (ns)", lambda: offset("fast"), "above 0",
                lambda value: value > 0)

    # throughput and latency from the bench's workload
    low, high = EVALUATORS
    report.hold("evaluators", lambda: figure(figures, "bench_evaluators"), f"{low} to {high}",
                lambda value: low <= value <= high and value == int(value), 0)
    report.hold("track interval x evaluators",
                lambda: figure(figures, "bench_track_interval_cycles") * figure(figures, "bench_evaluators"),
                f"at most {TRACK_RATE:.0f} cycles", lambda value: value <= TRACK_RATE, 1)
    report.hold("latency without contention", lambda: figure(figures, "bench_latency_cycles"),
                f"at most {LATENCY:.0f} cycles", lambda value: value <= LATENCY, 0)

    # scan chains
    try:
        chains = read_chains(args.chains)
    except Unreadable as error:
        chains = {}
        report.line("FAIL", "longest scan chain", "unreadable", str(error))
    for chain, length in sorted(chains.items(), key=lambda item: int(item[0])):
        report.line("PASS" if length <= CHAIN_LENGTH else "FAIL", f"scan chain {chain} (flops)",
                    str(length), f"at most {CHAIN_LENGTH}")

    print(f"targets: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
