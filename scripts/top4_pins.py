#!/usr/bin/env python3
"""Pin file of the four-slice top, from the eight-slice top's.

The four-slice top keeps the eight-slice top's height and west edge, and its slices sit in that top's first two
columns. Every west-edge pin therefore keeps its shape, and each slice's update pins keep the shapes of the
eight-slice slice in the same column and row: slices 0 and 1 keep theirs, and slices 2 and 3 (south) take those of
slices 4 and 5. Scan pins above chain 19 and the update pins of the other slices are left out.

  top4_pins.py --source views/cse_top.pins --out views/cse_top4.pins

The script fails on a line it cannot read, and on a pin that the four-slice top needs but the source lacks.
"""

import argparse
import re
import sys

SCAN_CHAINS = 20
UPDATE_FROM = {0: 0, 1: 1, 2: 4, 3: 5}
PIN_LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+\s+\S+\s+\S+\s+\S+)$")


def read_pins(path):
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = PIN_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: not a pin line: {line}")
            pins[match.group(1)] = (match.group(2), match.group(3))
    return pins


def derive(pins):
    derived = {}
    for name, shape in pins.items():
        update = re.match(r"^upd(\d)_(.*)$", name)
        scan = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
        if update:
            continue
        if scan and int(scan.group(2)) >= SCAN_CHAINS:
            continue
        derived[name] = shape
    for slice_index, source_index in UPDATE_FROM.items():
        found = [name for name in pins if name.startswith(f"upd{source_index}_")]
        if not found:
            raise ValueError(f"the source has no update pins of slice {source_index}")
        for name in found:
            derived[f"upd{slice_index}_" + name[len(f"upd{source_index}_"):]] = pins[name]
    for direction in ("in", "out"):
        for chain in range(SCAN_CHAINS):
            if f"scan_{direction}[{chain}]" not in derived:
                raise ValueError(f"the source has no pin scan_{direction}[{chain}]")
    return derived


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        derived = derive(read_pins(args.source))
    except (OSError, ValueError) as error:
        print(f"top4-pins: {error}")
        return 1
    with open(args.out, "w") as stream:
        stream.write("# Pins of cse_top4: name, layer and shape (x1 y1 x2 y2, um)\n")
        stream.write(f"# Written by scripts/top4_pins.py from {args.source}; every revision places its pins from it\n")
        for name in sorted(derived):
            layer, shape = derived[name]
            x1, y1, x2, y2 = shape.split()
            stream.write(f"{name:<24} {layer:<4} {x1:>9} {y1:>9} {x2:>9} {y2:>9}\n")
    print(f"top4-pins: wrote {len(derived)} pins to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
