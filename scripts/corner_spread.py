#!/usr/bin/env python3
"""Spread of the kit's flop timing from TT to SS and FF, which sets the derates of the typical-only macros."""

import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(toks, pos):
    """Parse the body of a group from just after '{'; return (children, pos after '}')."""
    children = []
    while pos < len(toks):
        tok = toks[pos]
        if tok == "}":
            return children, pos + 1
        name = tok
        pos += 1
        if toks[pos] == ":":
            value = toks[pos + 1]
            pos += 2
            if pos < len(toks) and toks[pos] == ";":
                pos += 1
            children.append((name, "attr", value.strip('"'), None))
            continue
        if toks[pos] != "(":
            raise ValueError(f"unparsed token {name!r} {toks[pos]!r}")
        args = []
        pos += 1
        while toks[pos] != ")":
            if toks[pos] != ",":
                args.append(toks[pos].strip('"'))
            pos += 1
        pos += 1
        if pos < len(toks) and toks[pos] == "{":
            body, pos = parse_group(toks, pos + 1)
            children.append((name, "group", args, body))
        else:
            if pos < len(toks) and toks[pos] == ";":
                pos += 1
            children.append((name, "complex", args, None))
    return children, pos


def read_library(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        toks = tokens(handle.read())
    if toks[0] != "library":
        raise ValueError(f"{path}: not a Liberty library")
    start = toks.index("{")
    body, _ = parse_group(toks, start + 1)
    return body


def attr(body, name):
    for child in body:
        if child[0] == name and child[1] == "attr":
            return child[2]
    return None


def table_values(body):
    for child in body:
        if child[0] == "values" and child[1] == "complex":
            rows = [[float(x) for x in row.split(",")] for row in child[2]]
            return [x for row in rows for x in row]
    raise ValueError("table without values")


def arcs(library):
    """Yield (cell, pin, related, timing_type, table, values) for every timing table."""
    for cell in library:
        if cell[0] != "cell" or cell[1] != "group":
            continue
        for pin in cell[3]:
            if pin[0] not in ("pin", "bus") or pin[1] != "group":
                continue
            for timing in pin[3]:
                if timing[0] != "timing" or timing[1] != "group":
                    continue
                related = attr(timing[3], "related_pin")
                kind = attr(timing[3], "timing_type") or "combinational"
                for table in timing[3]:
                    if table[1] == "group" and table[0] in (
                            "cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        yield (cell[2][0], pin[2][0], related, kind, table[0], table_values(table[3]))


FAMILIES = ("clock_to_output", "setup_rising", "hold_rising")


def family(kind, table):
    if table.startswith("cell"):
        return "clock_to_output" if kind in ("rising_edge", "falling_edge") else None
    return kind if kind in FAMILIES else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("typical", type=Path, nargs="+",
                        help="TT Liberty files of sequential cells; the SS and FF files are found by name")
    parser.add_argument("--floor", type=float, default=5.0,
                        help="table entries under this many ps at TT are left out, as their ratios say nothing")
    args = parser.parse_args()
    print("flavor corner family entries min median max")
    for typical in args.typical:
        if "_TT_" not in typical.name:
            sys.exit(f"{typical}: not a TT library")
        flavor = re.search(r"_(R|L|SL|SRAM)VT_|_(SRAM)_", typical.name)
        flavor = next(group for group in flavor.groups() if group) if flavor else typical.stem
        base = {tuple(arc[:5]): arc[5] for arc in arcs(read_library(typical))}
        if not base:
            sys.exit(f"{typical}: no timing tables")
        for corner in ("SS", "FF"):
            other = typical.with_name(typical.name.replace("_TT_", f"_{corner}_"))
            ratios = {name: [] for name in FAMILIES}
            for arc in arcs(read_library(other)):
                key = tuple(arc[:5])
                if key not in base:
                    sys.exit(f"{other}: arc {key} has no TT twin")
                name = family(key[3], key[4])
                if name is None:
                    continue
                if len(base[key]) != len(arc[5]):
                    sys.exit(f"{other}: arc {key} has another table size than at TT")
                ratios[name] += [b / a for a, b in zip(base[key], arc[5]) if abs(a) >= args.floor]
            for name in FAMILIES:
                values = sorted(ratios[name])
                if not values:
                    sys.exit(f"{other}: no {name} entries")
                print(f"{flavor} {corner} {name} {len(values)} {values[0]:.3f} "
                      f"{statistics.median(values):.3f} {values[-1]:.3f}")


if __name__ == "__main__":
    main()
