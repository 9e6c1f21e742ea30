#!/usr/bin/env python3
"""Reset and crossing bounds of the top, as the sign-off read its constraints.

Each constraints file written by a timing run (effective.sdc) must hold exactly these set_max_delay bounds:

  from the port rst_n                  one core period, in whole picoseconds
  from the clock clk                   one core period
  from the clock clk_export            one core period
  from the export FIFO's storage       one core period
  from the port rst_export_n           one export period (1,000 ps)

The core period is given, since shift mode runs the clocks at 10 ns and keeps the functional bounds.
"""

import argparse
import math
import re
import sys


def statements(text):
    """Join continued lines and return each set_max_delay statement."""
    joined = re.sub(r"\\\n", " ", text)
    return [line for line in joined.splitlines() if line.startswith("set_max_delay")]


def source_of(statement):
    match = re.search(r"-from\s+\[(get_ports|get_clocks) \{([^}]*)\}\]", statement)
    if match:
        return f"{match.group(1)[4:-1]} {match.group(2)}"
    if re.search(r"-from\s+\[list\s+\[get_cells \{u_export_fifo\.g_entry\[", statement):
        return "fifo storage"
    return None


def check_file(path, core_bound_ns):
    expected = {
        "port rst_n": core_bound_ns,
        "clock clk": core_bound_ns,
        "clock clk_export": core_bound_ns,
        "fifo storage": core_bound_ns,
        "port rst_export_n": 1.0,
    }
    failures = []
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        return [f"{path}: {error}"]
    found = {}
    for statement in statements(text):
        source = source_of(statement)
        value = re.search(r"\s([0-9]+\.[0-9]+)\s*$", statement)
        if source is None or value is None:
            failures.append(f"{path}: unparsed bound: {statement[:120]}")
            continue
        if source in found:
            failures.append(f"{path}: a second bound from {source}")
        found[source] = float(value.group(1))
    for source, bound in expected.items():
        if source not in found:
            failures.append(f"{path}: no bound from {source}")
        elif abs(found[source] - bound) > 0.0005:
            failures.append(f"{path}: bound from {source} is {found[source] * 1000:.0f} ps, not {bound * 1000:.0f} ps")
    for source in found:
        if source not in expected:
            failures.append(f"{path}: unexpected bound from {source}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--core-period-ps", type=float, required=True)
    parser.add_argument("sdc", nargs="+", help="effective.sdc files of the top's timing runs")
    args = parser.parse_args()
    core_bound_ns = math.floor(args.core_period_ps) / 1000.0
    failed = 0
    for path in args.sdc:
        failures = check_file(path, core_bound_ns)
        for failure in failures:
            print(f"FAIL {failure}")
        if failures:
            failed += 1
        else:
            print(f"PASS {path}: every bound at {core_bound_ns * 1000:.0f} ps, rst_export_n at 1000 ps")
    if failed:
        print(f"check-bounds: {failed} of {len(args.sdc)} constraint files failed")
        return 1
    print(f"check-bounds: all {len(args.sdc)} constraint files hold the bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
