#!/usr/bin/env python3
"""Global-route estimates against extraction"""

import argparse
import os
import re
import sys

import numpy

SETS = ("platform", "stage", "extracted")
CLASSES = ("update input", "update output", "registers", "registers and slice pins", "other port", "other group")


class CorrelationError(Exception):
    pass


def progress(text):
    print(f"correlate: {text}", flush=True)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CorrelationError(f"{path} is missing or empty")
    return path


def read_spef(path):
    """Return {net: (wire capacitance in fF, summed resistance in ohm)} of a SPEF in pF and ohm."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(need(path)) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                raise CorrelationError(f"{path}: capacitance unit is not 1 PF")
            if line.startswith("*R_UNIT") and line.split()[1:3] != ["1", "OHM"]:
                raise CorrelationError(f"{path}: resistance unit is not 1 OHM")
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = [float(fields[2]) * 1000.0, 0.0]
                nets[name] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if section == "map" and line.split()[0] in ("*PORTS", "*D_NET"):
                    section = None
                elif section == "map":
                    fields = line.split()
                    if len(fields) == 2:
                        names[fields[0]] = fields[1]
                elif line.startswith(("*END", "*CAP", "*CONN")):
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3])
    if not nets:
        raise CorrelationError(f"{path} holds no nets")
    return nets


def read_slacks(path):
    """Return {endpoint: (startpoint, group, slack, arrival, required)}."""
    slacks = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["endpoint", "startpoint", "group", "slack"]:
            raise CorrelationError(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            slacks[fields[0]] = (fields[1], fields[2], *map(float, fields[3:6]))
    if not slacks:
        raise CorrelationError(f"{path} holds no endpoints")
    return slacks


def read_routed(path):
    """Return {net: (type, {layer or layer_via: length in um or count})}."""
    routed = {}
    with open(need(path)) as table:
        table.readline()
        for line in table:
            name, kind, items = line.rstrip("\n").split("\t")
            items = items.split()
            values = {}
            for key, value in zip(items[::2], items[1::2]):
                values[key] = int(value) if key.endswith("_via") else int(value) / 1000.0
            routed[name.replace("\\", "")] = (kind, values)
    return routed


def path_class(endpoint, startpoint, group, clocks):
    if group not in clocks:
        return "other group"
    if re.fullmatch(r"upd\d*_ready", endpoint):
        return "update output"
    if re.fullmatch(r"upd\d*_(valid|index|bytes|packets)(\[\d+\])?", startpoint):
        return "update input"
    if "/" not in endpoint or "/" not in startpoint:
        return "other port"
    if re.match(r"u_slice\d+/", endpoint) or re.match(r"u_slice\d+/", startpoint):
        return "registers and slice pins"
    return "registers"


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print("  ".join(str(cell).rjust(width) for cell, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def gap_row(label, rows):
    table = numpy.array([row[2:] for row in rows])
    platform_gap = table[:, 1] - table[:, 0]
    stage_gap = table[:, 2] - table[:, 0]
    return [label, len(rows), f"{table[:, 0].min():.1f}", f"{table[:, 1].min():.1f}", f"{table[:, 2].min():.1f}",
            f"{platform_gap.mean():+.1f}", f"{platform_gap.min():+.1f}", f"{platform_gap.max():+.1f}",
            f"{stage_gap.mean():+.1f}", f"{stage_gap.min():+.1f}", f"{stage_gap.max():+.1f}"]


def compare_paths(folder, clocks, worst, critical):
    slacks = {name: read_slacks(os.path.join(folder, f"slack_{name}.tsv")) for name in SETS}
    progress(f"read the slacks of {len(slacks['extracted'])} endpoints on each set of parasitics")
    by_class = {kind: [] for kind in CLASSES}
    ports = {}
    for endpoint, (startpoint, group, slack, arrival, required) in slacks["extracted"].items():
        if endpoint not in slacks["platform"] or endpoint not in slacks["stage"]:
            continue
        kind = path_class(endpoint, startpoint, group, clocks)
        row = [endpoint, startpoint, slack, slacks["platform"][endpoint][2], slacks["stage"][endpoint][2]]
        by_class[kind].append(row)
        if kind.startswith("update"):
            port = re.sub(r"\[\d+\]$", "", endpoint if kind == "update output" else startpoint)
            if port not in ports or slack < ports[port][2]:
                ports[port] = row
    rows = []
    for kind in CLASSES:
        if by_class[kind]:
            rows.append(gap_row(kind, by_class[kind]))
        near = [row for row in by_class[kind] if row[2] < critical]
        if near and not kind.startswith("update") and len(near) < len(by_class[kind]):
            rows.append(gap_row(f"{kind} under {critical:g}", near))
    print_table("Setup slack at SS by class, worst path of each endpoint (ps). A gap is the estimate's slack less "
                "extraction's.", ["class", "endpoints", "wns ext", "wns platform", "wns stage", "gap platform mean",
                                  "min", "max", "gap stage mean", "min", "max"], rows)
    rows = []
    for port in sorted(ports, key=lambda name: ports[name][2])[:worst]:
        endpoint, startpoint, extracted, platform, stage = ports[port]
        other = startpoint if port == endpoint else endpoint
        rows.append([port, other, f"{extracted:.1f}", f"{platform:.1f}", f"{stage:.1f}", f"{platform - extracted:+.1f}",
                     f"{stage - extracted:+.1f}"])
    print_table(f"Worst update ports (ps, {len(rows)} of {len(ports)})",
                ["port", "other end", "extracted", "platform", "stage", "gap platform", "gap stage"], rows)
    rows = []
    registers = sorted(by_class["registers"] + by_class["registers and slice pins"], key=lambda row: row[2])[:worst]
    for endpoint, startpoint, extracted, platform, stage in registers:
        rows.append([startpoint, endpoint, f"{extracted:.1f}", f"{platform:.1f}", f"{stage:.1f}",
                     f"{platform - extracted:+.1f}", f"{stage - extracted:+.1f}"])
    print_table(f"Worst register paths by extracted slack (ps, {len(rows)})",
                ["startpoint", "endpoint", "extracted", "platform", "stage", "gap platform", "gap stage"], rows)
    for name in SETS:
        with open(need(os.path.join(folder, f"clock_{name}.txt"))) as text:
            lines = [line.rstrip() for line in text if line.startswith("clk ")]
        print()
        print(f"Clock tree on the {name} parasitics")
        for line in lines:
            print(f"  {line}")


def compare_nets(folder, layers):
    estimates = {name: read_spef(os.path.join(folder, f"{name}.spef")) for name in ("platform", "stage")}
    extracted = read_spef(os.path.join(folder, "extracted.spef"))
    lengths = {layer: read_spef(os.path.join(folder, f"length_{layer}.spef")) for layer in layers + ["wire"]}
    routed = read_routed(os.path.join(folder, "routed_lengths.tsv"))
    progress(f"read the parasitics of {len(extracted)} extracted nets and {len(routed)} routed nets")
    kinds = sorted({kind for kind, values in routed.values()})
    rows = []
    for kind in kinds:
        names = [name for name in extracted if name in routed and routed[name][0] == kind]
        for label, values in (("extracted", extracted), *estimates.items()):
            capacitance = sum(values[name][0] for name in names if name in values)
            resistance = sum(values[name][1] for name in names if name in values)
            rows.append([kind, label, len(names), f"{capacitance:.0f}", f"{resistance / 1000:.0f}",
                         f"{capacitance / sum(extracted[name][0] for name in names):.3f}",
                         f"{resistance / sum(extracted[name][1] for name in names):.3f}"])
    print_table("Wire capacitance and summed resistance by net type",
                ["type", "parasitics", "nets", "C (fF)", "R (kohm)", "C / extracted", "R / extracted"], rows)
    rows = []
    via_layers = sorted({key for kind, values in routed.values() for key in values if key.endswith("_via")})
    for kind in kinds:
        names = [name for name in extracted if name in routed and routed[name][0] == kind]
        routed_matrix = numpy.array([[routed[name][1].get(layer, 0.0) for layer in layers] for name in names])
        via_matrix = numpy.array([[routed[name][1].get(via, 0) for via in via_layers] for name in names])
        capacitance = numpy.array([extracted[name][0] for name in names])
        resistance = numpy.array([extracted[name][1] for name in names])
        used = [index for index, layer in enumerate(layers) if routed_matrix[:, index].sum() > 0]
        matrix = numpy.hstack([routed_matrix[:, used], via_matrix.sum(axis=1, keepdims=True)])
        capacitance_fit = numpy.linalg.lstsq(matrix, capacitance, rcond=None)[0]
        matrix = numpy.hstack([routed_matrix[:, used], via_matrix])
        resistance_fit = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0]
        for position, index in enumerate(used):
            layer = layers[index]
            estimated = sum(lengths[layer][name][0] for name in names if name in lengths[layer])
            detailed = routed_matrix[:, index].sum()
            rows.append([kind, layer, f"{estimated:.0f}", f"{detailed:.0f}", f"{estimated / detailed:.2f}",
                         f"{resistance_fit[position]:.1f}", f"{capacitance_fit[position]:.4f}"])
        wire = sum(lengths["wire"][name][0] for name in names if name in lengths["wire"])
        rows.append([kind, "set_wire_rc", f"{wire:.0f}", "", "", "", ""])
    print_table("Wire length by layer, global-route estimate against detailed route, and extraction's values fitted "
                "on the detailed lengths", ["type", "layer", "estimate (um)", "routed (um)", "ratio",
                                            "R ext (ohm/um)", "C ext (fF/um)"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of scripts/correlate_parasitics.tcl")
    parser.add_argument("--clocks", default="clk clk_export", help="path groups of the clocks")
    parser.add_argument("--worst", type=int, default=20, help="rows of the port and register tables")
    parser.add_argument("--critical", type=float, default=100.0,
                        help="extracted slack (ps) under which register and port endpoints are also summed apart")
    arguments = parser.parse_args()
    try:
        layers = [name for name in sorted(os.listdir(arguments.folder)) if name.startswith("length_M")]
        layers = [name[len("length_"):-len(".spef")] for name in layers]
        if not layers:
            raise CorrelationError(f"{arguments.folder} holds no estimated lengths")
        progress(f"comparing the parasitics in {arguments.folder}")
        with open(need(os.path.join(arguments.folder, "stage_values.txt"))) as text:
            print(f"Route stage's layer values: {text.read().strip()}")
        compare_paths(arguments.folder, arguments.clocks.split(), arguments.worst, arguments.critical)
        compare_nets(arguments.folder, layers)
    except (CorrelationError, OSError, ValueError) as error:
        print(f"correlate: FAIL {error}", file=sys.stderr)
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
