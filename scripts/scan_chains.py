#!/usr/bin/env python3
"""Scan chains of a placed netlist"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;=:#]")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FALLING_FLOP = re.compile(r"^SDFL")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SPARE_PREFIX = "spare_"
FLOP_OUTPUTS = ("Q", "QN")


class Netlist:
    """One flat module: ports, nets joined by assigns, and instances with their pins by bit"""

    def __init__(self, path, block_ports):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.directions = {}
        self.parent = {}
        self.masters = {}
        self.pins = {}
        self.block_ports = block_ports
        self.parse()
        self.index()

    # Read tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            sys.exit(f"scan chains: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # Expand an expression into bit names, most significant first
    def bits(self, name, bit_range=None):
        if bit_range is None:
            bit_range = self.widths.get(name)
        if bit_range is None:
            return [name]
        msb, lsb = bit_range
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result.extend(self.expression())
                if self.take() == "}":
                    return result
        if token[0].isdigit():
            return ["const:" + token]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return self.bits(token, (first, second))
            self.take("]")
            return [f"{token}[{first}]"]
        return self.bits(token)

    def parse(self):
        self.take("module")
        self.name = self.take()
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                bit_range = self.parse_range()
                while True:
                    name = self.take()
                    if bit_range is not None:
                        self.widths[name] = bit_range
                    if token != "wire":
                        self.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for a, b in zip(left, right):
                    self.join(a, b)
            else:
                master = token
                instance = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.masters[instance] = master
                self.pins[instance] = connections

    # Join nets of one assign
    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    # List the pins on every net
    def index(self):
        self.loads = {}
        self.port_bits = {}
        for instance, connections in self.pins.items():
            for pin, nets in connections.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = width - 1 - position
                    self.loads.setdefault(self.find(net), []).append((instance, pin, bit))
        for name, direction in self.directions.items():
            for bit_name in self.bits(name):
                self.port_bits.setdefault(self.find(bit_name), []).append((bit_name, direction))

    def net_of(self, instance, pin, bit=0):
        nets = self.pins[instance].get(pin, [])
        return self.find(nets[len(nets) - 1 - bit]) if nets else None

    # An unused spare flop has the spare prefix and drives nothing; once its output is connected it is a design flop
    def spare_flop(self, instance):
        if not instance.lstrip("\\").startswith(SPARE_PREFIX):
            return False
        for pin in FLOP_OUTPUTS:
            net = self.net_of(instance, pin)
            if net is None:
                continue
            if self.port_bits.get(net) or any(load[0] != instance for load in self.loads.get(net, [])):
                return False
        return True

    # Follow a net through buffers and inverters to the next chain elements
    def next_elements(self, net, wanted_out, inversions=0, depth=0):
        found = []
        for bit_name, direction in self.port_bits.get(net, []):
            if direction == "output" and bit_name == wanted_out:
                found.append(("port", bit_name, None, inversions))
        for instance, pin, bit in self.loads.get(net, []):
            master = self.masters[instance]
            if master in self.block_ports:
                if pin == SCAN_IN:
                    found.append(("block", instance, bit, inversions))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, None, inversions))
            elif pin == "A" and depth < 100 and (PASS_THROUGH.match(master) or INVERTING.match(master)):
                output = self.net_of(instance, "Y")
                if output is not None:
                    step = 1 if INVERTING.match(master) else 0
                    found.extend(self.next_elements(output, wanted_out, inversions + step, depth + 1))
        return found

    # Walk one chain from its input port to its output port
    def walk(self, chain, block_chains):
        net = self.find(f"{SCAN_IN}[{chain}]")
        wanted_out = f"{SCAN_OUT}[{chain}]"
        own = 0
        length = 0
        inversions = 0
        seen = set()
        while True:
            found = self.next_elements(net, wanted_out)
            ports = [item for item in found if item[0] == "port"]
            if ports:
                return own, length, inversions + ports[0][3], None
            if len(found) != 1:
                return own, length, inversions, f"{len(found)} scan inputs after {length} flops"
            kind, instance, bit, passed = found[0]
            if instance in seen and kind == "flop":
                return own, length, inversions, f"loop at {instance}"
            seen.add(instance)
            inversions += passed
            if kind == "flop":
                # Stop at a falling-edge flop, because the testbench drives and samples on the falling edge
                if FALLING_FLOP.match(self.masters[instance]):
                    return own, length, inversions, f"falling-edge flop {instance}"
                own += 1
                length += 1
                inversions += 1
                net = self.net_of(instance, "QN")
            else:
                block_length, block_inversions = block_chains[bit]
                length += block_length
                inversions += block_inversions
                net = self.net_of(instance, SCAN_OUT, bit)
            if net is None:
                return own, length, inversions, f"{instance} has no scan output net"


def read_report(path):
    lengths = {}
    if path is None:
        return lengths
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def check_level(netlist, report, block_chains, label):
    lengths = read_report(report)
    count = len(netlist.bits(SCAN_IN))
    chains = []
    failed = 0
    owns = []
    for chain in range(count):
        own, length, inversions, problem = netlist.walk(chain, block_chains)
        owns.append(own)
        wanted = lengths.get(chain, 0)
        figures = f"{length} flops ({own} own, {wanted} in the stitching report), {inversions} inversions"
        if problem is None and own == wanted:
            print(f"PASS {label} chain {chain}: {figures}")
        else:
            failed += 1
            print(f"FAIL {label} chain {chain}: {figures}{', ' + problem if problem else ''}")
        chains.append((length, inversions))

    # Every design scan flop must be on a chain
    on_chains = sum(owns)
    flops = [instance for instance, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    spares = [instance for instance in flops if netlist.spare_flop(instance)]
    design = len(flops) - len(spares)
    figures = f"{on_chains} of {design} design scan flops on chains, {len(spares)} spare flops left out"
    if on_chains == design:
        print(f"PASS {label} scan coverage: {figures}")
    else:
        failed += 1
        print(f"FAIL {label} scan coverage: {figures}")
    return chains, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Walk the block first
    failed = 0
    block_ports = {}
    block_chains = []
    if args.block_netlist:
        block = Netlist(args.block_netlist, {})
        print(f"scan chains: read {args.block_netlist}, {len(block.masters)} instances")
        block_chains, failed = check_level(block, args.block_report, [], block.name)
        block_ports[block.name] = block.directions

    # Walk the level
    netlist = Netlist(args.netlist, block_ports)
    print(f"scan chains: read {args.netlist}, {len(netlist.masters)} instances")
    chains, level_failed = check_level(netlist, args.report, block_chains, netlist.name)
    failed += level_failed

    # Write the expected chains
    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        lengths = ", ".join(str(length) for length, _ in chains)
        parities = ", ".join(str(inversions % 2) for _, inversions in chains)
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{parities}}};\n")
    longest = max(length for length, _ in chains)
    print(f"scan chains: {len(chains)} chains of {netlist.name}, longest {longest} flops, written to {args.out}")
    if failed:
        sys.exit(f"scan chains: {failed} chains do not match")


main()
