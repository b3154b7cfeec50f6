#!/usr/bin/env python3
"""Check that no flip-flop feeding an SRAM input has an asynchronous reset or set.

An asynchronous clear that lands inside a macro's hold window during a write can damage a
table word that a core reset must keep, so the address, data, mask and enable pins of every
SRAM may only be driven, through any logic, by flops whose reset and set pins are tied off.
"""

import argparse
import re
import sys

SRAM_PREFIX = "RM_IHPSG13_"
CHECKED_PINS = ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN")
ASYNC_PINS = ("RESET_B", "SET_B")
TIE_HIGH = {"sg13g2_tiehi": "L_HI"}


def liberty_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
    return directions


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
        return [part.strip() for part in re.split(r",(?![^\[]*\])", text) if part.strip()]
    return [text]


def read_netlist(path):
    source = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(source):
        master, name, body = found.group(1), found.group(2), found.group(3)
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin.group(1)] = split_bits(pin.group(2))
        instances.append((master, name, pins))
    assigns = {}
    for found in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", source, re.M):
        assigns[found.group(1).strip()] = found.group(2).strip()
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()

    directions = liberty_directions(options.liberty)
    instances, assigns = read_netlist(options.netlist)

    driver = {}
    for master, name, pins in instances:
        for pin, nets in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                for net in nets:
                    driver[net] = (master, name, pins)

    def tied_high(net):
        net = assigns.get(net, net)
        if net in ("1'b1", "1'h1"):
            return True
        source = driver.get(net)
        return bool(source) and TIE_HIGH.get(source[0]) is not None

    macros = [item for item in instances if item[0].startswith(SRAM_PREFIX)]
    if not macros:
        print("FAIL: no SRAM macro found in", options.netlist)
        return 1

    failures = []
    flops_seen = 0
    for master, name, pins in macros:
        for pin in CHECKED_PINS:
            if pin not in pins:
                failures.append(f"{name}/{pin}: pin not connected in the netlist")
                continue
            stack = list(pins[pin])
            visited = set()
            while stack:
                popped = stack.pop()
                net = assigns.get(popped, popped)
                if net in visited:
                    continue
                visited.add(net)
                source = driver.get(net)
                if source is None:
                    continue
                source_master, source_name, source_pins = source
                source_directions = directions.get(source_master, {})
                if "CLK" in source_pins and any(p in source_pins for p in ("D", "SCD")):
                    flops_seen += 1
                    for async_pin in ASYNC_PINS:
                        for async_net in source_pins.get(async_pin, []):
                            if not tied_high(async_net):
                                failures.append(
                                    f"{name}/{pin} <- {source_name} ({source_master}) {async_pin} on {async_net}")
                    continue
                if source_master.startswith(SRAM_PREFIX):
                    continue
                for input_pin, input_nets in source_pins.items():
                    if source_directions.get(input_pin) == "input":
                        stack.extend(input_nets)

    for line in sorted(set(failures)):
        print("FAIL:", line)
    print(f"{len(macros)} macros, {flops_seen} driving flops traced, {len(set(failures))} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
