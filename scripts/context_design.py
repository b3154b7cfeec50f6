#!/usr/bin/env python3
"""Design descriptions of the chip context, from a revision's block description.

"write" makes the context's description from a block's: the context top after the block's RTL
files, the bench built with the context's define, and every other entry as it stands. With
--check it writes nothing and fails unless the file on disk is what it would write. "files" and
"runs" print a description's simulator arguments and its runs as sign-off starts them, for the
benches outside sign-off.
"""

import argparse
import json
import sys
from pathlib import Path

TOP = "track_fitter_context"
TOP_FILE = "context/track_fitter_context.sv"
BLOCK = "track_fitter"
DEFINE = "TRACK_FITTER_CONTEXT"
CONSTRAINTS = ["context/func.sdc"]


def context_design(block, source):
    if block.get("top") != BLOCK:
        raise SystemExit(f"{source}: top is {block.get('top')}, not {BLOCK}")
    if TOP_FILE in block["files"]:
        raise SystemExit(f"{source}: already names {TOP_FILE}")
    design = dict(block)
    design.pop("generated", None)
    design["top"] = TOP
    design["files"] = block["files"] + [TOP_FILE]

    bench = dict(block["bench"])
    defines = [name for name in bench.get("defines", []) if name != DEFINE]
    bench["defines"] = defines + [DEFINE]
    design["bench"] = bench

    # the block is a hardened macro of the context, beside the SRAMs inside it
    design["macros"] = [BLOCK] + [name for name in block.get("macros") or [] if name != BLOCK]
    design["flow"] = {"config": None, "sdc": CONSTRAINTS}
    design["generated"] = f"by scripts/context_design.py from {source}; not edited by hand"
    return design


def write(options):
    block = json.loads(Path(options.design).read_text())
    text = json.dumps(context_design(block, options.design), indent=1) + "\n"
    out = Path(options.out)
    if options.check:
        if not out.exists() or out.read_text() != text:
            sys.exit(f"FAIL  {out} is not what scripts/context_design.py writes from {options.design}")
        print(f"{out}: up to date with {options.design}")
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"{out}: {TOP} from {options.design}, {len(block['files'])} RTL files and {TOP_FILE}")


# the bench's top, include folders and defines, then the RTL and the bench's files
def files(options):
    design = json.loads(Path(options.design).read_text())
    bench = design["bench"]
    lines = [f"--top {bench['top']}"]
    lines += [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    lines += [f"+define+{name}" for name in bench.get("defines", [])]
    lines += design["files"] + bench["files"]
    print("\n".join(lines))


# each run's plusargs, with the first clock's period last
def runs(options):
    design = json.loads(Path(options.design).read_text())
    period = design["clocks"][0]["period_ns"]
    print("\n".join(f"{plusargs} +period_ns={period}" for plusargs in design["bench"]["plusargs"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("--design", required=True, help="the block's design description")
    command.add_argument("--out", required=True, help="the context's design description")
    command.add_argument("--check", action="store_true", help="compare with --out, write nothing")
    command.set_defaults(action=write)
    for name, action in (("files", files), ("runs", runs)):
        command = commands.add_parser(name)
        command.add_argument("--design", required=True)
        command.set_defaults(action=action)
    options = parser.parse_args()
    options.action(options)


if __name__ == "__main__":
    main()
