#!/usr/bin/env python3
"""Write a copy of a netlist in which one SRAM address flop sits on the core reset."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    options = parser.parse_args()

    text = open(options.netlist).read()
    resets = re.findall(r"\.RESET_B\(([^)\s]+)\s*\)", text)
    counts = {}
    for net in resets:
        counts[net] = counts.get(net, 0) + 1
    ties = set(re.findall(r"\.L_HI\(([^)\s]+)\s*\)", text))
    reset_net = max((net for net in counts if net not in ties), key=counts.get)

    flop = re.search(r"^\s*sg13g2_\w+\s+\\u_hit_writer0\.xt_address_q\[7\]\S*\s*\(", text, re.M)
    start = text.index(".RESET_B(", flop.end())
    end = text.index(")", start)
    text = text[:start] + ".RESET_B(" + reset_net + text[end:]
    open(options.out, "w").write(text)


if __name__ == "__main__":
    main()
