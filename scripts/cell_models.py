#!/usr/bin/env python3
"""Cell models for netlist simulation"""

import argparse
import glob
import os
import re
import sys

MASTER = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:L|R|SL))\s+\S", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--own", default="models/cells", help="folder of the project's own cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Collect the masters of the netlists
    wanted = set()
    for path in args.netlists:
        with open(path) as handle:
            wanted.update(MASTER.findall(handle.read()))
    own = {os.path.splitext(os.path.basename(path))[0] for path in glob.glob(os.path.join(args.own, "*.v"))}
    print(f"cell models: {len(wanted)} masters in {len(args.netlists)} netlists, {len(own & wanted)} from {args.own}")

    # Split the kit files into modules and the rest
    # The rest holds the primitive tables, each behind its own define guard, so it is written once as it stands.
    modules = {}
    shared = []
    for path in sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)
        rest = MODULE.sub("", text)
        shared.append(re.sub(r"^`(end)?celldefine.*$", "", rest, flags=re.M))

    # Rename the RVT model of each master
    missing = []
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(shared))
        for master in sorted(wanted - own):
            rvt = re.sub(r"_ASAP7_75t_(L|R|SL)$", "_ASAP7_75t_R", master)
            if rvt not in modules:
                if PHYSICAL.match(master):
                    out.write(f"\nmodule {master};\nendmodule\n")
                else:
                    missing.append(master)
                continue
            out.write("\n" + modules[rvt].replace(rvt, master, 1) + "\n")
    if missing:
        sys.exit(f"cell models: no kit model for {' '.join(sorted(missing))}")
    print(f"cell models: wrote {len(wanted - own)} models to {args.out}")


main()
