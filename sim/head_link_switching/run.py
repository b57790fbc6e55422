#!/usr/bin/env python3
# Head link switching runs

import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
import make_decks  # noqa: E402

TIMEOUT_S = 3600

# Each case is a deck in this folder, written by make_decks.py with these arguments. A case
# that describes the chip as built gates the exit status. The others try a change, or model
# an earlier design: the head link before its odd bits were staggered (_unstaggered), or,
# with --joined, the single I/O ring that the rail cuts replaced.
HEAD_EAST = ["head_clk"] + [f"head_data{bit}" for bit in range(31, 10, -1)]
WEST_MOVED = ("IO_WEST=img_clk,img_valid,img_sol,img_data0,img_data1,img_data2,img_data3,img_data4,iovdd3,"
              "img_data5,img_data6,img_data7,img_data8,img_data9,img_data10,img_data11,vdd4,vss4,"
              "img_data12,img_data13,img_data14,img_data15,img_ready")


def east_order(insert):
    # East side from the south with the middle pair after head_data22 and more pads after head_data17.
    order = []
    for name in HEAD_EAST:
        order.append(name)
        if name == "head_data22":
            order += ["iovdd1", "iovss1"]
        if name == "head_data17":
            order += insert
    return "IO_EAST=" + ",".join(order)


# The odd head_data bits leave at least this much after the even ones at the fast corner,
# through the six stagger cells of flow/post_cts.tcl. Run r29's routed design, extracted at
# the fast corner, reads the latest even bit at 2.549 ns and the earliest odd bit at
# 3.825 ns at the pads' inputs (rising), a gap of 1.28 ns, taken down to 1.25 ns here.
ODD_BIT_STAGGER_NS = 1.25
STAGGER = ["--stagger", f"{ODD_BIT_STAGGER_NS:g}"]
UNSTAGGERED = "head_data bits not staggered"

CASES = {
    "east_16ma_3nh": (["--group", "east", *STAGGER], True),
    "south_16ma_3nh": (["--group", "south", *STAGGER], True),
    "all_16ma_3nh": (["--group", "all", *STAGGER], True),
    "all_but_data0_16ma_3nh": (["--group", "all_but_data0", *STAGGER], True),
    "all_but_data1_16ma_3nh": (["--group", "all_but_data1", *STAGGER], True),
    "other_but_ring_fout_16ma_3nh": (["--group", "other_but_ring_fout", "--label", "ring_fout held low"], True),
    "other_but_ring_sout_16ma_3nh": (["--group", "other_but_ring_sout", "--label", "ring_sout held high"], True),
    "all_16ma_3nh_quiet_2pf": (["--group", "all", *STAGGER, "--quiet-load", "2", "--label", "quiet outputs into 2 pF"],
                               True),
    "all_16ma_3nh_core_2pf": (["--group", "all", *STAGGER, "--core-pads", "--quiet-load", "2",
                               "--label", "core pads, quiet outputs into 2 pF"], True),
    "east_16ma_3nh_unstaggered": (["--group", "east", "--label", UNSTAGGERED], False),
    "south_16ma_3nh_unstaggered": (["--group", "south", "--label", UNSTAGGERED], False),
    "all_16ma_3nh_unstaggered": (["--group", "all", "--label", UNSTAGGERED], False),
    "all_but_data0_16ma_3nh_unstaggered": (["--group", "all_but_data0", "--label", UNSTAGGERED], False),
    "all_16ma_3nh_quiet_2pf_unstaggered": (["--group", "all", "--quiet-load", "2",
                                            "--label", f"quiet outputs into 2 pF, {UNSTAGGERED}"], False),
    "all_16ma_3nh_core_2pf_unstaggered": (["--group", "all", "--core-pads", "--quiet-load", "2",
                                           "--label", f"core pads, quiet outputs into 2 pF, {UNSTAGGERED}"], False),
    "all_16ma_3nh_joined": (["--group", "all", "--joined"], False),
    "all_16ma_3nh_joined_quiet_2pf": (["--group", "all", "--joined", "--quiet-load", "2",
                                       "--label", "quiet outputs into 2 pF"], False),
    "all_16ma_3nh_joined_core_2pf": (["--group", "all", "--joined", "--core-pads", "--quiet-load", "2",
                                      "--label", "core pads, quiet outputs into 2 pF"], False),
    "all_16ma_1nh": (["--group", "all", "--joined", "--bond-nh", "1"], False),
    "all_16ma_3nh_moved_iovss": (["--group", "all", "--joined", "--label", "IOVSS of the west moved into the east head pads",
                                  "--side", east_order(["iovss3"]), "--side", WEST_MOVED], False),
    "all_16ma_3nh_joined_stagger_1p5ns": (["--group", "all", "--joined", "--stagger", "1.5"], False),
    "all_but_data0_16ma_3nh_joined": (["--group", "all_but_data0", "--joined"], False),
    "all_but_data0_16ma_3nh_stagger_1p5ns": (["--group", "all_but_data0", "--stagger", "1.5"], False),
    "all_but_data0_16ma_3nh_supply_1p5nh": (["--group", "all_but_data0", "--supply-bond-nh", "1.5",
                                             "--label", "I/O supply bonds of 1.5 nH"], False),
    "all_but_data0_16ma_3nh_supply_2nh": (["--group", "all_but_data0", "--supply-bond-nh", "2",
                                           "--label", "I/O supply bonds of 2 nH"], False),
}

BOARD_LOW_LIMIT = make_decks.BOARD_LOW
BOARD_HIGH_LIMIT = make_decks.BOARD_HIGH
CORE_HALF = make_decks.VDD / 2


def log(message):
    print(f"head_link_switching: {message}", flush=True)


def write_spiceinit(folder):
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    lines = [f"setcs sourcepath = ( $sourcepath {pdk}/libs.tech/ngspice/models {pdk}/libs.ref/sg13g2_io/spice )"]
    for model in ("psp103", "psp103_nqs", "r3_cmc", "mosvar"):
        lines.append(f"osdi {pdk}/libs.tech/ngspice/osdi/{model}.osdi")
    (folder / ".spiceinit").write_text("\n".join(lines) + "\n")


def check_deck(name, arguments, folder):
    # Regenerate the deck and fail if the committed one differs.
    fresh = folder / f"{name}.cir"
    subprocess.run([sys.executable, str(HERE / "make_decks.py"), *arguments, "--out", str(fresh)],
                   check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    committed = HERE / f"{name}.cir"
    if not committed.exists() or committed.read_text() != fresh.read_text():
        raise SystemExit(f"head_link_switching: FAIL {committed.relative_to(ROOT)} is missing or stale, "
                         f"regenerate it with make_decks.py {' '.join(arguments)}")
    return fresh


def simulate(deck, reuse=False):
    # Run one deck and return its measures, failing on any error or missing measure.
    logfile = deck.with_suffix(".log")
    ran = deck.with_suffix(".ran")
    status = 0
    if reuse and logfile.exists() and ran.exists() and ran.read_text() == deck.read_text():
        log(f"reading the log of an earlier run of the same {deck.name}")
    else:
        log(f"running {deck.name}")
        ran.unlink(missing_ok=True)
        try:
            with logfile.open("w") as out:
                status = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, stdout=out,
                                        stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit(f"head_link_switching: FAIL {deck.name} timed out after {TIMEOUT_S} s")
        ran.write_text(deck.read_text())
    text = logfile.read_text(errors="replace")
    problems = []
    if status != 0:
        problems.append(f"ngspice exit status {status}")
    for pattern in ("Timestep too small", "simulation(s) aborted", r"^Error", "measure .* failed"):
        if re.search(pattern, text, re.M):
            problems.append(f"log matches '{pattern}'")
    if "measures done" not in text:
        problems.append("the control block did not finish")
    expected = re.findall(r"^meas \w+ (\w+) ", deck.read_text(), re.M)
    values = {}
    for name, value in re.findall(r"^(\w+)\s*=\s*([-+0-9.eE]+)", text, re.M):
        values[name.lower()] = float(value)
    missing = [name for name in expected if name.lower() not in values]
    if missing:
        problems.append(f"{len(missing)} measures missing, first {missing[0]}")
    if not expected:
        problems.append("the deck has no measures")
    if problems:
        raise SystemExit(f"head_link_switching: FAIL {deck.name}: " + "; ".join(problems) + f" (see {logfile})")
    log(f"{deck.name} done, {len(expected)} measures")
    return {name.lower(): values[name.lower()] for name in expected}


def summarize(name, values, threshold):
    # Reduce a case's measures to its worst figures and check them against the margins.
    def worst(prefix, pick):
        items = [(value, key[len(prefix):]) for key, value in values.items() if key.startswith(prefix)]
        return pick(items) if items else (float("nan"), "-")

    iovss_rise, iovss_at = worst("iovss_rise_", max)
    iovdd_low, iovdd_at = worst("iovdd_low_", min)
    quiet_low, quiet_low_at = worst("quiet_max_", max)
    quiet_high, quiet_high_at = worst("quiet_min_", min)
    row = {
        "case": name,
        "iovss_rise_v": round(iovss_rise, 3), "iovss_at": iovss_at,
        "iovdd_droop_v": round(make_decks.IOVDD - iovdd_low, 3), "iovdd_at": iovdd_at,
        "quiet_low_v": round(quiet_low, 3), "quiet_low_at": quiet_low_at,
        "quiet_high_v": round(quiet_high, 3), "quiet_high_at": quiet_high_at,
        "peak_supply_current_a": round(-values["supply_current_peak"], 3),
    }
    for key, value in values.items():
        if key.startswith("slew_"):
            row[key + "_ns"] = round(value * 1e9, 3)
        if key.startswith("core_"):
            row[key + "_v"] = round(value, 3)

    # Quiet outputs are judged at their pins. The ring outputs drive the kit's input pad of the
    # next controller, so the low level is the lower of the board's and that pad's threshold.
    low_limit = min(BOARD_LOW_LIMIT, threshold)
    notes = []
    if iovss_rise > BOARD_LOW_LIMIT:
        notes.append(f"IOVSS rises {iovss_rise:.3f} V at {iovss_at}, over {BOARD_LOW_LIMIT} V on the die")
    misses = []
    if quiet_low > low_limit:
        misses.append(f"quiet low output {quiet_low_at} reaches {quiet_low:.3f} V at its pin, over {low_limit:.3f} V")
    if quiet_high < BOARD_HIGH_LIMIT:
        misses.append(f"quiet high output {quiet_high_at} falls to {quiet_high:.3f} V at its pin, "
                      f"under {BOARD_HIGH_LIMIT} V")
    row["quiet_low_margin_v"] = round(low_limit - quiet_low, 3)
    dips = [value for key, value in values.items() if key.startswith("clock_dip_")]
    if dips:
        row["clock_dip_v"] = round(min(dips), 3)
        if min(dips) < BOARD_HIGH_LIMIT:
            misses.append(f"head_clk falls back to {min(dips):.3f} V after passing {BOARD_HIGH_LIMIT} V")
    glitches = []
    margin = float("inf")
    for key, value in values.items():
        if not key.startswith("pad_max_"):
            continue
        pad = key[len("pad_max_"):]
        high = pad in make_decks.HIGH_INPUTS
        if high:
            margin = min(margin, values[f"pad_min_{pad}"] - threshold)
            crossed = values[f"p2c_max_{pad}"] < CORE_HALF or values[f"p2c_min_{pad}"] < CORE_HALF
        else:
            margin = min(margin, threshold - value)
            crossed = values[f"p2c_max_{pad}"] > CORE_HALF
        if crossed:
            glitches.append(pad)
    if glitches:
        misses.append(f"inputs flip at the core: {' '.join(glitches)}")
    if margin < 0:
        misses.append(f"an input pad crosses the {threshold:.3f} V threshold")
    row["input_margin_v"] = round(margin, 3)
    row["verdict"] = "exceeds" if misses else "within"
    return row, misses, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build/sim/head_link_switching")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--reuse", action="store_true",
                        help="read the log of a deck that ran before with the same text instead of running it")
    parser.add_argument("--deck", type=Path, action="append",
                        help="run this deck as it is, without the stale check, and report its measures")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_spiceinit(args.out)

    # input threshold of the kit's input pad
    threshold_deck = args.out / "input_threshold.cir"
    threshold_deck.write_text((HERE / "input_threshold.cir").read_text())
    measured = simulate(threshold_deck)
    threshold = min(measured.values())
    log(f"input pad threshold {threshold:.3f} V against VSS")

    if args.deck:
        decks = {}
        for path in args.deck:
            target = args.out / path.name
            target.write_text(path.read_text())
            decks[path.stem] = (target, False)
    else:
        names = args.case or list(CASES)
        decks = {name: (check_deck(name, CASES[name][0], args.out), CASES[name][1]) for name in names}

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = pool.map(lambda deck: simulate(deck, args.reuse), [deck for deck, _gates in decks.values()])
        results = dict(zip(decks, runs))

    rows = []
    failed = []
    for name, values in results.items():
        row, misses, notes = summarize(name, values, threshold)
        rows.append(row)
        for note in notes:
            log(f"{name}: note {note}")
        for miss in misses:
            log(f"{name}: MISS {miss}")
        if misses and decks[name][1]:
            failed.append(name)
        high = "no output held high" if row["quiet_high_at"] == "-" else f"quiet high {row['quiet_high_v']} V"
        log(f"{name}: IOVSS +{row['iovss_rise_v']} V, IOVDD -{row['iovdd_droop_v']} V, "
            f"quiet low {row['quiet_low_v']} V (margin {row['quiet_low_margin_v']} V), {high}, "
            f"input margin {row['input_margin_v']} V, {row['verdict']}")

    summary = args.out / "summary.csv"
    fields = sorted({key for row in rows for key in row}, key=lambda key: (key != "case", key))
    with summary.open("w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    log(f"wrote {summary}")
    if failed:
        raise SystemExit(f"head_link_switching: FAIL the chip as built exceeds the margins in {' '.join(failed)}")
    log("PASS")


if __name__ == "__main__":
    main()
