#!/usr/bin/env python3
"""Table of two hand-off manifests side by side, for an ECO notice."""

import argparse
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)$")


def read_manifest(path):
    views = {}
    header = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#") or line.startswith("sha256"):
            continue
        match = LINE.match(line)
        if match:
            views[match.group(3)] = match.group(1)
            continue
        key, colon, value = line.partition(":")
        if colon and key in ("commit", "run"):
            header[key] = value.strip()
            continue
        sys.exit(f"manifest_compare: {path} line {number} not understood: {line}")
    if not views:
        sys.exit(f"manifest_compare: {path} lists no view")
    return header, views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--allow-new", action="store_true", help="list views of the second manifest alone as new")
    args = parser.parse_args()

    _, before = read_manifest(args.before)
    _, after = read_manifest(args.after)
    gone = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    if gone or (added and not args.allow_new):
        sys.exit(f"manifest_compare: views in one manifest only: {' '.join(gone + added)}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - view")
    print(f"     - SHA-256 in {args.labels[0]}")
    print(f"     - SHA-256 in {args.labels[1]}")
    print("     - state")
    for view in sorted(after):
        if view in before:
            state = "unchanged" if before[view] == after[view] else "changed"
            print(f"   * - ``{view}``")
            print(f"     - ``{before[view]}``")
        else:
            state = "new"
            print(f"   * - ``{view}``")
            print("     - none")
        print(f"     - ``{after[view]}``")
        print(f"     - {state}")
    changed = sum(before[view] != after[view] for view in before)
    print(f"\n{changed} of {len(before)} views changed, {len(added)} new.", file=sys.stderr)


if __name__ == "__main__":
    main()
