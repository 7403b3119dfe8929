#!/usr/bin/env python3
"""Partition utilization, channels between partitions and SLVT share, read from the DEFs."""

import argparse
import itertools
import re
import sys

PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST"}
SWAPPED = {"E", "W", "FE", "FW"}

passed = 0
failed = 0


def check(ok, rule, item, figure):
    global passed, failed
    if ok:
        passed += 1
        print(f"pass {rule} {item}: {figure}")
    else:
        failed += 1
        print(f"FAIL {rule} {item}: {figure}")


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def(path):
    design = {"units": None, "rows": [], "components": []}
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        design["units"] = int(match.group(1))
    row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", re.M)
    for match in row.finditer(text):
        x, y, across, up, step_x, step_y = map(int, match.groups())
        design["rows"].append((x, y, across, up, step_x, step_y))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
            design["components"].append((words[1], words[2], location))
    return design


def core_area(design, masters):
    """Row bounding box in um^2, as the placer takes the core."""
    site_height = None
    for master in masters.values():
        if master["class"] == "CORE WELLTAP" and master["size"]:
            site_height = master["size"][1]
    if not design["rows"] or site_height is None:
        return None
    units = design["units"]
    left = min(x for x, y, *_ in design["rows"])
    bottom = min(y for x, y, *_ in design["rows"])
    right = max(x + (across - 1) * step_x for x, y, across, up, step_x, step_y in design["rows"])
    top = max(y for x, y, *_ in design["rows"])
    # the last site's width and the last row's height
    site_width = min(step_x for *_, step_x, step_y in design["rows"] if step_x > 0)
    right += site_width
    top += round(site_height * units)
    return (right - left) * (top - bottom) / units / units


def instance_counts(design, masters, level):
    """Logic cells and SLVT cells, without taps, fill and decap cells."""
    logic = 0
    slvt = 0
    unknown = set()
    for name, master, location in design["components"]:
        if master not in masters:
            unknown.add(master)
            continue
        kind = masters[master]["class"]
        if kind in PHYSICAL or kind.startswith("BLOCK"):
            continue
        logic += 1
        if master.endswith("_SL"):
            slvt += 1
    if unknown:
        check(False, "masters", level, f"{len(unknown)} without a LEF, such as {sorted(unknown)[0]}")
    return logic, slvt


def utilization(args, masters):
    design = read_def(args.partition_def)
    if not design["units"] or not design["components"]:
        check(False, "utilization", args.partition, f"no units or components in {args.partition_def}")
        return None
    core = core_area(design, masters)
    if not core:
        check(False, "utilization", args.partition, f"no rows in {args.partition_def}")
        return None
    used = 0.0
    for name, master, location in design["components"]:
        entry = masters.get(master)
        if entry is None or entry["size"] is None:
            continue
        if entry["class"] in PHYSICAL - {"CORE WELLTAP"}:
            continue
        used += entry["size"][0] * entry["size"][1]
    share = 100.0 * used / core
    low = args.utilization - args.tolerance
    high = args.utilization + args.tolerance
    check(low <= share <= high, "utilization", args.partition,
          f"{share:.1f}% ({used:.1f} of {core:.1f} um2; held to {args.utilization:g} +- {args.tolerance:g} points)")
    return design


def channels(args, masters, design):
    if args.partition not in masters or masters[args.partition]["size"] is None:
        check(False, "channels", args.top, f"no size of {args.partition} in the LEFs")
        return
    width, height = masters[args.partition]["size"]
    units = design["units"]
    boxes = {}
    for name, master, location in design["components"]:
        if master != args.partition:
            continue
        if location is None:
            check(False, "channels", name, "not placed")
            continue
        x, y, orient = location
        across, up = (height, width) if orient in SWAPPED else (width, height)
        boxes[name] = (x / units, y / units, x / units + across, y / units + up)
    if len(boxes) != args.copies:
        check(False, "channels", args.top, f"{len(boxes)} copies of {args.partition} placed, {args.copies} expected")
        return

    # Partitions side by side in a row face each other across a channel. The spine between the
    # rows is the top's own area and not a channel.
    found = 0
    for (one, a), (other, b) in itertools.combinations(sorted(boxes.items()), 2):
        overlap = min(a[3], b[3]) - max(a[1], b[1])
        if overlap < 0.5 * min(a[3] - a[1], b[3] - b[1]):
            continue
        left, right = (a, b) if a[0] <= b[0] else (b, a)
        between = [box for box in boxes.values()
                   if box not in (a, b) and box[0] >= left[2] and box[2] <= right[0]
                   and min(box[3], left[3]) > max(box[1], left[1])]
        if between:
            continue
        gap = right[0] - left[2]
        found += 1
        check(0 <= gap <= args.channel_max, "channel", f"{one} {other}",
              f"{gap:.3f} um (limit {args.channel_max:g} um)" + (", overlapping" if gap < 0 else ""))
    if found == 0:
        check(False, "channels", args.top, "no two partitions side by side")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--partition", default="vdb_partition")
    parser.add_argument("--top", default="vdb_top")
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="points")
    parser.add_argument("--channel-max", type=float, required=True, help="um")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        partition = utilization(args, masters)
        top = read_def(args.top_def)
    except OSError as error:
        check(False, "input", error.filename, error.strerror)
        print(f"layout targets: {passed} passed, {failed} failed")
        return 1
    if not top["units"] or not top["components"]:
        check(False, "input", args.top_def, "no units or components")
    else:
        channels(args, masters, top)

    # SLVT share at each level and over the whole block, each partition copy counted
    if partition and top["components"]:
        levels = {args.partition: instance_counts(partition, masters, args.partition),
                  args.top: instance_counts(top, masters, args.top)}
        logic = levels[args.top][0] + args.copies * levels[args.partition][0]
        slvt = levels[args.top][1] + args.copies * levels[args.partition][1]
        levels["block"] = (logic, slvt)
        for level, (logic, slvt) in levels.items():
            if logic == 0:
                check(False, "slvt", level, "no logic cells")
                continue
            share = 100.0 * slvt / logic
            check(share <= args.slvt_max, "slvt", level,
                  f"{share:.1f}% ({slvt} of {logic} cells; limit {args.slvt_max:g}%)")
    else:
        check(False, "slvt", "block", "a level could not be read")

    print(f"layout targets: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
