#!/usr/bin/env python3
"""Pin order file of a routed block, from its DEF: every signal pin with its edge and place."""
import argparse
import csv
import math
import re
import sys

EDGE_ORDER = ["west", "north", "east", "south"]

# pin shape corners under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

NUMBER = r"(-?\d+)"
POINT = re.compile(rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)")


class DefError(Exception):
    pass


def sections(path, wanted):
    """Header statements and the statements of the wanted sections, each with its first line number."""
    header = []
    found = {}
    current = None
    statement = []
    start = 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if current is None:
                if words[0] in wanted and len(words) >= 2:
                    if not words[1].isdigit():
                        raise DefError(f"line {number}: no count after {words[0]}")
                    current = words[0]
                    found[current] = {"count": int(words[1]), "line": number, "items": []}
                elif words[0] in ("UNITS", "DIEAREA"):
                    header.append((number, line.strip()))
                continue
            if words[:2] == ["END", current]:
                if statement:
                    raise DefError(f"line {start}: statement not closed by ';' before END {current}")
                current = None
                continue
            if not statement:
                start = number
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current]["items"].append((start, " ".join(statement)))
                statement = []
    if current is not None:
        raise DefError(f"section {current} has no END")
    return header, found


def parse_header(header):
    units = None
    die = None
    for number, text in header:
        if text.startswith("UNITS"):
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
            if not match:
                raise DefError(f"line {number}: cannot read '{text}'")
            units = int(match.group(1))
        else:
            die = [(int(x), int(y)) for x, y in POINT.findall(text)]
            if len(die) < 2 or not text.endswith(";"):
                raise DefError(f"line {number}: cannot read '{text}'")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if die is None:
        raise DefError("no DIEAREA")
    return units, die


def parse_pin(number, text):
    """Name, direction, use and the absolute shapes {layer, box} of one pin statement."""
    match = re.match(r"-\s+(\S+)\s+(.*);$", text)
    if not match:
        raise DefError(f"line {number}: cannot read pin statement '{text[:60]}'")
    name, rest = match.groups()
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": [], "line": number}
    ports = []
    port = None
    for part in rest.split("+")[1:]:
        words = part.split()
        if not words:
            raise DefError(f"line {number}: empty option in pin {name}")
        keyword = words[0]
        if keyword == "DIRECTION" and len(words) == 2:
            pin["direction"] = words[1]
        elif keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif keyword == "PORT":
            port = {"boxes": [], "place": None}
            ports.append(port)
        elif keyword in ("LAYER", "POLYGON"):
            points = [(int(x), int(y)) for x, y in POINT.findall(part)]
            if len(words) < 2 or len(points) < 2:
                raise DefError(f"line {number}: cannot read '+ {part.strip()}' of pin {name}")
            if port is None:
                port = {"boxes": [], "place": None}
                ports.append(port)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["boxes"].append((words[1], min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points = POINT.findall(part)
            if len(points) != 1 or words[-1] not in ORIENTATIONS or port is None:
                raise DefError(f"line {number}: cannot read '+ {part.strip()}' of pin {name}")
            port["place"] = (int(points[0][0]), int(points[0][1]), words[-1])
        elif keyword == "VIA":
            raise DefError(f"line {number}: pin {name} is drawn by a via, which this script does not read")
    for port in ports:
        if port["place"] is None:
            continue
        origin_x, origin_y, orient = port["place"]
        turn = ORIENTATIONS[orient]
        for layer, x1, y1, x2, y2 in port["boxes"]:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            box = (origin_x + min(ax, bx), origin_y + min(ay, by), origin_x + max(ax, bx), origin_y + max(ay, by))
            pin["shapes"].append((layer, box, (origin_x, origin_y)))
    return pin


def notches(die_box, blockages):
    """Placement blockages that take a corner of the die rectangle without spanning a whole side."""
    x0, y0, x1, y1 = die_box
    found = {}
    for number, text in blockages:
        if not text.startswith("- PLACEMENT"):
            continue
        points = POINT.findall(text)
        if len(points) != 2:
            continue
        (ax, ay), (bx, by) = [(int(x), int(y)) for x, y in points]
        box = (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
        if box[0] == x0 and box[2] == x1 or box[1] == y0 and box[3] == y1:
            continue
        corner = ("s" if box[1] == y0 else "n" if box[3] == y1 else "") + \
            ("w" if box[0] == x0 else "e" if box[2] == x1 else "")
        if len(corner) == 2:
            if corner in found:
                raise DefError(f"line {number}: a second blockage takes the {corner} corner")
            found[corner] = box
    return found


def outline(die, blockages):
    """Corners of the outline, counter-clockwise: the DIEAREA polygon, or its rectangle less corner notches."""
    if len(die) > 2:
        area = sum(ax * by - bx * ay for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]))
        return die if area > 0 else die[::-1]
    (x0, y0), (x1, y1) = die
    cut = notches((x0, y0, x1, y1), blockages)
    points = []
    for corner, default in (("sw", (x0, y0)), ("se", (x1, y0)), ("ne", (x1, y1)), ("nw", (x0, y1))):
        if corner not in cut:
            points.append(default)
            continue
        nx1, ny1, nx2, ny2 = cut[corner]
        points += {
            "sw": [(x0, ny2), (nx2, ny2), (nx2, y0)],
            "se": [(nx1, y0), (nx1, ny2), (x1, ny2)],
            "ne": [(x1, ny1), (nx1, ny1), (nx1, y1)],
            "nw": [(nx2, y1), (nx2, ny1), (x0, ny1)],
        }[corner]
    return points


def edges(points):
    """Straight edges named by the side they face; those short of the bounding box are notch edges."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    bound = {"west": min(xs), "east": max(xs), "south": min(ys), "north": max(ys)}
    found = []
    names = {}
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and ay != by:
            side = "east" if by > ay else "west"
            line, low, high = ax, min(ay, by), max(ay, by)
        elif ay == by and ax != bx:
            side = "south" if bx > ax else "north"
            line, low, high = ay, min(ax, bx), max(ax, bx)
        else:
            raise DefError(f"outline edge ({ax} {ay}) to ({bx} {by}) is not horizontal or vertical")
        name = side if line == bound[side] else f"notch_{side}"
        names[name] = names.get(name, 0) + 1
        if names[name] > 1:
            name = f"{name}_{names[name]}"
        found.append({"name": name, "side": side, "line": line, "low": low, "high": high})
    return found


def on_edge(box, edge):
    x1, y1, x2, y2 = box
    touches = {"west": x1, "east": x2, "south": y1, "north": y2}[edge["side"]] == edge["line"]
    centre = (y1 + y2) / 2 if edge["side"] in ("west", "east") else (x1 + x2) / 2
    return touches and edge["low"] <= centre <= edge["high"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    try:
        header, found = sections(args.def_file, ("PINS", "BLOCKAGES"))
        units, die = parse_header(header)
        if "PINS" not in found:
            raise DefError("no PINS section")
        pins_section = found["PINS"]
        if len(pins_section["items"]) != pins_section["count"]:
            raise DefError(f"line {pins_section['line']}: PINS {pins_section['count']} declared, "
                           f"{len(pins_section['items'])} found")
        pins = [parse_pin(number, text) for number, text in pins_section["items"]]
        boundary = edges(outline(die, found.get("BLOCKAGES", {"items": []})["items"]))
    except (DefError, ValueError) as error:
        sys.exit(f"{args.def_file}: cannot parse: {error}")

    # every signal pin on one edge of the outline
    rows = []
    strays = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        placed = None
        for layer, box, origin in pin["shapes"]:
            edge = next((edge for edge in boundary if on_edge(box, edge)), None)
            if edge:
                placed = (edge, layer, origin)
                break
        if placed is None:
            where = ", ".join(f"{layer} ({box[0]} {box[1]}) ({box[2]} {box[3]})" for layer, box, _ in pin["shapes"])
            strays.append(f"  {pin['name']} (line {pin['line']}): {where or 'not placed'}")
            continue
        edge, layer, (x, y) = placed
        along = y if edge["side"] in ("west", "east") else x
        rows.append([edge["name"], along, pin["name"], layer, x, y, pin["direction"].lower()])
    if strays:
        sys.exit(f"{args.def_file}: {len(strays)} signal pins are not on the die boundary:\n" + "\n".join(strays))
    if not rows:
        sys.exit(f"{args.def_file}: no signal pins")

    # order along each edge, from its west or south end
    names = [edge["name"] for edge in boundary]
    rank = {name: (EDGE_ORDER.index(name) if name in EDGE_ORDER else len(EDGE_ORDER) + names.index(name))
            for name in names}
    rows.sort(key=lambda row: (rank[row[0]], row[1], row[2]))
    digits = max(0, math.ceil(math.log10(units)))
    counts = {}
    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "pin", "layer", "x_um", "y_um", "direction"])
        for edge_name, _, name, layer, x, y, direction in rows:
            counts[edge_name] = counts.get(edge_name, 0) + 1
            writer.writerow([edge_name, counts[edge_name], name, layer,
                             f"{x / units:.{digits}f}", f"{y / units:.{digits}f}", direction])
    print(f"{args.csv_file}: {len(rows)} signal pins, " + ", ".join(f"{name} {counts.get(name, 0)}" for name in
                                                                     sorted(rank, key=rank.get)))


if __name__ == "__main__":
    main()
