#!/usr/bin/env python3
"""Power, toggle rate and clock enable by RTL unit, from sign-off power runs of one level."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import size_by_unit as sizes  # noqa: E402

InputError = sizes.InputError

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_TREE = re.compile(sizes.ADDED_KINDS[0][0])
BLOCK = "vdb_partition"

# rows whose cells come from the macro or block masters rather than from a unit of the RTL
MACRO_UNITS = {"fakeram_256x128": "SRAM macros, pins", "fakeregfile_128x64": "register files, pins",
               BLOCK: "partitions"}
ROW_ORDER = {
    "vdb_partition": ["pending table", "stash", "intake FIFO", "write-back FIFO", "lookup pipeline",
                      "insert engine", "valid store", "way memories", "SRAM macros, pins", "clock tree",
                      "port registers", "reset tree", "no load", "fill and tap cells"],
    "vdb_top": ["ingress and hash", "dispatch queues", "dispatch credits and room check", "spine stages",
                "response buffers", "reorder unit", "mirror", "retire", "write-back queues", "egress FIFOs",
                "AXI4-Lite slave", "counters", "clock tree", "register files, pins", "buffers to partition pins",
                "port registers", "reset tree", "no load", "fill and tap cells"],
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# sign-off run folders

def read_activity(path):
    sizes.need_file(path)
    pins = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            # the loop that applies the values to the pins closes the file
            if text.startswith("foreach "):
                break
            match = ACTIVITY.match(text)
            if not match:
                raise InputError(f"{path} line {number}: cannot read '{text[:80]}'")
            try:
                density = float(match.group(2))
                float(match.group(3))
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read the numbers of '{text[:80]}'") from None
            name = unescape(match.group(1))
            instance, _, pin = name.rpartition(".")
            pins[instance][pin] = density
    if not pins:
        raise InputError(f"{path} holds no activity")
    return pins


def read_instances(path):
    sizes.need_file(path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}: the header is not {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                raise InputError(f"{path} line {number}: cannot read '{line.strip()[:80]}'")
            try:
                rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read the powers of {fields[0]}") from None
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def read_report(path, design, files):
    sizes.need_file(path)
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        total = float(report["figures"]["power_mw"])
        inputs = set(report["inputs"].values())
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path} is not a sign-off report with a power check ({error})") from None
    if report.get("name") != design:
        raise InputError(f"{path} is the report of {report.get('name')}, not of {design}")
    if power.get("status") != "pass":
        raise InputError(f"{path}: the power check says {power.get('status')}")
    for file in files:
        if sizes.sha256(file) not in inputs:
            raise InputError(f"{file} is not among the inputs that {path} records")
    drop = report["figures"].get("ir_drop_pct")
    return {"power_mw": total, "ir_drop_pct": drop, "notes": power.get("notes", [])}


def read_run(folder, design, files):
    return {"report": read_report(os.path.join(folder, "report.json"), design, files),
            "instances": read_instances(os.path.join(folder, "power", "instances.tsv")),
            "activity": read_activity(os.path.join(folder, "activity", "activity.tcl"))}


# unit of every placed instance

def unit_map(level_name, masters, netlist, layout_path, block_netlist):
    modules = sizes.read_verilog(netlist)
    if level_name not in modules:
        raise InputError(f"{netlist} holds no module {level_name}")
    blocks = {}
    if block_netlist:
        block_modules = sizes.read_verilog(block_netlist)
        if BLOCK not in block_modules:
            raise InputError(f"{block_netlist} holds no module {BLOCK}")
        blocks[BLOCK] = block_modules[BLOCK]
    rules = sizes.PARTITION_UNITS if level_name == BLOCK else sizes.TOP_UNITS
    level = sizes.Level(level_name, modules[level_name], rules)
    cell_unit = sizes.synthesized_units(level, masters, blocks)
    components, port_directions, nets = sizes.read_def(layout_path)

    outputs = defaultdict(list)
    loads = defaultdict(list)
    for index, (_, connections) in enumerate(nets):
        for instance, pin in connections:
            if instance == "PIN":
                if port_directions.get(pin) == "OUTPUT":
                    loads[index].append(sizes.PORT)
                continue
            master = components[instance][0]
            if master in blocks:
                direction = blocks[master].ports.get(sizes.base_pin(pin), "").upper()
            else:
                direction = masters.get(master, {"pins": {}})["pins"].get(sizes.base_pin(pin), "")
            if direction == "OUTPUT":
                outputs[instance].append(index)
            else:
                loads[index].append(instance)

    # Layout cells take the clock tree by name and otherwise the unit of their nearest load.
    unit = dict(cell_unit)
    unplaced = set()
    for name, (master, _) in components.items():
        if name in unit:
            continue
        if master not in masters:
            raise InputError(f"the DEF places {name} of {master}, which no LEF gives")
        if masters[master]["class"] not in sizes.COUNTED_CLASSES:
            unit[name] = "fill and tap cells"
        elif CLOCK_TREE.match(name):
            unit[name] = "clock tree"
        else:
            unplaced.add(name)
    known = {name: unit[name] for name in components if name in unit}
    known[sizes.PORT] = sizes.PORT
    nearest = sizes.nearest_load(unplaced, lambda cell: [load for net in outputs.get(cell, ())
                                                         for load in loads.get(net, ())], known)
    for name in unplaced:
        unit[name] = nearest.get(name, "no load")

    for name, (master, _) in components.items():
        if master in MACRO_UNITS:
            unit[name] = MACRO_UNITS[master]
        elif unit[name] == "partitions":
            unit[name] = "buffers to partition pins"
        elif unit[name] == sizes.PORT:
            unit[name] = "port registers"
    directions = {name: masters[master]["pins"] if master in masters else {}
                  for name, (master, _) in components.items()}
    return unit, directions


# figures by unit

def unit_figures(run, unit, directions, period_ns):
    power = Counter()
    cells = Counter()
    toggles = Counter()
    output_pins = Counter()
    clock_edges = Counter()
    flops = Counter()
    cycle_s = period_ns * 1e-9
    for name, (master, _, _, _, total) in run["instances"].items():
        if master == BLOCK:
            continue
        label = unit.get(name)
        if label is None:
            if total:
                raise InputError(f"{name} ({master}) draws {total:.6f} mW and is not in the layout")
            continue
        power[label] += total
        cells[label] += 1
        activity = run["activity"].get(name, {})
        is_flop = bool(sizes.FLOP.match(master))
        for pin, density in activity.items():
            if is_flop and pin == "CLK":
                clock_edges[label] += density * cycle_s / 2
                flops[label] += 1
            if directions.get(name, {}).get(sizes.base_pin(pin)) == "OUTPUT":
                toggles[label] += density * cycle_s
                output_pins[label] += 1
    return {label: {"mw": power[label], "cells": cells[label],
                    "toggle": toggles[label] / output_pins[label] if output_pins[label] else None,
                    "clock_enable": clock_edges[label] / flops[label] if flops[label] else None}
            for label in power}


def fixed_power(run, limits_path):
    sizes.need_file(limits_path)
    with open(limits_path, "rb") as handle:
        try:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{limits_path}: {error}") from None
    count = Counter(master for master, *_ in run["instances"].values())
    return sum(mw * count[master] for master, mw in macro_mw.items())


# output

def number(value, digits=3):
    if isinstance(value, str):
        return value
    return "" if value is None else f"{value:,.{digits}f}"


def rst_table(level_name, labels, figures, extra):
    header = ["unit", "cells"] + [f"{label} mW" for label in labels] \
        + [f"toggle/cycle {label}" for label in labels] + [f"clock enable {label}" for label in labels]
    present = {unit for run in figures.values() for unit in run}
    order = [unit for unit in ROW_ORDER[level_name] if unit in present]
    order += sorted(present - set(order))
    rows = []
    for unit in order:
        first = next(figures[label][unit] for label in labels if unit in figures[label])
        rows.append([unit, f"{first['cells']:,}"]
                    + [number(figures[label].get(unit, {}).get("mw")) for label in labels]
                    + [number(figures[label].get(unit, {}).get("toggle")) for label in labels]
                    + [number(figures[label].get(unit, {}).get("clock_enable"), 2) for label in labels])
    for name, values in extra:
        rows.append([name, ""] + [number(values[label]) for label in labels] + [""] * (2 * len(labels)))
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(ROW_ORDER))
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every cell and macro used")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--block", help="synthesized netlist of the partition, for the top")
    parser.add_argument("--limits", required=True, help="limits file with the fixed macro power")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--runs", nargs="*", default=[], metavar="LABEL=FOLDER")
    parser.add_argument("--output", required=True, help="output path without extension")
    args = parser.parse_args()

    try:
        if not args.runs:
            raise InputError("name at least one run as LABEL=FOLDER")
        if args.level == "vdb_top" and not args.block:
            raise InputError("the top needs the partition's netlist (--block)")
        runs = {}
        for entry in args.runs:
            label, _, folder = entry.partition("=")
            if not label or not folder or label in runs:
                raise InputError(f"cannot read the run '{entry}', give LABEL=FOLDER with a new label")
            runs[label] = read_run(folder, args.level, [args.netlist, args.layout])
        masters = sizes.read_lefs(args.lef)
        unit, directions = unit_map(args.level, masters, args.netlist, args.layout, args.block)

        figures = {}
        fixed = {}
        blocks = {}
        totals = {}
        for label, run in runs.items():
            figures[label] = unit_figures(run, unit, directions, args.period_ns)
            fixed[label] = fixed_power(run, args.limits)
            totals[label] = run["report"]["power_mw"]
            blocks[label] = totals[label] - sum(row["mw"] for row in figures[label].values()) - fixed[label]
            # Only the hardened blocks of the top may draw power that no instance row holds.
            if args.level == BLOCK and abs(blocks[label]) > 0.001:
                raise InputError(f"run {label}: the instances and the fixed macro power come to "
                                 f"{totals[label] - blocks[label]:.4f} mW, the report says {totals[label]:.4f} mW")
    except InputError as error:
        print(f"unit_power: {error}", file=sys.stderr)
        return 1

    labels = list(runs)
    extra = [("macros, fixed estimate", fixed)]
    if args.level != BLOCK:
        # Sign-off counts a partition with its own run only where it finds that run, and with
        # nothing otherwise, so such a top run holds the top's own power alone.
        copies = sum(1 for master, *_ in next(iter(runs.values()))["instances"].values() if master == BLOCK)
        shown = {}
        for label in labels:
            shown[label] = blocks[label]
            if blocks[label] < 0.001:
                shown[label] = "not counted"
                print(f"unit_power: note: run {label} counts the partitions with no power", file=sys.stderr)
        extra.append((f"partitions ({copies} copies, from their own runs)", shown))
    extra.append(("total (sign-off report)", totals))
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(f"{args.output}.json", "w") as handle:
        json.dump({"level": args.level, "period_ns": args.period_ns,
                   "runs": {label: {"folder": entry.partition("=")[2], "units": figures[label],
                                    "fixed_macro_mw": fixed[label], "blocks_mw": blocks[label],
                                    "total_mw": totals[label], "ir_drop_pct": runs[label]["report"]["ir_drop_pct"]}
                            for label, entry in zip(labels, args.runs)}}, handle, indent=1)
    with open(f"{args.output}.rst", "w") as handle:
        handle.write(rst_table(args.level, labels, figures, extra))
    summary = ", ".join(f"{label} {totals[label]:.3f} mW" for label in labels)
    print(f"unit_power: {args.level}: {summary}; wrote {args.output}.json and {args.output}.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
