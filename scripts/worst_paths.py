#!/usr/bin/env python3
"""Worst path of each sign-off timing report.

Reads build/signoff/fsc_chip/timing/MODE/CORNER/setup.rpt and hold.rpt, takes the
path with the least slack from each, and writes them to one file for runs/. The
reports list their paths in no order of slack. A report that is missing, holds no
path, or has a path whose slack line cannot be read stops the script.
"""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "mbist")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def paths(text, report):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.rstrip("\n").split("\n")
        end = None
        for index, line in enumerate(lines):
            if "slack (" in line:
                end = index
                break
        if end is None:
            sys.exit(f"worst_paths: a path in {report} has no slack line")
        match = SLACK.match(lines[end])
        if not match:
            sys.exit(f"worst_paths: cannot read the slack line '{lines[end].strip()}' in {report}")
        found.append((float(match.group(1)), "\n".join(lines[: end + 1])))
    if not found:
        sys.exit(f"worst_paths: {report} holds no path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timing", default="build/signoff/fsc_chip/timing")
    parser.add_argument("--run", required=True, help="run name for the header, as r35")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    timing = Path(args.timing)
    out = [
        f"# Worst path of each sign-off timing report of release run {args.run} "
        f"(build/signoff/fsc_chip/timing/MODE/CORNER/*.rpt), picked by its slack."
        f" Written by scripts/worst_paths.py."
    ]
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: no report {report}")
                slack, text = min(paths(report.read_text(), report), key=lambda item: item[0])
                out.append(f"=== {mode}, {check}, {corner}: worst of the report, slack {slack:.4f} ns")
                out.append(text)
                out.append("")
    Path(args.output).write_text("\n".join(out).rstrip("\n") + "\n")
    print(f"worst_paths: {len(MODES) * len(CORNERS) * 2} paths in {args.output}")


if __name__ == "__main__":
    main()
