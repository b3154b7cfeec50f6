#!/usr/bin/env python3
"""Hold the points that an equivalence report finds different to a list of expected names.

Reads eqcheck's report (report.json): the outputs where the designs differ and the points of its
diagnosis. Each must match one of the expressions given (Python regular expressions, matched
from the start of the candidate's name). It fails unless the verdict is NOT-EQUIVALENT, at least
one point is named, and every point named matches; points that the report leaves undecided are
counted and printed, not judged.
"""

import json
import re
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: failing_points.py REPORT.json EXPRESSION...")
    report = json.load(open(sys.argv[1]))
    allowed = [re.compile(text) for text in sys.argv[2:]]

    if report.get("verdict") != "NOT-EQUIVALENT":
        raise SystemExit(f"{sys.argv[1]}: verdict {report.get('verdict')}, NOT-EQUIVALENT expected")
    points = []
    for difference in report["comparison"]["differences"]:
        points.append(("output", difference["candidate"]))
    diagnosis = report["diagnosis"]
    for point in diagnosis["failing"]:
        points.append(("point", point["candidate"]))
    if not points:
        raise SystemExit(f"{sys.argv[1]}: no failing point is named")

    strays = []
    for kind, name in points:
        plain = name.replace("\\", "")
        matched = any(pattern.match(plain) for pattern in allowed)
        print(f"{kind} {plain}: {'own' if matched else 'NOT OWN'}")
        if not matched:
            strays.append(plain)
    print(f"failing points: {len(points)} named, {len(strays)} outside the list; "
          f"{diagnosis.get('undecided', 'unknown')} undecided, not judged")
    if strays:
        raise SystemExit(f"points outside the change order: {' '.join(strays)}")


if __name__ == "__main__":
    main()
