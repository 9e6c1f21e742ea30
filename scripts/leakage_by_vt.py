#!/usr/bin/env python3
# Leakage by threshold voltage

import argparse
import fnmatch
import gzip
import re
import sys

VT_TAGS = ("L", "R", "SL")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
POWER_UNITS = {"fW": 1e-15, "pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
KEYWORDS = {"input", "output", "inout", "wire", "tri", "reg", "assign", "supply0", "supply1", "parameter",
            "defparam"}


class InputError(Exception):
    pass


def progress(text):
    print(f"leakage: {text}", flush=True)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def vt_of(master):
    match = VT_SUFFIX.match(master)
    return match.group(2) if match else None


def as_vt(master, tag):
    return VT_SUFFIX.sub(lambda match: match.group(1) + tag, master)


# Read the leakage and output pins of every cell in a Liberty file
# The kit gives no cell_leakage_power, only leakage_power groups. The group without a when condition is the
# state-independent figure, and the mean of the conditional groups stands in where a cell has none.
def read_liberty(path, cells):
    unit = None
    depth = 0
    cell = None
    group = None
    pin = None
    with open_text(path) as text:
        body = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
    for line in body.splitlines():
        if "{" not in line and "}" not in line and ":" not in line:
            continue
        bare = re.sub(r'"[^"]*"', '""', line)
        opened = re.match(r"\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{", bare)
        if opened:
            kind, name = opened.group(1), line[line.index("(") + 1:line.index(")")].strip().strip('"')
            if kind == "cell" and depth == 1:
                cell = {"library": path, "unit": unit, "cell": None, "default": {}, "states": {}, "outputs": set()}
                cells.setdefault(name, cell)
                if cells[name] is not cell:
                    raise InputError(f"{name} is defined twice, in {cells[name]['library']} and {path}")
            elif kind == "leakage_power" and cell is not None and depth == 2:
                group = {"value": None, "when": None, "pg": ""}
            elif kind == "pin" and cell is not None and depth == 2:
                pin = {"name": name, "direction": None}
        else:
            statement = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?', line)
            if statement:
                key, value = statement.group(1), statement.group(2).strip()
                if key == "leakage_power_unit" and depth == 1:
                    unit_match = re.fullmatch(r"([0-9.]+)\s*([a-zA-Z]+)", value)
                    if not unit_match or unit_match.group(2) not in POWER_UNITS:
                        raise InputError(f"{path}: leakage_power_unit {value} is not understood")
                    unit = float(unit_match.group(1)) * POWER_UNITS[unit_match.group(2)]
                elif cell is not None and group is not None:
                    if key == "value":
                        group["value"] = float(value)
                    elif key == "when":
                        group["when"] = value
                    elif key == "related_pg_pin":
                        group["pg"] = value
                elif cell is not None and pin is not None and key == "direction":
                    pin["direction"] = value
                elif cell is not None and depth == 2 and key == "cell_leakage_power":
                    cell["cell"] = float(value)
        depth += bare.count("{") - bare.count("}")
        if group is not None and depth == 2:
            if group["value"] is not None:
                if group["when"] is None:
                    cell["default"][group["pg"]] = cell["default"].get(group["pg"], 0.0) + group["value"]
                else:
                    cell["states"].setdefault(group["pg"], []).append(group["value"])
            group = None
        if pin is not None and depth == 2:
            if pin["direction"] == "output":
                cell["outputs"].add(pin["name"])
            pin = None
        if cell is not None and depth <= 1:
            cell = None
    if unit is None:
        raise InputError(f"{path} gives no leakage_power_unit")
    for name, cell in cells.items():
        if cell["library"] == path:
            cell["unit"] = unit


def cell_leakage(cell):
    if cell["cell"] is not None:
        return cell["cell"] * cell["unit"], "cell_leakage_power"
    if cell["default"]:
        return sum(cell["default"].values()) * cell["unit"], "unconditional group"
    if cell["states"]:
        return sum(sum(values) / len(values) for values in cell["states"].values()) * cell["unit"], "mean of states"
    return 0.0, "none"


# Split a Verilog netlist into its modules and their instances
def read_netlist(path):
    with open_text(path) as text:
        body = text.read()
    body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S)
    body = re.sub(r"//[^\n]*", " ", body)
    modules = {}
    module = None
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        header = re.match(r"module\s+(\\\S+|\w+)", statement)
        if header:
            name = header.group(1).lstrip("\\")
            module = {"name": name, "ports": set(), "instances": [], "assigned": set()}
            if name in modules:
                raise InputError(f"{path} defines module {name} twice")
            modules[name] = module
            continue
        if module is None:
            raise InputError(f"{path}: statement outside a module: {statement[:60]}")
        keyword = re.match(r"(\w+)", statement)
        if keyword and keyword.group(1) in KEYWORDS:
            if keyword.group(1) in ("input", "output", "inout"):
                for port in re.sub(r"\[[^\]]*\]", " ", statement).split()[1:]:
                    module["ports"].update(name.lstrip("\\") for name in port.split(",") if name)
            elif keyword.group(1) == "assign":
                module["assigned"].update(net_names(statement[len("assign"):].replace("=", ",")))
            continue
        instance = re.match(r"(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise InputError(f"{path}: cannot read the statement {statement[:60]!r}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
            pins[pin] = net_names(net)
        module["instances"].append((instance.group(1).lstrip("\\"), instance.group(2).lstrip("\\"), pins))
    if not modules:
        raise InputError(f"{path} holds no module")
    return modules


def net_names(expression):
    names = []
    for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+", expression):
        if "'" in token:
            continue
        names.append(re.sub(r"\s+", "", token.lstrip("\\")))
    return names


# Find the spare cells that nothing uses
# A spare counts apart while its outputs drive no port and no other cell. A tie cell may still feed other
# spares, which is how the spares are held.
def unused_spares(module, cells):
    readers = {}
    for index, (master, name, pins) in enumerate(module["instances"]):
        for pin, nets in pins.items():
            for net in nets:
                readers.setdefault(net, []).append((index, pin))
    spares = set()
    for index, (master, name, pins) in enumerate(module["instances"]):
        if not name.startswith("spare_") or master not in cells:
            continue
        tie = master.startswith("TIE")
        used = False
        for pin in cells[master]["outputs"]:
            for net in pins.get(pin, []):
                if re.sub(r"\[.*", "", net) in module["ports"] or net in module["assigned"]:
                    used = True
                for other, other_pin in readers.get(net, []):
                    if (other, other_pin) == (index, pin):
                        continue
                    if not tie or not module["instances"][other][1].startswith("spare_"):
                        used = True
        if not used:
            spares.add(index)
    return spares


# Count one module's cells and add up their leakage in every Vt
def count_module(module, cells, blocks, skip):
    tally = {
        "cells": {tag: 0 for tag in VT_TAGS},
        "leakage": {tag: 0.0 for tag in VT_TAGS},
        "as": {tag: {other: 0.0 for other in VT_TAGS} for tag in VT_TAGS},
        "spares": 0,
        "spare_leakage": 0.0,
        "physical": 0,
        "blocks": {},
        "sources": {},
    }
    missing = set()
    spares = unused_spares(module, cells)
    for index, (master, name, pins) in enumerate(module["instances"]):
        if master in blocks or any(fnmatch.fnmatchcase(master, pattern) for pattern in skip):
            tally["blocks"][master] = tally["blocks"].get(master, 0) + 1
            continue
        if PHYSICAL.match(master):
            tally["physical"] += 1
            continue
        tag = vt_of(master)
        if master not in cells or tag is None:
            missing.add(master)
            continue
        watts, source = cell_leakage(cells[master])
        tally["sources"][source] = tally["sources"].get(source, 0) + 1
        if index in spares:
            tally["spares"] += 1
            tally["spare_leakage"] += watts
            continue
        tally["cells"][tag] += 1
        tally["leakage"][tag] += watts
        for other in VT_TAGS:
            counterpart = as_vt(master, other)
            if counterpart not in cells:
                missing.add(counterpart)
                continue
            tally["as"][tag][other] += cell_leakage(cells[counterpart])[0]
    if missing:
        listed = sorted(missing)
        raise InputError(f"module {module['name']}: no Liberty cell for {len(listed)} masters or their Vt "
                         f"counterparts, first: {', '.join(listed[:5])}")
    return tally


def microwatts(watts):
    return f"{1e6 * watts:.3f}"


def picowatts(watts):
    return f"{1e12 * watts:.1f}"


def print_tally(label, tally):
    total_cells = sum(tally["cells"].values())
    total_leakage = sum(tally["leakage"].values())
    print(f"level {label}")
    print(f"{'vt':<6} {'cells':>8} {'share':>7} {'leakage_uW':>11} {'mean_pW':>9} "
          f"{'as_LVT_uW':>10} {'as_RVT_uW':>10} {'as_SLVT_uW':>11}")
    for tag in VT_TAGS:
        count = tally["cells"][tag]
        share = 100.0 * count / total_cells if total_cells else 0.0
        mean = tally["leakage"][tag] / count if count else 0.0
        print(f"{VT_NAMES[tag]:<6} {count:>8} {share:>6.2f}% {microwatts(tally['leakage'][tag]):>11} "
              f"{picowatts(mean):>9} " + " ".join(f"{microwatts(tally['as'][tag][other]):>10}"
                                                  for other in VT_TAGS))
    mean = total_leakage / total_cells if total_cells else 0.0
    as_totals = [sum(tally["as"][tag][other] for tag in VT_TAGS) for other in VT_TAGS]
    print(f"{'all':<6} {total_cells:>8} {100.0 if total_cells else 0.0:>6.2f}% {microwatts(total_leakage):>11} "
          f"{picowatts(mean):>9} " + " ".join(f"{microwatts(watts):>10}" for watts in as_totals))
    for tag in ("R", "L"):
        count = tally["cells"][tag]
        if count:
            extra = (tally["as"][tag]["SL"] - tally["leakage"][tag]) / count
            ratio = tally["as"][tag]["SL"] / tally["leakage"][tag] if tally["leakage"][tag] else 0.0
            print(f"to SLVT from {VT_NAMES[tag]}: {picowatts(extra)} pW more per cell on average "
                  f"({ratio:.2f} times the {VT_NAMES[tag]} leakage)")
    print(f"unused spares: {tally['spares']} cells, {microwatts(tally['spare_leakage'])} uW, not in the Vt mix")
    print(f"leakage with unused spares: {microwatts(total_leakage + tally['spare_leakage'])} uW")
    blocks = ", ".join(f"{count} {master}" for master, count in sorted(tally["blocks"].items()))
    print(f"left out: {blocks or 'no blocks'}, {tally['physical']} physical cells")
    sources = ", ".join(f"{count} by {source}" for source, count in sorted(tally["sources"].items()))
    print(f"leakage taken from the Liberty: {sources}")
    print()


def combine(parts):
    result = None
    for tally, times in parts:
        if result is None:
            result = {"cells": {tag: 0 for tag in VT_TAGS}, "leakage": {tag: 0.0 for tag in VT_TAGS},
                      "as": {tag: {other: 0.0 for other in VT_TAGS} for tag in VT_TAGS}, "spares": 0,
                      "spare_leakage": 0.0, "physical": 0, "blocks": {}, "sources": {}}
        for tag in VT_TAGS:
            result["cells"][tag] += times * tally["cells"][tag]
            result["leakage"][tag] += times * tally["leakage"][tag]
            for other in VT_TAGS:
                result["as"][tag][other] += times * tally["as"][tag][other]
        result["spares"] += times * tally["spares"]
        result["spare_leakage"] += times * tally["spare_leakage"]
        result["physical"] += times * tally["physical"]
        for master, count in tally["blocks"].items():
            result["blocks"][master] = result["blocks"].get(master, 0) + times * count
        for source, count in tally["sources"].items():
            result["sources"][source] = result["sources"].get(source, 0) + times * count
    return result


def main():
    parser = argparse.ArgumentParser(description="Count the cells of routed netlists by Vt and add up their leakage.")
    parser.add_argument("--liberty", "-l", action="append", required=True, metavar="FILE",
                        help="Liberty file, plain or gzipped, given once for each file")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="master name pattern of macros to leave out (fake*)")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    options = parser.parse_args()

    # Read the libraries
    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
        progress(f"read {path}")
    progress(f"{len(cells)} cells from {len(options.liberty)} Liberty files")

    # Read the netlists
    modules = {}
    sources = {}
    for path in options.netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise InputError(f"module {name} is defined in {sources[name]} and {path}")
            modules[name] = module
            sources[name] = path
        progress(f"read {path}")

    # Count each module, with the modules of the other netlists taken as blocks
    tallies = {}
    for name, module in modules.items():
        tallies[name] = count_module(module, cells, set(modules), options.skip)
        print()
        print_tally(f"{name} from {sources[name]}", tallies[name])

    # Add up the modules that hold others
    for name in modules:
        children = {master: count for master, count in tallies[name]["blocks"].items() if master in modules}
        if not children:
            continue
        parts = [(tallies[name], 1)] + [(tallies[child], count) for child, count in children.items()]
        design = combine(parts)
        for child in children:
            design["blocks"].pop(child, None)
        inside = ", ".join(f"{count} {child}" for child, count in children.items())
        print_tally(f"{name} with {inside} (design)", design)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, EOFError) as error:
        print(f"leakage: error: {error}", file=sys.stderr)
        sys.exit(1)
