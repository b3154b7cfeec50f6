#!/usr/bin/env python3
"""Static drop shared between the levels: the block's own drop plus the context's at the block."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def report_drops(run):
    report = Path(run) / "report.json"
    if not report.is_file():
        sys.exit(f"{report}: missing")
    checks = json.loads(report.read_text())["checks"]
    if "ir" not in checks:
        sys.exit(f"{report}: no ir check")
    drops = {}
    for item in checks["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP_TEXT.match(item["text"])
        if not match:
            sys.exit(f"{report}: {item['name']}: text not understood: {item['text']}")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        sys.exit(f"{report}: ir check has no drop items")
    return drops


def drop_at_instance(run, net, instance, supply):
    table = Path(run) / "ir" / f"{net}.voltage.csv"
    if not table.is_file():
        sys.exit(f"{table}: missing")
    voltages = []
    with table.open() as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] == instance and row["Terminal"] == net:
                voltages.append(float(row["Voltage"]))
    if not voltages:
        sys.exit(f"{table}: no row for {instance}/{net}")
    if net.startswith("VSS"):
        return max(voltages) / supply * 100
    return (supply - min(voltages)) / supply * 100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="the block's sign-off run folder")
    parser.add_argument("--context", required=True, help="the context's sign-off or power run folder")
    parser.add_argument("--instance", default="u_fitter")
    parser.add_argument("--supply", type=float, default=1.20, help="volts at the power corner")
    parser.add_argument("--block-limit", type=float, default=1.0)
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    block = report_drops(args.block)
    context = report_drops(args.context)
    failed = 0
    print(f"{'rail':6} {'block %':>8} {'context at block %':>19} {'sum %':>7} {'context worst %':>16}")
    for net in sorted(block):
        if net not in context:
            print(f"{net}: no drop item in {args.context}")
            failed += 1
            continue
        at_block = drop_at_instance(args.context, net, args.instance, args.supply)
        total = block[net] + at_block
        verdict = []
        if block[net] > args.block_limit:
            verdict.append(f"block over {args.block_limit}%")
        if total > args.limit:
            verdict.append(f"sum over {args.limit}%")
        failed += bool(verdict)
        print(f"{net:6} {block[net]:8.4f} {at_block:19.4f} {total:7.4f} {context[net]:16.4f}"
              f"  {'; '.join(verdict) if verdict else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
