#!/usr/bin/env python3
"""Plan and place the spare-cell clusters of one level in the free sites of its routed DEF."""

import argparse
import csv
import re
import sys
from collections import defaultdict


class PlanError(Exception):
    pass


# LEF: sizes, classes and input pins

def read_lef(paths, units):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"size": None, "class": "", "inputs": []}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = pin = None
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                    if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK"):
                        macros[name]["inputs"].append(pin["name"])
                    pin = None
    return macros


# DEF: die, rows, components and pins

def read_def(path):
    die = None
    units = None
    rows = []
    components = []
    pins = []
    clock_wiring = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                 "count": int(words[7]), "step": int(words[11])})
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            statement, pending = pending.split(), ""
            if section == "NETS":
                if "USE" in statement and statement[statement.index("USE") + 1] == "CLOCK":
                    clock_wiring.extend(wire_boxes(statement))
                continue
            if section == "COMPONENTS":
                if statement[0] != "-":
                    raise PlanError(f"{path}: component line not read: {' '.join(statement)[:80]}")
                entry = {"name": statement[1].replace("\\", ""), "master": statement[2], "place": None}
                for status in ("PLACED", "FIXED", "FIRM"):
                    if status in statement:
                        at = statement.index(status)
                        entry["place"] = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                components.append(entry)
            else:
                if statement[0] != "-":
                    raise PlanError(f"{path}: pin line not read: {' '.join(statement)[:80]}")
                if "PLACED" in statement or "FIXED" in statement:
                    at = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                    pins.append({"name": statement[1], "x": int(statement[at + 2]), "y": int(statement[at + 3])})
    if die is None or units is None or not rows or not components:
        raise PlanError(f"{path}: die, units, rows or components missing")
    return units, die, rows, components, pins, clock_wiring


# Boxes of a routed net's wires on the layers that the tie nets use. A point is ( x y ) or
# ( x y extension ), * repeats the coordinate before it, and a wire runs between two points.
def wire_boxes(statement, layers=("M2", "M3")):
    boxes = []
    layer = None
    last = None
    position = 0
    while position < len(statement):
        word = statement[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = statement[position + 1]
            last = None
            position += 2
        elif word == "RECT":
            position = statement.index(")", position) + 1
        elif word == "(" and layer is not None:
            end = statement.index(")", position)
            values = statement[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if layer in layers and last is not None:
                boxes.append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
            last = (x, y)
            position = end + 1
        else:
            position += 1
    return boxes


# free sites: runs held by fill and decap cells alone

class Rows:
    def __init__(self, rows, components, macros, keep_out, clock_wiring, clearance):
        self.step = rows[0]["step"]
        self.orient = {}
        self.free = defaultdict(list)
        taken = defaultdict(list)
        for row in rows:
            self.orient[row["y"]] = row["orient"]
        height = macros[next(c["master"] for c in components if macros.get(c["master"], {}).get("class") == "CORE SPACER")]["size"][1]
        self.height = height
        for component in components:
            if component["place"] is None:
                continue
            x, y, _orient = component["place"]
            master = macros.get(component["master"])
            if master is None:
                continue
            width = master["size"][0]
            if master["class"] == "CORE SPACER":
                self.free[y].append([x, x + width])
            elif master["class"].startswith("CORE"):
                taken[y].append((x, x + width))
        for y, runs in self.free.items():
            runs.sort()
            merged = []
            for run in runs:
                if merged and merged[-1][1] == run[0]:
                    merged[-1][1] = run[1]
                else:
                    merged.append(run)
            self.free[y] = merged
            for start, end in taken.get(y, ()):
                for run in merged:
                    if start < run[1] and end > run[0]:
                        raise PlanError(f"row {y}: a cell at {start} overlaps fill")
        # Sites next to the die's edges stay free, since the ports' wires reach their pins there.
        left, bottom, right, top = keep_out
        for y in list(self.free):
            if y < bottom or y + height > top:
                del self.free[y]
                continue
            clipped = [[start + -(-max(0, left - start) // self.step) * self.step, min(end, right)]
                       for start, end in self.free[y]]
            self.free[y] = [run for run in clipped if run[1] > run[0]]
        # Sites under and beside the clock wiring stay free, so that no tie net or spare pin adds
        # capacitance to a clock net.
        for x_low, y_low, x_high, y_high in clock_wiring:
            x_low, y_low, x_high, y_high = x_low - clearance, y_low - clearance, x_high + clearance, y_high + clearance
            for y in self.free:
                if y + height <= y_low or y >= y_high:
                    continue
                runs = []
                for start, end in self.free[y]:
                    if end <= x_low or start >= x_high:
                        runs.append([start, end])
                        continue
                    if x_low > start:
                        runs.append([start, start + (x_low - start) // self.step * self.step])
                    if x_high < end:
                        runs.append([start + -(-(x_high - start) // self.step) * self.step, end])
                self.free[y] = [run for run in runs if run[1] > run[0]]
        self.ys = sorted(self.free)

    def has_room(self, width, aim_x, aim_y, window):
        for y in self.ys:
            if abs(y + self.height / 2 - aim_y) > window:
                continue
            for start, end in self.free[y]:
                if end - start >= width and abs(min(max(aim_x, start), end) - aim_x) + abs(y - aim_y) <= window:
                    return True
        return False

    def place(self, width, aim_x, aim_y, window):
        best = None
        for y in self.ys:
            if abs(y + self.height / 2 - aim_y) > window:
                continue

            for run in self.free[y]:
                if run[1] - run[0] < width:
                    continue
                x = aim_x - width / 2
                x = min(max(x, run[0]), run[1] - width)
                x = run[0] + round((x - run[0]) / self.step) * self.step
                x = min(max(x, run[0]), run[1] - width)
                cost = abs(x + width / 2 - aim_x) + abs(y + self.height / 2 - aim_y)
                if cost > window:
                    continue
                if best is None or cost < best[0]:
                    best = (cost, x, y, run)
        if best is None:
            return None
        _cost, x, y, run = best
        runs = self.free[y]
        at = runs.index(run)
        pieces = [piece for piece in ([run[0], x], [x + width, run[1]]) if piece[1] > piece[0]]
        runs[at:at + 1] = pieces
        return x, y, self.orient[y]


def box_of(cell, height):
    return (cell["x"], cell["y"], cell["x"] + cell["width"], cell["y"] + height)


def joined(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# anchors

def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def two_means(points):
    ordered = sorted(points)
    centres = [ordered[len(ordered) // 4], ordered[3 * len(ordered) // 4]]
    for _round in range(20):
        groups = ([], [])
        for point in points:
            near = min((0, 1), key=lambda k: abs(point[0] - centres[k][0]) + abs(point[1] - centres[k][1]))
            groups[near].append(point)
        centres = [centroid(group) if group else centres[k] for k, group in enumerate(groups)]
    return centres


def unit_anchors(specification, cells):
    name, _, pattern = specification.partition("=")
    count = 1
    if ":" in name:
        name, count = name.split(":")
        count = int(count)
    expression = re.compile(pattern)
    groups = defaultdict(list)
    for cell in cells:
        match = expression.search(cell["name"])
        if match:
            key = match.group(1) if expression.groups else ""
            groups[key].append(cell["centre"])
    if not groups:
        raise PlanError(f"anchor {name}: no cell matches {pattern}")
    anchors = []
    for key, points in sorted(groups.items()):
        label = f"{name} {key}".strip()
        if count == 2:
            anchors.extend((f"{label} ({index + 1} of 2)", centre) for index, centre in enumerate(two_means(points)))
        else:
            anchors.append((label, centroid(points)))
    return anchors


def port_anchors(specification, pins, die, inset, free, width, window):
    name, _, pattern = specification.partition("=")
    expression = re.compile(pattern)
    sides = defaultdict(list)
    for pin in pins:
        if not expression.fullmatch(re.sub(r"\[\d+\]$", "", pin["name"])):
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        sides[min(distances, key=distances.get)].append((pin["x"], pin["y"]))
    if not sides:
        raise PlanError(f"port group {name}: no pin matches {pattern}")
    anchors = []
    # The pins of a group may lie along a partition, so the aim is the pin nearest their centroid
    # that has free rows beside it.
    for side, points in sorted(sides.items()):
        middle = centroid(points)
        for x, y in sorted(points, key=lambda p: abs(p[0] - middle[0]) + abs(p[1] - middle[1])):
            x = {"west": die[0] + inset, "east": die[2] - inset}.get(side, x)
            y = {"south": die[1] + inset, "north": die[3] - inset}.get(side, y)
            if free.has_room(width, x, y, window):
                anchors.append((f"{name} ports, {side} edge", (x, y)))
                break
        else:
            raise PlanError(f"port group {name}: no free rows beside its {side} pins")
    return anchors


# planning

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--anchor", action="append", default=[], help="NAME[:2]=REGEX on cell names")
    parser.add_argument("--port-group", action="append", default=[], help="NAME=REGEX on port names")
    parser.add_argument("--aim-distance", type=float, default=28.0, help="um, x plus y")
    parser.add_argument("--share", type=float, default=1.2, help="percent of the standard-cell area")
    parser.add_argument("--max-tie-loads", type=int, default=8)
    parser.add_argument("--window", type=float, default=2.0, help="um, x plus y, first searched round the aim for sites")
    parser.add_argument("--clock-clearance", type=float, default=0.3, help="um kept free around clock wires on M2 and M3")
    parser.add_argument("--edge-margin", type=float, default=4.0, help="um from the die edge kept free of spares")
    parser.add_argument("--port-inset", type=float, default=8.0, help="um from the die edge")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--ties", required=True)
    arguments = parser.parse_args()

    units, die, rows, components, pins, clock_wiring = read_def(arguments.def_path)
    macros = read_lef(arguments.lef, units)
    with open(arguments.recipe) as handle:
        recipe = list(csv.DictReader(handle))
    for entry in recipe:
        if entry["cell"] not in macros:
            raise PlanError(f"recipe cell {entry['cell']} is in no LEF")
    margin = round(arguments.edge_margin * units)
    free = Rows(rows, components, macros, (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin),
                clock_wiring, round(arguments.clock_clearance * units))

    cells = []
    area = 0
    for component in components:
        if component["place"] is None:
            continue
        master = macros.get(component["master"])
        if master is None or not master["class"].startswith("CORE") or master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if component["name"].startswith("eco_spare_"):
            raise PlanError(f"{component['name']}: the start already holds spares")
        x, y, _orient = component["place"]
        width, height = master["size"]
        cells.append({"name": component["name"], "centre": (x + width / 2, y + height / 2)})
        area += width * height
    cluster_area = sum(int(entry["count"]) * macros[entry["cell"]]["size"][0] * macros[entry["cell"]]["size"][1]
                       for entry in recipe)

    anchors = []
    for specification in arguments.anchor:
        anchors.extend(unit_anchors(specification, cells))
    for specification in arguments.port_group:
        anchors.extend(port_anchors(specification, pins, die, arguments.port_inset * units, free,
                                    max(macros[entry["cell"]]["size"][0] for entry in recipe), 10 * units))

    distance = [float("inf")] * len(cells)
    clusters = []

    def add_cluster(reason, aim):
        label = f"c{len(clusters):02d}"
        placed = []
        order = sorted(((entry, index) for entry in recipe if entry["role"] != "tie"
                        for index in range(int(entry["count"]))),
                       key=lambda item: -macros[item[0]["cell"]]["size"][0])
        order += [(entry, index) for entry in recipe if entry["role"] == "tie" for index in range(int(entry["count"]))]
        for entry, index in order:
            width = macros[entry["cell"]]["size"][0]
            window = arguments.window * units
            spot = None
            while spot is None and window < 40 * units:
                spot = free.place(width, aim[0], aim[1], window)
                window *= 2
            if spot is None:
                raise PlanError(f"{label} ({reason}): no free sites for {entry['cell']} near {aim}")
            x, y, orient = spot
            placed.append({"instance": f"eco_spare_{label}_{entry['role']}_{index + 1}", "cluster": label,
                           "role": entry["role"], "cell": entry["cell"], "x": x, "y": y, "orient": orient,
                           "width": width})
        left = min(cell["x"] for cell in placed)
        right = max(cell["x"] + cell["width"] for cell in placed)
        bottom = min(cell["y"] for cell in placed)
        top = max(cell["y"] for cell in placed) + free.height
        centre = ((left + right) / 2, (bottom + top) / 2)
        clusters.append({"cluster": label, "reason": reason, "aim": aim, "centre": centre, "cells": placed})
        for index, cell in enumerate(cells):
            gap = abs(cell["centre"][0] - centre[0]) + abs(cell["centre"][1] - centre[1])
            if gap < distance[index]:
                distance[index] = gap

    for reason, aim in anchors:
        add_cluster(reason, aim)
    while True:
        worst = max(range(len(cells)), key=distance.__getitem__)
        short = len(clusters) * cluster_area < arguments.share / 100 * area
        if distance[worst] <= arguments.aim_distance * units and not short:
            break
        add_cluster(f"farthest cell {cells[worst]['name']} at {distance[worst] / units:.1f} um", cells[worst]["centre"])

    # Tie nets: each input goes to the nearest tie cell of its cluster with room whose net then
    # spans no clock wire, so that the tie net need not cross one, and else to the nearest with room.
    ties = []
    crossing = 0
    for cluster in clusters:
        tie_cells = [cell for cell in cluster["cells"] if cell["role"] == "tie"]
        loads = {cell["instance"]: 0 for cell in tie_cells}
        spans = {cell["instance"]: box_of(cell, free.height) for cell in tie_cells}
        centre = cluster["centre"]
        nearby = [box for box in clock_wiring
                  if abs((box[0] + box[2]) / 2 - centre[0]) + abs((box[1] + box[3]) / 2 - centre[1]) < 40 * units]
        for cell in cluster["cells"]:
            if cell["role"] == "tie":
                continue
            for pin in macros[cell["cell"]]["inputs"]:
                open_ties = [tie for tie in tie_cells if loads[tie["instance"]] < arguments.max_tie_loads]
                if not open_ties:
                    raise PlanError(f"{cluster['cluster']}: more inputs than its tie cells may carry")
                distance_to = lambda t: abs(t["x"] - cell["x"]) + abs(t["y"] - cell["y"])
                clear = [tie for tie in open_ties
                         if not any(overlaps(joined(spans[tie["instance"]], box_of(cell, free.height)), box)
                                    for box in nearby)]
                tie = min(clear or open_ties, key=distance_to)
                crossing += not clear
                loads[tie["instance"]] += 1
                spans[tie["instance"]] = joined(spans[tie["instance"]], box_of(cell, free.height))
                ties.append({"net": tie["instance"] + "_net", "tie": tie["instance"],
                             "instance": cell["instance"], "pin": pin})
        for tie in tie_cells:
            if not loads[tie["instance"]]:
                raise PlanError(f"{tie['instance']}: tie cell with no load")

    with open(arguments.plan, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cluster", "reason", "aim_x", "aim_y", "centre_x", "centre_y"])
        for cluster in clusters:
            writer.writerow([cluster["cluster"], cluster["reason"],
                             f"{cluster['aim'][0] / units:.3f}", f"{cluster['aim'][1] / units:.3f}",
                             f"{cluster['centre'][0] / units:.3f}", f"{cluster['centre'][1] / units:.3f}"])
    with open(arguments.cells, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cluster", "role", "cell", "x_dbu", "y_dbu", "orient"])
        for cluster in clusters:
            for cell in cluster["cells"]:
                writer.writerow([cell["instance"], cell["cluster"], cell["role"], cell["cell"],
                                 int(cell["x"]), int(cell["y"]), cell["orient"]])
    with open(arguments.ties, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["net", "tie", "instance", "pin"])
        writer.writeheader()
        writer.writerows(ties)

    spare_area = len(clusters) * cluster_area
    print(f"{arguments.def_path}: {len(clusters)} clusters ({len(anchors)} at units and ports), "
          f"{sum(len(c['cells']) for c in clusters)} cells, {len(ties)} tied inputs")
    print(f"standard-cell area {area / units / units:.1f} um2, spares {spare_area / units / units:.1f} um2 "
          f"({100 * spare_area / area:.2f}%)")
    worst = max(range(len(cells)), key=distance.__getitem__)
    print(f"worst distance {distance[worst] / units:.1f} um, cell {cells[worst]['name']}")
    print(f"tied inputs whose tie net spans a clock wire: {crossing}")
    spread = max(abs(cell["x"] + cell["width"] / 2 - cluster["centre"][0]) +
                 abs(cell["y"] + free.height / 2 - cluster["centre"][1])
                 for cluster in clusters for cell in cluster["cells"])
    print(f"widest cluster: a cell {spread / units:.1f} um from its centre")


if __name__ == "__main__":
    try:
        main()
    except (PlanError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare plan: {error}", file=sys.stderr)
        sys.exit(1)
