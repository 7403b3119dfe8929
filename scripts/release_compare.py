#!/usr/bin/env python3
"""Sign-off figures of both levels beside those of an earlier release."""

import argparse
import csv
import json
import os
import re
import sys

LEVELS = (("vdb_partition", "Partition"), ("vdb_top", "Top"))
WORKLOADS = ("virus", "sustained")

# figure, workload of the report that gives it, decimals in the tables
FIGURES = [
    ("cell_area_um2", "virus", 2),
    ("placed_cells", "virus", 0),
    ("utilisation_pct", "virus", 2),
    ("setup_slack_ns", "virus", 4),
    ("hold_slack_ns", "virus", 4),
    ("power_mw", "virus", 3),
    ("internal_power_mw", "virus", 3),
    ("switching_power_mw", "virus", 3),
    ("leakage_power_mw", "virus", 5),
    ("ir_drop_pct", "virus", 3),
    ("power_mw", "sustained", 3),
    ("internal_power_mw", "sustained", 3),
    ("switching_power_mw", "sustained", 3),
    ("leakage_power_mw", "sustained", 5),
    ("ir_drop_pct", "sustained", 3),
]
LAYOUT_FIGURES = {"cell_area_um2", "placed_cells", "utilisation_pct", "setup_slack_ns", "hold_slack_ns"}
CSV_HEADER = ["level", "workload", "figure", "value"]


class InputError(Exception):
    pass


# sign-off reports

def read_run(path, design, workload):
    report_path = os.path.join(path, "report.json")
    if not os.path.isfile(report_path):
        raise InputError(f"{report_path} is missing")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{report_path} is not a sign-off report ({error})") from None
    if report.get("name") != design:
        raise InputError(f"{report_path} is the report of {report.get('name')}, not of {design}")

    # The sustained runs are made with only the power and IR checks, so sign-off calls them PARTIAL.
    verdict = report.get("verdict")
    if workload == "virus" and verdict != "PASS":
        raise InputError(f"{report_path}: verdict {verdict}, not PASS")
    if workload == "sustained":
        if verdict not in ("PASS", "PARTIAL"):
            raise InputError(f"{report_path}: verdict {verdict}, not PASS or PARTIAL")
        for name in ("power", "ir"):
            status = report.get("checks", {}).get(name, {}).get("status")
            if status != "pass":
                raise InputError(f"{report_path}: the {name} check is {status}, not pass")

    found = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"on the run (\S+),", item.get("text", ""))
        if item.get("name") == "total" and match:
            found = match.group(1).lstrip("+").removeprefix("test=")
    if found != workload:
        raise InputError(f"{report_path}: the power check ran the workload {found}, not {workload}")

    values = {}
    for figure, source, _ in FIGURES:
        if source != workload:
            continue
        value = figures.get(figure)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise InputError(f"{report_path} has no figure {figure}")
        values[figure] = value
    return values, inputs, report_path


def read_runs(args):
    figures = {}
    for design, _ in LEVELS:
        level = design.removeprefix("vdb_")
        runs = {}
        for workload in WORKLOADS:
            runs[workload] = read_run(getattr(args, f"{level}_{workload}"), design, workload)

        # both runs must have read the same layout
        virus_inputs, virus_path = runs["virus"][1], runs["virus"][2]
        sustained_inputs, sustained_path = runs["sustained"][1], runs["sustained"][2]
        changed = sorted(file for file in set(virus_inputs) & set(sustained_inputs)
                         if virus_inputs[file] != sustained_inputs[file])
        if changed:
            raise InputError(f"{sustained_path} and {virus_path} record other contents of "
                             f"{', '.join(changed)}")
        if not set(virus_inputs) & set(sustained_inputs):
            raise InputError(f"{sustained_path} and {virus_path} record no input in common")

        for workload in WORKLOADS:
            for figure, value in runs[workload][0].items():
                figures[(design, workload, figure)] = value
    return figures


# CSV of the figures

def write_figures(path, run, commit, figures):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Written by scripts/release_compare.py from the sign-off reports of run {run} "
                     f"(commit {commit}).\n")
        handle.write(f"# run: {run}\n# commit: {commit}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(CSV_HEADER)
        for design, _ in LEVELS:
            for figure, workload, _ in FIGURES:
                writer.writerow([design, workload, figure, repr(figures[(design, workload, figure)])])


def read_figures(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    named = {}
    header = None
    figures = {}
    known = {(figure, workload) for figure, workload, _ in FIGURES}
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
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
                if len(set(fields)) != len(fields) or len(fields) != len(CSV_HEADER):
                    raise InputError(f"{path} line {number}: cannot read the header")
                header = fields
                continue
            if len(fields) != len(header):
                raise InputError(f"{path} line {number}: cannot read the line, it has {len(fields)} fields "
                                 f"and the header {len(header)}")
            record = dict(zip(header, fields))
            design, workload, figure = record["level"], record["workload"], record["figure"]
            if design not in dict(LEVELS):
                raise InputError(f"{path} line {number}: unknown level '{design}'")
            if (figure, workload) not in known:
                raise InputError(f"{path} line {number}: unknown figure '{figure}' of the workload '{workload}'")
            if (design, workload, figure) in figures:
                raise InputError(f"{path} line {number}: {figure} of {design} ({workload}) is given twice")
            try:
                figures[(design, workload, figure)] = float(record["value"])
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read the value '{record['value']}'") from None
    if header is None:
        raise InputError(f"{path} has no header line")
    for key in ("run", "commit"):
        if key not in named:
            raise InputError(f"{path} names no {key} in a '# {key}:' line")
    for design, _ in LEVELS:
        for figure, workload, _ in FIGURES:
            if (design, workload, figure) not in figures:
                raise InputError(f"{path} has no figure {figure} of {design} ({workload})")
    return named["run"], named["commit"], figures


# tables

def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def compare(before, now, before_run, run):
    sections = []
    changed = 0
    for design, title in LEVELS:
        rows = []
        for figure, workload, decimals in FIGURES:
            key = (design, workload, figure)
            difference = now[key] - before[key]
            changed += difference != 0
            if difference == 0:
                change, share = "0", "0"
            else:
                change = f"{difference:+,.{decimals}f}"
                share = f"{difference / abs(before[key]) * 100:+.2f}" if before[key] else ""
            label = f"``{figure}``" if figure in LAYOUT_FIGURES else f"``{figure}`` ({workload})"
            rows.append([label, f"{before[key]:,.{decimals}f}", f"{now[key]:,.{decimals}f}", change, share])
        heading = f"{title} ({design})"
        header = ["figure", f"release 1.0 ({before_run})", f"now ({run})", "change", "change (%)"]
        sections += [heading, "-" * len(heading), ""] + table(rows, header)
    return sections, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("record", "compare"),
                        help="record writes the CSV of a release, compare sets a run beside it")
    parser.add_argument("--run", required=True, help="name of the run that made the reports")
    parser.add_argument("--commit", required=True, help="commit the run was made from")
    for design, _ in LEVELS:
        level = design.removeprefix("vdb_")
        for workload in WORKLOADS:
            parser.add_argument(f"--{level}-{workload}", required=True, metavar="RUN",
                                help=f"sign-off folder of the {workload} run of {design}")
    parser.add_argument("--csv", help="CSV that record writes")
    parser.add_argument("--before", help="CSV of the release that compare reads")
    parser.add_argument("--output", help="rst tables that compare writes")
    args = parser.parse_args()

    try:
        if not args.run.strip() or not args.commit.strip():
            raise InputError("give the run and the commit that the reports come from")
        if args.action == "record" and not args.csv:
            raise InputError("record needs --csv")
        if args.action == "compare" and not (args.before and args.output):
            raise InputError("compare needs --before and --output")
        if args.action == "compare":
            before_run, before_commit, before = read_figures(args.before)
        now = read_runs(args)
    except InputError as error:
        print(f"release_compare: {error}", file=sys.stderr)
        return 1

    if args.action == "record":
        write_figures(args.csv, args.run, args.commit, now)
        print(f"release_compare: {len(now)} figures of run {args.run}; wrote {args.csv}")
        return 0

    title = f"Run {args.run} against release 1.0"
    sections, changed = compare(before, now, before_run, args.run)
    out = [f".. Written by scripts/release_compare.py from the sign-off reports of run {args.run} (commit "
           f"{args.commit}) and the figures of run {before_run} (commit {before_commit}) in {args.before}.", "",
           title, "=" * len(title), "",
           f"These tables set the sign-off figures of run {args.run} (commit {args.commit}) beside those of "
           f"release 1.0, run {before_run} (commit {before_commit}). The area, placement, utilisation and slack "
           "figures and the virus power come from the sign-off run of each level. The sustained power and IR "
           "drop come from the power and IR run of the same layout on the sustained workload. Slack is the "
           "worst over the corners and modes. A change is the figure now less the figure of release 1.0, and "
           "the last column gives it as a share of the release 1.0 figure.", ""]
    out += sections
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"release_compare: {len(now)} figures of run {args.run} against run {before_run}, {changed} changed; "
          f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
