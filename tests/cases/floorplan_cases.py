#!/usr/bin/env python3
"""Writes small placed DEFs for the floorplan check: good ones and ones with one fault each."""

import argparse
from pathlib import Path

UNITS = 1000
SITE = 0.48
ROW = 3.78
SITES = 3309
ROWS = 589
CORE = (10.08, 11.34, 10.08 + SITES * SITE, 11.34 + ROWS * ROW)
DIE = (0.0, 0.0, CORE[2] + 10.08, CORE[3] + 11.34)
SMALL = ("RM_IHPSG13_1P_256x16_c2_bm_bist", 236.8, 118.78)
WIDE = ("RM_IHPSG13_1P_256x64_c2_bm_bist", 784.48, 118.78)
QUEUE = ("RM_IHPSG13_1P_64x64_c2_bm_bist", 784.48, 64.36)
FLOP = ("sg13g2_sdfrbpq_1", 16.8)
SPARE_FLOP = ("sg13g2_sdfbbp_1", 16.8)
LOGIC = ("sg13g2_mux4_1", 10.08)
CHAIN = 1000

# (expected outcome, scan mode, fault)
CASES = {
    "good_unstitched": ("pass", "unstitched", None),
    "good_stitched": ("pass", "stitched", None),
    "rotated_macro": ("fail", "unstitched", "rotated_macro"),
    "pin_wrong_edge": ("fail", "unstitched", "pin_wrong_edge"),
    "broken_chain": ("fail", "stitched", "broken_chain"),
    "wider_die": ("fail", "unstitched", "wider_die"),
}


def dbu(value):
    return int(round(value * UNITS))


def stack(names, master_of, top, x, channel):
    """Face-to-face pairs from the top: upper R0 (N), lower mirrored (FS)."""
    places = []
    edge = top
    for index, name in enumerate(names):
        master, width, height = master_of(name)
        if index:
            edge -= 10.0 if index % 2 == 0 else channel
        y = CORE[1] + int((edge - height - CORE[1]) / ROW) * ROW
        places.append((name, master, x, y, "N" if index % 2 == 0 else "FS"))
        edge = y
    return places


def build(fault, scan):
    column = [f"u_hit_writer{sl}.u_{bank}.u_macro"
              for sl, bank in [(0, "even_bank"), (0, "odd_bank"), (0, "xt"), (1, "xt"),
                               (1, "even_bank"), (1, "odd_bank"), (2, "even_bank"),
                               (2, "odd_bank"), (2, "xt"), (3, "xt"), (3, "even_bank"),
                               (3, "odd_bank")]]
    macros = stack(column, lambda name: SMALL, CORE[3], CORE[0], 60.0)
    stack_x = CORE[0] + int((CORE[2] - 100.0 - WIDE[1] - CORE[0]) / SITE) * SITE
    macros += stack(["u_queue.u_ram.u_macro", "u_coef.u_bank2.u_macro",
                     "u_coef.u_bank1.u_macro", "u_coef.u_bank0.u_macro"],
                    lambda name: QUEUE if "queue" in name else WIDE, CORE[3], stack_x, 100.0)
    if fault == "rotated_macro":
        name, master, x, y, _ = macros[4]
        macros[4] = (name, master, x, y, "S")
    sizes = {master: (width, height) for master, width, height in (SMALL, WIDE, QUEUE)}
    blockages = []
    for upper, lower in zip(macros, macros[1:]):
        if upper[4] == "FS" and lower[4] == "N" and upper[2] == lower[2]:
            width, height = sizes[lower[1]]
            blockages.append((lower[2], lower[3] + height, lower[2] + width, upper[3]))

    # pins
    corridor = (stack_x + WIDE[1], CORE[2])
    pins = []
    def row_of(names, edge, start, layer):
        pitch = 0.96 if edge in ("north", "south") else 0.84
        for index, name in enumerate(names):
            position = start + index * pitch
            if edge == "north":
                pins.append((name, layer, position, DIE[3]))
            elif edge == "south":
                pins.append((name, layer, position, DIE[1]))
            elif edge == "west":
                pins.append((name, layer, DIE[0], position))
            else:
                pins.append((name, layer, DIE[2], position))
    for index in range(4):
        row_of([f"hit{index}_valid", f"hit{index}_data[0]"], "west", 1500.0 - 300 * index, "Metal3")
    row_of(["track_valid", "track_ready"], "north", 500.0, "Metal2")
    row_of([f"daq_out[{bit}]" for bit in range(96)], "north", corridor[0] + 3.0, "Metal2")
    row_of([f"daq_in[{bit}]" for bit in range(96)], "south", corridor[0] + 3.0, "Metal2")
    row_of(["result_valid", "result_ready"], "east", 700.0, "Metal3")
    row_of(["clk", "rst_n", "ahb_hsel", "test_mode", "scan_en"] +
           [f"scan_in[{k}]" for k in range(10)] + [f"scan_out[{k}]" for k in range(10)],
           "south", 300.0, "Metal2")
    if fault == "pin_wrong_edge":
        name, layer, _, y = pins[0]
        pins[0] = (name, layer, DIE[2], y)

    # cells: data flops in the open area, pass-through stages at their edges, spares
    cells = []
    def fill(prefix, master, count, x0, x1, y0, rows_up=True):
        per_row = int((x1 - x0) / master[1])
        for index in range(count):
            row = index // per_row
            y = y0 + row * ROW if rows_up else y0 - (row + 1) * ROW
            cells.append((f"{prefix}[{index}]", master[0], x0 + (index % per_row) * master[1], y))
    fill("u_daq.stage1_q", FLOP, 96, corridor[0] + 4.8, corridor[1] - 4.8, CORE[1])
    fill("u_daq.daq_out", FLOP, 96, corridor[0] + 4.8, corridor[1] - 4.8, CORE[3], rows_up=False)
    fill("u_pipeline.data_q", FLOP, 9500, 300.0, stack_x - 10.0, CORE[1] + 20 * ROW)
    fill("u_pipeline.logic", LOGIC, 9000, stack_x, corridor[0] - 10.0, CORE[1] + 20 * ROW)
    for index in range(24):
        cells.append((f"spare_regs_flop_sdfbbp_1_{index}", SPARE_FLOP[0],
                      300.0 + index * SPARE_FLOP[1], CORE[1] + 10 * ROW))
    for index in range(200):
        cells.append((f"spare_lane0_gate_nand2_1_{index}", "sg13g2_nand2_1",
                      300.0 + (index % 100) * 1.92, CORE[1] + (13 + index // 100) * ROW))
    ties = [(f"scan_tie_{index}", "sg13g2_tielo", 1000.0 + index * 1.92, CORE[1] + 15 * ROW)
            for index in range(10)]

    # scan nets
    flops = [name for name, master, _, _ in cells if "sdf" in master]
    nets = []
    if scan == "unstitched":
        for index in range(0, len(flops), 1200):
            tie = ties[index // 1200][0]
            nets.append((f"tie_{index}", [(tie, "L_LO")] +
                         [(flop, pin) for flop in flops[index:index + 1200] for pin in ("SCD", "SCE")]))
    else:
        if fault == "broken_chain":
            flops = flops[:500] + flops[501:]
        for chain, first in enumerate(range(0, len(flops), CHAIN)):
            members = flops[first:first + CHAIN]
            nets.append((f"chain{chain}_in", [("PIN", f"scan_in[{chain}]"), (members[0], "SCD")]))
            for source, target in zip(members, members[1:]):
                nets.append((f"chain{chain}_{source}", [(source, "Q"), (target, "SCD")]))
            nets.append((f"chain{chain}_out", [(members[-1], "Q"), ("PIN", f"scan_out[{chain}]")]))

    die_growth = 0.96 if fault == "wider_die" else 0.0
    lines = ["# generated by tests/cases/floorplan_cases.py", "VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN track_fitter ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( {dbu(DIE[0])} {dbu(DIE[1])} ) ( {dbu(DIE[2] + die_growth)} {dbu(DIE[3])} ) ;"]
    for index in range(ROWS):
        lines.append(f"ROW ROW_{index} CoreSite {dbu(CORE[0])} {dbu(CORE[1] + index * ROW)} "
                     f"{'N' if index % 2 == 0 else 'FS'} DO {SITES} BY 1 STEP {dbu(SITE)} 0 ;")
    components = [(name, master, x, y, orient) for name, master, x, y, orient in macros]
    components += [(name, master, x, y, "N") for name, master, x, y in cells + ties]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        status = "FIXED" if master.startswith("RM_") else "PLACED"
        lines.append(f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} "
                     f"+ {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins) + 2} ;")
    for name in ("VDD", "VSS"):
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE "
                     f"{'POWER' if name == 'VDD' else 'GROUND'}")
        lines.append("      + PORT + LAYER TopMetal1 ( -2000 -820 ) ( 2000 820 ) "
                     f"+ FIXED ( {dbu(100.0 if name == 'VDD' else 140.0)} 820 ) N ;")
    for name, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -100 -360 ) ( 100 360 ) "
                     f"+ FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    for box in blockages:
        lines.append("    - PLACEMENT RECT " + " ".join(f"( {dbu(box[i])} {dbu(box[i + 1])} )"
                                                       for i in (0, 2)) + " ;")
    lines.append("END BLOCKAGES")
    lines.append("SPECIALNETS 1 ;")
    lines.append(f"    - VDD ( * VDD ) + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( {dbu(CORE[0])} "
                 f"{dbu(CORE[1])} ) ( {dbu(CORE[2])} * ) NEW TopMetal1 4000 + SHAPE STRIPE "
                 f"( 100000 {dbu(CORE[1])} ) ( * {dbu(CORE[3])} ) + USE POWER ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for name, terms in nets:
        text = " ".join(f"( {inst.replace('[', chr(92) + '[').replace(']', chr(92) + ']') if inst != 'PIN' else inst} {pin} )"
                        for inst, pin in terms)
        lines.append(f"    - {name.replace('[', '_').replace(']', '_')} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, (expected, scan, fault) in CASES.items():
        (out / f"{name}.def").write_text(build(fault, scan))
        print(f"{name} {expected} {scan}")


if __name__ == "__main__":
    main()
