#!/usr/bin/env python3
"""Netlist with one scan chain cut"""

import re
import sys

# Tie the scan input of the last flop of one chain to 0
if len(sys.argv) != 5:
    sys.exit("usage: scan_cut.py NETLIST STITCHING_REPORT CHAIN OUT")
netlist, report, chain, out = sys.argv[1:]

last = None
with open(report) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 6 and fields[0] == chain:
            last = fields[5].replace("\\", "")
if last is None:
    sys.exit(f"scan cut: chain {chain} is not in {report}")

with open(netlist) as handle:
    text = handle.read()
pattern = re.compile(r"(\\" + re.escape(last) + r"\s+\((?:[^;]*?))\.SI\([^)]*\)", re.S)
text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"scan cut: no scan input of {last} in {netlist}")
with open(out, "w") as handle:
    handle.write(text)
print(f"scan cut: tied SI of {last}, the last flop of chain {chain}, to 0 in {out}")
