#!/usr/bin/env python3
"""Joins the block's port nets to the context's nets in one SPEF, for flat timing."""

import argparse
import re
import sys
from pathlib import Path

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
BLOCK_NODE_OFFSET = 1000000
JOIN_NODE = 900000


class Spef:
    def __init__(self, path):
        self.names = {}
        self.scale = {"C": 1.0, "R": 1.0}
        self.nets = {}
        section = None
        net = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key in ("*C_UNIT", "*R_UNIT"):
                    self.scale[key[1]] = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                    self.names[key] = words[1]
                elif key == "*D_NET":
                    section = "net"
                    name = self.name(words[1])
                    net = {"name": name, "conn": [], "cap": [], "res": []}
                    self.nets[name] = net
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    net = None
                elif net is None:
                    continue
                elif section == "*CONN" and key in ("*P", "*I"):
                    net["conn"].append((key, self.name(words[1]), words[2]))
                elif section == "*CAP":
                    net["cap"].append([self.name(word) for word in words[1:-1]] + [float(words[-1]) * self.scale["C"]])
                elif section == "*RES":
                    net["res"].append((self.name(words[1]), self.name(words[2]), float(words[3]) * self.scale["R"]))

    def name(self, word):
        head, colon, tail = word.partition(":")
        return self.names.get(head, head) + colon + tail


def read_instance_ports(netlist, instance):
    """Nets of each port bit of the instance, from a structural Verilog netlist."""
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", Path(netlist).read_text()), flags=re.S)
    widths = {}
    for first, last, names in re.findall(r"\bwire\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text):
        for name in names.split(","):
            widths[name.strip()] = (int(first), int(last)) if first else None
    found = re.search(r"\b\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"{netlist}: no instance {instance}")
    ports = {}
    for port, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", found.group(1) + ")", re.S):
        if value.startswith("{"):
            bits = [bit.strip() for bit in value.strip("{}").split(",")]
            for index, bit in enumerate(reversed(bits)):
                ports[f"{port}[{index}]"] = bit
        elif widths.get(value):
            first, last = widths[value]
            for index in range(min(first, last), max(first, last) + 1):
                ports[f"{port}[{index}]"] = f"{value}[{index}]"
        elif value:
            ports[port] = value
    return text, ports


def driver_pins(text, nets):
    """Leaf pins on each net, other than the block's, from the netlist's cell instances."""
    pins = {net: [] for net in nets}
    for cell, name, body in re.findall(r"\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if value in pins:
                pins[value].append((f"{name}:{pin}", "O" if pin in ("X", "Y", "Q") else "I"))
    return pins


# bus bits keep their brackets, other names get them escaped
def spef_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) if "[" in name and not re.fullmatch(r"[\w$]+\[\d+\]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--context-spef", default="")
    parser.add_argument("--context-netlist", required=True)
    parser.add_argument("--instance", default="u_fitter")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    instance = arguments.instance

    block = Spef(arguments.block_spef)
    port_nets = {}
    for name, net in block.nets.items():
        ports = [node for kind, node, _ in net["conn"] if kind == "*P"]
        if len(ports) == 1:
            port_nets[ports[0]] = net

    # the context's side of each port net: its own wiring, or the pin of the port buffer
    joined = {}
    if arguments.context_spef:
        prefix = f"{instance}:"
        context = Spef(arguments.context_spef)
        for name, net in context.nets.items():
            for kind, node, _ in net["conn"]:
                if kind == "*I" and node.startswith(prefix):
                    joined[node[len(prefix):].replace("\\", "")] = (name, net, node)
    else:
        text, ports = read_instance_ports(arguments.context_netlist, instance)
        pins = driver_pins(text, set(ports.values()))
        for port, net_name in ports.items():
            if len(pins[net_name]) != 1:
                sys.exit(f"{arguments.context_netlist}: net {net_name} of {instance}/{port} has "
                         f"{len(pins[net_name])} other pins; the port buffer alone is expected")
            pin, direction = pins[net_name][0]
            joined[port] = (net_name, {"conn": [("*I", pin, direction)], "cap": [], "res": []}, pin)

    missing = sorted(set(port_nets) - set(joined))
    if missing:
        sys.exit(f"no context net for the block's port nets {', '.join(missing[:5])} ({len(missing)} in all)")

    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "track_fitter_context"', '*PROGRAM "flat_port_nets.py"',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for port, block_net in sorted(port_nets.items()):
        net_name, context_net, join = joined[port]
        net = spef_name(net_name)
        context_name = context_net.get("name", net_name)
        block_name = block_net["name"]

        def node(name, side):
            if side == "context":
                if name == join:
                    return f"{net}:{JOIN_NODE}" if arguments.context_spef else name
                head, _, tail = name.partition(":")
                return f"{net}:{tail}" if head == context_name and tail.isdigit() else name
            if name == port:
                return f"{net}:{JOIN_NODE}" if arguments.context_spef else join
            head, _, tail = name.partition(":")
            if head == block_name and tail.isdigit():
                return f"{net}:{int(tail) + BLOCK_NODE_OFFSET}"
            return f"{instance}/{name}"

        conn = [f"*{kind[1:]} {node(pin, 'context')} {direction}" for kind, pin, direction in context_net["conn"]
                if pin != join]
        if not arguments.context_spef:
            conn = [f"*I {join} {context_net['conn'][0][2]}"]
        conn += [f"*I {node(pin, 'block')} {direction}" for kind, pin, direction in block_net["conn"] if kind == "*I"]

        # Coupling capacitance is counted to ground at this net's own node, as the timer counts it.
        caps = {}
        for side, source, own_name in (("context", context_net, context_name), ("block", block_net, block_name)):
            own_pins = {pin for _, pin, _ in source["conn"]}
            for entry in source["cap"]:
                names = entry[:-1]
                own = [name for name in names if name in own_pins or name.partition(":")[0] == own_name]
                if not own:
                    sys.exit(f"net {own_name}: no node of its own in capacitance {' '.join(names)}")
                first = node(own[0], side)
                caps[first] = caps.get(first, 0.0) + entry[-1]
        resistors = [(node(a, "context"), node(b, "context"), ohms) for a, b, ohms in context_net["res"]]
        resistors += [(node(a, "block"), node(b, "block"), ohms) for a, b, ohms in block_net["res"]]

        lines.append(f"*D_NET {net} {sum(caps.values()):.6g}")
        lines.append("*CONN")
        lines.extend(conn)
        lines.append("*CAP")
        lines.extend(f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(caps.items(), 1))
        lines.append("*RES")
        lines.extend(f"{index} {a} {b} {ohms:.6g}" for index, (a, b, ohms) in enumerate(resistors, 1))
        lines.append("*END")
        lines.append("")

    Path(arguments.out).write_text("\n".join(lines))
    print(f"{len(port_nets)} port nets joined{' to the context SPEF' if arguments.context_spef else ' at the port buffers'}")


if __name__ == "__main__":
    main()
