#!/usr/bin/env python3
"""Power by RTL unit of one run beside an earlier release's, from the tables of unit_power.py."""

import argparse
import csv
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_power  # noqa: E402

InputError = unit_power.InputError

COLUMNS = ["level", "workload", "unit", "cells", "mw"]
WORKLOADS = ["virus", "sustained"]
LEVEL_TITLES = {"vdb_partition": "Partition (vdb_partition)", "vdb_top": "Top (vdb_top, its own cells)"}
FIXED = "macros, fixed estimate"
BLOCKS = "partitions, from their own runs"
TOTAL = "total (sign-off report)"
TOLERANCE_MW = 0.001


# inputs

def read_json(path):
    """Rows of one level from unit_power.py's JSON, each unit's cells and power by workload."""
    unit_power.sizes.need_file(path)
    with open(path) as handle:
        try:
            table = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    level = table.get("level")
    if level not in LEVEL_TITLES:
        raise InputError(f"{path}: unknown level '{level}'")
    rows = {}
    for workload in WORKLOADS:
        run = table.get("runs", {}).get(workload)
        if run is None:
            raise InputError(f"{path} has no {workload} run")
        for unit, figures in run["units"].items():
            rows[(level, workload, unit)] = (figures["cells"], figures["mw"])
        rows[(level, workload, FIXED)] = (None, run["fixed_macro_mw"])
        if level == "vdb_top":
            rows[(level, workload, BLOCKS)] = (None, run["blocks_mw"])
        rows[(level, workload, TOTAL)] = (None, run["total_mw"])
    return rows


def read_csv(path, run):
    unit_power.sizes.need_file(path)
    rows = {}
    found_run = None
    with open(path, newline="") as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1)]
    body = []
    for number, line in lines:
        if line.startswith("# run: "):
            found_run = line[len("# run: "):].strip()
        elif not line.startswith("#") and line.strip():
            body.append((number, line))
    if found_run != run:
        raise InputError(f"{path} holds run {found_run}, not run {run}")
    if not body or next(csv.reader([body[0][1]])) != COLUMNS:
        raise InputError(f"{path}: the header is not {','.join(COLUMNS)}")
    for number, line in body[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path} line {number}: cannot read the line")
        level, workload, unit, cells, mw = fields
        if level not in LEVEL_TITLES:
            raise InputError(f"{path} line {number}: unknown level '{level}'")
        if workload not in WORKLOADS:
            raise InputError(f"{path} line {number}: unknown workload '{workload}'")
        try:
            rows[(level, workload, unit)] = (int(cells) if cells else None, float(mw))
        except ValueError:
            raise InputError(f"{path} line {number}: cannot read the line") from None
    return rows


def check_sums(rows, source):
    """Every level and workload must hold its total, and its rows must add up to it."""
    for level in sorted({key[0] for key in rows}):
        for workload in WORKLOADS:
            parts = [mw for (row_level, row_workload, unit), (_, mw) in rows.items()
                     if row_level == level and row_workload == workload and unit != TOTAL]
            total = rows.get((level, workload, TOTAL))
            if total is None or not parts:
                raise InputError(f"{source}: {level} has no {workload} rows with a total")
            if abs(sum(parts) - total[1]) > TOLERANCE_MW:
                raise InputError(f"{source}: the {workload} rows of {level} add up to {sum(parts):.4f} mW, "
                                 f"its total is {total[1]:.4f} mW")


# output

def write_csv(path, rows, run, commit):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Written by scripts/unit_power_compare.py from the tables of scripts/unit_power.py "
                     f"for run {run} (commit {commit}).\n")
        handle.write(f"# run: {run}\n# commit: {commit}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for (level, workload, unit), (cells, mw) in rows.items():
            writer.writerow([level, workload, unit, "" if cells is None else cells, f"{mw:.6f}"])


def cell_text(value):
    return "" if value is None else f"{value:,}"


def change_text(before, after):
    return f"{after - before:+.3f}"


def level_table(level, before, after):
    units = []
    for rows in (after, before):
        for row_level, _, unit in rows:
            if row_level == level and unit not in units:
                units.append(unit)
    order = [unit for unit in unit_power.ROW_ORDER[level] if unit in units]
    order += [unit for unit in units if unit not in order and unit not in (FIXED, BLOCKS, TOTAL)]
    order += [unit for unit in (FIXED, BLOCKS, TOTAL) if unit in units]
    header = ["unit", "cells before", "cells", "virus before mW", "virus mW", "change",
              "sustained before mW", "sustained mW", "change"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for number, column in enumerate(header):
        lines.append(f"   {'* -' if number == 0 else '  -'} {column}")
    for unit in order:
        cells_before = before.get((level, "virus", unit), (0, 0.0))[0]
        cells_after = after.get((level, "virus", unit), (0, 0.0))[0]
        values = [unit, cell_text(cells_before), cell_text(cells_after)]
        for workload in WORKLOADS:
            was = before.get((level, workload, unit), (0, 0.0))[1]
            now = after.get((level, workload, unit), (0, 0.0))[1]
            values += [f"{was:.3f}", f"{now:.3f}", change_text(was, now)]
        lines.append(f"   * - {values[0]}")
        lines.extend(f"     - {value}".rstrip() for value in values[1:])
    return "\n".join(lines) + "\n"


def write_rst(path, before, after, args):
    title = f"Power by unit, run {args.run}"
    text = [f".. Written by scripts/unit_power_compare.py from the tables of scripts/unit_power.py for run "
            f"{args.run} (commit {args.commit}), beside run {args.before_run} as read from "
            f"{args.before}.", "", title, "=" * len(title), "",
            f"These tables set the power of each RTL unit in run {args.run} (commit {args.commit}) beside run "
            f"{args.before_run}, on sign-off's virus and sustained runs at each level. A cell belongs to the "
            f"unit that scripts/unit_power.py gives it, and a unit that only one run has counts as "
            f"zero in the other. The rows add up to sign-off's total, whose SRAM and register file power is the "
            f"specification's fixed estimate, so every total is an estimate.", ""]
    for level in LEVEL_TITLES:
        if any(key[0] == level for key in after):
            text += [LEVEL_TITLES[level], "-" * len(LEVEL_TITLES[level]), "", level_table(level, before, after)]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="JSON tables of unit_power.py, one a level")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--csv", help="write the figures of every row here")
    parser.add_argument("--output", help="write the comparison here (reStructuredText)")
    parser.add_argument("--before", help="figures of the earlier run, as written with --csv")
    parser.add_argument("--before-run", help="name of the earlier run, which the CSV must hold")
    args = parser.parse_args()

    try:
        if not args.csv and not args.output:
            raise InputError("give --csv, --output or both")
        if args.output and not (args.before and args.before_run):
            raise InputError("a comparison needs --before and --before-run")
        before = {}
        if args.output:
            before = read_csv(args.before, args.before_run)
            check_sums(before, args.before)
        after = {}
        for path in args.tables:
            rows = read_json(path)
            if any(key[0] == next(iter(rows))[0] for key in after):
                raise InputError(f"{path}: a second table of level {next(iter(rows))[0]}")
            after.update(rows)
        check_sums(after, " and ".join(args.tables))
        for level in {key[0] for key in after}:
            if not any(key[0] == level for key in before) and args.output:
                raise InputError(f"{args.before} has no rows of level {level}")
    except InputError as error:
        print(f"unit_power_compare: {error}", file=sys.stderr)
        return 1

    if args.csv:
        write_csv(args.csv, after, args.run, args.commit)
    if args.output:
        write_rst(args.output, before, after, args)
    written = " and ".join(path for path in (args.csv, args.output) if path)
    print(f"unit_power_compare: run {args.run}: wrote {written}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
