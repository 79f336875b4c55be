#!/usr/bin/env python3
# ----------------------------------------------------------------------
# path_excerpt.py   worst setup and hold path of each mode and corner
# ----------------------------------------------------------------------
"""Reads the setup.rpt and hold.rpt files that the sign-off command writes
under timing/MODE/CORNER of its output folder and prints, for each mode,
corner and check, the path with the least slack: path group, startpoint,
endpoint and slack. A missing report or a report without a parsed path
is an error, never a blank row.

usage: path_excerpt.py SIGNOFF_OUT [RUN_NAME]
"""

import pathlib
import re
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def paths(text):
    """Yield (group, start, end, slack) for every path of a report."""
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise ValueError("unparsed path starting at " + start)
        yield group.group(1), start, end.group(1), float(slack.group(1))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    root = pathlib.Path(sys.argv[1]) / "timing"
    run = sys.argv[2] if len(sys.argv) == 3 else str(sys.argv[1])
    print(f"Worst path of each mode, corner and check, from the sign-off timing")
    print(f"reports of run {run}; written by scripts/path_excerpt.py.")
    print()
    print(f"{'mode':<7} {'corner':<16} {'check':<6} {'slack ns':>9}  {'group':<14} startpoint -> endpoint")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = root / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"path_excerpt: {report} is missing")
                found = list(paths(report.read_text()))
                if not found:
                    sys.exit(f"path_excerpt: no path parsed in {report}")
                group, start, end, slack = min(found, key=lambda p: p[3])
                print(f"{mode:<7} {corner:<16} {check:<6} {slack:>9.4f}  {group:<14} {start} -> {end}")


if __name__ == "__main__":
    main()
