#!/usr/bin/env python3
"""Write a short excerpt of a sign-off run's log for runs/reports.

The excerpt holds a header line that names the run, each check's result line, the figures line
and the verdict line, and leaves out the notes. A figures line longer than --width is cut after
the last whole field that fits, and the header says where it was cut. The script stops when the
log has no verdict line or no check line, so a log that ended early gives no excerpt.
"""

import argparse
import re
from pathlib import Path

CHECK = re.compile(r"^(PASS|FAIL|N/A|OPEN|SKIP)\s+\S+\s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the sign-off run's log")
    parser.add_argument("--run", required=True, help="what the header names as the run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=400)
    options = parser.parse_args()

    lines = Path(options.log).read_text().splitlines()
    checks = [line for line in lines if CHECK.match(line)]
    figures = [line for line in lines if line.startswith("figures: ")]
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    if not checks or not verdicts:
        raise SystemExit(f"{options.log}: no check lines or no verdict line")
    header = f"# excerpt of {options.run}; notes left out"
    body = list(checks)
    if figures:
        line = figures[-1]
        if len(line) > options.width:
            fields = line.split(" ")
            kept = fields[0]
            for field in fields[1:]:
                if len(kept) + 1 + len(field) > options.width:
                    break
                kept += " " + field
            header += f", and the figures line cut after {kept.split(' ')[-1]}"
            line = kept
        body.append(line)
    body.append(verdicts[-1])
    header += f"; written by scripts/report_excerpt.py from the run's log"
    Path(options.out).write_text("\n".join([header] + body) + "\n")
    print(f"{options.out}: {len(checks)} check lines, verdict: {verdicts[-1]}")


if __name__ == "__main__":
    main()
