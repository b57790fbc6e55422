"""Cell area by class and stage"""

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

import odb

# Stage databases in flow order, each with the step that wrote it. 3_place.odb is a
# copy of 3_5_place_dp.odb. The skew ECO keeps the database of the ECO's last pass as
# 5_4_eco_final.odb and writes its own result over 5_route.odb.
STAGES = [
    ("1_synth", "synthesis"),
    ("2_floorplan", "floorplan"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "placement repair"),
    ("3_5_place_dp", "placement setup"),
    ("3_place", "placement setup"),
    ("4_1_cts", "tree"),
    ("4_cts", "tree hold"),
    ("5_1_grt", "global route"),
    ("5_2_route", "route"),
    ("5_3_fillcell", "route"),
    ("5_4_eco_setup", "ECO setup"),
    ("5_4_eco_fast", "ECO fast hold"),
    ("5_4_eco_slow", "ECO slow hold"),
    ("5_4_eco_slow_again", "ECO second slow hold"),
    ("5_4_eco_final", "ECO second fast hold"),
    ("5_route", "skew ECO"),
    ("6_final", "finish"),
]
STAGE_ORDER = ["synthesis", "floorplan", "global placement", "placement repair", "placement setup", "tree",
               "tree hold, fast", "tree hold, slow", "tree hold", "global route", "route", "ECO setup",
               "ECO fast hold", "ECO slow hold", "ECO second slow hold", "ECO second fast hold", "skew ECO",
               "finish"]
TREE_HOLD = {"tree hold, fast", "tree hold, slow"}
ECO_HOLD = {"ECO fast hold", "ECO slow hold", "ECO second slow hold", "ECO second fast hold"}
ECO = ECO_HOLD | {"ECO setup"}
SKEW = {"skew ECO"}
REPAIR = {"global placement", "placement repair", "placement setup", "tree", "tree hold", "global route"} | ECO | SKEW

# Cells that the flow's own scripts add, by name, and the stages that add them
NAMED = [
    (r"spare_g\d+_(tie|nand2|nor2|inv|buf|mux2|a21oi|o21ai)", "spare cells", {"global placement"}),
    (r"u_scan_in_gate\d", "scan-in gates", {"global placement"}),
    (r"clock_entry_(clk_core|img_clk)", "clock entry buffers", {"tree"}),
    (r"clock_trunk_tap\d+", "clk_core trunk taps", {"tree"}),
    (r"clock_trunk_delay\d+", "clk_core trunk delay buffers", {"tree"}),
    (r"leaf_delay_(clk_core|img_clk)_\d+_\d+", "leaf delay buffers", {"tree"}),
    (r"subtree_delay_(clk_core|img_clk)_\d+", "subtree delay buffers", {"tree"}),
    (r"sram_clock_\d+", "SRAM clock buffers", {"tree"}),
    (r"clock_split_\d+_\d+", "clock split buffers", {"tree"}),
    (r"head_data_delay\d+", "head link delay cells", {"tree"}),
    (r"head_data_stagger\d+_\d+", "head link stagger cells", {"tree"}),
    (r"head_data_hold\d+", "head_data hold delay cells", TREE_HOLD | {"tree hold"}),
    (r"input_hold_\w+_\d+", "input pad hold delay cells", {"tree"} | ECO_HOLD | SKEW),
    (r"eco_hold_delay\d+", "hold mend delay cells", ECO_HOLD | SKEW),
    (r"margin_hold_delay\d+", "hold mend delay cells", ECO_HOLD | SKEW),
    (r"clkbuf_group_\d+_.+", "image field tree buffers", SKEW),
    (r"eco_long_net\d+", "ECO long-net buffers", ECO),
    (r"eco_macro_buffer\d+", "ECO macro output buffers", ECO_HOLD),
    (r"antenna_guard\d+", "antenna guard diodes", {"global route"}),
    (r"eco_antenna_guard\d+", "antenna guard diodes", ECO_HOLD | SKEW),
    (r"ANTENNA_\d+", "router antenna diodes", {"global route"} | ECO | SKEW),
]

# Cells that OpenROAD names, by prefix
TOOL_NAMED = [
    (r"(place|fanout|wire|max_cap|load_slew|rebuffer|split|clone)\d+", "repair buffers", REPAIR),
    (r"(input|output)\d+", "port buffers", {"global placement"}),
    (r"hold\d+", "hold buffers", TREE_HOLD | ECO_HOLD | SKEW),
    (r"clkbuf_.+", "tree builder buffers", {"tree"}),
    (r"clkload\d+", "tree builder dummy loads", {"tree"}),
]

# Row order of the classes
CLASSES = [
    "logic", "scan flop extra area", "clock gates", "tie cells", "scan-in gates", "SRAM macros",
    "process monitor", "repair buffers", "port buffers", "ECO long-net buffers", "ECO macro output buffers",
    "resizing",
    "tree builder buffers", "image field tree buffers", "tree builder dummy loads", "clock inverter copies", "clock entry buffers",
    "clk_core trunk taps", "clk_core trunk delay buffers", "leaf delay buffers", "subtree delay buffers",
    "SRAM clock buffers",
    "clock split buffers", "hold buffers", "hold mend delay cells", "input pad hold delay cells",
    "head_data hold delay cells", "head link delay cells", "head link stagger cells", "spare cells",
    "antenna guard diodes", "router antenna diodes",
]

# Plain twins of the scan flops that the scan swap puts in
SCAN_TWIN = {
    "sg13g2_sdfrbp_1": "sg13g2_dfrbp_1",
    "sg13g2_sdfrbp_2": "sg13g2_dfrbp_2",
    "sg13g2_sdfrbpq_1": "sg13g2_dfrbpq_1",
    "sg13g2_sdfrbpq_2": "sg13g2_dfrbpq_2",
}


class AreaError(Exception):
    pass


class Cell:
    def __init__(self, stage, ident, master, cell_area, location):
        self.stage = stage
        self.ident = ident
        self.first_master = master
        self.first_area = cell_area
        self.master = master
        self.area = cell_area
        self.location = location
        self.resizes = []
        self.copy_of = None


def counted(master):
    """Tell whether make check-clock-tree counts a master: row cells but fill and decap, and macros."""
    if master.isBlock():
        return True
    name = master.getName()
    return master.isCore() and not name.startswith("sg13g2_fill_") and not name.startswith("sg13g2_decap_")


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def read_stage(path):
    """Return the database and its counted cells as {name: (id, master name, area, location)}."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if counted(master):
            cells[inst.getName()] = (inst.getId(), master.getName(), area(master, dbu), tuple(inst.getLocation()))
    return database, cells


def follow(results, chain):
    """Follow every cell from the database that adds it to the last database of the chain.

    Returns the cells of the last database as {name: Cell}, the removed cells as
    (name, Cell, stage of removal), the counts of renamed and replaced cells, and the
    last database.
    """
    cells = {}
    removed = []
    renamed = 0
    replaced = 0
    database = None
    for stem, label in chain:
        if database is not None:
            odb.dbDatabase.destroy(database)
        database, present = read_stage(os.path.join(results, f"{stem}.odb"))

        # Take out the cells that are gone, and those whose name a new cell took
        gone = {name: cells.pop(name) for name in list(cells)
                if name not in present or present[name][0] != cells[name].ident}
        added = [name for name in present if name not in cells]

        # Follow a cell that keeps its id, master and place under a new name, as the
        # ECO's renumbered router diodes do. An id alone is no proof, since odb gives the
        # id of a removed cell to the next new one.
        identities = {(cell.ident, cell.master, cell.location): name for name, cell in gone.items()}
        names = []
        for name in list(added):
            ident, master, cell_area, location = present[name]
            old = identities.pop((ident, master, location), None)
            if old is not None:
                cells[name] = gone.pop(old)
                added.remove(name)
                names.append(re.sub(r"\d+", "N", name))
        renamed += len(names)
        replaced += sum(1 for name in gone if name in present)

        # Note the copies that repair_clock_inverters makes of a clock inverter, each named
        # after the inverter, which goes.
        for name, cell in gone.items():
            removed.append((name, cell, label))
        for name in added:
            cells[name] = Cell(label, *present[name])
            original = re.fullmatch(r"(.+)_\d+", name)
            if original and original.group(1) in gone:
                cells[name].copy_of = original.group(1)

        # Charge a master change to the stage that made it
        resized = 0
        for name, (ident, master, cell_area, location) in present.items():
            cell = cells[name]
            if master != cell.master:
                cell.resizes.append((label, cell_area - cell.area))
                cell.master = master
                cell.area = cell_area
                resized += 1
            cell.location = location
        print(f"report_area: {stem}.odb: {len(present)} cells and macros, {len(added)} added, "
              f"{len(gone)} removed, {resized} resized", flush=True)
        if names:
            print(f"report_area: {stem}.odb: {len(names)} renamed, as " + ", ".join(sorted(set(names))),
                  flush=True)
    return cells, removed, renamed, replaced, database


def tree_hold_counts(log_folder):
    """Return the hold buffers and head_data delay cells of each tree-stage hold session.

    The counts come from the sessions' logs, as {corner: (hold buffers, delay cells)}.
    """
    counts = {}
    for corner in ("fast", "slow"):
        path = os.path.join(log_folder, f"4_2_cts_{corner}.log")
        if not os.path.isfile(path):
            raise AreaError(f"no log {path} of the tree stage's {corner} hold session")
        text = open(path).read()
        holds = re.findall(r"^repair: (\d+) hold buffers inserted$", text, flags=re.M)
        pads = re.findall(rf"^cts_corner: {corner}: (\d+) head_data pads delayed", text, flags=re.M)
        if len(holds) != 1 or len(pads) != 1:
            raise AreaError(f"{path} has {len(holds)} lines of hold buffers inserted and {len(pads)} "
                            f"of head_data pads delayed, where 1 of each was expected")
        counts[corner] = (int(holds[0]), int(pads[0]))
    return counts


def split_tree_hold(cells, log_folder):
    """Give the cells of the tree stage's hold sessions the corner of their session.

    The sessions write over 4_cts.odb, so no database lies between them. The resizer
    numbers the buffers of the session that ran first below the other's, so the
    lowest-numbered hold buffers, as many as the first session's log counts, are that
    session's. The session whose log is older ran first. The head_data delay cells are named by bit alone, so they take a corner
    only when the other session added none. The cells are given as (name, Cell) pairs,
    the removed ones among them.
    """
    counts = tree_hold_counts(log_folder)
    added = [(name, cell) for name, cell in cells if cell.stage == "tree hold"]
    holds = sorted((int(name[4:]), cell) for name, cell in added if re.fullmatch(r"hold\d+", name))
    pads = [cell for name, cell in added if re.fullmatch(r"head_data_hold\d+", name)]
    fast, slow = counts["fast"], counts["slow"]
    if len(holds) != fast[0] + slow[0] or len(pads) != fast[1] + slow[1]:
        raise AreaError(f"4_cts.odb has {len(holds)} hold buffers and {len(pads)} head_data delay cells "
                        f"of the hold sessions, and their logs count {fast[0]} and {fast[1]} at fast, "
                        f"{slow[0]} and {slow[1]} at slow")
    first, second = sorted(("fast", "slow"), key=lambda corner: os.path.getmtime(
        os.path.join(log_folder, f"4_2_cts_{corner}.log")))
    for position, (number, cell) in enumerate(holds):
        cell.stage = f"tree hold, {first}" if position < counts[first][0] else f"tree hold, {second}"
    for cell in pads:
        if slow[1] == 0:
            cell.stage = "tree hold, fast"
        elif fast[1] == 0:
            cell.stage = "tree hold, slow"
    return counts


def classify(name, cell):
    """Return the class of a cell, or None when it falls in none."""
    master = cell.first_master
    if master.startswith("RM_IHPSG13_"):
        return "SRAM macros" if cell.stage == "synthesis" else None
    if master == "fsc_pmon":
        return "process monitor" if cell.stage == "synthesis" else None
    for pattern, cell_class, stages in NAMED + TOOL_NAMED:
        if re.fullmatch(pattern, name):
            return cell_class if cell.stage in stages else None
    if cell.copy_of and master.startswith("sg13g2_inv_"):
        return "clock inverter copies" if cell.stage == "tree" else None
    if master in ("sg13g2_tiehi", "sg13g2_tielo") and cell.stage in ("synthesis", "floorplan"):
        return "tie cells"
    if cell.stage == "synthesis":
        return "clock gates" if master.startswith("sg13g2_slgcp_") else "logic"
    return None


def charge(cells, removed, database):
    """Return the rows {(class, stage): [cells, um2, counted elsewhere]} and removals.

    The removals are {(class, stage added, stage removed): [cells, um2]}.
    """
    dbu = database.getChip().getBlock().getDbUnitsPerMicron()
    rows = defaultdict(lambda: [0, 0.0, False])
    unclassified = []
    for name, cell in cells.items():
        cell_class = classify(name, cell)
        if cell_class is None:
            unclassified.append(f"{name} ({cell.master}, added at {cell.stage})")
            continue
        cell_area = cell.first_area

        # Split a scan flop into its plain twin and the rest
        if cell_class == "logic" and cell.first_master in SCAN_TWIN:
            twin = database.findMaster(SCAN_TWIN[cell.first_master])
            if twin is None:
                raise AreaError(f"no master {SCAN_TWIN[cell.first_master]} in the kit")
            extra = cell_area - area(twin, dbu)
            row = rows[("scan flop extra area", cell.stage)]
            row[0] += 1
            row[1] += extra
            row[2] = True
            cell_area -= extra

        row = rows[(cell_class, cell.stage)]
        row[0] += 1
        row[1] += cell_area
        for stage, change in cell.resizes:
            row = rows[("resizing", stage)]
            row[0] += 1
            row[1] += change
            row[2] = True

    removals = defaultdict(lambda: [0, 0.0])
    for name, cell, label in removed:
        cell_class = classify(name, cell)
        if cell_class is None:
            unclassified.append(f"{name} ({cell.master}, added at {cell.stage}, removed at {label})")
            continue
        removal = removals[(cell_class, cell.stage, label)]
        removal[0] += 1
        removal[1] += cell.area

    if unclassified:
        for entry in unclassified[:20]:
            print(f"report_area: no class for {entry}")
        raise AreaError(f"{len(unclassified)} cells fall in no class")
    return rows, removals


def check_clock_tree_total(database):
    """Return the cells, the cell and macro area and the core area as make check-clock-tree
    counts them, and the fill and decap cells and area left out."""
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    totals = {"cells": 0, "cell area": 0.0, "macro area": 0.0, "fill cells": 0, "fill area": 0.0,
              "core area": core.dx() * core.dy() / dbu / dbu}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            totals["cells"] += 1
            totals["macro area"] += area(master, dbu)
        elif counted(master):
            totals["cells"] += 1
            totals["cell area"] += area(master, dbu)
        elif master.isCore():
            totals["fill cells"] += 1
            totals["fill area"] += area(master, dbu)
    return totals


def simple_table(header, body, text_columns):
    """Return the lines of a reStructuredText simple table, with the numbers set right."""
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column < text_columns else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def report(stage, results, chain, rows, removals, totals, notes):
    """Return the lines of the report."""
    def order(cell_class, added):
        return CLASSES.index(cell_class), STAGE_ORDER.index(added)

    total = totals["cell area"] + totals["macro area"]
    body = []
    for key in sorted(rows, key=lambda key: order(*key)):
        cells, um2, elsewhere = rows[key]
        count = f"({cells:,} {'cell' if cells == 1 else 'cells'})" if elsewhere else f"{cells:,}"
        body.append([key[0], key[1], count, f"{um2:,.1f}", f"{100 * um2 / total:.2f}%"])
    body.append(["total", "", f"{totals['cells']:,}", f"{total:,.1f}", "100.00%"])

    title = f"Cell area of {stage}.odb"
    lines = [title, "=" * len(title), ""]
    if totals["core area"] > 0:
        share = f"{100 * total / totals['core area']:.2f}% of the {totals['core area']:,.1f} um2 core"
    else:
        share = "in a database without a core area yet"
    if len(chain) == 1:
        read = f"Read {chain[0][0]}.odb in {results}."
    else:
        read = f"Read the {len(chain)} databases from {chain[0][0]}.odb to {chain[-1][0]}.odb in {results}."
    lines += paragraph(f"{read} The cells ({totals['cell area']:,.1f} um2) and macros "
                       f"({totals['macro area']:,.1f} um2) add up to {total:,.1f} um2, {share}, "
                       f"as make check-clock-tree counts them.")
    lines += simple_table(["class", "added at", "cells", "um2", "share"], body, 2) + [""]
    lines += paragraph("Each cell is counted at the stage that added it, with the area of its master there. "
                       "Counts in parentheses are cells of other rows: the scan flop row holds each scan "
                       "flop's area over that of its plain twin, and a resizing row the area change of "
                       "the cells whose master that stage changed.")
    for note in notes:
        lines += paragraph(note)

    if removals:
        body = []
        for key in sorted(removals, key=lambda key: (STAGE_ORDER.index(key[2]),) + order(*key[:2])):
            cells, um2 = removals[key]
            body.append([key[0], key[1], key[2], f"{cells:,}", f"{um2:,.1f}"])
        lines += paragraph("Cells removed before this database, outside the total, with the area of "
                           "their last master:")
        lines += simple_table(["class", "added at", "removed at", "cells", "um2"], body, 3)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--output")
    arguments = parser.parse_args()

    # Find the databases up to the stage
    stems = [stem for stem, label in STAGES]
    if arguments.stage not in stems:
        raise AreaError(f"{arguments.stage} is no stage database of the flow ({', '.join(stems)})")
    chain = STAGES[:stems.index(arguments.stage) + 1]
    missing = [stem for stem, label in chain
               if not os.path.isfile(os.path.join(arguments.results, f"{stem}.odb"))]
    if missing:
        raise AreaError(f"missing stage databases in {arguments.results}: "
                        + ", ".join(f"{stem}.odb" for stem in missing))

    cells, removed, renamed, replaced, database = follow(arguments.results, chain)
    notes = []

    # Split the tree stage's hold cells by corner
    everything = list(cells.items()) + [(name, cell) for name, cell, label in removed]
    if any(cell.stage == "tree hold" for name, cell in everything):
        counts = split_tree_hold(everything, arguments.logs)
        print(f"report_area: the tree stage's hold logs count {counts['fast'][0]} hold buffers and "
              f"{counts['fast'][1]} head_data delay cells at fast, {counts['slow'][0]} and "
              f"{counts['slow'][1]} at slow", flush=True)
        notes.append("The tree stage's fast and slow hold sessions both write 4_cts.odb, so their hold "
                     "buffers are told apart by the count in each session's log and by the resizer's "
                     "numbering, which runs on from one session to the next.")

    rows, removals = charge(cells, removed, database)

    # Check the sum against the total of make check-clock-tree
    totals = check_clock_tree_total(database)
    total = totals["cell area"] + totals["macro area"]
    summed = sum(row[1] for row in rows.values())
    summed_cells = sum(row[0] for row in rows.values() if not row[2])
    if abs(summed - total) > 0.01 or summed_cells != totals["cells"]:
        raise AreaError(f"the classes add up to {summed:.2f} um2 in {summed_cells} cells, where "
                        f"make check-clock-tree counts {total:.2f} um2 in {totals['cells']}")
    print(f"report_area: the classes add up to {summed:.2f} um2 in {summed_cells} cells, the total of "
          f"make check-clock-tree", flush=True)

    # Name the classes that this stage could hold but does not
    labels = {label for stem, label in chain} | (TREE_HOLD if "tree hold" in dict(chain).values() else set())
    present = {cell_class for cell_class, stage in rows}
    absent = [cell_class for pattern, cell_class, stages in NAMED + TOOL_NAMED
              if cell_class not in present and stages & labels]
    if absent:
        absent = list(dict.fromkeys(absent))
        listed = absent[0] if len(absent) == 1 else ", ".join(absent[:-1]) + " or " + absent[-1]
        notes.append(f"This database holds no {listed}.")
    if totals["fill cells"]:
        notes.append(f"Left out: {totals['fill cells']:,} fill and decap cells ({totals['fill area']:,.1f} um2).")
    if renamed or replaced:
        notes.append(f"{renamed} cells were followed under a new name with their id, master and place, "
                     f"and {replaced} names were taken by a new cell.")

    text = "\n".join(report(arguments.stage, arguments.results, chain, rows, removals, totals, notes)) + "\n"
    print(text, end="")
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
        print(f"report_area: wrote {arguments.output}")
    print(f"report_area: PASS {len(cells)} cells and macros in {len(rows)} rows, {total:.1f} um2")


if __name__ == "__main__":
    try:
        main()
    except AreaError as error:
        print(f"report_area: FAIL {error}", flush=True)
        sys.exit(1)
