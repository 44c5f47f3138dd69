#!/usr/bin/env python3
"""Worst setup and worst hold path of each mode, cut from sign-off's reports.

Usage: worst_paths.py TIMING_DIR RUN OUT_DIR

TIMING_DIR holds MODE/CORNER/setup.rpt and hold.rpt as sign-off writes them
(build/signoff/orx_cal/timing). For each mode and check, the path with the
least slack over the corners is written to OUT_DIR/rRUN_MODE_CHECK.txt with
a header naming this script, the run and the corner. A report without a
slack line, or a mode without reports, is an error.
"""
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    """Each path block of a report (from its Startpoint line to its slack line) and its slack."""
    block = []
    found = []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            block = [line]
            continue
        if block:
            block.append(line)
            match = SLACK.match(line)
            if match:
                found.append((float(match.group(1)), "\n".join(block)))
                block = []
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    timing, run, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        for check in ("setup", "hold"):
            worst = None
            for corner in CORNERS:
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: {report} is missing")
                found = paths(report)
                if not found:
                    sys.exit(f"worst_paths: no slack line in {report}")
                slack, text = min(found, key=lambda item: item[0])
                if worst is None or slack < worst[0]:
                    worst = (slack, corner, text)
            slack, corner, text = worst
            name = out / f"r{run}_{mode}_{check}.txt"
            name.write_text(
                f"Worst {check} path of run {run} in {mode} mode, at {corner} "
                f"({slack * 1000:+.1f} ps), cut by scripts/worst_paths.py from "
                f"sign-off's {mode}/{corner}/{check}.rpt. Generated; do not edit.\n\n"
                f"{text}\n")
            print(f"{name}: {slack * 1000:+.1f} ps at {corner}")


if __name__ == "__main__":
    main()
