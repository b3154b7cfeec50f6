#!/usr/bin/env python3
"""Copy the RTL folder and set the package's evaluator count in the copy.

The copy's package gets the one changed line; every other file is copied as it stands. The
script stops unless the package holds the setting exactly once, in the form it rewrites.

With --design, it also writes the derivative's design description from the base's: the same
description with each RTL file named in the copy and the layout settings that --flow-config
names, so that a change to the base's description reaches the derivative.
"""

import argparse
import json
import re
import shutil
from pathlib import Path

SETTING = re.compile(r"^  localparam int EVALUATORS = (\d+);$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the RTL folder to copy")
    parser.add_argument("--out", required=True, help="the copy, made anew")
    parser.add_argument("--evaluators", type=int, required=True, choices=(1, 2, 4, 8, 16))
    parser.add_argument("--design", help="the base's design description to derive from")
    parser.add_argument("--design-out", help="the derivative's design description, written anew")
    parser.add_argument("--flow-config", help="the derivative's layout settings, for --design")
    options = parser.parse_args()
    if bool(options.design) != bool(options.design_out):
        parser.error("--design and --design-out go together")

    out = Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(options.rtl, out)
    set_package(out, options.evaluators)
    if options.design:
        write_design(Path(options.design), Path(options.design_out), Path(options.rtl), out,
                     options.flow_config)


def set_package(rtl, evaluators):
    """Rewrite the setting in the package of the RTL folder, then read it back."""
    package = rtl / "track_fitter_pkg.sv"
    text = package.read_text()
    found = SETTING.findall(text)
    if len(found) != 1:
        raise SystemExit(f"{package}: the evaluator setting is found {len(found)} times, not once")
    package.write_text(SETTING.sub(f"  localparam int EVALUATORS = {evaluators};", text))
    read = SETTING.findall(package.read_text())
    if read != [str(evaluators)]:
        raise SystemExit(f"{package}: reads {read} after the change, not {evaluators}")
    print(f"{rtl}: EVALUATORS = {evaluators} (was {found[0]})")


def write_design(base, derived, rtl, copy, flow_config):
    """The base's description with its RTL files in the copy; every other entry as it stands."""
    design = json.loads(base.read_text())
    files = []
    for name in design["files"]:
        path = Path(name)
        if path.parts[0] != rtl.name or len(path.parts) < 2:
            raise SystemExit(f"{base}: {name} is not in {rtl}/, so the copy would not hold it")
        files.append(str(copy.joinpath(*path.parts[1:])))
    design["files"] = files
    if flow_config:
        design["flow"]["config"] = flow_config
    design["generated"] = (f"by scripts/set_evaluators.py from {base} with its RTL files in "
                           f"{copy}; not edited by hand")
    derived.parent.mkdir(parents=True, exist_ok=True)
    derived.write_text(json.dumps(design, indent=1) + "\n")
    print(f"{derived}: {base} with {len(files)} RTL files in {copy}")


if __name__ == "__main__":
    main()
