#!/usr/bin/env python3
"""RTL copy with the reset of the staging drain_valid removed"""

import shutil
import sys

# Drop the reset value of drain_valid, which then keeps its power-up X until the merge raises drain_ready
if len(sys.argv) != 3:
    sys.exit("usage: reset_x_bad.py RTL_DIR OUT_DIR")
source, out = sys.argv[1:]
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(source, out)

path = f"{out}/cse_staging.sv"
with open(path) as handle:
    lines = handle.readlines()
found = [number for number, line in enumerate(lines)
         if line.strip() == "drain_valid <= 1'b0;" and "if (rst)" in lines[number - 1]]
if len(found) != 1:
    sys.exit(f"reset x bad: expected one reset assignment of drain_valid in {path}, found {len(found)}")
del lines[found[0]]
with open(path, "w") as handle:
    handle.writelines(lines)
print(f"reset x bad: removed the reset of drain_valid at line {found[0] + 1} of {path}")
