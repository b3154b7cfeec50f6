#!/usr/bin/env python3
"""Copies a sign-off report with one rail's drop text raised, for the drop-sum check's case."""
import json
import re
import sys

source, target, net, percent = sys.argv[1:5]
report = json.load(open(source))
changed = 0
for item in report["checks"]["ir"]["items"]:
    if item["name"] == f"drop/{net}":
        item["text"] = re.sub(r"^[0-9.]+ %", f"{percent} %", item["text"])
        changed += 1
if changed != 1:
    sys.exit(f"{source}: drop/{net} found {changed} times")
json.dump(report, open(target, "w"), indent=1)
