#!/usr/bin/env python3
"""Scan description of a routed block for test integration, one row per flop of every chain."""

import argparse
import csv
import os
import sys

from scan_chains import Netlist, Tracer, clock_port, expected_lengths, read_lef_directions

COLUMNS = ["chain", "scan_in", "scan_out", "clock", "length", "block", "block_chain",
           "input_inverted", "position", "flop", "inverted_to_next"]


class HandoffError(Exception):
    pass


def expand(tracer, module, chain, prefix=""):
    """Flops of one chain as [name, inversion before its SI, clock port], and the inversion after the last."""
    flops = []
    pending = 0
    for kind, target, extra in tracer.steps[(module.name, chain)]:
        pending ^= extra
        if kind == "flop":
            net = module.instances[target][1]["CLK"]
            clock = clock_port(module, net)
            if clock is None:
                raise HandoffError(f"{prefix}{target}: clock net {net} does not reach a port of {module.name}")
            flops.append([prefix + target, pending, clock])
            pending = 0
        elif kind == "child":
            name, child_chain = target
            cell, pins = module.instances[name]
            child = tracer.netlist.modules[cell]
            inner, tail = expand(tracer, child, child_chain, f"{prefix}{name}/")
            for flop in inner:
                net = pins.get(flop[2])
                clock = clock_port(module, net) if net else None
                if clock is None:
                    raise HandoffError(f"{flop[0]}: clock {flop[2]} of {name} does not reach a port of {module.name}")
                flop[2] = clock
            if inner:
                inner[0][1] ^= pending
                pending = tail
            else:
                pending ^= tail
            flops.extend(inner)
    return flops, pending


def owner(tracer, module, chain):
    """The partition copy and its chain when the chain only passes through one, else the block itself."""
    stops = [(kind, target) for kind, target, _ in tracer.steps[(module.name, chain)] if kind != "port"]
    if len(stops) == 1 and stops[0][0] == "child":
        return stops[0][1]
    return module.name, chain


def describe(netlist, top, arguments):
    expected = expected_lengths(netlist, top, arguments.chains, arguments.child, arguments.child_chains)
    tracer = Tracer(netlist)
    rows = []
    for chain, length in enumerate(expected):
        flops, _inverted, out, problem = tracer.trace(top, chain)
        if problem:
            raise HandoffError(f"chain {chain}: {problem}")
        if out != chain:
            raise HandoffError(f"chain {chain} ends at scan_out[{out}]")
        if flops != length:
            raise HandoffError(f"chain {chain} has {flops} flops, the stitching rule gives {length}")
        cells, tail = expand(tracer, top, chain)
        clocks = sorted({clock for _, _, clock in cells})
        if len(clocks) != 1:
            raise HandoffError(f"chain {chain} has flops on clocks {', '.join(clocks)}")
        block, block_chain = owner(tracer, top, chain)
        after = [inversion for _, inversion, _ in cells[1:]] + [tail]
        for position, ((name, _, _), inversion) in enumerate(zip(cells, after)):
            # the next SI is fed from QN, so a plain buffered path counts as one inversion
            rows.append([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", clocks[0], length, block,
                         block_chain, cells[0][1], position, name, 1 ^ inversion])
    return expected, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlists written from the DEFs, the block's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="clock and chain count pairs of the block")
    parser.add_argument("--child", help="module of the hardened partition")
    parser.add_argument("--child-chains", help="clock and chain count pairs of the partition")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--def", dest="layout", required=True, help="DEF the block's netlist was written from")
    parser.add_argument("--commit", required=True, help="commit the layout was made from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not arguments.commit.strip():
        parser.error("give the commit the layout was made from")
    if bool(arguments.child) != bool(arguments.child_chains):
        parser.error("--child and --child-chains go together")

    # a failed run must not leave the last good file behind
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    netlist = Netlist(read_lef_directions(arguments.lef))
    for path in arguments.netlists:
        netlist.read(path)
    netlist.link()
    missing = [name for name in (arguments.top, arguments.child) if name and name not in netlist.modules]
    if missing:
        print(f"scan hand-off: no module {', '.join(missing)} in {' '.join(arguments.netlists)}", file=sys.stderr)
        return 1

    try:
        expected, rows = describe(netlist, netlist.modules[arguments.top], arguments)
    except HandoffError as error:
        print(f"scan hand-off: {arguments.top}: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# Scan chains of {arguments.top} at its own ports, from {arguments.layout} "
                     f"at commit {arguments.commit.strip()}.\n")
        handle.write("# inverted_to_next is 1 where the next SI (or scan_out after the last flop) "
                     "takes the complement of the flop's value.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"{arguments.output}: {len(expected)} chains, {sum(expected)} flops, longest {max(expected)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
