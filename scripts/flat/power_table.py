#!/usr/bin/env python3
"""Activity and power tables of the whole block, one workload at a time.

The simulator counts toggles by net, while the timer reads activity by pin. The saif step
writes every leaf pin of both netlists with the counts of its net, one scope per partition
copy, so each copy keeps its own activity. The table step adds the macro power of the limits
files to the timer's per-instance power and checks the result.

The stretch steps cut a window into stretches of equal length, whose power is compared
with the mean of the whole window.
"""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE_START = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\(")
PORT = re.compile(rf"\.({IDENTIFIER})\s*\(")

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG (\d+)\))?\)$")
SAIF_HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|DESIGN \S*\)|'
                         r'PROGRAM_NAME "[^"]*"\)|DIVIDER \S+ \)|TIMESCALE 1 ps\)|DURATION \d+\))$')
SAIF_INSTANCE = re.compile(r"^\(INSTANCE (\S+)$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    """Leaf pins and ports of every module: {module: [(instance, cell, pin, net or None)]}, {module: [port]}."""
    modules = {}
    ports = defaultdict(list)
    pins = None
    statement = []
    in_header = False
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                name = stripped.split()[1].split("(")[0]
                pins = modules.setdefault(name, [])
                in_header = not stripped.endswith(");")
                continue
            if in_header:
                in_header = not stripped.endswith(");")
                continue
            if stripped.startswith("endmodule"):
                pins = None
                continue
            if pins is None or not stripped or stripped.startswith("//"):
                continue
            first = stripped.split()[0]
            if not statement and first in ("input", "output", "inout"):
                declaration = re.match(r"^\w+\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;$", stripped)
                if not declaration:
                    raise Failure(f"netlist {path}: unparsed port: {stripped}")
                high, low, port = declaration.groups()
                if high is None:
                    ports[name].append(verilog_name(port))
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports[name].extend(f"{verilog_name(port)}[{bit}]"
                                       for bit in range(int(low), int(high) + step, step))
                continue
            if not statement and first in KEYWORDS:
                if first == "assign":
                    raise Failure(f"netlist {path}: assign statements are not supported: {stripped}")
                continue
            statement.append(stripped)
            if stripped.endswith(");"):
                text = " ".join(statement)
                statement = []
                match = INSTANCE_START.match(text)
                if not match:
                    raise Failure(f"netlist {path}: unparsed statement: {text[:120]}")
                cell, instance = match.group(1), verilog_name(match.group(2))
                body = text[match.end():].rstrip(");")
                for port in PORT.finditer(body):
                    depth = 0
                    start = port.end()
                    index = start
                    while index < len(body):
                        if body[index] == "(":
                            depth += 1
                        elif body[index] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        index += 1
                    connection = body[start:index].strip()
                    pin = verilog_name(port.group(1))
                    if not connection:
                        pins.append((instance, cell, pin, None))
                        continue
                    bits = split_concatenation(connection)
                    if len(bits) == 1:
                        pins.append((instance, cell, pin, verilog_name(bits[0])))
                    else:
                        for position, bit in enumerate(reversed(bits)):
                            pins.append((instance, cell, f"{pin}[{position}]", verilog_name(bit)))
    if statement:
        raise Failure(f"netlist {path}: statement not closed: {' '.join(statement)[:120]}")
    return modules, ports


def read_saif(path, scope):
    """Net counts by scope below the given one: {scope path: {net: (T0, T1, TX, TC)}}, and the duration."""
    nets = defaultdict(dict)
    path_stack = []
    blocks = []
    duration = None
    unparsed = []
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            line = line.strip()
            if not line:
                continue
            net = SAIF_NET.match(line)
            if net:
                if not path_stack:
                    unparsed.append((number, line))
                    continue
                counts = tuple(int(value) for value in net.groups()[1:5])
                nets["/".join(path_stack)][unescape(net.group(1))] = counts
                continue
            instance = SAIF_INSTANCE.match(line)
            if instance:
                path_stack.append(unescape(instance.group(1)))
                blocks.append("INSTANCE")
                continue
            if line == ")":
                if blocks and blocks.pop() == "INSTANCE":
                    path_stack.pop()
                continue
            if line in ("(NET", "(PORT"):
                blocks.append(line[1:])
                continue
            header = SAIF_HEADER.match(line)
            if header:
                if line == "(SAIFILE":
                    blocks.append("SAIFILE")
                if line.startswith("(DURATION"):
                    duration = int(line.split()[1].rstrip(")"))
                continue
            unparsed.append((number, line))
    if unparsed:
        for number, line in unparsed[:5]:
            print(f"unparsed line {number}: {line[:120]}")
        raise Failure(f"activity {path}: {len(unparsed)} unparsed lines")
    if duration is None:
        raise Failure(f"activity {path}: no DURATION")
    prefix = scope + "/"
    below = {name[len(prefix):] if name != scope else "": table
             for name, table in nets.items() if name == scope or name.startswith(prefix)}
    if "" not in below:
        raise Failure(f"activity {path}: scope {scope} not found")
    return below, duration


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_saif(arguments):
    modules, ports = read_netlist(arguments.partition_netlist)
    top_modules, top_ports = read_netlist(arguments.top_netlist)
    modules.update(top_modules)
    ports.update(top_ports)
    scopes, duration = read_saif(arguments.activity, arguments.scope)
    top_pins = modules[arguments.top]
    partition_pins = modules[arguments.partition]
    copies = sorted({instance for instance, cell, _, _ in top_pins if cell == arguments.partition})
    if not copies:
        raise Failure(f"netlist: no copy of {arguments.partition} in {arguments.top}")
    failures = []
    for copy in copies:
        if copy not in scopes:
            failures.append(f"activity copy {copy}: no scope {arguments.scope}/{copy} in {arguments.activity}")
    if failures:
        raise Failure("\n".join(failures))

    unconnected = []
    missing = []
    written = 0
    written_by_owner = defaultdict(int)
    with_x = defaultdict(int)
    all_x = defaultdict(int)
    with open(arguments.output, "w") as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        levels = arguments.scope.split("/")
        for level in levels:
            output.write(f"(INSTANCE {saif_name(level)}\n")

        def write_scope(path, pins):
            nonlocal written
            table = scopes[path]
            by_instance = defaultdict(list)
            for instance, cell, pin, net in pins:
                if cell == arguments.partition:
                    continue
                full = f"{path}/{instance}" if path else instance
                if net is None:
                    unconnected.append(f"{full}/{pin}")
                    continue
                counts = table.get(net)
                if counts is None:
                    missing.append(f"{full}/{pin} (net {net})")
                    continue
                by_instance[instance].append((pin, counts))
            for instance, entries in by_instance.items():
                output.write(f"(INSTANCE {saif_name(instance)}\n(NET\n")
                for pin, (zero, one, unknown, toggles) in entries:
                    # The timer gives a pin that is unknown all window no leakage at all, while
                    # the silicon holds it at 0 or 1. Unknown time is split evenly between the two.
                    zero += unknown // 2
                    one += unknown - unknown // 2
                    output.write(f"({saif_name(pin)} (T0 {zero}) (T1 {one}) (TX 0) (TC {toggles}))\n")
                    written += 1
                    written_by_owner[path or "top"] += 1
                    with_x[path or "top"] += unknown > 0
                    all_x[path or "top"] += unknown == duration
                output.write(")\n)\n")

        output.write("(NET\n")
        for port in ports[arguments.top]:
            counts = scopes[""].get(port)
            if counts is None:
                missing.append(f"port {port}")
                continue
            output.write(f"({saif_name(port)} (T0 {counts[0]}) (T1 {counts[1]}) (TX {counts[2]}) (TC {counts[3]}))\n")
            written += 1
            written_by_owner["top"] += 1
        output.write(")\n")
        write_scope("", top_pins)
        for copy in copies:
            output.write(f"(INSTANCE {saif_name(copy)}\n")
            write_scope(copy, partition_pins)
            output.write(")\n")
        output.write(")\n" * len(levels))
        output.write(")\n")

    with open(arguments.unconnected, "w") as listing:
        for pin in unconnected:
            listing.write(pin + "\n")
    with open(arguments.pin_counts, "w") as listing:
        for owner, count in written_by_owner.items():
            listing.write(f"{owner} {count}\n")
    print(f"activity: {written} pins written from {sum(len(t) for t in scopes.values())} nets, "
          f"duration {duration} ps, copies {' '.join(copies)}")
    print(f"activity: {len(unconnected)} pins unconnected in the netlists")
    for owner in written_by_owner:
        print(f"activity {owner}: {written_by_owner[owner]} pins, {with_x[owner]} unknown for part of the window, "
              f"{all_x[owner]} for all of it")
    if missing:
        for pin in missing[:10]:
            print(f"  no activity: {pin}")
        raise Failure(f"activity: {len(missing)} connected pins have no net in {arguments.activity}")


def window(arguments):
    with open(arguments.log) as log:
        lines = [line.rstrip("\n") for line in log]
    closing = [line for line in lines if line and not line.startswith("- ")]
    failures = []
    if not closing or closing[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        failures.append(f"bench {arguments.log}: the netlist run does not end in BENCH PASS")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    edges = []
    for edge in ("start", "end"):
        key = f"{arguments.workload}_{edge}_ns"
        if key not in figures:
            failures.append(f"bench {arguments.log}: no FIGURE {key}")
        else:
            edges.append(float(figures[key]))
    if failures:
        raise Failure("\n".join(failures))
    start, end = (round(value * 1000) for value in edges)
    if end <= start:
        raise Failure(f"bench {arguments.log}: empty window {start} to {end} ps")
    print(f"{start} {end}")


def read_limits(paths):
    added = {}
    for path in paths:
        with open(path, "rb") as limits:
            data = tomllib.load(limits)
        added.update(data.get("power", {}).get("macro_mw", {}))
    if not added:
        raise Failure(f"limits: no power.macro_mw in {' '.join(paths)}")
    return added


def unannotated_pins(path):
    pins = []
    listing = False
    with open(path) as report:
        for line in report:
            if line.startswith("Unannotated pins:"):
                listing = True
                continue
            if listing and line.startswith(" "):
                pins.append(unescape(line.strip()))
            elif listing and line.strip():
                listing = False
    return pins


def table(arguments):
    added_mw = read_limits(arguments.limits)
    failures = []

    with open(arguments.unconnected) as listing:
        explained = {line.strip() for line in listing if line.strip()}
    left = [pin for pin in unannotated_pins(arguments.annotation) if pin not in explained]
    annotated = None
    with open(arguments.annotation) as report:
        for line in report:
            match = re.match(r"^saif\s+(\d+)$", line.strip())
            if match:
                annotated = int(match.group(1))
    if not annotated:
        failures.append(f"activity: no pin annotated from the activity file ({arguments.annotation})")
    print(f"activity: {annotated} pins annotated, {len(explained)} unconnected pins without activity, "
          f"{len(left)} other pins without activity")
    if left:
        failures.append(f"activity: {len(left)} pins have no activity from the simulation, "
                        f"for example {' '.join(left[:5])}")

    copies = arguments.copies.split()
    groups = ["macro", "clock", "register", "logic"]
    summary = {name: defaultdict(float) for name in ["top"] + copies}
    instances = 0
    with open(arguments.liberty_power) as source, open(arguments.output + ".new", "w") as output:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "category", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"power {arguments.liberty_power}: unexpected header {header}")
        output.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        no_power = []
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Failure(f"power {arguments.liberty_power}: unparsed row {line.strip()[:120]}")
            instance, cell, category = fields[:3]
            if category == "none":
                failures.append(f"power {instance}: no Liberty cell for {cell}")
                continue
            internal, switching, leakage, total = (float(value) for value in fields[3:])
            liberty = total
            total += added_mw.get(cell, 0.0) / 1000.0
            if total <= 0.0:
                no_power.append(instance)
            output.write(f"{instance}\t{cell}\t{internal:.6e}\t{switching:.6e}\t{leakage:.6e}\t{total:.6e}\n")
            instances += 1
            owner = instance.split("/")[0] if "/" in instance else "top"
            if owner not in summary:
                failures.append(f"power {instance}: not in the top or a known copy")
                continue
            summary[owner][category] += total
            summary[owner]["total"] += total
            summary[owner]["liberty"] += liberty
            summary[owner]["instances"] += 1
        if no_power:
            failures.append(f"power: {len(no_power)} instances have no power, for example {' '.join(no_power[:5])}")

    for copy in copies:
        if summary[copy]["instances"] == 0:
            failures.append(f"power copy {copy}: missing")
        elif summary[copy]["liberty"] <= 0.0:
            failures.append(f"power copy {copy}: zero power before the macro estimates")

    pins_by_owner = defaultdict(int)
    with open(arguments.saif_pins) as listing:
        for line in listing:
            owner, count = line.split()
            pins_by_owner[owner] = int(count)
    with open(arguments.summary + ".new", "w") as output:
        output.write("part\tinstances\tpins_annotated\twindow_ns\tmacro_mw\tclock_mw\tregister_mw\tlogic_mw\ttotal_mw\n")
        for name in ["top"] + copies:
            row = summary[name]
            output.write(f"{name}\t{int(row['instances'])}\t{pins_by_owner[name]}\t{arguments.window_ns}\t"
                         + "\t".join(f"{row[group] * 1000:.4f}" for group in groups)
                         + f"\t{row['total'] * 1000:.4f}\n")
        whole = sum(summary[name]["total"] for name in summary) * 1000
        output.write(f"block\t{instances}\t{sum(pins_by_owner.values())}\t{arguments.window_ns}\t"
                     + "\t".join(f"{sum(summary[n][g] for n in summary) * 1000:.4f}" for g in groups)
                     + f"\t{whole:.4f}\n")
    print(f"power: {instances} instances, {whole:.2f} mW, table {arguments.output}, summary {arguments.summary}")
    if failures:
        raise Failure("\n".join(failures))
    os.replace(arguments.output + ".new", arguments.output)
    os.replace(arguments.summary + ".new", arguments.summary)


def read_window(path):
    with open(path) as window:
        fields = window.read().split()
    if len(fields) != 2 or not all(field.isdigit() for field in fields):
        raise Failure(f"window {path}: expected a start and an end in ps, found {' '.join(fields)[:80]}")
    start, end = (int(field) for field in fields)
    if end <= start:
        raise Failure(f"window {path}: empty window {start} to {end} ps")
    return start, end


def stretches(arguments):
    start, end = read_window(arguments.window)
    period = round(arguments.period_ns * 1000)
    cycles, rest = divmod(end - start, period)
    # A window that is not a whole number of cycles has the wrong period or edges.
    if rest:
        raise Failure(f"stretches {arguments.window}: {end - start} ps is not a whole number of {period} ps cycles")
    rows = []
    for index, first in enumerate(range(0, cycles, arguments.cycles)):
        length = min(arguments.cycles, cycles - first)
        rows.append((index, start + first * period, start + (first + length) * period, length))

    for index, low, high, _ in rows:
        folder = os.path.join(arguments.output_dir, str(index))
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "window.txt")
        text = f"{low} {high}\n"
        # Rewrite only a changed window, so make keeps the stretches already run.
        if not os.path.exists(path) or open(path).read() != text:
            with open(path, "w") as window:
                window.write(text)
    with open(os.path.join(arguments.output_dir, "stretches.tsv"), "w") as listing:
        listing.write("stretch\tstart_ps\tend_ps\tcycles\n")
        for row in rows:
            listing.write("\t".join(str(value) for value in row) + "\n")
    short = [str(index) for index, _, _, length in rows if length < arguments.cycles]
    print(f"stretches {arguments.output_dir}: {len(rows)} of {arguments.cycles} cycles over {cycles} cycles"
          + (f", stretch {' '.join(short)} shorter" if short else ""))


def read_copies_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["part"] or "total_mw" not in header:
            raise Failure(f"summary {path}: unexpected header {header}")
        column = header.index("total_mw")
        parts = {}
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"summary {path}: unparsed row {line.strip()[:120]}")
            parts[fields[0]] = float(fields[column])
    return parts


def stretch_summary(arguments):
    parts = ["top"] + arguments.copies.split() + ["block"]
    failures = []
    rows = []
    report = []
    for workload in arguments.workloads:
        folder = os.path.join(arguments.stretch_dir, workload)
        mean = read_copies_table(os.path.join(arguments.power_dir, workload, "copies.tsv"))
        mean_start, mean_end = read_window(os.path.join(arguments.power_dir, workload, "window.txt"))
        listed = []
        with open(os.path.join(folder, "stretches.tsv")) as listing:
            listing.readline()
            for line in listing:
                fields = line.split()
                if len(fields) != 4 or not all(field.isdigit() for field in fields):
                    raise Failure(f"stretches {workload}: unparsed row {line.strip()[:120]}")
                listed.append(tuple(int(field) for field in fields))
        if not listed or listed[0][1] != mean_start or listed[-1][2] != mean_end:
            failures.append(f"stretches {workload}: the stretches do not cover the window {mean_start} to {mean_end} ps")
        weighted = defaultdict(float)
        powers = []
        for index, low, high, cycles in listed:
            power = read_copies_table(os.path.join(folder, str(index), "copies.tsv"))
            missing = [part for part in parts if part not in power]
            if missing:
                raise Failure(f"stretches {workload}/{index}: no row for {' '.join(missing)}")
            powers.append((index, low, high, cycles, power))
            rows.append([workload, str(index), f"{low / 1000:.3f}", f"{high / 1000:.3f}"]
                        + [f"{power[part]:.4f}" for part in parts])
            for part in parts:
                weighted[part] += power[part] * (high - low)

        # Weighted by length, the stretches give back the window's switching power exactly. The
        # timer's internal and leakage power multiply pin state probabilities, so they may differ a little.
        duration = sum(high - low for _, low, high, _, _ in powers)
        for part in parts:
            recombined = weighted[part] / duration
            if abs(recombined - mean[part]) > arguments.tolerance * mean[part]:
                failures.append(f"stretches {workload} {part}: the stretches average {recombined:.4f} mW, "
                                f"the window {mean[part]:.4f} mW")
        report.append(f"{workload}: {len(powers)} stretches, mean of the stretches against the window: "
                      + ", ".join(f"{part} {weighted[part] / duration:.3f}/{mean[part]:.3f} mW" for part in parts))
        report.append(f"{workload}: highest stretch of each part against the window's mean")
        report.append(f"  {'part':<13} {'stretch':>7} {'start_ns':>10} {'end_ns':>10} {'mw':>9} {'mean_mw':>9} {'ratio':>6}")
        for part in parts:
            index, low, high, cycles, power = max(powers, key=lambda entry: entry[4][part])
            note = f"  only {cycles} cycles" if cycles < arguments.static_cycles else ""
            report.append(f"  {part:<13} {index:>7} {low / 1000:>10.3f} {high / 1000:>10.3f} {power[part]:>9.4f} "
                          f"{mean[part]:>9.4f} {power[part] / mean[part]:>6.3f}{note}")
        index = max(powers, key=lambda entry: entry[4]["block"])[0]
        report.append(f"{workload}: the block peaks in {os.path.join(folder, str(index))}")

    with open(arguments.output + ".new", "w") as output:
        output.write("\t".join(["workload", "stretch", "start_ns", "end_ns"] + [f"{part}_mw" for part in parts]) + "\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    for line in report:
        print(line)
    if failures:
        raise Failure("\n".join(failures))
    os.replace(arguments.output + ".new", arguments.output)
    print(f"stretches: summary {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("window", help="power window of a netlist run, in ps")
    step.add_argument("--log", required=True)
    step.add_argument("--workload", required=True)
    step.set_defaults(run=window)

    step = steps.add_parser("saif", help="pin activity from the simulator's net activity")
    step.add_argument("--activity", required=True)
    step.add_argument("--scope", required=True)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--partition-netlist", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--partition", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--unconnected", required=True)
    step.add_argument("--pin-counts", required=True)
    step.set_defaults(run=write_saif)

    step = steps.add_parser("table", help="instance and summary tables")
    step.add_argument("--liberty-power", required=True)
    step.add_argument("--annotation", required=True)
    step.add_argument("--unconnected", required=True)
    step.add_argument("--saif-pins", required=True)
    step.add_argument("--limits", nargs="+", required=True)
    step.add_argument("--copies", required=True)
    step.add_argument("--window-ns", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--summary", required=True)
    step.set_defaults(run=table)

    step = steps.add_parser("stretches", help="the windows of equal stretches of a power window")
    step.add_argument("--window", required=True)
    step.add_argument("--period-ns", type=float, required=True)
    step.add_argument("--cycles", type=int, required=True)
    step.add_argument("--output-dir", required=True)
    step.set_defaults(run=stretches)

    step = steps.add_parser("stretch-summary", help="power of every stretch against the window's mean")
    step.add_argument("--workloads", nargs="+", required=True)
    step.add_argument("--stretch-dir", required=True)
    step.add_argument("--power-dir", required=True)
    step.add_argument("--copies", required=True)
    step.add_argument("--tolerance", type=float, required=True)
    step.add_argument("--static-cycles", type=int, default=100)
    step.add_argument("--output", required=True)
    step.set_defaults(run=stretch_summary)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (Failure, OSError) as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
