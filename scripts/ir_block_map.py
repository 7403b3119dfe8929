#!/usr/bin/env python3
"""Static IR map of the whole block: each partition copy's own drop on top of the top's drop at its pins."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

import numpy

from ir_map import (BLACK, BLOCK_LIMIT_PCT, CHAR_WIDTH, EMPTY, HOT_SPOT_PCT, LINE_HEIGHT, OVER_SHARE,
                    SUPPLY_TOLERANCE_V, TEXT_SCALE, VIRUS_SCALE, InputError, colour_of, draw_text,
                    find_clusters, read_instance_power, read_voltages, top_currents, write_png)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "top"))
from outline import BUMP_ORIGIN, BUMP_PAD, BUMP_PITCH, PAD_STRIPE_WIDTH, strap_pitch  # noqa: E402

RAILS = ("VDD", "VSS")
PARTITION = "vdb_partition"
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The current file carries four significant digits, and the sums of the 463c227 runs closed within 0.001%.
CLOSURE_TOLERANCE = 1e-3
# Sign-off holds every node of a source's square at the supply, so an edge inside it carries only rounding.
SOURCE_INNER_LIMIT_A = 1e-9
# The top run draws each copy's current at one node on the centroid of its pin shapes, which checks the
# orientation that the map gives the copies.
CENTROID_TOLERANCE_UM = 0.01
CLUSTER_UM = 5.0
SPOTS_PER_REGION = 5


# run folders

_cache = {}


def cached(key, reader, *args):
    if key not in _cache:
        _cache[key] = reader(*args)
    return _cache[key]


def read_run(path, level):
    report_path = os.path.join(path, "report.json")
    if not os.path.isfile(report_path):
        raise InputError(f"{report_path} is missing")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path}: {error}") from None
    verdict = report.get("verdict")
    if verdict not in ("PASS", "PARTIAL"):
        raise InputError(f"{report_path}: verdict {verdict}, not PASS or PARTIAL")
    for name in ("power", "ir"):
        status = report.get("checks", {}).get(name, {}).get("status")
        if status != "pass":
            raise InputError(f"{report_path}: the {name} check is {status}, not pass")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise InputError(f"{report_path}: no figures.power_mw")
    check = report.get("checks", {}).get("power", {})
    workload = None
    for item in check.get("items", []):
        match = re.search(r"on the run (\S+),", item.get("text", ""))
        if item.get("name") == "total" and match:
            workload = match.group(1)
    if workload is None:
        raise InputError(f"{report_path}: the power check names no workload")
    run = {"path": os.path.normpath(path), "name": os.path.basename(os.path.normpath(path)),
           "level": level, "power_mw": float(power), "workload": workload.lstrip("+").removeprefix("test=")}
    if level == "top":
        charged = None
        for note in check.get("notes", []):
            match = re.search(rf"each {PARTITION} counts with the ([\d.]+) mW of its own run", note)
            if match:
                charged = float(match.group(1))
        if charged is None:
            raise InputError(f"{report_path}: the power notes give no power for each {PARTITION}")
        run["partition_charge_mw"] = charged
    return run


def pick_larger(first, second):
    return first if first["power_mw"] >= second["power_mw"] else second


def rail_drops(volts, rail, supply, path):
    if rail == "VDD":
        beyond = volts.max() - supply
        drops = (supply - volts) / supply * 100
    else:
        beyond = -volts.min()
        drops = volts / supply * 100
    if beyond > SUPPLY_TOLERANCE_V:
        raise InputError(f"{path}: a node lies {beyond * 1000:.2f} mV beyond the {supply:.3f} V supply")
    return drops


def read_rail(run, rail, supply):
    path = os.path.join(run["path"], "ir", f"{rail}.voltage.csv")
    instances, xs, ys, volts = cached(("voltage", path), read_voltages, path)
    return {"instances": instances, "x": xs, "y": ys, "drop": rail_drops(volts, rail, supply, path), "path": path}


def read_power(run):
    path = os.path.join(run["path"], "power", "instances.tsv")
    power = cached(("power", path), read_instance_power, path)
    if power is None:
        raise InputError(f"{path} is missing")
    return power


def read_grid(run, rail, layers):
    path = os.path.join(run["path"], "ir", f"{rail}.current.csv")
    return cached(("current", path, tuple(sorted(layers))), read_currents, path, layers)


def read_currents(path, keep_layers):
    """Edges of the current file that touch one of keep_layers: layers, ends and current."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    layer0, layer1, values = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise InputError(f"{path} line 1: header {header} is not {CURRENT_HEADER}")
        for row in reader:
            if len(row) != len(CURRENT_HEADER):
                raise InputError(f"{path} line {reader.line_num}: {len(row)} fields, expected {len(CURRENT_HEADER)}")
            try:
                numbers = (float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6]))
            except ValueError:
                raise InputError(f"{path} line {reader.line_num}: cannot read {row}") from None
            if not all(math.isfinite(value) for value in numbers) or numbers[4] < 0:
                raise InputError(f"{path} line {reader.line_num}: value not finite or negative {row}")
            if row[0] in keep_layers or row[3] in keep_layers:
                layer0.append(row[0])
                layer1.append(row[3])
                values.append(numbers)
    if not values:
        raise InputError(f"{path} has no edge on {', '.join(sorted(keep_layers))}")
    table = numpy.array(values)
    return {"layer0": numpy.array(layer0), "layer1": numpy.array(layer1), "x0": table[:, 0], "y0": table[:, 1],
            "x1": table[:, 2], "y1": table[:, 3], "current": table[:, 4], "path": path}


# layout

def point_in_polygon(x, y, polygon):
    inside = False
    for (xa, ya), (xb, yb) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
            inside = not inside
    return inside


def read_placement(path):
    """Die, L-shaped outline, notch and the partition copies of the top DEF."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    units, die, copies, blockages = None, None, {}, []
    section = None
    component = re.compile(rf"^\s*-\s+(\S+)\s+{PARTITION}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                break
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = [(points[index], points[index + 1]) for index in range(0, len(points), 2)]
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and f" {PARTITION} " in line:
                match = component.match(line)
                if not match:
                    raise InputError(f"{path} line {number}: cannot read the placement of a {PARTITION}")
                copies[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
                values = [float(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                if len(values) != 4:
                    raise InputError(f"{path} line {number}: cannot read the blockage")
                blockages.append(values)
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not copies:
        raise InputError(f"{path}: no {PARTITION} component")
    die = [(x / units, y / units) for x, y in die]
    copies = {name: (x / units, y / units, orient) for name, (x, y, orient) in sorted(copies.items())}
    xs, ys = [x for x, _ in die], [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    if len(die) > 2:
        return {"die": box, "outline": die, "notch": None, "copies": copies}

    # A rectangular die takes its notch from the placement blockage that fills its south-east corner.
    notches = [[value / units for value in rect] for rect in blockages
               if rect[0] / units > box[0] and rect[1] / units <= box[1] and rect[2] / units >= box[2] and rect[3] / units < box[3]]
    if len(notches) != 1:
        raise InputError(f"{path}: {len(notches)} placement blockages fill the south-east corner, expected 1")
    nx, _, _, ny = notches[0]
    outline = [(box[0], box[1]), (nx, box[1]), (nx, ny), (box[2], ny), (box[2], box[3]), (box[0], box[3])]
    return {"die": box, "outline": outline, "notch": (nx, box[1], box[2], ny), "copies": copies}


def read_abstract(path):
    """Size of the partition's abstract and its supply pin shapes by rail."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    text = open(path).read()
    body = re.search(rf"MACRO\s+{PARTITION}\b(.*?)END\s+{PARTITION}\b", text, re.S)
    if not body:
        raise InputError(f"{path}: no MACRO {PARTITION}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        raise InputError(f"{path}: no SIZE for {PARTITION}")
    pins = {}
    for rail in RAILS:
        pin = re.search(rf"PIN\s+{rail}\b(.*?)END\s+{rail}\b", body.group(1), re.S)
        if not pin:
            raise InputError(f"{path}: no PIN {rail}")
        shapes, layer = [], None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        layers = {shape[0] for shape in shapes}
        if len(layers) != 1:
            raise InputError(f"{path}: {rail} pins lie on {sorted(layers)}, expected one layer")
        pins[rail] = {"layer": layers.pop(), "count": len(shapes),
                      "centres": sorted({round((shape[1] + shape[3]) / 2, 4) for shape in shapes}),
                      "centroid": (sum(shape[1] + shape[3] for shape in shapes) / 2 / len(shapes),
                                   sum(shape[2] + shape[4] for shape in shapes) / 2 / len(shapes))}
    pitch = strap_pitch(pins["VDD"]["centres"])
    if not pitch:
        raise InputError(f"{path}: no strap pitch among the VDD pins")
    return {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins, "pitch": pitch}


def place(xs, ys, origin, abstract):
    x0, y0, orient = origin
    width, height = abstract["width"], abstract["height"]
    transforms = {"N": (xs, ys), "S": (width - xs, height - ys), "FN": (width - xs, ys), "FS": (xs, height - ys)}
    if orient not in transforms:
        raise InputError(f"orientation {orient} is not handled")
    x, y = transforms[orient]
    return x0 + x, y0 + y


def copy_box(origin, abstract):
    x0, y0, _ = origin
    return (x0, y0, x0 + abstract["width"], y0 + abstract["height"])


# bumps

def read_sources(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, "rb") as handle:
        try:
            config = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    sources = config.get("power", {}).get("sources", {})
    found = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise InputError(f"{path}: no power.sources.{rail}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise InputError(f"{path}: cannot read the {rail} source {point}")
        found[rail] = [(layer, float(x), float(y)) for layer, x, y in points]
    return found


def bump_sites(placement, sources):
    """Every site of the bump grid over the die, with its rail and source points, or none."""
    x0, y0, x1, y1 = placement["die"]
    half = BUMP_PAD / 2
    sites = []
    column = 0
    while BUMP_ORIGIN + column * BUMP_PITCH + half <= x1:
        row = 0
        while BUMP_ORIGIN + row * BUMP_PITCH + half <= y1:
            x, y = x0 + BUMP_ORIGIN + column * BUMP_PITCH, y0 + BUMP_ORIGIN + row * BUMP_PITCH
            sites.append({"x": x, "y": y, "rail": None, "points": [],
                          "over_block": point_in_polygon(x, y, placement["outline"])})
            row += 1
        column += 1
    for rail in RAILS:
        for index, (_, x, y) in enumerate(sources[rail]):
            owners = [site for site in sites if abs(site["x"] - x) <= half and abs(site["y"] - y) <= half]
            if len(owners) != 1:
                raise InputError(f"the {rail} source at ({x}, {y}) lies on {len(owners)} bump sites, expected 1")
            site = owners[0]
            if site["rail"] not in (None, rail):
                raise InputError(f"the bump site at ({site['x']}, {site['y']}) holds sources of both rails")
            site["rail"] = rail
            site["points"].append(index)
    return sites


def source_currents(edges, points):
    """Current into the grid at each source point: the current on the edges that leave its square."""
    half = PAD_STRIPE_WIDTH / 2 + 1e-6
    inflow = numpy.zeros(len(points))
    inner = 0.0
    member0 = numpy.full(len(edges["current"]), -1)
    member1 = numpy.full(len(edges["current"]), -1)
    for index, (layer, x, y) in enumerate(points):
        in0 = (edges["layer0"] == layer) & (numpy.abs(edges["x0"] - x) <= half) & (numpy.abs(edges["y0"] - y) <= half)
        in1 = (edges["layer1"] == layer) & (numpy.abs(edges["x1"] - x) <= half) & (numpy.abs(edges["y1"] - y) <= half)
        if not in0.any() and not in1.any():
            raise InputError(f"{edges['path']}: no grid node within {PAD_STRIPE_WIDTH / 2} um of the source at ({x}, {y})")
        member0[in0] = index
        member1[in1] = index
        inflow[index] = edges["current"][in0 ^ in1].sum()
        if (in0 & in1).any():
            inner = max(inner, edges["current"][in0 & in1].max())
    if ((member0 >= 0) & (member1 >= 0) & (member0 != member1)).any():
        raise InputError(f"{edges['path']}: an edge joins the squares of two sources")
    if inner > SOURCE_INNER_LIMIT_A:
        raise InputError(f"{edges['path']}: {inner:.3g} A flows inside a source's square, so the square is not held "
                         f"at the supply and the source currents cannot be read")
    return inflow


def grid_layers(rail, sources, abstract):
    return {layer for layer, _, _ in sources[rail]} | {abstract["pins"][rail]["layer"]}


def bump_currents(top_run, rail, sources, sites, supply, abstract):
    edges = read_grid(top_run, rail, grid_layers(rail, sources, abstract))
    per_point = source_currents(edges, sources[rail])
    per_site = {(site["x"], site["y"]): per_point[site["points"]].sum() for site in sites if site["rail"] == rail}
    total = per_point.sum()
    expected = top_run["power_mw"] / 1000 / supply
    return {"sites": per_site, "total": total, "expected": expected, "error": total / expected - 1}


def pin_currents(top_run, rail, abstract, placement, sources, supply):
    """Current through each copy's pin shapes in the top run, and what passes through the copy."""
    layer = abstract["pins"][rail]["layer"]
    edges = read_grid(top_run, rail, grid_layers(rail, sources, abstract))
    demand = top_run["partition_charge_mw"] / 1000 / supply
    found = {}
    for name, origin in placement["copies"].items():
        x0, y0, x1, y1 = copy_box(origin, abstract)
        vias = numpy.zeros(len(edges["current"]), dtype=bool)
        for end, other in (("0", "1"), ("1", "0")):
            vias |= ((edges["layer" + end] == layer) & (edges["layer" + other] != layer)
                     & (edges["x" + end] > x0) & (edges["x" + end] < x1)
                     & (edges["y" + end] > y0) & (edges["y" + end] < y1))
        count = int(vias.sum())
        if count != abstract["pins"][rail]["count"]:
            raise InputError(f"{edges['path']}: {count} vias leave the {rail} pins of {name}, "
                             f"the abstract has {abstract['pins'][rail]['count']} pin shapes")
        total = edges["current"][vias].sum()
        found[name] = {"pins": total, "demand": demand, "through": max(0.0, (total - demand) / 2)}
    return found


# whole block

def nearest_bump(xs, ys, sites, rail):
    points = numpy.array([(site["x"], site["y"]) for site in sites if site["rail"] == rail])
    distance = numpy.full(len(xs), numpy.inf)
    for x, y in points:
        distance = numpy.minimum(distance, numpy.hypot(xs - x, ys - y))
    return distance


def compose(partition_run, top_run, rail, placement, abstract, supply):
    """Node drops of the whole block at VIRUS_SCALE times the runs' power, in % of the supply."""
    part = read_rail(partition_run, rail, supply)
    top = read_rail(top_run, rail, supply)
    if part["x"].min() < -1e-3 or part["y"].min() < -1e-3 or part["x"].max() > abstract["width"] + 1e-3 \
            or part["y"].max() > abstract["height"] + 1e-3:
        raise InputError(f"{part['path']}: nodes lie outside the {abstract['width']} x {abstract['height']} um abstract")

    # Power of the partition run against what the top run charges each copy: the top's drop scales at most by it.
    factor = max(1.0, partition_run["power_mw"] / top_run["partition_charge_mw"])
    names = numpy.array(top["instances"])
    own = numpy.ones(len(names), dtype=bool)
    copies = {}
    for name, origin in placement["copies"].items():
        where = numpy.nonzero(names == name)[0]
        if len(where) != 1:
            raise InputError(f"{top['path']}: {name} has {len(where)} nodes, expected 1")
        own[where[0]] = False
        centre = place(*(numpy.array([value]) for value in abstract["pins"][rail]["centroid"]), origin, abstract)
        copies[name] = {"origin": origin, "joint": top["drop"][where[0]],
                        "joint_at": (top["x"][where[0]], top["y"][where[0]]),
                        "centroid": (float(centre[0][0]), float(centre[1][0]))}

    # The joined node lets current pass through a copy, so it bounds no single pin. We take the worst cell of the
    # top within one strap pitch of the copy where that is larger.
    band = abstract["pitch"]
    for name, copy in copies.items():
        x0, y0, x1, y1 = copy_box(copy["origin"], abstract)
        near = own & (top["x"] >= x0 - band) & (top["x"] <= x1 + band) & (top["y"] >= y0 - band) & (top["y"] <= y1 + band)
        near &= ~((top["x"] > x0) & (top["x"] < x1) & (top["y"] > y0) & (top["y"] < y1))
        if not near.any():
            raise InputError(f"{top['path']}: no node of the top lies within {band} um of {name}")
        index = numpy.nonzero(near)[0][numpy.argmax(top["drop"][near])]
        copy["band"] = top["drop"][index]
        copy["band_at"] = (top["x"][index], top["y"][index], top["instances"][index])
        copy["share"] = max(copy["joint"], copy["band"]) * factor

    regions = [("top", top["x"][own], top["y"][own], top["x"][own], top["y"][own], top["drop"][own] * VIRUS_SCALE,
                [top["instances"][index] for index in numpy.nonzero(own)[0]], None)]
    for name, copy in copies.items():
        bx, by = place(part["x"], part["y"], copy["origin"], abstract)
        drops = (part["drop"] + copy["share"]) * VIRUS_SCALE
        regions.append((name, part["x"], part["y"], bx, by, drops, part["instances"], copy))
    return {"rail": rail, "partition": partition_run, "top": top_run, "factor": factor, "copies": copies,
            "regions": regions, "abstract": abstract,
            "partition_worst": (part["drop"].max(), int(numpy.argmax(part["drop"])), part),
            "top_worst": (top["drop"].max(), int(numpy.argmax(top["drop"])), top)}


def centroid_offset(composed):
    """Largest distance between the top run's node of a copy and its placed pin centroid."""
    return max(math.hypot(copy["joint_at"][0] - copy["centroid"][0], copy["joint_at"][1] - copy["centroid"][1])
               for copy in composed["copies"].values())


def region_worst(region):
    name, fx, fy, bx, by, drops, instances, _ = region
    index = int(numpy.argmax(drops))
    return {"region": name, "drop": drops[index], "x": bx[index], "y": by[index], "frame_x": fx[index],
            "frame_y": fy[index], "instance": instances[index] if name == "top" else f"{name}/{instances[index]}"}


def worst_spots(region, count):
    """Worst node of each of the region's worst CLUSTER_UM squares, in the region's own frame."""
    name, fx, fy, bx, by, drops, instances, _ = region
    order = numpy.argsort(-drops, kind="stable")
    seen, spots = set(), []
    for index in order:
        key = (int(fx[index] // CLUSTER_UM), int(fy[index] // CLUSTER_UM))
        if key in seen:
            continue
        seen.add(key)
        spots.append(int(index))
        if len(spots) == count:
            break
    return spots


def hot_spots(composed, powers, sites, supply):
    found = []
    for region in composed["regions"]:
        name, fx, fy, bx, by, drops, instances, copy = region
        power = powers["top" if name == "top" else "partition"]
        for cluster in find_clusters(fx, fy, drops, CLUSTER_UM, HOT_SPOT_PCT):
            index = cluster["worst"]
            x0, x1, y0, y1 = cluster["box"]
            if copy is None:
                block_box = (x0, x1, y0, y1)
            else:
                corners = place(numpy.array([x0, x1]), numpy.array([y0, y1]), copy["origin"], composed["abstract"])
                block_box = (min(corners[0]), max(corners[0]), min(corners[1]), max(corners[1]))
            found.append({"region": name, "box": (x0, x1, y0, y1), "block_box": block_box, "drop": drops[index],
                          "x": bx[index], "y": by[index], "instance": instances[index],
                          "hot": len(cluster["hot_nodes"]), "nodes": len(cluster["nodes"]),
                          "top_share": copy["share"] * VIRUS_SCALE if copy else drops[index],
                          "bump_um": float(nearest_bump(bx[index:index + 1], by[index:index + 1], sites, composed["rail"])[0]),
                          "currents": top_currents(cluster["nodes"], instances, power, supply)})
    found.sort(key=lambda spot: -spot["drop"])
    return found


# picture

def draw_block_map(path, composed, placement, abstract, sites, grid_um, title_lines, footer_lines):
    x0, y0, x1, y1 = placement["die"]
    columns = int(math.ceil((x1 - x0) / grid_um))
    rows = int(math.ceil((y1 - y0) / grid_um))
    worst = numpy.full((rows, columns), -1.0)
    for _, _, _, bx, by, drops, _, _ in composed["regions"]:
        column = numpy.clip(((bx - x0) // grid_um).astype(int), 0, columns - 1)
        row = numpy.clip(((by - y0) // grid_um).astype(int), 0, rows - 1)
        numpy.maximum.at(worst, (row, column), drops)

    cell_px = 4
    scale = cell_px / grid_um
    map_width, map_height = columns * cell_px, rows * cell_px
    margin = 12
    bar_width = 24
    legend_width = bar_width + 10 + 10 * CHAR_WIDTH
    text_width = max(len(line) for line in title_lines + footer_lines) * CHAR_WIDTH
    width = max(2 * margin + map_width + 20 + legend_width, 2 * margin + text_width)
    map_top = margin + len(title_lines) * LINE_HEIGHT + 6
    height = map_top + map_height + 8 + len(footer_lines) * LINE_HEIGHT + margin
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for number, line in enumerate(title_lines):
        draw_text(image, margin, margin + number * LINE_HEIGHT, line)

    cell_colour = colour_of(worst / BLOCK_LIMIT_PCT)
    cell_colour[worst > BLOCK_LIMIT_PCT] = OVER_SHARE
    cell_colour[worst < 0] = EMPTY
    image[map_top:map_top + map_height, margin:margin + map_width] = \
        numpy.repeat(numpy.repeat(cell_colour[::-1], cell_px, axis=0), cell_px, axis=1)

    def to_px(x, y):
        return (margin + int(round((x - x0) * scale)), map_top + map_height - int(round((y - y0) * scale)))

    def box(xa, ya, xb, yb, colour, thickness=1):
        left, bottom = to_px(xa, ya)
        right, top = to_px(xb, yb)
        left, right = max(min(left, right), 0), min(max(left, right), width - 1)
        top, bottom = max(min(top, bottom), 0), min(max(top, bottom), height - 1)
        image[top:top + thickness, left:right + 1] = colour
        image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
        image[top:bottom + 1, left:left + thickness] = colour
        image[top:bottom + 1, right - thickness + 1:right + 1] = colour

    def segment(xa, ya, xb, yb, colour, thickness=2):
        left, top = to_px(min(xa, xb), max(ya, yb))
        right, bottom = to_px(max(xa, xb), min(ya, yb))
        image[max(top - thickness // 2, 0):bottom + thickness - thickness // 2,
              max(left - thickness // 2, 0):right + thickness - thickness // 2] = colour

    # copies and their names
    for name, origin in placement["copies"].items():
        cx0, cy0, cx1, cy1 = copy_box(origin, abstract)
        box(cx0, cy0, cx1, cy1, (255, 255, 255))
        left, top = to_px(cx0, cy1)
        draw_text(image, left + 6, top + 6, f"{name} {origin[2]}", (255, 255, 255))

    # bumps: the map's rail, the other rail, the PHY's sites
    rail = composed["rail"]
    half = BUMP_PAD / 2
    for site in sites:
        if site["rail"] == rail:
            box(site["x"] - half, site["y"] - half, site["x"] + half, site["y"] + half, (255, 255, 255), 2)
        elif site["rail"] is not None:
            box(site["x"] - 2, site["y"] - 2, site["x"] + 2, site["y"] + 2, (170, 170, 170), 2)
        else:
            box(site["x"] - half, site["y"] - half, site["x"] + half, site["y"] + half, BLACK, 1)

    # hot spots
    for spot in composed.get("spots", []):
        bx0, bx1, by0, by1 = spot["block_box"]
        box(bx0, by0, bx1, by1, (255, 140, 0), 2)

    outline = placement["outline"]
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        segment(xa, ya, xb, yb, BLACK)
    if placement["notch"]:
        nx0, ny0, nx1, ny1 = placement["notch"]
        left, top = to_px(nx0, ny1)
        draw_text(image, left + 8, top + 8, "NOTCH (PHY)")

    # colour scale
    bar_left = margin + map_width + 20
    bar_top = map_top + 3 * LINE_HEIGHT
    bar_height = max(map_height - 4 * LINE_HEIGHT, 60)
    fractions = numpy.linspace(1.0, 0.0, bar_height)
    image[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = colour_of(fractions)[:, None, :]
    label_left = bar_left + bar_width + 10
    for fraction in (1.0, 0.75, 0.5, 0.25, 0.0):
        row = bar_top + int(round((1 - fraction) * (bar_height - 1)))
        image[row, bar_left + bar_width:bar_left + bar_width + 4] = BLACK
        draw_text(image, label_left, row - 3 * TEXT_SCALE, f"{fraction * BLOCK_LIMIT_PCT:.2f} %")
    image[map_top:map_top + 2 * LINE_HEIGHT - 6, bar_left:bar_left + bar_width] = OVER_SHARE
    draw_text(image, label_left, map_top + 3, f"> {BLOCK_LIMIT_PCT:.2f} %")
    image[bar_top + bar_height + 10:bar_top + bar_height + 10 + LINE_HEIGHT, bar_left:bar_left + bar_width] = EMPTY
    draw_text(image, label_left, bar_top + bar_height + 12, "NO NODE")

    for number, line in enumerate(footer_lines):
        draw_text(image, margin, map_top + map_height + 8 + number * LINE_HEIGHT, line)
    write_png(path, image)


# analysis of one pair of runs

def analyse(partition_run, top_run, rail, placement, abstract, sources, sites, powers, supply):
    listed = sorted(name for name, (cell, _) in powers["top"].items() if cell == PARTITION)
    if listed != sorted(placement["copies"]):
        raise InputError(f"the top run's power lists the copies {listed}, the DEF places {sorted(placement['copies'])}")
    composed = compose(partition_run, top_run, rail, placement, abstract, supply)
    composed["powers"] = powers
    composed["spots"] = hot_spots(composed, powers, sites, supply)
    composed["bumps"] = bump_currents(top_run, rail, sources, sites, supply, abstract)
    composed["pins"] = pin_currents(top_run, rail, abstract, placement, sources, supply)
    composed["worst"] = [region_worst(region) for region in composed["regions"]]
    return composed


def spot_rows(composed, sites):
    rows = []
    powers = composed["powers"]
    for region in composed["regions"]:
        name, fx, fy, bx, by, drops, instances, copy = region
        power = powers["top" if name == "top" else "partition"]
        picked = worst_spots(region, SPOTS_PER_REGION)
        distance = nearest_bump(bx[picked], by[picked], sites, composed["rail"])
        for rank, index in enumerate(picked, 1):
            instance = instances[index]
            share = copy["share"] * VIRUS_SCALE if copy else drops[index]
            rows.append({"rail": composed["rail"], "region": name, "rank": rank, "drop_pct": f"{drops[index]:.3f}",
                         "block_x_um": f"{bx[index]:.2f}", "block_y_um": f"{by[index]:.2f}",
                         "own_x_um": f"{fx[index]:.2f}", "own_y_um": f"{fy[index]:.2f}", "instance": instance,
                         "cell": power[instance][0] if instance in power else "",
                         "partition_share_pct": f"{drops[index] - share:.3f}" if copy else "",
                         "top_share_pct": f"{share:.3f}", "nearest_bump_um": f"{distance[rank - 1]:.1f}",
                         "above_hot_spot": "yes" if drops[index] > HOT_SPOT_PCT else "no"})
    return rows


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def copy_lines(composed, sites, abstract):
    """Per copy: worst drop, the top's share at its pins, its pins' current and the bumps over it."""
    lines = []
    rail = composed["rail"]
    worst = {entry["region"]: entry for entry in composed["worst"]}
    for name, copy in composed["copies"].items():
        x0, y0, x1, y1 = copy_box(copy["origin"], abstract)
        over = [site for site in sites if site["rail"] == rail and x0 < site["x"] < x1 and y0 < site["y"] < y1]
        current = sum(composed["bumps"]["sites"][(site["x"], site["y"])] for site in over)
        pins = composed["pins"][name]
        lines.append(f"{rail} {name}: worst {worst[name]['drop']:.3f}% at ({worst[name]['x']:.1f}, {worst[name]['y']:.1f}) "
                     f"{worst[name]['instance']}; top at the pins {copy['share'] * VIRUS_SCALE:.3f}% "
                     f"(joined node {copy['joint'] * VIRUS_SCALE:.3f}%, worst top node within {abstract['pitch']:g} um "
                     f"{copy['band'] * VIRUS_SCALE:.3f}% at {copy['band_at'][2]}); pins {pins['pins'] * 1000:.2f} mA "
                     f"for {pins['demand'] * 1000:.2f} mA drawn, {pins['through'] * 1000:.2f} mA passing through; "
                     f"{len(over)} {rail} bumps over it deliver {current * 1000:.2f} mA")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-virus", required=True, help="sign-off run of the partition on the virus")
    parser.add_argument("--partition-sustained", required=True, help="sign-off run of the partition on the sustained load")
    parser.add_argument("--top-virus", required=True, help="sign-off run of the top on the virus")
    parser.add_argument("--top-sustained", required=True, help="sign-off run of the top on the sustained load")
    parser.add_argument("--def", dest="top_def", required=True, help="final DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract of the partition")
    parser.add_argument("--config", required=True, help="sign-off configuration of the top, for its bump sources")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the IR corner in V")
    parser.add_argument("--out", default="build/irmap/block")
    parser.add_argument("--grid-um", type=float, default=2.0)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lines, results = [], []

    def say(text=""):
        print(text)
        lines.append(text)

    def check(passed, text):
        results.append(passed)
        say(("pass " if passed else "FAIL ") + text)

    try:
        partition_runs = [read_run(args.partition_virus, "partition"), read_run(args.partition_sustained, "partition")]
        top_runs = [read_run(args.top_virus, "top"), read_run(args.top_sustained, "top")]
        placement = read_placement(args.top_def)
        abstract = read_abstract(args.lef)
        sources = read_sources(args.config)
        sites = bump_sites(placement, sources)
        partition_run, top_run = pick_larger(*partition_runs), pick_larger(*top_runs)
        powers = {"partition": read_power(partition_run), "top": read_power(top_run)}
    except InputError as error:
        check(False, f"inputs: {error}")
        say(f"0 passed, {len(results)} failed")
        return 1

    say(f"Whole-block IR map at {VIRUS_SCALE}x the larger load of each level, supply {args.supply:.3f} V")
    for run in partition_runs + top_runs:
        say(f"{run['level']} run {run['name']}: {run['workload']}, {run['power_mw']:.2f} mW")
    say(f"Partition drops from {partition_run['name']}, the top's from {top_run['name']}.")
    say(f"Sign-off counts the partition's activity in u_partition1 alone and charges every copy with it, "
        f"and the top run charges each copy {top_run['partition_charge_mw']:.2f} mW.")
    say("Every figure is an estimate, because the SRAM power is the abstract 1.8 mW and 0.9 mW per macro.")

    for rail in RAILS:
        say()
        try:
            composed = analyse(partition_run, top_run, rail, placement, abstract, sources, sites, powers, args.supply)
        except InputError as error:
            check(False, f"{rail}: {error}")
            continue

        if composed["factor"] > 1:
            say(f"{rail}: the top's drop at the pins is scaled by {composed['factor']:.4f}, the partition run's power "
                f"over the {top_run['partition_charge_mw']:.2f} mW that the top run charges a copy")
        for line in copy_lines(composed, sites, abstract):
            say(line)
        top_worst = composed["worst"][0]
        say(f"{rail} top: worst {top_worst['drop']:.3f}% at ({top_worst['x']:.1f}, {top_worst['y']:.1f}) {top_worst['instance']}")

        spots = composed["spots"]
        say(f"{rail} hot spots above {HOT_SPOT_PCT}% at {VIRUS_SCALE}x: {len(spots) if spots else 'none'}")
        if not spots:
            copy = max(composed["worst"][1:], key=lambda entry: entry["drop"])
            share = composed["copies"][copy["region"]]["share"] * VIRUS_SCALE
            say(f"{rail}: no spot reaches {HOT_SPOT_PCT}%, because the top's own worst is {top_worst['drop']:.3f}% and the worst copy node "
                f"{copy['drop']:.3f}% ({copy['drop'] - share:.3f}% in the partition and {share:.3f}% in the top)")
        for number, spot in enumerate(spots, 1):
            x0, x1, y0, y1 = spot["box"]
            bx0, bx1, by0, by1 = spot["block_box"]
            frame = "block" if spot["region"] == "top" else "partition"
            say(f"{rail} hot spot {number}: {spot['region']}, {frame} x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um, "
                f"block x {bx0:.1f} to {bx1:.1f} um, y {by0:.1f} to {by1:.1f} um, {spot['hot']} of {spot['nodes']} nodes, "
                f"worst {spot['drop']:.3f}% at {spot['instance']}, top {spot['top_share']:.3f}%, "
                f"nearest {rail} bump {spot['bump_um']:.1f} um")
            for current, name, cell in spot["currents"]:
                say(f"    {current * 1e6:8.2f} uA  {name} ({cell})")

        block = max(entry["drop"] for entry in composed["worst"])
        image = os.path.join(args.out, f"block_{rail}.png")
        place_of = max(composed["worst"], key=lambda entry: entry["drop"])
        draw_block_map(image, composed, placement, abstract, sites, args.grid_um,
                       [f"vdb_top {rail} static drop, whole block at {VIRUS_SCALE}x, % of {args.supply:.2f} V",
                        f"partition {partition_run['name']}, top {top_run['name']}",
                        "estimate (abstract SRAM power)"],
                       [f"worst {block:.3f} % at ({place_of['x']:.1f}, {place_of['y']:.1f}) um in {place_of['region']}, "
                        f"hot spots above {HOT_SPOT_PCT} %: {len(spots)}",
                        f"white squares: {rail} bumps, grey dots: {'VSS' if rail == 'VDD' else 'VDD'} bumps, "
                        f"black squares: PHY sites",
                        f"worst node per {args.grid_um:g} um cell, copies on the top drop at their pins"])
        say(f"{rail} map: {image}")
        write_csv(os.path.join(args.out, f"block_{rail}_spots.csv"), spot_rows(composed, sites))

        offset = centroid_offset(composed)
        check(offset <= CENTROID_TOLERANCE_UM,
              f"{rail}: the top run's node of every copy lies within {offset:.3f} um of its pins' centroid as placed")
        bumps = composed["bumps"]
        check(abs(bumps["error"]) <= CLOSURE_TOLERANCE,
              f"{rail}: bump currents sum to {bumps['total'] * 1000:.3f} mA, P/V is {bumps['expected'] * 1000:.3f} mA "
              f"({bumps['error'] * 100:+.4f}%, tolerance {CLOSURE_TOLERANCE * 100:g}%)")
        check(block <= BLOCK_LIMIT_PCT, f"{rail}: block {block:.3f}% at {VIRUS_SCALE}x against {BLOCK_LIMIT_PCT:.2f}%")

    passed = sum(results)
    say()
    say(f"{passed} passed, {len(results) - passed} failed")
    with open(os.path.join(args.out, "block_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
