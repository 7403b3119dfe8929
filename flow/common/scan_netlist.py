#!/usr/bin/env python3
"""Carry a routed layout's scan flops and chains into a newly synthesized netlist.

The new netlist keeps its logic. Each of its registers takes the cell of the routed register
of the same name, with SE on scan_en and SI on what feeds that register's SI in the layout,
so that the layout's netlist and the new one differ only where the logic does.

usage: scan_netlist.py ROUTED.v NEW.v OUT.v
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    """A Verilog name without its escape."""
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name + " "


def statements(text):
    """The module's statements with their spans, split at semicolons outside escaped names."""
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
    start = 0
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char == ";":
            yield start, position + 1, text[start:position]
            start = position + 1
        position += 1


def instances(text):
    """Cell instances: name -> (cell, {pin: net}, span)."""
    found = {}
    for begin, end, body in statements(text):
        words = body.split()
        if not words or words[0] in ("module", "endmodule", "input", "output", "wire", "assign", "inout"):
            continue
        match = STATEMENT.match(body)
        if not match:
            continue
        cell, name, pins = match.groups()
        found[plain(name.strip())] = (cell, dict(CONNECTION.findall(pins)), (begin, end))
    return found


def main(routed_path, new_path, out_path):
    routed = instances(open(routed_path).read())
    new_text = open(new_path).read()
    new = instances(new_text)

    # drivers of the routed netlist
    driver = {}
    for name, (cell, pins, _) in routed.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, cell, pin)

    # what feeds each scan flop's SI in the layout, through buffers and inverters
    def source(net):
        inverted = False
        while net in driver:
            name, cell, pin = driver[net]
            if cell.startswith("SDF"):
                return ("flop", name, inverted)
            if cell.startswith(("BUF", "HB")):
                net = routed[name][1]["A"]
            elif cell.startswith("INV"):
                net = routed[name][1]["A"]
                inverted = not inverted
            else:
                sys.exit(f"scan_netlist: {net} is driven by {cell} {name}, not by a buffer or a flop")
        return ("port", net, inverted)

    scan_flops = {name: entry for name, entry in routed.items() if entry[0].startswith("SDF")}
    new_output = {name: pins.get("QN") for name, (cell, pins, _) in new.items() if cell.startswith("DFF")}
    missing = sorted(set(scan_flops) ^ set(new_output))
    if missing:
        sys.exit(f"scan_netlist: registers in one netlist only: {' '.join(missing[:10])}")

    edits = []
    inverters = []
    for name, (cell, pins, _) in scan_flops.items():
        kind, what, inverted = source(pins["SI"])
        if kind == "flop":
            scan_input = new_output[what]
            if scan_input is None:
                sys.exit(f"scan_netlist: {what} has no QN net in the new netlist")
        else:
            scan_input = what
        if inverted:
            inverted_net = f"scan_si_{len(inverters)}"
            inverters.append((scan_input, inverted_net))
            scan_input = inverted_net
        new_cell, new_pins, span = new[name]
        new_pins = dict(new_pins, SE="scan_en", SI=scan_input)
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in new_pins.items())
        edits.append((span, f"\n  {cell} {escaped(name)}(\n    {connections});"))

    # scan outputs: the new netlist ties them low, the layout drives them from the chains' ends
    for name, (cell, pins, span) in new.items():
        if cell.startswith("TIELO") and re.fullmatch(r"scan_out\[\d+\]", pins.get("L", "")):
            port = pins["L"]
            kind, what, inverted = source(port)
            if kind != "flop":
                sys.exit(f"scan_netlist: {port} is not driven by a scan flop in the layout")
            net = new_output[what]
            if inverted:
                sys.exit(f"scan_netlist: {port} inverts its flop in the layout")
            edits.append((span, f"\n  BUFx2_ASAP7_75t_R {escaped('scan_out_' + port[9:-1])}(.A({net}), .Y({port}));"))

    out = []
    last = 0
    for (begin, end), replacement in sorted(edits):
        out.append(new_text[last:begin])
        out.append(replacement)
        last = end
    out.append(new_text[last:])
    text = "".join(out)
    if inverters:
        wires = "".join(f"\n  wire {net};" for _, net in inverters)
        cells = "".join(f"\n  INVx1_ASAP7_75t_R scan_si_inverter_{index}(.A({a}), .Y({y}));"
                        for index, (a, y) in enumerate(inverters))
        text = re.sub(r"\n\s*endmodule", wires + cells + "\nendmodule", text, count=1)
    open(out_path, "w").write(text)
    print(f"scan_netlist: {len(scan_flops)} scan flops, {len(inverters)} inverted scan inputs")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
