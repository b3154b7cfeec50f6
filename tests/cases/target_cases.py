#!/usr/bin/env python3
"""Writes small inputs for the target check: one good set and sets with one fault each."""

import argparse
import copy
import hashlib
import json
from pathlib import Path

FIGURES = {
    "core_width_um": 1588.32,
    "core_height_um": 2226.42,
    "utilisation_pct": 49.8,
    "clock_skew_ns": 0.23,
    "clock_latency_ns": 2.0,
    "bench_evaluators": 1.0,
    "bench_track_interval_cycles": 16.0,
    "bench_latency_cycles": 54.0,
    "die_area_um2": 3617632.4,
    "synth_cells": 64826,
    "placed_cells": 72364,
    "hold_slack_func_fast_1p32V_m40C_ns": 0.035,
    "hold_slack_shift_fast_1p32V_m40C_ns": 0.035,
}
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
ARRIVALS = {"clk": (1.945, 1.243, 0.841), "ahb_clk": (0.654, 0.423, 0.294)}
for clock, times in ARRIVALS.items():
    for corner, time in zip(CORNERS, times):
        FIGURES[f"clock_arrival_{clock}_func_{corner}_ns"] = time
IR_DROP = {"VDD": 0.110, "VSS": 0.139}
PORT_REGISTERS = {"clk": 487, "ahb_clk": 89}
INTERFACES = ("hit", "track", "result", "daq_in", "daq_out", "ahb")
SLACKS = {"setup": 0.65, "hold": 0.034}
DIE_GOAL = 3617700
CELL_AREA = 1694940.2
OFFSETS = {"slow": 1.005, "fast": 0.411}
CHAINS = [860] * 9 + [89]

# (expected outcome, fault)
CASES = {
    "good": ("pass", None),
    "square_core": ("fail", {"core_height_um": 1588.32 * 1.30}),
    "crowded_core": ("fail", {"core_width_um": 1480.0, "core_height_um": 2072.0}),
    "missing_skew": ("fail", {"clock_skew_ns": None}),
    "four_evaluators": ("fail", {"bench_evaluators": 4.0, "bench_track_interval_cycles": 4.0}),
    "slow_tracks": ("fail", {"bench_track_interval_cycles": 17.0}),
    "late_result": ("fail", {"bench_latency_cycles": 61.0}),
    "short_branch": ("fail", {"slow": 0.85}),
    "fast_branch_late": ("fail", {"fast": -0.02}),
    "no_fast_line": ("fail", {"fast": None}),
    "long_chain": ("fail", {"chain": 1001}),
    "other_layout": ("fail", {"layout": "other"}),
    "no_vss_ir": ("fail", {"ir": "VSS"}),
    "no_daq_out_slack": ("fail", {"interface": "daq_out"}),
    "hit_hold_missed": ("fail", {"hold": ("hit", -0.004)}),
    "ports_of_other_run": ("fail", {"parasitics": "changed"}),
}


def write(folder, fault):
    folder.mkdir(parents=True, exist_ok=True)
    fault = fault or {}

    layout = folder / "final.def"
    layout.write_text("VERSION 5.8 ;\nDESIGN track_fitter ;\nEND DESIGN\n")
    signed = layout.read_bytes() + (b"changed" if fault.get("layout") else b"")

    figures = copy.deepcopy(FIGURES)
    for name, value in fault.items():
        if name in figures:
            if value is None:
                del figures[name]
            else:
                figures[name] = value
    checks = {
        "ir": {"items": [{"name": f"drop/{rail}", "status": "pass",
                          "text": f"{drop} % (at most 3), 1.5 mV at a cell"}
                         for rail, drop in IR_DROP.items() if rail != fault.get("ir")]},
        "clocks": {"items": [{"name": f"port_skew/func/{corner}/{clock}", "status": "pass",
                              "text": f"0.06 ns (at most 0.5), a register; 0 of {count} port registers over"}
                             for clock, count in PORT_REGISTERS.items() for corner in CORNERS]},
    }
    report = {
        "verdict": "OPEN",
        "figures": figures,
        "checks": checks,
        "inputs": {"build/flow/final.def": hashlib.sha256(signed).hexdigest()},
    }
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    (folder / "limits.toml").write_text(f'[[goal]]\nfigure = "die_area_um2"\nmax = {DIE_GOAL}\n')

    # the run's netlist and parasitics, and the port slacks timed from them
    timed = []
    for name, text in (("layout/final.v", "module track_fitter;\nendmodule\n"),
                       ("parasitics/slow_1p08V_125C.spef", "*SPEF slow\n"),
                       ("parasitics/fast_1p32V_m40C.spef", "*SPEF fast\n")):
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        timed.append(f"# input {hashlib.sha256(text.encode()).hexdigest()}  {path}")
        if fault.get("parasitics") and name.startswith("parasitics/fast"):
            text += "changed\n"
        path.write_text(text)
    for mode in ("func", "shift"):
        for corner, check in (("slow_1p08V_125C", "setup"), ("fast_1p32V_m40C", "hold")):
            for interface in INTERFACES:
                if interface == fault.get("interface"):
                    continue
                slack = SLACKS[check]
                if fault.get(check, ("",))[0] == interface:
                    slack = fault[check][1]
                timed.append("\t".join((mode, corner, check, interface, f"{slack:.6f}",
                                        f"{interface}_port", "a_register/D")))
    (folder / "port_budgets.tsv").write_text("\n".join(timed) + "\n")

    lines = []
    for corner in ("slow", "fast"):
        offset = fault[corner] if corner in fault else OFFSETS[corner]
        if offset is not None:
            lines.append(f"{corner}: setup 0.648 ns, hold 0.082 ns, macro branch {offset:.3f} ns "
                         "ahead of the registers")
    (folder / "6_timing.rpt").write_text("\n".join(lines) + "\ntns max 0.000\n")

    (folder / "cells.rpt").write_text(f"cells                             64879\n"
                                      f"area (um2)                    {CELL_AREA}\n")

    lengths = list(CHAINS)
    if "chain" in fault:
        lengths[3] = fault["chain"]
    chains = ["# chain order instance"]
    for chain, length in enumerate(lengths):
        chains += [f"{chain} {order} u_flop_{chain}_{order}" for order in range(length)]
    (folder / "scan_chains.txt").write_text("\n".join(chains) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for name, (expected, fault) in CASES.items():
        write(Path(args.out) / name, fault)
        print(name, expected)


if __name__ == "__main__":
    main()
