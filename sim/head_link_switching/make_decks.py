#!/usr/bin/env python3
# Head link switching decks

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# package and board, assumed
BOND_RESISTANCE = 0.1
RING_INDUCTANCE_PER_UM = 0.5e-12
CORNER_PATH_UM = 180.0
LOAD = 10e-12
BOARD_DRIVER_OHMS = 50.0
P2C_LOAD = 10e-15
CORE_DECAP = 1e-9
CORE_TO_BOARD = 100e-12

# LVCMOS 3.3 V receiver on the board (JESD8C)
BOARD_LOW = 0.8
BOARD_HIGH = 2.0

# fast corner
VDD = 1.32
IOVDD = 3.6
TEMPERATURE = -40

# head link pattern
EDGE_NS = 2.0
HEAD_PERIOD_NS = 17.02
CORE_SLEW_NS = 0.1
STOP_NS = EDGE_NS + HEAD_PERIOD_NS + 15.0

# static levels of the other pads
QUIET_OUTPUTS = {"tdo": 0, "ring_fout": 0, "ring_sout": 1, "img_ready": 1}
HIGH_INPUTS = {"rst_n", "ring_rst_n", "ring_fin", "tms", "trst_n", "enc_b"}

GROUPS = {
    "east": [f"head_data{bit}" for bit in range(11, 32)] + ["head_clk"],
    "south": [f"head_data{bit}" for bit in range(0, 11)],
}
GROUPS["all"] = GROUPS["east"] + GROUPS["south"]

# every head link output but one data bit, which holds low
# Hold an odd bit as well as an even one. With the odd bits staggered, head_clk and the
# even bits switch first, so a held odd bit sees 17 outputs switch together and a held
# even bit 16.
for held in ("head_data0", "head_data1"):
    GROUPS[f"all_but_{held[len('head_'):]}"] = [name for name in GROUPS["all"] if name != held]

# outputs of the other rail segment, three switching while one ring output holds its level
OTHER_OUTPUTS = ["tdo", "ring_fout", "ring_sout", "img_ready"]
for held in ("ring_fout", "ring_sout"):
    GROUPS[f"other_but_{held}"] = [name for name in OTHER_OUTPUTS if name != held]

SIDES = ("IO_SOUTH", "IO_EAST", "IO_NORTH", "IO_WEST")


def pad_cells(netlist):
    text = netlist.read_text()
    cells = dict((name, cell) for cell, name in re.findall(r"\b(sg13g2_IOPad\w+)\s+u_pad_(\w+)", text))
    if not cells:
        sys.exit(f"make_decks: no pad cells found in {netlist}")
    return cells


def pad_rows(script):
    text = script.read_text()
    rows = {side: [] for side in SIDES}
    side = None
    for line in text.splitlines():
        start = re.match(r"place_pads?(?:_between)?\s+(?:-row\s+)?(IO_\w+)", line)
        if start:
            side = start.group(1)
        elif not line.strip():
            side = None
        if side:
            rows[side].extend(re.findall(r"u_pad_(\w+)", line))
    settings = {key: float(value) for key, value in re.findall(r"set (pad_offset|pad_depth) ([\d.]+)", text)}
    for side in SIDES:
        if not rows[side]:
            sys.exit(f"make_decks: no pads found on {side} in {script}")
    return rows, settings["pad_offset"] + settings["pad_depth"]


def rail_cuts(script):
    # Read the pairs of neighbours between which the pad script leaves the I/O rails open.
    block = re.search(r"^set rail_cuts \{\n(.*?)^\}", script.read_text(), re.S | re.M)
    if not block:
        sys.exit(f"make_decks: no rail_cuts in {script}")
    pairs = re.findall(r"\{(\S+) (\S+)\}", block.group(1))
    if not pairs or len(pairs) != len(block.group(1).split("\n")) - 1:
        sys.exit(f"make_decks: cannot read every rail cut in {script}")
    return pairs


def model_cuts(pairs, positions):
    # Turn each cut into a pair of pads that are neighbours in the ring. A cut beside a
    # corner opens the rail from the pad to the first pad round that corner.
    order = [name for name, _side, _position in positions]
    sides = {name: side for name, side, _position in positions}
    cuts = set()
    for first, second in pairs:
        names = [re.sub(r"^u_pad_", "", name) for name in (first, second)]
        pad = names[0]
        if pad not in sides:
            sys.exit(f"make_decks: rail cut beside {first}, which is not a pad")
        index = order.index(pad)
        neighbours = [order[index - 1], order[(index + 1) % len(order)]]
        if names[1].startswith("IO_CORNER_"):
            across = [name for name in neighbours if sides[name] != sides[pad]]
            if len(across) != 1:
                sys.exit(f"make_decks: {first} is not beside a corner")
            names[1] = across[0]
        elif names[1] not in neighbours:
            sys.exit(f"make_decks: rail cut between {first} and {second}, which are not neighbours")
        cuts.add(frozenset(names))
    return cuts


def die_size(config):
    match = re.search(r"DIE_AREA\s*=\s*0 0 ([\d.]+) ([\d.]+)", config.read_text())
    if not match:
        sys.exit(f"make_decks: no DIE_AREA in {config}")
    return float(match.group(1)), float(match.group(2))


def rail_ohms_per_um(pdk_root):
    # Take the rails of the widest I/O filler and the sheet resistance of each layer.
    io_lef = (pdk_root / "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef").read_text()
    tech_lef = (pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef").read_text()
    sheet = {}
    for layer, body in re.findall(r"^LAYER (\w+)(.*?)^END \1", tech_lef, re.S | re.M):
        value = re.search(r"RESISTANCE RPERSQ ([\d.]+)", body)
        if value:
            sheet[layer] = float(value.group(1))
    filler = re.search(r"MACRO sg13g2_Filler10000(.*?)END sg13g2_Filler10000", io_lef, re.S).group(1)
    ohms = {}
    for pin in ("iovdd", "iovss"):
        body = re.search(rf"PIN {pin}(.*?)END {pin}", filler, re.S).group(1)
        siemens_um = 0.0
        for layer, y_low, y_high in re.findall(r"LAYER (\w+) ;\s*RECT [\d.]+ ([\d.]+) [\d.]+ ([\d.]+)", body):
            siemens_um += (float(y_high) - float(y_low)) / sheet[layer]
        if siemens_um == 0.0:
            sys.exit(f"make_decks: no {pin} rail in the filler's LEF")
        ohms[pin] = 1.0 / siemens_um
    return ohms


def ring_positions(rows, row_start, width, height):
    # Walk the ring anticlockwise from the south-west corner, pads spread evenly on each side.
    lengths = {"IO_SOUTH": width, "IO_EAST": height, "IO_NORTH": width, "IO_WEST": height}
    reverse = {"IO_SOUTH": False, "IO_EAST": False, "IO_NORTH": True, "IO_WEST": True}
    positions = []
    offset = 0.0
    for side in SIDES:
        span = lengths[side] - 2 * row_start
        pads = rows[side][::-1] if reverse[side] else rows[side]
        pitch = span / len(pads)
        for index, name in enumerate(pads):
            positions.append((name, side, offset + CORNER_PATH_UM / 2 + (index + 0.5) * pitch))
        offset += span + CORNER_PATH_UM
    return positions, offset


def si(value):
    return f"{value:.6g}"


def pwl(levels):
    points = []
    for time, level in levels:
        points.append(f"{si(time)}n {si(level)}")
    return "pwl(" + " ".join(points) + ")"


def write_deck(args, path):
    cells = pad_cells(ROOT / "rtl/fsc_chip.sv")
    rows, row_start = pad_rows(ROOT / args.pad_script)
    for setting in args.side or []:
        side, _equals, names = setting.partition("=")
        if side not in rows:
            sys.exit(f"make_decks: no side {side}")
        rows[side] = names.split(",")
    placed = [name for side in SIDES for name in rows[side]]
    for name in placed:
        added = re.fullmatch(r"io(vdd|vss)_added\d+", name)
        if added and name not in cells:
            cells[name] = "sg13g2_IOPadIOVdd" if added.group(1) == "vdd" else "sg13g2_IOPadIOVss"
    if sorted(placed) != sorted(set(placed)) or set(placed) != set(cells):
        sys.exit("make_decks: the sides must hold every pad of rtl/fsc_chip.sv exactly once")
    width, height = die_size(ROOT / "flow/config.mk")
    ohms = rail_ohms_per_um(Path(os.environ["PDK_ROOT"]))
    positions, circumference = ring_positions(rows, row_start, width, height)
    cuts = set() if args.joined else model_cuts(rail_cuts(ROOT / args.pad_script), positions)
    cuts |= {frozenset(pair.split(":")) for pair in args.split or []}
    switching = GROUPS[args.group]
    bond = args.bond_nh * 1e-9
    supply_bond = (args.supply_bond_nh or args.bond_nh) * 1e-9

    for name in switching:
        if args.drive:
            cells[name] = f"sg13g2_IOPadOut{args.drive}"
    for name, _side, _position in positions:
        if name not in cells:
            sys.exit(f"make_decks: pad {name} has no cell in rtl/fsc_chip.sv")

    lines = [
        f"* Head link switching, {args.group} group, {args.drive or '16mA'} outputs, {si(args.bond_nh)} nH bonds"
        + (", one I/O ring" if args.joined and not args.split else "")
        + (f", odd head_data bits {si(args.stagger)} ns late" if args.stagger else "")
        + (f", {args.label}" if args.label else ""),
        f"* Generated by sim/head_link_switching/make_decks.py from rtl/fsc_chip.sv, {args.pad_script}",
        "* and flow/config.mk; regenerate rather than edit.",
        "",
        ".lib cornerMOSlv.lib mos_ff",
        ".lib cornerMOShv.lib mos_ff",
        ".lib cornerRES.lib res_bcs",
        ".lib cornerDIO.lib dio_ff",
        ".include sg13g2_io.spi",
        f".temp {TEMPERATURE}",
        # Leave out rshunt. With a 1 TOhm shunt on every node, the deck of the ring with a single
        # I/O pair on the other segment took steps under 0.1 ps from the start and never finished.
        ".option gmin=1e-9 method=gear",
        "",
        "* substrate terminal of the kit's resistors",
        ".global sub!",
        "vsub sub! 0 0",
        "",
        *(["* core supply through its own pads, with the core's decoupling",
            f"vboard_vdd board_vdd 0 {si(VDD)}",
            f"cdecap vdd vss {si(CORE_DECAP)}",
            "* Tie the core ground to the board by a capacitance as well, for the substrate and the",
            "* package. Without it ngspice stops with a time step too small at VSS at the start.",
            f"csubstrate vss 0 {si(CORE_TO_BOARD)}"] if args.core_pads else
          ["* core supply, ideal",
           f"vvdd vdd 0 {si(VDD)}",
           "vvss vss 0 0"]),
        "",
        "* board planes at the package pins",
        f"vboard_iovdd board_iovdd 0 {si(IOVDD)}",
        "",
    ]

    # ring rails
    lines.append("* I/O ring rails between pad centres")
    for index, (name, _side, position) in enumerate(positions):
        after, next_position = positions[(index + 1) % len(positions)][0], positions[(index + 1) % len(positions)][2]
        span = (next_position - position) % circumference
        if frozenset((name, after)) in cuts:
            lines.append(f"* rails cut between {name} and {after}")
            continue
        for rail in ("iovdd", "iovss"):
            node = f"{rail}_{name}"
            middle = f"{rail}_{name}_{after}"
            lines.append(f"r{rail}_{name} {node} {middle} {si(ohms[rail] * span)}")
            lines.append(f"l{rail}_{name} {middle} {rail}_{after} {si(RING_INDUCTANCE_PER_UM * span)}")
    lines.append("")

    # pads and bonds
    sources = []
    lines.append("* pads, bonds and board")
    for name, _side, _position in positions:
        cell = cells[name]
        rails = f"vss vdd iovss_{name} iovdd_{name}"
        if cell == "sg13g2_IOPadIOVdd":
            lines.append(f"x{name} {rails} {cell}")
            lines.append(f"rbond_{name} iovdd_{name} bond_{name} {si(BOND_RESISTANCE)}")
            lines.append(f"lbond_{name} bond_{name} board_iovdd {si(supply_bond)}")
        elif cell == "sg13g2_IOPadIOVss":
            lines.append(f"x{name} {rails} {cell}")
            lines.append(f"rbond_{name} iovss_{name} bond_{name} {si(BOND_RESISTANCE)}")
            lines.append(f"lbond_{name} bond_{name} 0 {si(supply_bond)}")
        elif cell in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss") and args.core_pads:
            supply = "vdd" if cell == "sg13g2_IOPadVdd" else "vss"
            lines.append(f"x{name} {rails} {cell}")
            lines.append(f"rbond_{name} {supply} bond_{name} {si(BOND_RESISTANCE)}")
            lines.append(f"lbond_{name} bond_{name} {'board_vdd' if supply == 'vdd' else '0'} {si(bond)}")
        elif cell in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
            lines.append(f"* {name}: core supply pad, its rails only")
        elif cell == "sg13g2_IOPadIn":
            level = IOVDD if name in HIGH_INPUTS else 0.0
            lines.append(f"x{name} {rails} p2c_{name} pad_{name} {cell}")
            lines.append(f"cp2c_{name} p2c_{name} vss {si(P2C_LOAD)}")
            lines.append(f"rbond_{name} pad_{name} bond_{name} {si(BOND_RESISTANCE)}")
            lines.append(f"lbond_{name} bond_{name} pin_{name} {si(bond)}")
            lines.append(f"rdrive_{name} pin_{name} drive_{name} {si(BOARD_DRIVER_OHMS)}")
            lines.append(f"vdrive_{name} drive_{name} 0 {si(level)}")
        elif cell.startswith("sg13g2_IOPadOut"):
            lines.append(f"x{name} {rails} c2p_{name} pad_{name} {cell}")
            lines.append(f"rbond_{name} pad_{name} bond_{name} {si(BOND_RESISTANCE)}")
            lines.append(f"lbond_{name} bond_{name} pin_{name} {si(bond)}")
            if args.series and name in switching:
                lines.append(f"rseries_{name} pin_{name} load_{name} {si(args.series)}")
                lines.append(f"cload_{name} load_{name} 0 {si(LOAD)}")
            elif args.quiet_load and name not in switching:
                lines.append(f"cload_{name} pin_{name} 0 {si(args.quiet_load * 1e-12)}")
            else:
                lines.append(f"cload_{name} pin_{name} 0 {si(LOAD)}")
            sources.append(name)
        else:
            sys.exit(f"make_decks: no model for cell {cell} of pad {name}")
    lines.append("")

    # core side of the outputs
    lines.append("* core side of the outputs")
    data = [(0.0, 0.0), (EDGE_NS, 0.0), (EDGE_NS + CORE_SLEW_NS, VDD),
            (EDGE_NS + HEAD_PERIOD_NS, VDD), (EDGE_NS + HEAD_PERIOD_NS + CORE_SLEW_NS, 0.0)]
    clock = [(0.0, 0.0), (EDGE_NS, 0.0), (EDGE_NS + CORE_SLEW_NS, VDD),
             (EDGE_NS + HEAD_PERIOD_NS / 2, VDD), (EDGE_NS + HEAD_PERIOD_NS / 2 + CORE_SLEW_NS, 0.0),
             (EDGE_NS + HEAD_PERIOD_NS, 0.0), (EDGE_NS + HEAD_PERIOD_NS + CORE_SLEW_NS, VDD)]
    for name in sources:
        late = args.stagger if name in switching and re.fullmatch(r"head_data\d*[13579]", name) else 0.0
        if name in switching:
            wave = pwl([(time + late if time > 0 else 0.0, level) for time, level in (clock if name == "head_clk" else data)])
        elif name.startswith("head_"):
            wave = "0"
        else:
            wave = si(VDD * QUIET_OUTPUTS[name])
        lines.append(f"vc2p_{name} c2p_{name} 0 {wave}")
    lines.append("")

    # measures
    window = f"from={si(EDGE_NS - 1.0)}n to={si(STOP_NS)}n"
    measures = []
    for name in switching:
        measures.append(f"meas tran iovss_rise_{name} max v(iovss_{name}) {window}")
        measures.append(f"meas tran iovdd_low_{name} min v(iovdd_{name}) {window}")
        measures.append(f"meas tran iovss_low_{name} min v(iovss_{name}) {window}")
        measures.append(f"meas tran iovdd_high_{name} max v(iovdd_{name}) {window}")
    for name in sources:
        if name in switching:
            continue
        kind = "max" if QUIET_OUTPUTS.get(name, 0) == 0 else "min"
        measures.append(f"meas tran quiet_{kind}_{name} {kind} v(pin_{name}) {window}")
    for name, _side, _position in positions:
        if cells[name] == "sg13g2_IOPadIn":
            measures.append(f"meas tran p2c_max_{name} max v(p2c_{name}) {window}")
            measures.append(f"meas tran p2c_min_{name} min v(p2c_{name}) {window}")
            measures.append(f"meas tran pad_max_{name} max v(pad_{name}) {window}")
            measures.append(f"meas tran pad_min_{name} min v(pad_{name}) {window}")
    edge = switching[0] if switching[0] != "head_clk" else switching[1]
    measures.append(f"meas tran slew_rise_{edge} trig v(pin_{edge}) val={si(0.1 * IOVDD)} rise=1 "
                    f"targ v(pin_{edge}) val={si(0.9 * IOVDD)} rise=1")
    measures.append(f"meas tran slew_fall_{edge} trig v(pin_{edge}) val={si(0.9 * IOVDD)} fall=1 "
                    f"targ v(pin_{edge}) val={si(0.1 * IOVDD)} fall=1")
    measures.append(f"meas tran supply_current_peak min i(vboard_iovdd) {window}")
    if args.core_pads:
        measures.append(f"meas tran core_vss_high max v(vss) {window}")
        measures.append(f"meas tran core_vss_low min v(vss) {window}")
        measures.append(f"meas tran core_vdd_low min v(vdd) {window}")

    # Check that each rising head_clk edge, once past the high level, stays above it.
    if "head_clk" in switching:
        for edge_index in (1, 2):
            measures += [
                f"meas tran clock_high_{edge_index} when v(pin_head_clk)={si(BOARD_HIGH)} rise={edge_index}",
                f"let clock_until_{edge_index} = clock_high_{edge_index} + 5e-9",
                f"meas tran clock_dip_{edge_index} min v(pin_head_clk) "
                f"from=$&clock_high_{edge_index} to=$&clock_until_{edge_index}",
            ]

    # Set the transit time of the kit's antenna diodes to zero before the transient. The kit
    # states that these models hold for reverse bias only, and with their 0.7 us transit time
    # ngspice stops with a time step too small at the gate diode of the output clamps.
    lines += [
        ".control",
        "altermod darea tt=0",
        "altermod dperim tt=0",
        f"tran 10p {si(STOP_NS)}n",
        *measures,
        "echo measures done",
        ".endc",
        ".end",
    ]
    path.write_text("\n".join(lines) + "\n")
    return sum(1 for line in measures if line.startswith("meas "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", choices=sorted(GROUPS), required=True)
    parser.add_argument("--bond-nh", type=float, default=3.0)
    parser.add_argument("--supply-bond-nh", type=float,
                        help="bond of the I/O supply pads in nH, in place of --bond-nh")
    parser.add_argument("--drive", choices=("4mA", "16mA", "30mA"))
    parser.add_argument("--pad-script", default="flow/pad_ring.tcl")
    parser.add_argument("--side", action="append",
                        help="pad order of one side in place of the pad script's, as IO_EAST=pad,pad,...")
    parser.add_argument("--label", help="what the deck changes, for its title")
    parser.add_argument("--core-pads", action="store_true",
                        help="feed the core through its own pads and bonds instead of an ideal supply")
    parser.add_argument("--split", action="append",
                        help="cut the I/O rails between two neighbours in the ring, as pad:pad")
    parser.add_argument("--joined", action="store_true",
                        help="leave out the pad script's rail cuts, for one I/O ring round the die")
    parser.add_argument("--stagger", type=float, default=0.0,
                        help="delay of the odd head_data bits behind the others, in ns")
    parser.add_argument("--quiet-load", type=float, default=0.0,
                        help="board load of the outputs that do not switch, in pF, in place of 10 pF")
    parser.add_argument("--series", type=float, default=0.0,
                        help="board series resistor at each switching output, in ohms")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    count = write_deck(args, args.out)
    print(f"make_decks: wrote {args.out} with {count} measures")


if __name__ == "__main__":
    main()
