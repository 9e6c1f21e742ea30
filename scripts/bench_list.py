#!/usr/bin/env python3
"""Bench file list and runs of a design description"""

import json
import sys

# Extra models that the project's own simulations need beside the design's files
MODELS = [
    "models/cells/ICGx2_ASAP7_75t_L.v",
    "models/macros/fakeregfile_128x64.v",
    "models/macros/fakeram_256x128.v",
    "models/macros/fakeram7_64x256.v",
]


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("files", "runs"):
        sys.exit("usage: bench_list.py DESIGN.json files|runs")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if sys.argv[2] == "files":
        for define in bench.get("defines", []):
            print("+define+" + define)
        for name in design["files"] + MODELS + bench["files"]:
            print(name)
    else:
        for args in bench["plusargs"]:
            print(args)


main()
