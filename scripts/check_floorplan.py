#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION = (0.46, 0.56)
DIE = (1608.48, 2249.10)
ASPECT = (1.37, 1.43)
CHANNEL = {"column": (55.0, 70.0), "stack": (95.0, 110.0)}
BACK_GAP = (5.0, 16.0)
CORRIDOR = 90.0
HALO = 1.9
EDGE_REACH = 150.0
CHAIN_LENGTH = 1100
FIRST_STAGE = r"(^|\.)u_sync_[^.]*\.meta_q|^u_reset\.meta_q"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
SPARE_FLOPS = 20
SPARE_GATES = 180
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}

SMALL = "RM_IHPSG13_1P_256x16_c2_bm_bist"
WIDE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
QUEUE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
COLUMN = ["u_hit_writer0", "u_hit_writer1", "u_hit_writer2", "u_hit_writer3"]
STACK = ["u_queue.u_ram", "u_coef.u_bank2", "u_coef.u_bank1", "u_coef.u_bank0"]

PIN_EDGES = [
    ("west", r"hit\d_"),
    ("north", r"track_|daq_out\b"),
    ("east", r"result_"),
    ("south", r"daq_in\b|ahb_|clk$|rst_n$|scan_|test_mode$"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    def um(value):
        return int(value) / units
    design = {}
    design["die"] = [um(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((um(x), um(y), um(x) + int(count) * um(step)))
    design["rows"] = rows

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+"
            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section(text, "COMPONENTS"), re.M):
        components[name.replace("\\", "")] = (master, um(x), um(y), orient)
    design["components"] = components

    pins = {}
    for block in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", block)
        layer = re.search(r"LAYER\s+(\S+)", block)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if name and layer and place:
            pins[name.group(1)] = (layer.group(1), um(place.group(1)), um(place.group(2)))
    design["pins"] = pins

    design["blockages"] = [tuple(um(value) for value in box) for box in re.findall(
        r"PLACEMENT\s+(?:\+\s+\S+\s+)*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)",
        section(text, "BLOCKAGES"))]
    design["supply_layers"] = set(re.findall(
        r"(?:ROUTED|NEW)\s+(\S+)", section(text, "SPECIALNETS")))

    nets = {}
    for block in section(text, "NETS").split(";"):
        name = re.search(r"^\s*-\s+(\S+)", block)
        if name:
            nets[name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in
                                   re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", block)]
    design["nets"] = nets
    return design


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def settings(paths):
    values = {}
    for path in paths:
        for name, value in re.findall(r"^export\s+(\w+)\s*\??=\s*(.*)$",
                                      Path(path).read_text(), re.M):
            values[name] = value.strip()
    return values


def check_outline(report, design, sizes, fixed_die):
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 3.78)
    width, height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    report.check(abs(die[2] - die[0] - fixed_die[0]) < 0.005 and abs(die[3] - die[1] - fixed_die[1]) < 0.005,
                 f"outline: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, fixed at RTL "
                 f"freeze as {fixed_die[0]:.2f} x {fixed_die[1]:.2f} um")
    report.check(ASPECT[0] <= height / width <= ASPECT[1],
                 f"outline: core {width:.1f} x {height:.1f} um, height/width {height / width:.3f}")
    area = 0.0
    for master, *_ in design["components"].values():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width_cell, height_cell = sizes[master]
        area += width_cell * height_cell
    utilization = area / (width * height)
    report.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization: {100 * utilization:.1f}% of the core "
                 f"(cells and macros, placed; {100 * UTILIZATION[0]:.0f} to "
                 f"{100 * UTILIZATION[1]:.0f}% allowed)")
    return core


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            boxes[name] = (master, orient, (x, y, x + width, y + height))
    return boxes


def check_macros(report, design, sizes, core):
    boxes = macro_boxes(design, sizes)
    turned = [f"{name} {orient}" for name, (_, orient, _) in boxes.items()
              if orient not in ("N", "FS")]
    report.check(not turned, f"macros: every macro R0 or MX (DEF N or FS) {turned}")

    def find(prefix, master):
        found = [name for name, (kind, _, _) in boxes.items()
                 if kind == master and name.startswith(prefix + ".")]
        return found

    column = [name for unit in COLUMN for name in sorted(find(unit, SMALL))]
    report.check(len(column) == 12 and len(boxes) == 16,
                 f"macros: {len(column)} of 12 column macros, {len(boxes)} of 16 in all")
    column.sort(key=lambda name: -boxes[name][2][1])
    order = [COLUMN.index(name.split(".")[0]) for name in column]
    report.check(order == sorted(order),
                 "column: superlayer groups SL0 at the north to SL3 at the south")
    report.check(all(abs(boxes[name][2][0] - core[0]) < 1.0 for name in column),
                 "column: flush with the core's west edge")

    stack = [name for prefix, master in zip(STACK, [QUEUE, WIDE, WIDE, WIDE])
             for name in find(prefix, master)]
    report.check(len(stack) == 4 and
                 [boxes[name][2][1] for name in stack] ==
                 sorted((boxes[name][2][1] for name in stack), reverse=True),
                 "stack: track queue on top, then coefficient banks 2, 1 and 0")
    report.check(all(abs(boxes[name][2][0] - boxes[stack[0]][2][0]) < 1.0 for name in stack)
                 and abs(boxes[stack[0]][2][3] - core[3]) < 5.0,
                 "stack: one x, flush with the core's north edge")
    corridor = core[2] - max(box[2] for _, _, box in boxes.values())
    report.check(corridor >= CORRIDOR,
                 f"corridor: {corridor:.1f} um macro-free along the east edge")

    for group_name, group in (("column", column), ("stack", stack)):
        for upper, lower in zip(group, group[1:]):
            gap = boxes[upper][2][1] - boxes[lower][2][3]
            upper_pins_down = boxes[upper][1] == "N"
            lower_pins_up = boxes[lower][1] == "FS"
            if upper_pins_down and lower_pins_up:
                ok = CHANNEL[group_name][0] <= gap <= CHANNEL[group_name][1]
                kind = "shared pin channel"
            elif not upper_pins_down and not lower_pins_up:
                ok = BACK_GAP[0] <= gap <= BACK_GAP[1]
                kind = "back to back"
            else:
                ok, kind = False, "pins facing a back"
            report.check(ok, f"pair: {upper} over {lower}, {kind}, {gap:.1f} um")
            if kind == "back to back":
                covered = any(box[0] <= boxes[lower][2][0] + 0.01 and
                              box[1] <= boxes[lower][2][3] + 0.01 and
                              box[2] >= boxes[lower][2][2] - 0.01 and
                              box[3] >= boxes[upper][2][1] - 0.01
                              for box in design["blockages"])
                report.check(covered, f"keep-out: placement blockage between {upper} and {lower}")
    return boxes


def check_keepouts(report, design, sizes, boxes):
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master.startswith("RM_IHPSG13"):
            continue
        width, height = sizes[master]
        for macro, (_, _, box) in boxes.items():
            if (x < box[2] + HALO and x + width > box[0] - HALO and
                    y < box[3] + HALO and y + height > box[1] - HALO):
                intruders.append(f"{name} at {macro}")
        for box in design["blockages"]:
            if x < box[2] - 0.01 and x + width > box[0] + 0.01 and \
                    y < box[3] - 0.01 and y + height > box[1] + 0.01:
                intruders.append(f"{name} in a blockage")
    report.check(not intruders, f"keep-outs: {len(intruders)} cells within {HALO} um of a macro "
                 f"or in a blockage {intruders[:5]}")


def check_pins(report, design):
    die = design["die"]
    def edge(x, y):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        expected = next((side for side, pattern in PIN_EDGES if re.match(pattern, name)), None)
        if expected != edge(x, y):
            wrong.append(f"{name} on the {edge(x, y)} edge, wants {expected}")
    report.check(not wrong, f"pins: {len(design['pins']) - 2} on their edges {wrong[:5]}")

    hits = [[y for name, (_, _, y) in design["pins"].items() if name.startswith(f"hit{index}_")]
            for index in range(4)]
    report.check(all(hits) and all(min(upper) > max(lower) for upper, lower in zip(hits, hits[1:])),
                 "pins: hit0 north of hit1, hit2 and hit3 on the west edge")
    daq = [bit for bit in range(96)
           if f"daq_in[{bit}]" not in design["pins"] or f"daq_out[{bit}]" not in design["pins"] or
           abs(design["pins"][f"daq_in[{bit}]"][1] - design["pins"][f"daq_out[{bit}]"][1]) > 0.01]
    report.check(not daq, f"pins: daq_in and daq_out at the same x, bit by bit {daq[:5]}")
    layers = {layer for name, (layer, _, _) in design["pins"].items() if name not in ("VDD", "VSS")}
    report.check(layers <= SIGNAL_LAYERS, f"pins: signal pins on {sorted(layers)}")
    supply = {design["pins"].get(name, ("none",))[0] for name in ("VDD", "VSS")}
    report.check(supply == {"TopMetal1"}, f"pins: supply pins on {sorted(supply)}")


def check_daq(report, design, core):
    for stage, edge_y, pins in (("stage1_q", core[1], "daq_in"), ("daq_out", core[3], "daq_out")):
        xs = [x for name, (_, x, _) in design["pins"].items() if name.startswith(pins + "[")]
        flops = [(x, y) for name, (master, x, y, _) in design["components"].items()
                 if name.startswith(f"u_daq.{stage}") and master.startswith("sg13g2_sdf")]
        far = [1 for x, y in flops if abs(y - edge_y) > EDGE_REACH or
               not min(xs) - 20 <= x <= max(xs) + 20]
        report.check(flops and xs and not far,
                     f"pass-through: {len(flops)} {stage} flops within {EDGE_REACH:.0f} um of "
                     f"their edge under their pins ({len(far)} outside)")


def check_layers(report, design, flow):
    low, high = flow.get("MIN_ROUTING_LAYER"), flow.get("MAX_ROUTING_LAYER")
    report.check(low in SIGNAL_LAYERS and high == "Metal5",
                 f"settings: signal routing {low} to {high}")
    route = Path(flow.get("FASTROUTE_TCL_PATH", "")).read_text() if flow.get("FASTROUTE_TCL_PATH") else ""
    found = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", route)
    report.check(found and all(value.split("-")[-1] == "Metal5" for value in found),
                 f"settings: set_routing_layers -signal {found}")
    grid = re.sub(r"#[^\n]*", "", Path(flow["PDN_TCL_PATH"]).read_text())
    report.check("TopMetal2" not in grid and re.search(r"-pins\s+\{?TopMetal1\}?\s", grid + " "),
                 "settings: grid pins on TopMetal1, no TopMetal2")
    used = design["supply_layers"]
    report.check(used <= SUPPLY_LAYERS and "TopMetal1" in used,
                 f"grid: supply wires on {sorted(used)}")


def scan_source(design, drivers, pin_net, net):
    """The flop output or scan_in port behind a scan net, through buffers and pairs of
    inverters."""
    inverted = False
    for _ in range(64):
        if drivers[net][0]:
            return [] if inverted else drivers[net][0]
        buffers = [(inst, pin) for inst, pin in design["nets"][net] if pin in ("X", "Y") and
                   design["components"].get(inst, ("",))[0].startswith(BUFFERS)]
        if len(buffers) != 1 or (buffers[0][0], "A") not in pin_net:
            return []
        inverted ^= buffers[0][1] == "Y"
        net = pin_net[(buffers[0][0], "A")]
    return []


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            chain, order, inst = line.split()
            chains.setdefault(int(chain), []).append((int(order), inst.replace("\\", "")))
    return {chain: [inst for _, inst in sorted(members)] for chain, members in chains.items()}


def check_scan(report, design, mode, chain_list):
    flops = {name: master for name, (master, *_) in design["components"].items()
             if re.match(r"sg13g2_s?df", master)}
    plain = [name for name, master in flops.items() if not master.startswith("sg13g2_sdf")]
    report.check(flops and not plain,
                 f"scan: {len(flops)} flops, {len(plain)} without scan {plain[:5]}")

    drivers = {}
    scan_data = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst in flops and pin == "SCD":
                scan_data[inst] = net
        driver = [(inst, pin) for inst, pin in terms
                  if (inst in flops and pin in ("Q", "Q_N")) or
                  (inst == "PIN" and pin.startswith("scan_in"))]
        tie = any(design["components"].get(inst, ("",))[0].startswith("sg13g2_tie")
                  for inst, _ in terms)
        drivers[net] = driver, tie
    tied = [inst for inst, net in scan_data.items() if drivers[net][1]]
    if mode == "unstitched":
        report.check(len(tied) == len(flops),
                     f"scan: chains not stitched yet, as set; {len(tied)} of {len(flops)} "
                     f"flops have scan data tied")
        return

    successor = {}
    for inst, net in scan_data.items():
        for source in scan_source(design, drivers, pin_net, net):
            successor.setdefault(source[0] if source[0] != "PIN" else source[1], []).append(inst)
    outputs = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN" and pin.startswith("scan_out"):
                for source in scan_source(design, drivers, pin_net, net):
                    outputs.setdefault(source[0], []).append(pin)
    chains = []
    seen = set()
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in")):
        members = []
        node = port
        while successor.get(node) and len(successor[node]) == 1 and node not in seen:
            seen.add(node)
            node = successor[node][0]
            members.append(node)
        chains.append((port, members, outputs.get(node, [])))
        seen.add(node)
    covered = sum(len(members) for _, members, _ in chains)
    report.check(covered == len(flops) and all(ends for _, _, ends in chains),
                 f"scan: {len(chains)} chains cover {covered} of {len(flops)} flops, "
                 f"each from scan_in to scan_out")
    report.check(all(len(members) <= CHAIN_LENGTH for _, members, _ in chains),
                 f"scan: longest chain {max((len(members) for _, members, _ in chains), default=0)} flops")
    last_stages = [members[-1] for _, members, _ in chains
                   if members and re.search(FIRST_STAGE, members[-1])]
    report.check(not last_stages, f"scan: {len(last_stages)} chains end on a synchronizer's "
                 f"first stage {last_stages}")
    if chain_list:
        listed = read_chains(chain_list)
        differ = [port for port, members, _ in chains
                  if listed.get(int(re.search(r"\d+", port).group())) != members]
        report.check(len(listed) == len(chains) and not differ,
                     f"scan: {len(listed)} chains in the chain list, {len(differ)} differ from "
                     f"the netlist {differ[:3]}")


def check_spares(report, design):
    names = [name for name in design["components"] if name.startswith("spare_")]
    flops = [name for name in names if "_flop_" in name and
             design["components"][name][0] == "sg13g2_sdfbbp_1"]
    gates = [name for name in names if "_gate_" in name and "_tie" not in name]
    report.check(len(flops) >= SPARE_FLOPS and len(gates) >= SPARE_GATES,
                 f"spares: {len(flops)} scan flops with set and reset, {len(gates)} gates")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--scan", choices=["stitched", "unstitched"], required=True)
    parser.add_argument("--chains", help="chain list of the stitched netlist")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), default=DIE,
                        help="the revision's fixed die, um (the base's by default)")
    args = parser.parse_args()

    report = Report()
    design = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    flow = settings([args.config])
    flow_dir = Path(args.config).parent
    flow["FASTROUTE_TCL_PATH"] = str(flow_dir / Path(flow.get("FASTROUTE_TCL", "")).name)
    flow["PDN_TCL_PATH"] = str(flow_dir / Path(flow.get("PDN_TCL", "")).name)

    missing = sorted({master for master, *_ in design["components"].values()} - set(sizes))
    if missing or not design["rows"] or not design["components"]:
        print(f"FAIL  DEF or LEF unreadable: no rows, no components or no size for {missing[:5]}")
        sys.exit(1)

    core = check_outline(report, design, sizes, args.die)
    boxes = check_macros(report, design, sizes, core)
    check_keepouts(report, design, sizes, boxes)
    check_pins(report, design)
    check_daq(report, design, core)
    check_layers(report, design, flow)
    check_scan(report, design, args.scan, args.chains)
    check_spares(report, design)
    print(f"floorplan check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
