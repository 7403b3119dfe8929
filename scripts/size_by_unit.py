#!/usr/bin/env python3
"""Synthesized and placed cells of both levels by RTL unit, checked against sign-off's counts."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}(),.:;=#]|\S")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
ANONYMOUS = re.compile(r"^_\d+_$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
INVERTER = re.compile(r"^(INV|CKINV)")
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}

# Units in table order. The first pattern that matches an instance name decides its unit.
PARTITION_UNITS = [
    (r"[^.]+$", "port registers"),
    (r"u_reset_tree\.", "reset tree"),
    (r"u_intake\.", "intake FIFO"),
    (r"u_writeback\.", "write-back FIFO"),
    (r"u_lookup\.", "lookup pipeline"),
    (r"u_pending\.", "pending table"),
    (r"u_stash\.", "stash"),
    (r"u_insert\.", "insert engine"),
    (r"u_valid_store\.", "valid store"),
    (r"g_way\[\d+\]\.u_memory\.", "way memories"),
]

TOP_UNITS = [
    (r"u_core_reset\.|u_axil_reset\.|part_reset_n\[", "reset tree"),
    (r"u_ingress\.", "ingress and hash"),
    (r"u_dispatch\.g_queue\[\d+\]\.u_queue\.", "dispatch queues"),
    (r"u_dispatch\.", "dispatch credits and room check"),
    (r"g_lane\[\d+\]\.u_(outbound|inbound)\.", "spine stages"),
    (r"g_lane\[\d+\]\.u_response_buffer\.", "response buffers"),
    (r"u_reorder\.", "reorder unit"),
    (r"u_retire\.g_mirror\[", "mirror"),
    (r"u_retire\.g_writeback\[", "write-back queues"),
    (r"u_retire\.", "retire"),
    (r"u_dense_fifo\.|u_vertex_fifo\.", "egress FIFOs"),
    (r"u_counters\.", "counters"),
    (r"u_axil_slave\.", "AXI4-Lite slave"),
    (r"u_partition\d+$", "partitions"),
    (r"[^.]+$", "port registers"),
]

# cells that layout adds, by the names the steps give them
ADDED_KINDS = [
    (r"clkbuf_|sram_clock_buffer_|regfile_clock_buffer_|axil_clock_delay_"
     r"|(sram|regfile)_clock_\d+_buffer$|u_partition\d+_clock_delay_\d+$", "clock tree"),
    (r"hold\d+$", "hold buffers"),
    (r"rebuffer\d+$|split\d+$|.*_buf\d*$|max_length\d+$|load_slew\d+$|wire\d+$", "repair buffers"),
    (r"input\d+$|output\d+$", "port buffers"),
    (r"remap\d+$", "restructured logic"),
]
ADDED_ORDER = ["clock tree", "hold buffers", "repair buffers", "port buffers", "restructured logic",
               "tie cells", "others"]
PORT = "output ports"

# A flop that reaches more named cells than this through logic is taken as a broadcast
# (reset, select, common operand) and does not count as a driver of the logic it feeds.
DRIVER_REACH = 8


class InputError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        need_file(path)
        macro = pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = masters.setdefault(words[1], {"class": None, "size": None, "pins": {}})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macro["size"] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path} line {number}: cannot read the size") from None
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][base_pin(pin)] = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    if not masters:
        raise InputError("the LEF files given hold no MACRO")
    return masters


# structural Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}


def read_verilog(path):
    need_file(path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = [(token, number) for number, line in enumerate(text.split("\n"), 1) for token in TOKEN.findall(line)]
    position = 0

    def statement():
        nonlocal position
        line = tokens[position][1]
        words = []
        depth = 0
        while position < len(tokens):
            token = tokens[position][0]
            position += 1
            if token == ";" and depth == 0:
                return words, line
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            words.append(token)
        raise InputError(f"{path}: the file ends inside the statement of line {line}")

    modules = {}
    while position < len(tokens):
        words, line = statement()
        if len(words) < 2 or words[0] != "module":
            raise InputError(f"{path} line {line}: expected a module, found {' '.join(words[:3])}")
        module = Module(words[1])
        modules[module.name] = module
        while True:
            if position >= len(tokens):
                raise InputError(f"{path}: module {module.name} has no endmodule")
            if tokens[position][0] == "endmodule":
                position += 1
                break
            words, line = statement()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                read_declaration(module, words, path, line)
            elif words[0] == "assign":
                read_assign(module, words, path, line)
            else:
                read_instance(module, words, path, line)
    if not modules:
        raise InputError(f"{path} holds no module")
    return modules


def read_declaration(module, words, path, line):
    rest = words[1:]
    span = None
    if rest and rest[0] == "[":
        try:
            close = rest.index("]")
            span = (int(rest[1]), int(rest[3]))
        except (ValueError, IndexError):
            raise InputError(f"{path} line {line}: cannot read the range in {' '.join(words[:6])}") from None
        rest = rest[close + 1:]
    for name in rest:
        if name == ",":
            continue
        if not IDENTIFIER.match(name):
            raise InputError(f"{path} line {line}: cannot read the declaration {' '.join(words[:8])}")
        name = name.lstrip("\\")
        if span:
            module.ranges[name] = span
        if words[0] != "wire":
            module.ports[name] = words[0]


def bits_of(module, words, path, line):
    """Bit nets of a connection, most significant first, with None for a constant bit."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if word in ("{", "}", ","):
            continue
        if re.match(r"^\d+'", word):
            bits.extend([None] * int(word.split("'")[0]))
            continue
        if not IDENTIFIER.match(word):
            raise InputError(f"{path} line {line}: cannot read the connection {' '.join(words)}")
        name = word.lstrip("\\")
        if index < len(words) and words[index] == "[":
            try:
                if words[index + 2] == ":":
                    msb, lsb = int(words[index + 1]), int(words[index + 3])
                    index += 5
                else:
                    msb = lsb = int(words[index + 1])
                    index += 3
            except (ValueError, IndexError):
                raise InputError(f"{path} line {line}: cannot read the select in {' '.join(words)}") from None
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
        else:
            bits.append(name)
            continue
        step = -1 if msb >= lsb else 1
        bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
    return bits


def read_assign(module, words, path, line):
    if "=" not in words:
        raise InputError(f"{path} line {line}: cannot read the assign")
    split = words.index("=")
    left = bits_of(module, words[1:split], path, line)
    right = bits_of(module, words[split + 1:], path, line)
    if len(left) != len(right) or None in left:
        raise InputError(f"{path} line {line}: the two sides of the assign differ")
    for target, source in zip(left, right):
        if source is not None:
            module.alias[target] = source


def read_instance(module, words, path, line):
    if len(words) < 4 or words[2] != "(" or words[-1] != ")" or not IDENTIFIER.match(words[1]):
        raise InputError(f"{path} line {line}: cannot read the statement {' '.join(words[:4])}")
    name = words[1].lstrip("\\")
    body = words[3:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            raise InputError(f"{path} line {line}: {name} has a connection that is not by name")
        depth = 0
        end = index + 2
        while end < len(body):
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[body[index + 1]] = bits_of(module, body[index + 3:end], path, line)
        index = end + 1
    if name in module.instances:
        raise InputError(f"{path} line {line}: instance {name} is declared twice")
    module.instances[name] = (words[0], pins)


# DEF

def read_def(path):
    need_file(path)
    components = {}
    port_directions = {}
    nets = []
    declared = {}
    section = None
    statement = []
    pin = None
    net = None
    skipping = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except (IndexError, ValueError):
                        raise InputError(f"{path} line {number}: cannot read the count of {section}") from None
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement or skipping or net is not None:
                    raise InputError(f"{path} line {number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise InputError(f"{path} line {number}: cannot read the component {' '.join(statement[:4])}")
                placed = "PLACED" in statement or "FIXED" in statement
                components[unescape_def(statement[1])] = (statement[2], placed)
                statement = []

            elif section == "PINS":
                if words[0] == "-":
                    pin = unescape_def(words[1])
                    port_directions[pin] = None
                if "DIRECTION" in words and pin is not None:
                    port_directions[pin] = words[words.index("DIRECTION") + 1]

            elif section == "NETS":
                # connections come before the first '+', routing after it
                if skipping:
                    skipping = words[-1] != ";"
                    continue
                if words[0] == "-":
                    if net is not None:
                        raise InputError(f"{path} line {number}: net {net[0]} has no end")
                    net = (unescape_def(words[1]), [])
                    words = words[2:]
                elif net is None:
                    raise InputError(f"{path} line {number}: cannot read {' '.join(words[:4])}")
                last = bool(words) and words[-1] == ";"
                cut = words.index("+") if "+" in words else len(words)
                for instance, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[:cut])):
                    net[1].append((unescape_def(instance), unescape_def(pin_name)))
                if cut < len(words) or last:
                    nets.append(net)
                    net = None
                    skipping = not last
    if section is not None:
        raise InputError(f"{path}: the file ends inside {section}")
    if not ended:
        raise InputError(f"{path} has no END DESIGN")
    for section, found in (("COMPONENTS", len(components)), ("PINS", len(port_directions)), ("NETS", len(nets))):
        if declared.get(section) != found:
            raise InputError(f"{path}: {section} declares {declared.get(section)} and holds {found}")
    return components, port_directions, nets


# attribution

def unit_of(name, rules):
    for pattern, unit in rules:
        if pattern.match(name):
            return unit
    return None


def topological(cells, fan_in):
    """Cells in an order where every cell follows the cells of the set that drive it."""
    order = []
    state = {}
    for start in cells:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if expanded:
                order.append(cell)
                state[cell] = "done"
                continue
            if state.get(cell):
                continue
            state[cell] = "open"
            stack.append((cell, True))
            for driver in fan_in(cell):
                if driver in cells:
                    if state.get(driver) == "open":
                        raise InputError(f"a combinational loop runs through {driver}")
                    if not state.get(driver):
                        stack.append((driver, False))
    return order


def nearest_load(cells, fan_out, known):
    """Unit of the nearest known cell in the fan-out of each cell, with most loads winning a tie."""
    unit = {}
    distance = {}
    for cell in topological(cells, lambda cell: [load for load in fan_out(cell) if load in cells]):
        votes = Counter()
        best = None
        for load in fan_out(cell):
            if load in known:
                step, label = 1, known[load]
            elif load in unit:
                step, label = distance[load] + 1, unit[load]
            else:
                continue
            if best is None or step < best:
                best, votes = step, Counter()
            if step == best:
                votes[label] += 1
        if best is not None:
            unit[cell] = sorted(votes, key=lambda label: (-votes[label], label))[0]
            distance[cell] = best
    return unit


def connectivity(module, masters, blocks):
    alias = module.alias

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in module.instances.items():
        if master in blocks:
            directions = {pin: kind.upper() for pin, kind in blocks[master].ports.items()}
        elif master in masters:
            directions = masters[master]["pins"]
        else:
            raise InputError(f"{module.name}: no LEF or netlist gives the pins of {master} ({name})")
        for pin, bits in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise InputError(f"{module.name}: {master} has no pin {pin} ({name})")
            for bit in bits:
                if bit is None:
                    continue
                bit = resolve(bit)
                if direction == "OUTPUT":
                    outputs[name].append(bit)
                    drivers[bit] = name
                else:
                    inputs[name].append(bit)
                    loads[bit].append(name)
        outputs.setdefault(name, [])
    for port, kind in module.ports.items():
        if kind == "output":
            msb, lsb = module.ranges.get(port, (None, None))
            bits = [port] if msb is None else [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                loads[resolve(bit)].append(PORT)
    return outputs, loads, drivers, inputs


class Level:
    def __init__(self, name, module, rules):
        self.name = name
        self.module = module
        self.rules = [(re.compile(pattern), unit) for pattern, unit in rules]
        self.units = list(dict.fromkeys([unit for _, unit in rules] + [PORT, "no load", "not counted"]))
        self.flops = Counter()
        self.inverters = Counter()
        self.other = Counter()
        self.macros = Counter()
        self.kept = Counter()
        self.removed = 0
        self.unswapped = 0
        self.added = Counter()
        self.added_by_unit = defaultdict(Counter)
        self.scan_hold = Counter()
        self.unknown_names = Counter()
        self.flop_area = [0.0, 0.0]


def synthesized_units(level, masters, blocks):
    """Unit of every synthesized cell, by its name or by the named cells around it."""
    module = level.module
    known = {}
    for name in module.instances:
        if ANONYMOUS.match(name):
            continue
        unit = unit_of(name, level.rules)
        if unit is None:
            raise InputError(f"{module.name}: no unit matches the instance {name}")
        known[name] = unit
    outputs, loads, drivers, inputs = connectivity(module, masters, blocks)
    anonymous = {name for name in module.instances if name not in known}

    def fan_out(cell):
        return [load for net in outputs.get(cell, ()) for load in loads.get(net, ())]

    def fan_in(cell):
        return [drivers[net] for net in inputs.get(cell, ()) if net in drivers]

    def is_macro(name):
        master = module.instances[name][0]
        return master in blocks or masters[master]["class"] not in COUNTED_CLASSES

    # named cells as bits, so that a cone is one integer
    named = sorted(name for name in known if not is_macro(name))
    bit = {name: 1 << index for index, name in enumerate(named)}
    unit_mask = defaultdict(int)
    for name in named:
        unit_mask[known[name]] |= bit[name]

    order = topological(anonymous, fan_in)
    load_cone = {}
    for cell in reversed(order):
        cone = 0
        for load in fan_out(cell):
            cone |= load_cone[load] if load in anonymous else bit.get(load, 0)
        load_cone[cell] = cone

    sources = 0
    for name in named:
        cone = 0
        for load in fan_out(name):
            cone |= load_cone[load] if load in anonymous else bit.get(load, 0)
        if cone.bit_count() <= DRIVER_REACH:
            sources |= bit[name]
    drive_cone = {}
    for cell in order:
        cone = 0
        for driver in fan_in(cell):
            cone |= drive_cone[driver] if driver in anonymous else bit.get(driver, 0) & sources
        drive_cone[cell] = cone

    # the unit with the most named cells in both cones, ties to the nearest load
    by_load = nearest_load(anonymous, fan_out, {**known, PORT: PORT})
    cell_unit = dict(known)
    for cell in anonymous:
        scores = {unit: (drive_cone[cell] & mask).bit_count() + (load_cone[cell] & mask).bit_count()
                  for unit, mask in unit_mask.items()}
        best = max(scores.values(), default=0)
        if best:
            tied = [unit for unit, score in scores.items() if score == best]
            cell_unit[cell] = sorted(tied, key=lambda unit: (unit != by_load.get(cell), unit))[0]
        else:
            cell_unit[cell] = by_load.get(cell, PORT)

    for name, (master, _) in module.instances.items():
        unit = cell_unit[name]
        if is_macro(name):
            level.macros[unit] += 1
        elif FLOP.match(master):
            level.flops[unit] += 1
            level.flop_area[0] += masters[master]["size"] or 0.0
        elif INVERTER.match(master):
            level.inverters[unit] += 1
        else:
            level.other[unit] += 1
    return cell_unit


def layout_units(level, cell_unit, layout, masters, blocks):
    """Kept, removed and added cells of the final layout, and the unit each added cell drives."""
    components, port_directions, nets = layout
    synthesized = level.module.instances
    counted = {}
    for name, (master, placed) in components.items():
        if master in blocks:
            continue
        if master not in masters:
            raise InputError(f"the DEF places {name} of {master}, which no LEF gives")
        if masters[master]["class"] not in COUNTED_CLASSES:
            continue
        if not placed:
            raise InputError(f"the DEF leaves {name} unplaced")
        counted[name] = master

    for name, (master, _) in synthesized.items():
        if master in blocks or masters[master]["class"] not in COUNTED_CLASSES:
            continue
        if name not in counted:
            level.removed += 1
            continue
        level.kept[cell_unit[name]] += 1
        if FLOP.match(master):
            level.flop_area[1] += masters[counted[name]]["size"] or 0.0
            if not SCAN_FLOP.match(counted[name]):
                level.unswapped += 1

    kinds = {}
    added_rules = [(re.compile(pattern), kind) for pattern, kind in ADDED_KINDS]
    for name, master in counted.items():
        if name in synthesized:
            continue
        if masters[master]["class"] in TIE_CLASSES:
            kind = "tie cells"
        else:
            kind = unit_of(name, added_rules) or "others"
        if kind == "others":
            level.unknown_names[re.sub(r"\d+", "N", name)] += 1
        kinds[name] = kind
        level.added[kind] += 1

    # connections of the layout
    outputs = defaultdict(list)
    loads = defaultdict(list)
    for index, (net_name, connections) in enumerate(nets):
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in port_directions:
                    raise InputError(f"net {net_name} connects the pin {pin}, which PINS does not list")
                if port_directions[pin] == "OUTPUT":
                    loads[index].append((PORT, pin))
                continue
            if instance not in components:
                raise InputError(f"net {net_name} connects {instance}, which is not a component")
            master = components[instance][0]
            if master in blocks:
                direction = blocks[master].ports.get(base_pin(pin), "").upper()
            else:
                direction = masters[master]["pins"].get(base_pin(pin), "")
            if not direction:
                raise InputError(f"net {net_name} connects {instance} at {pin}, which {master} does not have")
            if direction == "OUTPUT":
                outputs[instance].append(index)
            else:
                loads[index].append((instance, pin))

    def fan_out(cell):
        return [load for net in outputs.get(cell, ()) for load, _ in loads.get(net, ())]

    known = {name: cell_unit.get(name, "not counted") for name in components if name not in kinds}
    known[PORT] = PORT
    unit = nearest_load(set(kinds), fan_out, known)
    for name, kind in kinds.items():
        label = unit.get(name, "no load")
        level.added_by_unit[label][kind] += 1
        if kind == "hold buffers" and only_scan_inputs(name, outputs, loads, kinds):
            level.scan_hold[label] += 1


def only_scan_inputs(name, outputs, loads, kinds):
    """True when every load reached through added cells is the scan input of a flop."""
    seen = set()
    frontier = [name]
    while frontier:
        cell = frontier.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for net in outputs.get(cell, ()):
            for load, pin in loads.get(net, ()):
                if load in kinds:
                    frontier.append(load)
                elif pin != "SI":
                    return False
    return True


def read_report(path, design, files):
    need_file(path)
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path} is not a sign-off report ({error})") from None
    if report.get("name") != design:
        raise InputError(f"{path} is the report of {report.get('name')}, not of {design}")
    recorded = {value for value in inputs.values() if isinstance(value, str)}
    for file in files:
        if sha256(file) not in recorded:
            raise InputError(f"{file} is not among the inputs that {path} records")
    for figure in ("synth_cells", "placed_cells", "logic_cells", "all_levels_cells"):
        if not isinstance(figures.get(figure), (int, float)):
            raise InputError(f"{path} has no figure {figure}")
    return {figure: int(value) for figure, value in figures.items() if isinstance(value, (int, float))}


# report

COLUMNS = ["flops", "inverters", "other_cells", "synthesized", "placed", "hold_buffers", "scan_hold_buffers",
           "repair_cells", "macros"]
CSV_HEADER = ["level", "unit"] + COLUMNS
LEVELS = ("vdb_partition", "vdb_top")
TOTAL = "all units"
PLACED = "placed instances"
ADDED = " (added)"


def row_kind(unit):
    if unit == TOTAL:
        return 1
    if unit.endswith(ADDED):
        return 2
    if unit == PLACED:
        return 3
    return 0


def number(value):
    return "" if value is None else f"{value:,}"


def change(value):
    return "0" if value == 0 else f"{value:+,}"


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def level_rows(level):
    """Rows of one level, with None where a figure does not apply."""
    rows = []
    for unit in level.units:
        added = level.added_by_unit.get(unit, Counter())
        synthesized = level.flops[unit] + level.inverters[unit] + level.other[unit]
        if not (synthesized or level.macros[unit] or added):
            continue
        rows.append({"unit": unit, "flops": level.flops[unit], "inverters": level.inverters[unit],
                     "other_cells": level.other[unit], "synthesized": synthesized, "placed": level.kept[unit],
                     "hold_buffers": added["hold buffers"], "scan_hold_buffers": level.scan_hold[unit],
                     "repair_cells": added["repair buffers"] + added["restructured logic"],
                     "macros": level.macros[unit]})
    flops = sum(level.flops.values())
    inverters = sum(level.inverters.values())
    other = sum(level.other.values())
    kept = sum(level.kept.values())
    rows.append({"unit": TOTAL, "flops": flops, "inverters": inverters, "other_cells": other,
                 "synthesized": flops + inverters + other, "placed": kept,
                 "hold_buffers": level.added["hold buffers"], "scan_hold_buffers": sum(level.scan_hold.values()),
                 "repair_cells": level.added["repair buffers"] + level.added["restructured logic"],
                 "macros": sum(level.macros.values())})
    empty = dict.fromkeys(COLUMNS)
    for kind in ADDED_ORDER:
        rows.append({**empty, "unit": f"{kind}{ADDED}", "placed": level.added[kind]})
    rows.append({**empty, "unit": PLACED, "placed": kept + sum(level.added.values())})
    return rows


def check_sums(source, design, rows):
    by_unit = {row["unit"]: row for row in rows}
    if TOTAL not in by_unit or PLACED not in by_unit:
        raise InputError(f"{source} lacks the rows '{TOTAL}' or '{PLACED}' of {design}")
    units = [row for row in rows if row_kind(row["unit"]) == 0]
    for column in COLUMNS:
        found = sum(row[column] for row in units)
        if found != by_unit[TOTAL][column]:
            raise InputError(f"{source}: the {column} of the {design} units add up to {found}, "
                             f"the row '{TOTAL}' gives {by_unit[TOTAL][column]}")
    placed = by_unit[TOTAL]["placed"] + sum(row["placed"] for row in rows if row_kind(row["unit"]) == 2)
    if placed != by_unit[PLACED]["placed"]:
        raise InputError(f"{source}: the {design} cells add up to {placed} placed instances, "
                         f"the row '{PLACED}' gives {by_unit[PLACED]['placed']}")


def level_section(level, rows, figures, report_path):
    header = ["unit", "flops", "inverters", "other cells", "synthesized", "placed", "hold buffers",
              "of them on scan paths", "repair cells", "macros"]
    cells = []
    for row in rows:
        cells.append([row["unit"]] + [number(row[column]) for column in COLUMNS])
    cells[-1][5] = f"**{cells[-1][5]}**"
    lines = table(cells, header)

    totals = rows[[row["unit"] for row in rows].index(TOTAL)]
    synthesized, kept, placed = totals["synthesized"], totals["placed"], rows[-1]["placed"]
    hold, scan_hold = totals["hold_buffers"], totals["scan_hold_buffers"]
    lines.append(f"Synthesis wrote {number(synthesized)} standard cells, which is sign-off's ``synth_cells`` "
                 f"({number(figures['synth_cells'])}). Layout removed {number(level.removed)} of them and added "
                 f"{number(placed - kept)}, which gives {number(placed)} placed instances, the ``placed_cells`` "
                 f"figure of sign-off's report {report_path}.")
    if level.flop_area[0]:
        lines.append(f"Every flop was swapped to its scan twin in place, which adds no instance and takes the "
                     f"flops' area from {level.flop_area[0]:,.1f} to {level.flop_area[1]:,.1f} um2 "
                     f"(a factor of {level.flop_area[1] / level.flop_area[0]:.2f}).")
    if hold:
        lines.append(f"Of the {number(hold)} hold buffers, {number(scan_hold)} sit on scan paths alone, "
                     f"so every load they reach is a scan input.")
    if level.unknown_names:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(level.unknown_names.items()))
        lines.append(f"Added cells of no known kind are counted as others: {listed}.")
    lines.append("")
    return lines, synthesized, placed


def compare_section(rows, before_rows, before_run):
    header = ["unit", "flops before", "flops now", "synthesized before", "synthesized now", "placed before",
              "placed now", "change of placed"]
    now = {row["unit"]: row for row in rows}
    before = {row["unit"]: row for row in before_rows}
    units = sorted(dict.fromkeys(list(now) + list(before)), key=row_kind)

    def value(side, unit, column):
        if unit in side:
            return side[unit][column]
        return 0 if column == "placed" or row_kind(unit) < 2 else None

    cells = []
    for unit in units:
        placed_before, placed_now = value(before, unit, "placed"), value(now, unit, "placed")
        cells.append([unit, number(value(before, unit, "flops")), number(value(now, unit, "flops")),
                      number(value(before, unit, "synthesized")), number(value(now, unit, "synthesized")),
                      number(placed_before), number(placed_now), change(placed_now - placed_before)])
    heading = f"Against run {before_run}"
    return [heading, "~" * len(heading), ""] + table(cells, header)


# CSV of the figures

def write_size_csv(path, run, commit, rows_by_level):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Written by scripts/size_by_unit.py from the results of run {run} (commit {commit}).\n")
        handle.write(f"# run: {run}\n# commit: {commit}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(CSV_HEADER)
        for design, rows in rows_by_level.items():
            for row in rows:
                writer.writerow([design, row["unit"]] + ["" if row[column] is None else row[column]
                                                         for column in COLUMNS])


def read_size_csv(path, run):
    need_file(path)
    named = {}
    header = None
    levels = {design: [] for design in LEVELS}
    with open(path, newline="") as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\r\n")
            if not line.strip():
                continue
            if header is None and line.startswith("#"):
                match = re.match(r"#\s*(run|commit):\s*(\S+)\s*$", line)
                if match:
                    named[match.group(1)] = match.group(2)
                continue
            fields = next(csv.reader([line]))
            if header is None:
                missing = [column for column in CSV_HEADER if column not in fields]
                if missing:
                    raise InputError(f"{path} has no column {', '.join(missing)}")
                unknown = [field for field in fields if field not in CSV_HEADER]
                if unknown or len(set(fields)) != len(fields):
                    raise InputError(f"{path} line {line_number}: cannot read the header")
                header = fields
                continue
            if len(fields) != len(header):
                raise InputError(f"{path} line {line_number}: cannot read the line, it has {len(fields)} "
                                 f"fields and the header {len(header)}")
            record = dict(zip(header, fields))
            design, unit = record["level"], record["unit"]
            if design not in levels:
                raise InputError(f"{path} line {line_number}: unknown level '{design}'")
            if not unit or any(row["unit"] == unit for row in levels[design]):
                raise InputError(f"{path} line {line_number}: the unit '{unit}' is empty or repeated")
            row = {"unit": unit}
            for column in COLUMNS:
                text = record[column].strip()
                if column == "placed" or row_kind(unit) < 2:
                    if not re.fullmatch(r"\d+", text):
                        raise InputError(f"{path} line {line_number}: cannot read the {column} '{text}'")
                    row[column] = int(text)
                elif text:
                    raise InputError(f"{path} line {line_number}: the row '{unit}' has {column}, "
                                     f"which only units carry")
                else:
                    row[column] = None
            levels[design].append(row)
    if header is None:
        raise InputError(f"{path} has no header line")
    for key in ("run", "commit"):
        if key not in named:
            raise InputError(f"{path} names no {key} in a '# {key}:' line")
    if named["run"] != run:
        raise InputError(f"{path} holds run {named['run']}, not run {run}")
    for design, rows in levels.items():
        check_sums(path, design, rows)
    return named["commit"], levels


def report_name(path):
    relative = os.path.relpath(path)
    return os.path.abspath(path) if relative.startswith(os.pardir) else relative


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run that wrote the results")
    parser.add_argument("--commit", required=True, help="commit the run was made from")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every cell and macro used")
    parser.add_argument("--partition", nargs=3, required=True, metavar=("NETLIST", "DEF", "REPORT"))
    parser.add_argument("--top", nargs=3, required=True, metavar=("NETLIST", "DEF", "REPORT"))
    parser.add_argument("--output", help="rst tables")
    parser.add_argument("--csv", help="figures of every row, for a later run to compare with")
    parser.add_argument("--before", help="CSV of an earlier run, which the tables set beside this one")
    parser.add_argument("--before-run", help="name of the run that the --before CSV must hold")
    args = parser.parse_args()

    try:
        if not args.run.strip() or not args.commit.strip():
            raise InputError("give the run and the commit that the results come from")
        if not args.output and not args.csv:
            raise InputError("give --output, --csv or both")
        if bool(args.before) != bool(args.before_run):
            raise InputError("--before and --before-run go together")
        if args.before:
            before_commit, before_levels = read_size_csv(args.before, args.before_run)
        masters = read_lefs(args.lef)
        partition_modules = read_verilog(args.partition[0])
        top_modules = read_verilog(args.top[0])
        if "vdb_partition" not in partition_modules or "vdb_top" not in top_modules:
            raise InputError("the netlists must hold vdb_partition and vdb_top")
        blocks = {"vdb_partition": partition_modules["vdb_partition"]}
        copies = sum(1 for master, _ in top_modules["vdb_top"].instances.values() if master == "vdb_partition")
        if not copies:
            raise InputError(f"{args.top[0]} places no vdb_partition")

        sections = []
        results = {}
        rows_by_level = {}
        for design, files, modules, rules, title in (
                ("vdb_partition", args.partition, partition_modules, PARTITION_UNITS, "Partition"),
                ("vdb_top", args.top, top_modules, TOP_UNITS, "Top")):
            netlist, layout_file, report_path = files
            figures = read_report(report_path, design, [netlist, layout_file])
            level = Level(design, modules[design], rules)
            level_blocks = blocks if design == "vdb_top" else {}
            cell_unit = synthesized_units(level, masters, level_blocks)
            layout_units(level, cell_unit, read_def(layout_file), masters, level_blocks)
            if level.unswapped:
                raise InputError(f"{design}: {level.unswapped} flops of the layout are not scan flops")
            rows = level_rows(level)
            check_sums(design, design, rows)
            lines, synthesized, placed = level_section(level, rows, figures, report_name(report_path))
            if synthesized != figures["synth_cells"]:
                raise InputError(f"{design}: {synthesized} synthesized cells, sign-off's synth_cells is "
                                 f"{figures['synth_cells']}")
            if placed != figures["placed_cells"]:
                raise InputError(f"{design}: {placed} placed instances, sign-off's placed_cells is "
                                 f"{figures['placed_cells']}")
            if args.before:
                lines += compare_section(rows, before_levels[design], args.before_run)
            sections.append((f"{title} ({design})", lines))
            results[design] = figures, placed
            rows_by_level[design] = rows
    except InputError as error:
        print(f"size_by_unit: {error}", file=sys.stderr)
        return 1

    partition_figures, partition_placed = results["vdb_partition"]
    top_figures, top_placed = results["vdb_top"]
    total = copies * partition_placed + top_placed
    logic_total = copies * partition_figures["logic_cells"] + top_figures["logic_cells"]
    if logic_total != top_figures["all_levels_cells"]:
        print(f"size_by_unit: all_levels_cells {top_figures['all_levels_cells']} is not "
              f"{copies} x {partition_figures['logic_cells']} + {top_figures['logic_cells']}", file=sys.stderr)
        return 1

    if args.csv:
        write_size_csv(args.csv, args.run, args.commit, rows_by_level)
        print(f"size_by_unit: wrote {args.csv}")
    if not args.output:
        return 0

    title = f"Size by unit, run {args.run}"
    first = f".. Written by scripts/size_by_unit.py from the results of run {args.run} (commit {args.commit})"
    if args.before:
        first += f", beside run {args.before_run} (commit {before_commit}) as read from {args.before}"
    out = [first + ".", "", title, "=" * len(title), "",
           f"These tables count the cells of run {args.run} (commit {args.commit}) by the RTL unit they belong "
           "to. The synthesized netlists and final DEFs read are the files whose sha256 sign-off recorded in "
           "its reports. Flops, clock gates and macros keep their RTL instance names, so their unit is read "
           "from the name. Combinational cells lose their names, so each is counted with the unit that owns "
           "the most named cells in its fan-in and fan-out cones. Flops that reach more than "
           f"{DRIVER_REACH} named cells (reset, selects and common operands) are left out of the fan-in. "
           "Logic between two units (a read port, a write multiplexer) can therefore land on either side of "
           "the RTL border, and the lookup pipeline includes the four way compares.", "",
           "Placed instances are the cells sign-off counts, without fillers, decaps, tap cells and macros. "
           "Cells that layout added are counted by kind in the rows marked (added). The hold and repair "
           "cells are also listed with the unit of the nearest cell they drive, and repair cells include the "
           "logic that timing repair restructured.", ""]
    if args.before:
        out += [f"The second table of each level sets the flops, synthesized cells and placed instances of run "
                f"{args.before_run} (commit {before_commit}) beside this run's, counted the same way. A unit or "
                "kind found in one run only counts 0 in the other.", ""]
    for heading, lines in sections:
        out += [heading, "-" * len(heading), ""] + lines
    out += ["Both levels", "-----------", "",
            f"The block places {copies} x {number(partition_placed)} + {number(top_placed)} = {number(total)} "
            f"instances. Sign-off's ``all_levels_cells`` ({number(top_figures['all_levels_cells'])}) is a "
            f"different figure, the synthesized cells without buffers and ties, {copies} x "
            f"{number(partition_figures['logic_cells'])} + {number(top_figures['logic_cells'])}.", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"size_by_unit: {copies} x {partition_placed} + {top_placed} = {total} placed instances, "
          f"each level equal to sign-off's placed_cells; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
