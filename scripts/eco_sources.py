#!/usr/bin/env python3
"""Make the sources of a change order's revision at a given evaluator count, in one copy.

The RTL, the bench, the reference model and the model's tests are copied, the change order's
patches are applied with no fuzz, the package's evaluator count is set, and the revision's
design description is written from the change order's own, with every file it names in the
copy. The script stops on a patch that does not apply as it stands, and unless the copy's
package reads the count asked for.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from set_evaluators import SETTING, set_package  # noqa: E402

COPIED = ("rtl", "tb", "model", "tests/model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the copy, made anew")
    parser.add_argument("--patches", nargs="+", required=True, help="the change order's patches")
    parser.add_argument("--evaluators", type=int, required=True, choices=(1, 2, 4, 8, 16))
    parser.add_argument("--design", required=True, help="the change order's design description")
    parser.add_argument("--design-from", required=True,
                        help="the folder that the change order's description names its files in")
    parser.add_argument("--design-out", required=True, help="the revision's description, written anew")
    parser.add_argument("--flow-config", help="the revision's layout settings")
    parser.add_argument("--root", default=".", help="the folder that holds rtl/, tb/, model/ and tests/")
    options = parser.parse_args()

    root = Path(options.root)
    out = Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    for name in COPIED:
        shutil.copytree(root / name, out / name)
    for patch in options.patches:
        with open(patch) as text:
            done = subprocess.run(["patch", "-d", str(out), "-p0", "--batch", "--fuzz=0",
                                   "--no-backup-if-mismatch", "--reject-file=-"], stdin=text)
        if done.returncode != 0:
            raise SystemExit(f"{patch} does not apply to the sources as they stand")
        print(f"{patch}: applied")
    set_package(out / "rtl", options.evaluators)
    read = SETTING.findall((out / "rtl" / "track_fitter_pkg.sv").read_text())
    if read != [str(options.evaluators)]:
        raise SystemExit(f"{out}/rtl/track_fitter_pkg.sv reads {read}, not {options.evaluators}")
    write_design(Path(options.design), Path(options.design_from), out, Path(options.design_out),
                 options.flow_config)


def move(name, old, new, design):
    path = Path(name)
    try:
        inside = path.relative_to(old)
    except ValueError:
        raise SystemExit(f"{design}: {name} is not in {old}, so the copy would not hold it")
    moved = new / inside
    if not moved.exists():
        raise SystemExit(f"{design}: {moved} is not in the copy")
    return str(moved)


def write_design(design, old, copy, derived, flow_config):
    """The change order's description with its sources in the copy; every other entry as it stands."""
    text = json.loads(design.read_text())
    text["files"] = [move(name, old, copy, design) for name in text["files"]]
    bench = text["bench"]
    bench["files"] = [move(name, old, copy, design) for name in bench["files"]]
    bench["inc"] = [move(name, old, copy, design) for name in bench["inc"]]
    text["model"] = move(text["model"], old, copy, design)
    if flow_config:
        text["flow"]["config"] = flow_config
    text["generated"] = (f"by scripts/eco_sources.py from {design} with its sources in {copy}; "
                         "not edited by hand")
    derived.parent.mkdir(parents=True, exist_ok=True)
    derived.write_text(json.dumps(text, indent=1) + "\n")
    print(f"{derived}: {design} with its {len(text['files'])} RTL files and bench in {copy}")


if __name__ == "__main__":
    main()
