#!/usr/bin/env python3
"""Failing setup endpoints by unit and cause

Each failing endpoint takes the first of these causes that holds:

  port budget    the path starts or ends at a port
  memory access  the path starts or ends at a pin of an SRAM macro
  clock arrival  the launch clock arrives later than the capture clock by at least the miss
  wire           wire delay is at least a fifth of the data path delay
  logic depth    any other path, whose cell delay is then more than four fifths of it

A port or a memory pin fixes part of the path from outside the logic (a budget, an access or setup time), so those
come first. The clock comes next, so that a path that equal clock arrivals would close is not charged to its own
make-up, and wire comes before depth because it is the narrower claim.

Clock arrivals are taken midway between early and late, so the derates stay out. The sign-off gives the endpoints, the
slacks and the arrivals at register clock pins; the cell and wire delay and the stage count of a sign-off path come
from the flat run's path between the same pins (the worst of the eight slices for a slice path). A sign-off path that
has none and takes none of the first three causes is counted as "no flat path".
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

CAUSES = ["port budget", "memory access", "clock arrival", "wire", "logic depth", "no flat path"]
WIRE_SHARE = 0.2
FLAT_COLUMNS = ["endpoint", "startpoint", "slack", "cell", "wire", "stages", "launch", "capture", "start_kind",
                "end_kind"]


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def read_file(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        raise InputError(f"{path} is empty")
    return text


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(name, level):
    if level == "flat":
        match = re.match(r"u_slice\d+/(.*)", name)
        if match:
            return "u_slice*/" + unit_of(match.group(1), "slice")
    first, _, rest = instance(name).partition(".")
    if not rest:
        return "(own registers)"
    first = re.sub(r"\[\d+\]", "[*]", first)
    if first.startswith("g_"):
        first += "." + rest.split(".")[0]
    return first


# Read a sign-off timing folder
def read_signoff(folder):
    table = folder / "sta.tsv"
    report = folder / "setup.rpt"
    rows = list(csv.reader(read_file(table).splitlines(), delimiter="\t"))
    paths = read_report(report)
    failing = []
    latencies = {}
    ports = set()
    macro_pins = set()
    slacks = 0
    for line, row in enumerate(rows, 1):
        where = f"{table}:{line}"
        if not row:
            continue
        if row[0] == "slack" and row[1] == "max":
            if len(row) < 7:
                raise InputError(f"{where}: slack row has {len(row)} fields")
            slacks += 1
            slack = number(row[4], where) * 1000
            if slack < 0:
                failing.append({"endpoint": row[5], "startpoint": row[6], "slack": slack, "check": row[2]})
        elif row[0] == "sink":
            if len(row) < 4:
                raise InputError(f"{where}: sink row has {len(row)} fields")
            latencies[instance(row[2])] = number(row[3], where) * 1000
        elif row[0] == "port":
            ports.add(row[1])
        elif row[0] == "macro_pin":
            macro_pins.add(row[1])
    if slacks == 0:
        raise InputError(f"{table} has no setup slack rows")
    macros = {instance(pin) for pin in macro_pins}
    for path in failing:
        for side, pin in (("start", path["startpoint"]), ("end", path["endpoint"])):
            if pin in ports or "/" not in pin:
                path[side + "_kind"] = "port"
            elif instance(pin) in macros:
                path[side + "_kind"] = "macro"
            else:
                path[side + "_kind"] = "register"
        path["launch"] = latencies.get(instance(path["startpoint"]))
        path["capture"] = latencies.get(instance(path["endpoint"]))
    return failing, paths


# Split a timing report into paths, keyed by endpoint pin
def read_report(path):
    text = read_file(path)
    paths = {}
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise InputError(f"{path} holds no path")
    for block in blocks:
        lines = ("Startpoint: " + block).splitlines()
        if not any(re.search(r"slack \((VIOLATED|MET)\)", line) for line in lines):
            raise InputError(f"{path}: the path from {lines[0][12:]} has no slack line")
        data = [line for line in lines[:next(i for i, l in enumerate(lines) if "data arrival time" in l)]
                if re.search(r"[\^v] \S+ \(", line)]
        if not data:
            raise InputError(f"{path}: the path from {lines[0][12:]} has no pins")
        endpoint = re.search(r"[\^v] (\S+) \(", data[-1]).group(1)
        paths.setdefault(endpoint, lines)
    return paths


def read_flat(folder):
    table = folder / "speed_func_slow_endpoints.tsv"
    rows = list(csv.reader(read_file(table).splitlines(), delimiter="\t"))
    if rows[0] != FLAT_COLUMNS:
        raise InputError(f"{table}: header is not {' '.join(FLAT_COLUMNS)}")
    endpoints = []
    for line, row in enumerate(rows[1:], 2):
        where = f"{table}:{line}"
        if len(row) != len(FLAT_COLUMNS):
            raise InputError(f"{where}: {len(row)} fields, not {len(FLAT_COLUMNS)}")
        path = dict(zip(FLAT_COLUMNS, row))
        for key in ("slack", "cell", "wire", "stages"):
            path[key] = number(path[key], where)
        for key in ("launch", "capture"):
            path[key] = None if path[key] == "-" else number(path[key], where)
        endpoints.append(path)
    paths = read_report(folder / "speed_func_slow_paths.rpt")
    summary = read_file(folder / "flat_func_slow.txt")
    match = re.search(r"^(PASS|FAIL) setup slack: WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps", summary, re.M)
    if not match:
        raise InputError(f"{folder / 'flat_func_slow.txt'} has no setup slack line")
    return endpoints, paths, (float(match.group(2)), float(match.group(3)))


# Give each signed-off path the flat run's delays
def attach_flat(failing, flat, level):
    by_end = collections.defaultdict(list)
    for path in flat:
        by_end[re.sub(r"^u_slice\d+/", "", path["endpoint"]) if level == "slice" else path["endpoint"]].append(path)
    for path in failing:
        matches = by_end.get(path["endpoint"], [])
        if level == "top":
            matches = [match for match in matches if not match["endpoint"].startswith("u_slice")]
        if matches:
            twin = min(matches, key=lambda match: match["slack"])
            for key in ("cell", "wire", "stages"):
                path[key] = twin[key]
            # Take both arrivals from one run, since the flat clock starts at the top's port
            if path["launch"] is None or path["capture"] is None:
                path["launch"], path["capture"] = twin["launch"], twin["capture"]
                path["flat_clock"] = True


def cause(path):
    if "port" in (path["start_kind"], path["end_kind"]):
        return "port budget"
    if "macro" in (path["start_kind"], path["end_kind"]):
        return "memory access"
    if path.get("launch") is not None and path.get("capture") is not None and \
            path["launch"] - path["capture"] >= -path["slack"]:
        return "clock arrival"
    if "cell" not in path:
        return "no flat path"
    if path["wire"] >= WIRE_SHARE * (path["cell"] + path["wire"]):
        return "wire"
    return "logic depth"


def key_lines(lines):
    wanted = re.compile(r"^(Startpoint|Endpoint)|clock network delay|data arrival time|library setup|slack \(|"
                        r"/CLK \(|/clk \(")
    picked = []
    for line in lines:
        if wanted.search(line) and line.strip() not in [item.strip() for item in picked]:
            picked.append(line.rstrip())
    return picked


def print_table(level, failing):
    counts = collections.Counter((path["unit"], path["cause"]) for path in failing)
    units = sorted({path["unit"] for path in failing})
    used = [name for name in CAUSES if any(path["cause"] == name for path in failing)]
    width = max([len(name) for name in units] + [10])
    print(f"{level}: {len(failing)} failing endpoints by unit and cause")
    if not failing:
        return
    print("  " + "unit".ljust(width) + "".join(f"{name:>15}" for name in used) + f"{'total':>8}")
    for name in units:
        row = [counts[(name, item)] for item in used]
        print("  " + name.ljust(width) + "".join(f"{count:>15}" for count in row) + f"{sum(row):>8}")
    totals = [sum(counts[(name, item)] for name in units) for item in used]
    print("  " + "total".ljust(width) + "".join(f"{count:>15}" for count in totals) + f"{sum(totals):>8}")


def print_worst(level, failing, paths, count):
    # Print one slice's copy of a path that fails in several
    seen = set()
    for path in sorted(failing, key=lambda item: item["slack"]):
        name = re.sub(r"^u_slice\d+/", "", path["endpoint"])
        if name in seen:
            continue
        seen.add(name)
        if len(seen) > count:
            break
        launch = "-" if path.get("launch") is None else f"{path['launch']:.1f}"
        capture = "-" if path.get("capture") is None else f"{path['capture']:.1f}"
        detail = "no flat path" if "cell" not in path else \
            f"{path['stages']:.0f} stages, cell {path['cell']:.1f} ps, wire {path['wire']:.1f} ps"
        source = " (flat)" if path.get("flat_clock") else ""
        print(f"\n{level}: {path['slack']:.1f} ps, {path['cause']}, {detail}, clock {launch} to {capture} ps{source}")
        lines = paths.get(path["endpoint"])
        if lines is None:
            print(f"  {path['startpoint']} to {path['endpoint']} (not among the report's paths)")
            continue
        for line in key_lines(lines):
            print("  " + line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", type=Path, required=True, help="slice sign-off folder")
    parser.add_argument("--top", type=Path, required=True, help="top sign-off folder")
    parser.add_argument("--flat", type=Path, required=True, help="flat timing folder with the endpoint list")
    parser.add_argument("--timing", default="func/SS", help="sign-off mode and corner")
    parser.add_argument("--worst", type=int, default=3, help="paths to print at each level")
    options = parser.parse_args()

    try:
        print(f"speed-sort: reading {options.flat}")
        flat, flat_paths, (flat_wns, flat_tns) = read_flat(options.flat)
        levels = []
        for level, folder in (("slice", options.slice), ("top", options.top)):
            print(f"speed-sort: reading {folder}")
            failing, paths = read_signoff(folder / "timing" / options.timing)
            attach_flat(failing, flat, level)
            levels.append((level, failing, paths))
    except InputError as error:
        print(f"speed-sort: {error}")
        return 1

    flat_failing = [path for path in flat if path["slack"] < 0]
    total = sum(path["slack"] for path in flat_failing)
    if flat_failing and abs(total - flat_tns) > 1.0:
        print(f"speed-sort: the flat endpoints sum to {total:.1f} ps, not the check's TNS of {flat_tns:.1f} ps")
        return 1
    levels.append(("flat", flat_failing, flat_paths))

    for level, failing, _ in levels:
        for path in failing:
            path["unit"] = unit_of(path["endpoint"] if path["end_kind"] != "port" else path["startpoint"], level)
            path["cause"] = cause(path)
        worst = min((path["slack"] for path in failing), default=0.0)
        print(f"\n{level}: worst {worst:.1f} ps, total {sum(path['slack'] for path in failing):.1f} ps")
        print_table(level, failing)
    for level, failing, paths in levels:
        print_worst(level, failing, paths, options.worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
