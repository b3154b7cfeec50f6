#!/usr/bin/env python3
"""Traffic span of a revision's workload run, and the check of its sign-off power window."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SPAN = re.compile(r"^SPAN first_accept_ns (\S+) last_result_ns (\S+) tracks (\d+) results (\d+) end_ns (\S+)$")
BENCH_LINE = re.compile(r"^\[\d+\] ")
TOLERANCE_NS = 0.0005


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if "design" not in config:
        fail(f"{path}: no design entry")
    return config


def workload_plusargs(bench):
    runs = [entry for entry in bench["plusargs"] if "workload" in entry]
    if not runs:
        fail("the bench has no workload run")
    return runs[0].split()


def build(design, work, jobs):
    # The same simulator, options and seed as sign-off's workload run, so that the run's random
    # ready patterns and its printed lines match that run's log.
    cells = work / "cells.f"
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    lines = [line.replace("$PDK_ROOT", pdk) for line in Path("tb/cell_models.f").read_text().splitlines()
             if line.strip() and not line.startswith("rtl/")]
    cells.write_text("\n".join(lines) + "\n")
    bench = design["bench"]
    includes = [f"-I{path}" for path in ["tb"] + design.get("inc", []) + bench.get("inc", [])]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(work / "obj"), "--top-module", "traffic_span", "-o", "span",
               *includes, "-f", str(cells), *design["files"], *bench["files"], "scripts/traffic_span.sv"]
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"bench build failed, see {work / 'build.log'}")


def run(design, work, seed):
    period = design["clocks"][0]["period_ns"]
    command = [str(work / "obj" / "span"), f"+verilator+seed+{seed}",
               *workload_plusargs(design["bench"]), f"+period_ns={period}"]
    with open(work / "run.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    text = (work / "run.log").read_text().splitlines()
    if status != 0 or "BENCH PASS" not in text:
        fail(f"workload run failed, see {work / 'run.log'}")
    spans = [SPAN.match(line) for line in text if line.startswith("SPAN")]
    if len(spans) != 1 or spans[0] is None:
        fail(f"no span line in {work / 'run.log'}")
    first, last, tracks, results, end = spans[0].groups()
    if int(tracks) == 0 or int(results) == 0 or float(last) <= float(first):
        fail(f"empty traffic span: {spans[0].group(0)}")
    return {"from_ns": float(first), "to_ns": float(last), "tracks": int(tracks), "results": int(results),
            "end_ns": float(end), "lines": [line for line in text if BENCH_LINE.match(line)]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1, help="sign-off's seed for the workload run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--signoff-log", help="sign-off's own workload run log, whose bench lines must match")
    parser.add_argument("--check", action="store_true", help="compare with the configuration's [power] window")
    parser.add_argument("--reuse", action="store_true", help="read the span of an earlier run in --work")
    args = parser.parse_args()

    config = read_config(args.config)
    design = json.loads(Path(config["design"]).read_text())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.reuse:
        if not (work / "span.json").is_file():
            fail(f"no earlier span in {work}")
        span = json.loads((work / "span.json").read_text())
    else:
        build(design, work, args.jobs)
        span = run(design, work, args.seed)
        (work / "span.json").write_text(json.dumps(span, indent=1) + "\n")

    print(f"{args.config}: first track accepted at {span['from_ns']:.3f} ns, last result out at "
          f"{span['to_ns']:.3f} ns ({span['tracks']} tracks, {span['results']} results), run ends at "
          f"{span['end_ns']:.3f} ns")
    if args.signoff_log:
        if not Path(args.signoff_log).is_file():
            fail(f"no sign-off workload log {args.signoff_log}")
        theirs = [line for line in Path(args.signoff_log).read_text().splitlines() if BENCH_LINE.match(line)]
        if not theirs or theirs != span["lines"]:
            fail(f"the bench lines differ from {args.signoff_log}")
        print(f"PASS  bench lines equal those of {args.signoff_log} ({len(theirs)} lines)")
    if args.check:
        window = config.get("power", {})
        for key in ("from_ns", "to_ns"):
            if not isinstance(window.get(key), (int, float)):
                fail(f"{args.config}: [power] {key} is not a time")
            if abs(window[key] - span[key]) > TOLERANCE_NS:
                fail(f"{args.config}: [power] {key} = {window[key]}, the workload run gives {span[key]:.3f}")
        print(f"PASS  {args.config}: [power] window {window['from_ns']} to {window['to_ns']} ns is the traffic span")


if __name__ == "__main__":
    main()
