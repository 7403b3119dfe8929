#!/usr/bin/env python3
"""Scan chain table of a stitched netlist, for the scan shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}(),.:=]")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")
SPARE_PREFIX = "eco_spare_"


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


class Netlist:
    """Flat reader for the structural Verilog that OpenROAD writes."""

    def __init__(self, directions):
        self.modules = {}
        self.directions = directions

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        module = None
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == "module":
                module = Module(tokens[1])
                self.modules[module.name] = module
            elif tokens[0] == "endmodule":
                module = None
                if len(tokens) > 1:
                    raise SystemExit(f"{path}: text after endmodule")
            elif module is None:
                continue
            elif tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(module, tokens)
            elif tokens[0] == "assign":
                equal = tokens.index("=")
                left = self.bits(module, tokens[1:equal])
                right = self.bits(module, tokens[equal + 1:])
                for target, source in zip(left, right):
                    if target != source and not source.startswith("'"):
                        module.alias[target] = source
            else:
                self.instance(module, tokens)

    def declare(self, module, tokens):
        kind = tokens[0]
        position = 1
        width = None
        if tokens[position] == "[":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            width = (msb, lsb)
            position += 5
        for token in tokens[position:]:
            if token == ",":
                continue
            name = strip_name(token)
            if width:
                module.widths[name] = width
            if kind != "wire":
                module.ports[name] = kind

    def bits(self, module, tokens):
        """Bit nets of a connection, most significant first."""
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if "'" in token:
                size = int(token.split("'")[0])
                result.extend(["'const"] * size)
                position += 1
                continue
            name = strip_name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                    position += 6
                else:
                    result.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            if name in module.widths:
                msb, lsb = module.widths[name]
                step = -1 if msb >= lsb else 1
                result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                result.append(name)
            position += 1
        return result

    def instance(self, module, tokens):
        cell, name = tokens[0], strip_name(tokens[1])
        pins = {}
        position = tokens.index("(") + 1
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = strip_name(tokens[position + 1])
            depth = 0
            start = position + 3
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            nets = self.bits(module, tokens[start:end])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            position = end + 1
        module.instances[name] = (cell, pins)

    def link(self):
        for module in self.modules.values():
            module.loads = defaultdict(list)
            module.drivers = {}
            for name, (cell, pins) in module.instances.items():
                for pin, net in pins.items():
                    net = module.net(net)
                    pins[pin] = net
                    if self.direction(cell, pin) == "output":
                        module.drivers[net] = (name, pin)
                    else:
                        module.loads[net].append((name, pin))

    def direction(self, cell, pin):
        if cell in self.modules:
            child = self.modules[cell]
            base = pin.split("[")[0]
            return child.ports.get(base, "input")
        return self.directions.get((cell, pin), "input")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].lower()
    return directions


def port_bits(module, name, direction):
    if name not in module.widths:
        return [name] if module.ports.get(name) == direction else []
    msb, lsb = module.widths[name]
    return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


def clock_port(module, net):
    for _ in range(64):
        base = net.split("[")[0]
        if module.ports.get(base) == "input":
            return net
        if net not in module.drivers:
            return None
        name, _pin = module.drivers[net]
        cell, pins = module.instances[name]
        if PASS_CELL.match(cell):
            net = pins["A"]
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
        else:
            return None
    return None


def stitched_lengths(module, clock_chains):
    """Chain lengths that the stitching rule gives: each clock's flops in equal shares."""
    counts = defaultdict(int)
    for name, (cell, pins) in module.instances.items():
        # spare flops stand outside the chains, with their clock tied low
        if SCAN_FLOP.match(cell) and not strip_name(name).startswith(SPARE_PREFIX):
            counts[clock_port(module, pins["CLK"])] += 1
    lengths = []
    for clock, chains in clock_chains:
        count = counts.pop(clock, 0)
        lengths.extend((band + 1) * count // chains - band * count // chains for band in range(chains))
    if counts:
        raise SystemExit(f"{module.name}: flops on clocks without chains: {dict(counts)}")
    return lengths


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}
        self.order = {}
        self.steps = {}

    def next_stops(self, module, net):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and module.ports.get("scan_out") == "output":
                stops.append(("port", int(net[9:-1]), inverted))
            for name, pin in module.loads.get(net, []):
                cell, pins = module.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, inverted))
                elif PASS_CELL.match(cell) and pin == "A":
                    pending.append((pins["Y"], inverted ^ bool(INVERTING_CELL.match(cell))))
                elif cell in self.netlist.modules and pin.startswith("scan_in["):
                    stops.append(("child", (name, int(pin[8:-1])), inverted))
        return stops

    def trace(self, module, chain):
        """Flops, inversions outside the flops, and scan_out index of one chain."""
        key = (module.name, chain)
        if key in self.cache:
            return self.cache[key]
        net = module.net(f"scan_in[{chain}]")
        order = self.order.setdefault(key, [])
        steps = self.steps.setdefault(key, [])
        flops = 0
        inverted = 0
        visited = set()
        result = None
        while result is None:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                where = ", ".join(str(stop[1]) for stop in stops[:4]) or "nothing"
                result = (flops, inverted, None, f"net {net} reaches {where}")
                break
            kind, target, extra = stops[0]
            steps.append(stops[0])
            inverted ^= extra
            if kind == "port":
                result = (flops, inverted, target, None)
            elif kind == "flop":
                if target in visited:
                    result = (flops, inverted, None, f"loop at {target}")
                    break
                visited.add(target)
                order.append(target)
                flops += 1
                net = module.instances[target][1]["QN"]
            else:
                name, child_chain = target
                child = self.netlist.modules[module.instances[name][0]]
                child_flops, child_inverted, child_out, problem = self.trace(child, child_chain)
                if problem:
                    result = (flops + child_flops, inverted, None, f"{name}: {problem}")
                    break
                flops += child_flops
                inverted ^= child_inverted
                net = module.instances[name][1][f"scan_out[{child_out}]"]
        self.cache[key] = result
        return result


def write_swapped(path, output, first, second):
    """Copy of a netlist with the scan inputs of two flops exchanged."""
    with open(path) as handle:
        text = handle.read()
    spans = []
    for name in (first, second):
        escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
        start = text.index(f" {escaped} (")
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start)
        spans.append(pin.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])
    with open(output, "w") as handle:
        handle.write(text)


def parse_chains(text):
    words = text.split()
    return [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]


def expected_lengths(netlist, top, chains, child=None, child_chains=None):
    """Chain lengths of a top and its partition copies by the stitching rule, checked against its scan inputs."""
    expected = stitched_lengths(top, parse_chains(chains))
    if child:
        child_lengths = stitched_lengths(netlist.modules[child], parse_chains(child_chains))
        children = sorted(name for name, (cell, _) in top.instances.items() if cell == child)
        for _ in children:
            expected.extend(child_lengths)
    inputs = len(port_bits(top, "scan_in", "input"))
    if inputs != len(expected):
        raise SystemExit(f"{top.name} has {inputs} scan inputs, the stitching rule gives {len(expected)} chains")
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="clock and chain count pairs of the top")
    parser.add_argument("--child", help="module of the hardened partition")
    parser.add_argument("--child-chains", help="clock and chain count pairs of the partition")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--header", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--swap", nargs=4, type=int, metavar=("CHAIN", "FLOP", "CHAIN", "FLOP"),
                        help="also write a copy of the first netlist with these two flops' scan inputs exchanged")
    parser.add_argument("--swapped", help="path of that copy")
    arguments = parser.parse_args()

    netlist = Netlist(read_lef_directions(arguments.lef))
    for path in arguments.netlists:
        netlist.read(path)
    netlist.link()
    top = netlist.modules[arguments.top]

    expected = expected_lengths(netlist, top, arguments.chains, arguments.child, arguments.child_chains)

    # structure as stitched
    tracer = Tracer(netlist)
    lines = []
    mismatches = 0
    inversions = []
    for chain, length in enumerate(expected):
        flops, inverted, out, problem = tracer.trace(top, chain)
        inversions.append((length + inverted) % 2)
        status = "ok"
        if problem or flops != length or out != chain:
            status = "MISMATCH"
            mismatches += 1
        lines.append(f"chain {chain:3d} expected {length:4d} traced {flops:4d} "
                     f"out {out} inverters {inverted} {status} {problem or ''}".rstrip())
    lines.append(f"chains {len(expected)}, flops {sum(expected)}, longest {max(expected)}, mismatches {mismatches}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(arguments.header, "w") as handle:
        handle.write(f"localparam int SCAN_CHAINS = {len(expected)};\n")
        handle.write(f"localparam int SCAN_LONGEST = {max(expected)};\n")
        handle.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = {array(expected)};\n")
        handle.write(f"localparam bit SCAN_INVERT [SCAN_CHAINS] = {array(inversions)};\n")
    print(lines[-1])

    if arguments.swap:
        first_chain, first_flop, second_chain, second_flop = arguments.swap
        first = tracer.order[(top.name, first_chain)][first_flop]
        second = tracer.order[(top.name, second_chain)][second_flop]
        write_swapped(arguments.netlists[0], arguments.swapped, first, second)
        print(f"scan inputs of {first} and {second} exchanged in {arguments.swapped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
