#!/usr/bin/env python3
"""Copy the RTL folder and set the package's evaluator count in the copy.

The copy's package gets the one changed line; every other file is copied as it stands. The
script stops unless the package holds the setting exactly once, in the form it rewrites.
"""

import argparse
import re
import shutil
from pathlib import Path

SETTING = re.compile(r"^  localparam int EVALUATORS = (\d+);$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the RTL folder to copy")
    parser.add_argument("--out", required=True, help="the copy, made anew")
    parser.add_argument("--evaluators", type=int, required=True, choices=(1, 2, 4, 8, 16))
    options = parser.parse_args()

    out = Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(options.rtl, out)
    package = out / "track_fitter_pkg.sv"
    text = package.read_text()
    found = SETTING.findall(text)
    if len(found) != 1:
        raise SystemExit(f"{package}: the evaluator setting is found {len(found)} times, not once")
    text = SETTING.sub(f"  localparam int EVALUATORS = {options.evaluators};", text)
    package.write_text(text)
    print(f"{out}: EVALUATORS = {options.evaluators} (was {found[0]})")


if __name__ == "__main__":
    main()
