#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as a short excerpt for the run records.

The sign-off writes setup.rpt and hold.rpt for every mode and corner, grouped by path group. The excerpt keeps the
path with the least slack of each report that it names: setup at SS and hold at FF, in both modes.

  worst_paths.py --signoff build/signoff/cse_top4-base --name cse_top4-base --commit 1234abc --out runs/paths/F.txt

It fails on a missing report, on a report without a path or on a path without a slack line.
"""

import argparse
import os
import re
import sys

REPORTS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))
SLACK_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$")


def paths_of(path):
    """Split a report into its path blocks, each from its Startpoint line to its slack line."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    blocks = []
    current = None
    for line in lines:
        if line.startswith("Startpoint:"):
            current = [line]
        elif current is not None:
            current.append(line)
            match = SLACK_LINE.match(line)
            if match:
                blocks.append((float(match.group(1)), current))
                current = None
    if current is not None:
        raise ValueError(f"{path}: a path has no slack line")
    if not blocks:
        raise ValueError(f"{path}: no path")
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--name", required=True, help="the configuration's name")
    parser.add_argument("--commit", required=True, help="the commit that the run judged")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sections = []
    try:
        for mode, corner, check in REPORTS:
            report = os.path.join(args.signoff, "timing", mode, corner, f"{check}.rpt")
            slack, block = min(paths_of(report), key=lambda item: item[0])
            title = f"{check.capitalize()}, {mode} mode, {corner}: worst slack {slack * 1000:.1f} ps"
            sections.append(title + "\n" + "-" * len(title) + "\n\n" + "\n".join(block) + "\n")
            print(f"worst-paths: {args.name} {title}")
    except (OSError, ValueError) as error:
        print(f"worst-paths: {error}")
        return 1
    with open(args.out, "w") as stream:
        stream.write(f"Worst paths of the sign-off of {args.name} at commit {args.commit}\n")
        stream.write(f"Written by scripts/worst_paths.py from timing/MODE/CORNER/*.rpt of the run; times in ns\n\n")
        stream.write("\n".join(sections))
    return 0


if __name__ == "__main__":
    sys.exit(main())
