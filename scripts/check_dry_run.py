#!/usr/bin/env python3
"""Dry run (make -n) of every target of the make files in a clean clone."""

import argparse
import hashlib
import os
import re
import shutil
import signal
import stat
import subprocess
import sys
import tempfile
import time

# Programs that a dry run must never start, not even while a makefile is read. DRY_RUN_FORBIDDEN
# adds more. The layout flow's own makefile runs klayout and python for their version and
# defaults as it is read, so those two are not listed.
FORBIDDEN = ["signoff", "openroad", "sta", "yosys", "magic", "netgen"]

SHELLS = {"sh", "bash", "dash"}
CHILD_LINE = re.compile(r"^(?:Putting|Live) child 0x[0-9a-f]+ \((.*)\) PID (\d+)")
MAKE_LINE = re.compile(r"""^(?:!\s+)?(?:[A-Za-z_]\w*=(?:"[^"]*"|'[^']*'|\S*)\s+)*(?:\S*/)?make\s""")
TRACE_LINE = re.compile(r"^(\d+)\s+(.*)$")
SYSCALL = re.compile(r"(?:<\.\.\. )?(\w+)")
RESULT = re.compile(r"\)\s+=\s+(-?\d+)")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rev", default="HEAD", help="commit to clone (default HEAD)")
    parser.add_argument("--work", help="work folder, kept afterwards (default: a temporary one)")
    parser.add_argument("--timeout", type=float, default=600, help="seconds for one dry run")
    parser.add_argument("targets", nargs="*", help="targets to run (default: every target)")
    return parser.parse_args()


def run(command, **options):
    return subprocess.run(command, check=True, text=True, capture_output=True, **options).stdout


# clone and an empty build folder beside it, linked in as the checkout's build/
def make_clone(root, revision, work):
    commit = run(["git", "-C", root, "rev-parse", "--verify", revision + "^{commit}"]).strip()
    clone = os.path.join(work, "clone")
    build = os.path.join(work, "build")
    run(["git", "clone", "--quiet", "--no-checkout", root, clone])
    present = subprocess.run(["git", "-C", clone, "cat-file", "-e", commit], capture_output=True)
    if present.returncode:
        run(["git", "-C", clone, "fetch", "--quiet", root, commit])
    run(["git", "-C", clone, "checkout", "--quiet", "--detach", commit])
    os.mkdir(build)
    os.symlink(build, os.path.join(clone, "build"))
    return commit, clone, build


# Each stub records its call and fails, so that nothing forbidden does real work here.
def make_stubs(work, names):
    stubs = os.path.join(work, "stubs")
    calls = os.path.join(work, "stub_calls.log")
    os.mkdir(stubs)
    for name in names:
        path = os.path.join(stubs, name)
        with open(path, "w") as stub:
            stub.write(f'#!/bin/sh\necho "$0 $*" >> {calls}\nexit 1\n')
        os.chmod(path, 0o755)
    return stubs, calls


# Targets with a rule, and names that only a pattern rule makes (handoff-readback-base), from
# the make database. Special targets are left out.
def list_targets(clone, environment):
    database = subprocess.run(["make", "-pRrq", ":"], cwd=clone, env=environment, text=True,
                              capture_output=True, stdin=subprocess.DEVNULL).stdout
    targets = set()
    named = set()
    patterns = []
    section = None
    not_target = False
    for line in database.splitlines():
        if line in ("# Implicit Rules", "# Files"):
            section = line
        elif line.startswith("# files hash-table stats"):
            section = None
        elif section and line.startswith("# Not a target:"):
            not_target = True
            continue
        elif section and line and line[0] not in "#\t " and re.match(r"^[^=]*?:(?!=)", line):
            name = line.split(":", 1)[0]
            if name.startswith("."):
                pass
            elif "%" in name:
                patterns.append(re.compile(re.escape(name).replace("%", ".+") + "$"))
            elif not_target:
                named.add(name)
            else:
                targets.add(name)
        not_target = False
    for name in named:
        if not os.path.exists(os.path.join(clone, name)) and any(p.match(name) for p in patterns):
            targets.add(name)
    if not targets:
        raise RuntimeError("no targets found in the make database")
    return sorted(targets)


def listing(root):
    entries = {}
    pending = [""]
    while pending:
        relative = pending.pop()
        with os.scandir(os.path.join(root, relative)) as scan:
            for entry in scan:
                name = os.path.join(relative, entry.name)
                info = entry.stat(follow_symlinks=False)
                if stat.S_ISLNK(info.st_mode):
                    entries[name] = ("link", os.readlink(entry.path))
                elif stat.S_ISDIR(info.st_mode):
                    entries[name] = ("dir", stat.S_IMODE(info.st_mode))
                    pending.append(name)
                elif stat.S_ISREG(info.st_mode):
                    with open(entry.path, "rb") as content:
                        digest = hashlib.sha256(content.read()).hexdigest()
                    entries[name] = ("file", stat.S_IMODE(info.st_mode), info.st_mtime_ns, digest)
                else:
                    entries[name] = ("other", info.st_mode)
    return entries


def differences(label, before, after):
    found = []
    for name in sorted(set(before) | set(after)):
        if name not in before:
            found.append(f"{label}/{name} created")
        elif name not in after:
            found.append(f"{label}/{name} removed")
        elif before[name] != after[name]:
            found.append(f"{label}/{name} changed")
    return found


# one C string as strace writes it, from its opening quote
def trace_string(text, start):
    value = []
    index = start + 1
    escapes = {"n": "\n", "t": "\t", "r": "\r", "v": "\v", "f": "\f", "a": "\a", "b": "\b"}
    while index < len(text) and text[index] != '"':
        if text[index] == "\\":
            code = text[index + 1]
            if code == "x":
                value.append(chr(int(text[index + 2:index + 4], 16)))
                index += 4
            elif code.isdigit():
                digits = re.match(r"[0-7]{1,3}", text[index + 1:]).group(0)
                value.append(chr(int(digits, 8)))
                index += 1 + len(digits)
            else:
                value.append(escapes.get(code, code))
                index += 2
        else:
            value.append(text[index])
            index += 1
    return "".join(value), index + 1


def exec_call(text):
    path, index = trace_string(text, text.index('"'))
    arguments = []
    index = text.index("[", index) + 1
    while index < len(text) and text[index] != "]":
        if text[index] == '"':
            argument, index = trace_string(text, index)
            arguments.append(argument)
        else:
            index += 1
    return path, arguments


# Each process's own events in order: ("exec", path, arguments) for a program that started,
# ("fork", child) for a process it started.
def read_trace(path):
    events = {}
    waiting = {}
    with open(path, errors="replace") as trace:
        for line in trace:
            match = TRACE_LINE.match(line.rstrip("\n"))
            if not match:
                continue
            pid, call = int(match.group(1)), match.group(2)
            syscall = SYSCALL.match(call).group(1)
            if syscall == "execve" and not call.startswith("<..."):
                waiting[pid] = exec_call(call)
            results = RESULT.findall(call)
            if call.endswith("<unfinished ...>") or not results:
                continue
            value = int(results[-1])
            if syscall == "execve":
                started = waiting.pop(pid, None)
                if value == 0 and started:
                    events.setdefault(pid, []).append(("exec",) + started)
            elif syscall in ("clone", "clone3", "fork", "vfork") and value > 0:
                events.setdefault(pid, []).append(("fork", value))
    return events


def shorten(text, width=160):
    lines = (text or "").splitlines() or [""]
    if len(lines) == 1 and len(lines[0]) <= width:
        return lines[0]
    return lines[0][:width] + " ..."


# A recipe line may run under -n only as one make call: the shell, if any, must start make in
# its own process and nothing else.
def recipe_fault(events):
    line = None
    for event in events:
        if event[0] == "fork":
            return f"a recipe line ran more than make: {shorten(line)}"
        path, arguments = event[1], event[2]
        name = os.path.basename(path)
        if name == "make":
            return None
        if name in SHELLS:
            line = arguments[-1] if len(arguments) > 1 else path
            continue
        return f"a recipe line started {name}: {shorten(line or ' '.join(arguments))}"
    return f"a recipe line ran without calling make: {shorten(line)}"


def dry_run(options, target, clone, work, environment, timeout, forbidden, stubs, calls, state):
    index = state["count"]
    state["count"] += 1
    trace = os.path.join(work, f"trace_{index}.log")
    output = os.path.join(work, f"make_{index}.log")
    faults = []
    started = time.monotonic()
    with open(output, "w") as log:
        process = subprocess.Popen(
            ["strace", "-f", "--seccomp-bpf", "-qq", "-s", "65536", "-o", trace,
             "-e", "trace=execve,clone,clone3,fork,vfork", "-e", "signal=none",
             "make", *options, "--debug=j", target],
            cwd=clone, env=environment, stdin=subprocess.DEVNULL, stdout=log,
            stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
            faults.append(f"no end within {timeout:.0f} s")
    seconds = time.monotonic() - started

    # programs started
    events = read_trace(trace)
    with open(output, errors="replace") as log:
        printed = log.read().splitlines()
    recipes = {int(match.group(2)): match.group(1)
               for match in map(CHILD_LINE.match, printed) if match}

    # A make call that the dry run only printed was not written as $(MAKE), since make runs
    # every such line and reports its child.
    for index, line in enumerate(printed):
        if MAKE_LINE.match(line):
            end = index
            while printed[end].endswith("\\") and end + 1 < len(printed):
                end += 1
            if end + 1 >= len(printed) or not CHILD_LINE.match(printed[end + 1]):
                faults.append(f"make called without $(MAKE), so only printed: {shorten(line)}")
    for pid, name in sorted(recipes.items()):
        fault = recipe_fault(events.get(pid, []))
        if fault:
            faults.append(f"{fault} (target {name})")
    for pid_events in events.values():
        for event in pid_events:
            if event[0] == "exec":
                name = os.path.basename(event[1])
                if name in forbidden or os.path.dirname(event[1]) == stubs:
                    faults.append(f"{name} started: {shorten(' '.join(event[2]))}")
    if os.path.exists(calls):
        with open(calls) as log:
            faults += [f"stub called: {line.strip()}" for line in log]
        os.remove(calls)

    # files written
    clone_after = listing(clone)
    build_after = listing(state["build"])
    faults += differences("checkout", state["clone_listing"], clone_after)
    faults += differences("build", state["build_listing"], build_after)
    state["clone_listing"] = clone_after
    state["build_listing"] = build_after

    if not os.path.getsize(trace):
        faults.append("no trace written")
    return faults, status, seconds


def main():
    arguments = parse_args()
    if not shutil.which("strace"):
        print("check_dry_run: strace not found, so the check cannot run")
        return 2
    root = run(["git", "rev-parse", "--show-toplevel"],
               cwd=os.path.dirname(os.path.abspath(__file__))).strip()
    forbidden = FORBIDDEN + os.environ.get("DRY_RUN_FORBIDDEN", "").split()
    work = arguments.work or tempfile.mkdtemp(prefix="dry_run_")
    os.makedirs(work, exist_ok=True)
    if os.listdir(work):
        print(f"check_dry_run: work folder {work} is not empty")
        return 2
    started = time.monotonic()

    commit, clone, build = make_clone(root, arguments.rev, work)
    stubs, calls = make_stubs(work, forbidden)
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES", "GNUMAKEFLAGS")}
    environment["PATH"] = stubs + os.pathsep + environment.get("PATH", "")
    targets = arguments.targets or list_targets(clone, environment)
    state = {"count": 0, "build": build, "clone_listing": listing(clone),
             "build_listing": listing(build)}
    print(f"dry runs of {len(targets)} targets at {commit[:12]} in {clone}")
    print(f"forbidden: {' '.join(forbidden)}")

    passed = 0
    failed = 0
    # A dry run that stops on an error, such as a file that only a real run would make, is
    # repeated with -k -i, so that every line of its recipes is reached.
    for target in targets:
        faults = []
        report = []
        seconds = 0
        for options in (["-n"], ["-n", "-k", "-i"]):
            found, status, spent = dry_run(options, target, clone, work, environment,
                                           arguments.timeout, forbidden, stubs, calls, state)
            faults += found
            seconds += spent
            end = "timed out" if status is None else f"exit {status}"
            report.append(f"make {' '.join(options)}: {end}")
            if status == 0:
                break
        summary = f"{target} ({', '.join(report)}, {seconds:.1f} s)"
        if faults:
            failed += 1
            print(f"FAIL  {summary}")
            for fault in dict.fromkeys(faults):
                print(f"      {fault}")
        else:
            passed += 1
            print(f"pass  {summary}")

    print(f"time: {time.monotonic() - started:.0f} s; logs and traces in {work}")
    if not arguments.work and not failed:
        shutil.rmtree(work)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
