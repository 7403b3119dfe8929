#!/usr/bin/env python3
"""Power table in which each instance draws the highest of its powers over several runs."""

import argparse
import os
import sys

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != HEADER:
            raise ValueError(f"{path}: header is '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                total = float(fields[5])
            except ValueError:
                raise ValueError(f"{path} line {number}: cannot read '{line.rstrip()}'")
            rows[fields[0]] = (fields, total)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="instances.tsv of each run")
    parser.add_argument("--out", required=True, help="folder for instances.tsv and copies.tsv")
    args = parser.parse_args()

    try:
        runs = [read_table(path) for path in args.tables]
    except (OSError, ValueError) as error:
        print(f"FAIL envelope: {error}")
        return 1
    names = set(runs[0])
    for path, rows in zip(args.tables[1:], runs[1:]):
        if set(rows) != names:
            print(f"FAIL envelope: {path} lists {len(set(rows) ^ names)} instances that {args.tables[0]} does not, or the reverse")
            return 1

    os.makedirs(args.out, exist_ok=True)
    parts = {}
    with open(os.path.join(args.out, "instances.tsv"), "w") as table:
        table.write(HEADER + "\n")
        for name in sorted(names):
            fields, total = max((rows[name] for rows in runs), key=lambda row: row[1])
            table.write("\t".join(fields) + "\n")
            part = name.split("/", 1)[0] if "/" in name else "top"
            count, watts = parts.get(part, (0, 0.0))
            parts[part] = (count + 1, watts + total)
    with open(os.path.join(args.out, "copies.tsv"), "w") as copies:
        copies.write("part\tinstances\ttotal_mw\n")
        for part in sorted(parts, key=lambda name: (name != "top", name)):
            count, watts = parts[part]
            copies.write(f"{part}\t{count}\t{watts * 1e3:.4f}\n")
        count = sum(value[0] for value in parts.values())
        watts = sum(value[1] for value in parts.values())
        copies.write(f"block\t{count}\t{watts * 1e3:.4f}\n")
    print(f"envelope: {len(names)} instances, {watts * 1e3:.3f} mW, the highest of {len(runs)} runs each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
