#!/usr/bin/env python3
"""Regions, hot spots, closure and maps of the flat static IR runs of the whole block."""

import argparse
import csv
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
from ir_block_map import (CLOSURE_TOLERANCE, RAILS, bump_sites, copy_box, draw_block_map, place,  # noqa: E402
                          rail_drops, read_abstract, read_currents, read_placement, read_sources, source_currents,
                          write_csv)
from ir_map import BLOCK_LIMIT_PCT, HOT_SPOT_PCT, POWER_HEADER, VIRUS_SCALE, InputError, read_voltages  # noqa: E402
from outline import PAD_STRIPE_WIDTH  # noqa: E402

COPY_NAME_COLUMNS = ("copy", "part")
COPY_POWER_COLUMNS = {"total_w": 1.0, "total_mw": 1e-3}
SOURCE_FIELDS = 4
SPOT_UM = 5.0
CORNER_UM = 20.0

# A table with no rows keeps its header, so that a run without hot spots still leaves its file.
EMPTY_HEADERS = {"summary.csv": ["workload", "rail", "region", "drop_pct", "cell", "instance", "x_um", "y_um",
                                 "own_x_um", "own_y_um"],
                 "spots.csv": ["workload", "rail", "x0_um", "y0_um", "x1_um", "y1_um", "drop_pct", "nodes_above",
                               "cell", "instance", "x_um", "y_um"],
                 "copies.csv": ["workload", "rail", "copy", "power_mw", "listed_mw", "pins", "vias", "pins_in_ma",
                                "pins_out_ma", "net_ma", "crossing_ma", "largest_pin_ma", "largest_pin_x_um",
                                "largest_pin_y_um"],
                 "macros.csv": ["workload", "rail", "macro", "cell", "own_ma", "landings", "landing_ma", "passing_ma",
                                "largest_landing_ma"]}

# top regions of the floorplan, x0, y0, x1, y1 in um (None takes the die edge)
HUB = (0.0, 167.130, 228.096, None)
SPINE = (None, 109.620, None, 167.130)


# inputs

def read_power_table(path):
    """Instance power of the run: cell and total watts by instance, brackets unescaped."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    cells, watts = {}, {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            raise InputError(f"{path} line 1: header {header} is not {POWER_HEADER}")
        for row in reader:
            if len(row) != len(POWER_HEADER):
                raise InputError(f"{path} line {reader.line_num}: {len(row)} fields, expected {len(POWER_HEADER)}")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise InputError(f"{path} line {reader.line_num}: cannot read {row}") from None
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise InputError(f"{path} line {reader.line_num}: value not finite or negative {row}")
            name = row[0].replace("\\", "")
            cells[name] = row[1]
            watts[name] = values[3]
    if not watts:
        raise InputError(f"{path} has no instances")
    return cells, watts


def read_copy_table(path):
    """Power of each copy in watts, from a table that names it by copy or part and gives total_w or total_mw."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    copies = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None) or []
        names = [column for column in COPY_NAME_COLUMNS if column in header]
        powers = [column for column in COPY_POWER_COLUMNS if column in header]
        if not names or not powers:
            raise InputError(f"{path} line 1: header {header} lacks one of {COPY_NAME_COLUMNS} "
                             f"or one of {tuple(COPY_POWER_COLUMNS)}")
        name_at, power_at = header.index(names[0]), header.index(powers[0])
        for row in reader:
            if len(row) != len(header):
                raise InputError(f"{path} line {reader.line_num}: {len(row)} fields, expected {len(header)}")
            try:
                copies[row[name_at]] = float(row[power_at]) * COPY_POWER_COLUMNS[powers[0]]
            except ValueError:
                raise InputError(f"{path} line {reader.line_num}: cannot read {row}") from None
    return copies


def read_masters(path):
    """Cell of every component of a DEF, brackets unescaped, for the physical cells that the power table leaves out."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                masters[words[1].replace("\\", "")] = words[2]
    if not masters:
        raise InputError(f"{path} has no components")
    return masters


def cell_lookup(cells, layout):
    """Cell of an instance from the power table, else from the top's or the partition's DEF."""
    def cell_of(instance):
        if instance in cells:
            return cells[instance]
        if "masters" not in layout:
            layout["masters"] = (read_masters(layout["top_def"]), read_masters(layout["partition_def"]))
        top, partition = layout["masters"]
        if instance.startswith("u_partition") and "/" in instance:
            return partition.get(instance.split("/", 1)[1], "")
        return top.get(instance, "")
    return cell_of


def read_log(path, rail):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    text = open(path).read()
    if not re.search(rf"All shapes on net {rail} are connected\.", text):
        raise InputError(f"{path}: no line that says every shape of {rail} is connected")
    found = {}
    for key, label in (("power", "Total power"), ("drop", "Worstcase IR drop"), ("net", "Net")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no '{label}' line")
        found[key] = match.group(1)
    if found["net"] != rail:
        raise InputError(f"{path}: the report is of net {found['net']}, not {rail}")
    try:
        found["power"] = float(found["power"])
        found["drop"] = float(found["drop"])
    except ValueError:
        raise InputError(f"{path}: cannot read the power or the drop") from None
    return found


def read_source_file(folder, rail, expected):
    """Source points the run was given, which must be the configuration's points of the rail.

    The workloads can share one file of each rail in the folder above their own.
    """
    names = (f"{rail}.sources", f"{rail}.sources.csv", "sources.csv")
    found = [os.path.join(where, name) for where in (folder, os.path.dirname(os.path.normpath(folder)))
             for name in names if os.path.isfile(os.path.join(where, name))]
    if not found:
        raise InputError(f"{folder}: none of {', '.join(names)} is there or one folder up")
    path = found[0]
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(",")
            try:
                if len(fields) != SOURCE_FIELDS:
                    raise ValueError
                x, y, size, _ = (float(field) for field in fields)
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read {line.strip()!r}") from None
            if abs(size - PAD_STRIPE_WIDTH) > 1e-6:
                raise InputError(f"{path} line {number}: source size {size} um, expected {PAD_STRIPE_WIDTH}")
            points.append((round(x, 3), round(y, 3)))
    wanted = sorted((round(x, 3), round(y, 3)) for _, x, y in expected)
    if sorted(points) != wanted:
        raise InputError(f"{path}: {len(points)} points that are not the {len(wanted)} {rail} sources of the configuration")
    return path


def read_macro_lefs(paths):
    """Size and supply pin rectangles by rail of each macro of the LEFs."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        text = open(path).read()
        found = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
        if not found:
            raise InputError(f"{path}: no MACRO")
        for name, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise InputError(f"{path}: no SIZE for {name}")
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", body, re.M)
            if origin and (float(origin.group(1)) or float(origin.group(2))):
                raise InputError(f"{path}: {name} has an ORIGIN other than 0 0")
            pins = {}
            for rail in RAILS:
                pin = re.search(rf"^\s*PIN\s+{rail}\b(.*?)^\s*END\s+{rail}\b", body, re.S | re.M)
                if not pin:
                    raise InputError(f"{path}: {name} has no PIN {rail}")
                shapes, layer = [], None
                for line in pin.group(1).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        try:
                            shapes.append((layer, *map(float, words[1:5])))
                        except ValueError:
                            raise InputError(f"{path}: cannot read the {name} {rail} shape {line.strip()!r}") from None
                if not shapes or None in (shape[0] for shape in shapes):
                    raise InputError(f"{path}: {name} {rail} has no shape on a layer")
                pins[rail] = shapes
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return macros


def read_macro_placements(path, lefs):
    """Every component of the flat DEF whose cell is one of the macros, with its supply shapes placed, in um."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    units, placed, inside = None, {}, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and len(words) > 2 and words[2] in lefs:
                match = component.match(line)
                if not match or units is None:
                    raise InputError(f"{path} line {number}: cannot read the placement of {words[1]}")
                placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                             int(match.group(4)) / units, match.group(5))
    if not placed:
        raise InputError(f"{path}: no component of {' or '.join(sorted(lefs))}")
    macros = {}
    for name, (cell, x, y, orient) in sorted(placed.items()):
        lef = lefs[cell]
        shapes = {}
        for rail, rects in lef["pins"].items():
            shapes[rail] = []
            for layer, xa, ya, xb, yb in rects:
                px, py = place(numpy.array([xa, xb]), numpy.array([ya, yb]), (x, y, orient), lef)
                shapes[rail].append((layer, float(px.min()), float(py.min()), float(px.max()), float(py.max())))
        macros[name] = {"cell": cell, "shapes": shapes}
    return macros


# regions

def box_mask(xs, ys, box):
    x0, y0, x1, y1 = box
    return (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)


def grown(box, margin=1e-3):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def copy_of(instances):
    names = numpy.array([name.split("/", 1)[0] if name.startswith("u_partition") and "/" in name else ""
                         for name in instances])
    return names


def east_copies(placement):
    """The east copy of each row, which are the copies beside the notch in the south-east corner."""
    rows = {}
    for name, (x, y, _) in placement["copies"].items():
        rows.setdefault(y, []).append((x, name))
    return sorted(max(row)[1] for row in rows.values())


def regions_of(placement, abstract):
    x0, y0, x1, y1 = placement["die"]
    fill = lambda box: tuple(value if value is not None else edge for value, edge in zip(box, (x0, y0, x1, y1)))  # noqa: E731
    regions = [("hub", [fill(HUB)]), ("spine", [fill(SPINE)])]
    for name, origin in placement["copies"].items():
        regions.append((name, [copy_box(origin, abstract)]))
    beside = east_copies(placement)
    regions.append(("beside_notch", [copy_box(placement["copies"][name], abstract) for name in beside]))
    nx0, _, _, ny1 = placement["notch"]
    regions.append(("notch_corner", [(nx0 - CORNER_UM, ny1 - CORNER_UM, nx0 + CORNER_UM, ny1 + CORNER_UM)]))
    regions.append(("block", [placement["die"]]))
    return regions, beside, (nx0, ny1)


def frame_of(x, y, origin, abstract):
    """Place of a block point in the partition's own frame: every orientation handled is its own inverse."""
    fx, fy = place(numpy.array([x - origin[0]]), numpy.array([y - origin[1]]), (0.0, 0.0, origin[2]), abstract)
    return float(fx[0]), float(fy[0])


# pin currents of the copies

def pin_currents(edges, abstract, origin, rail):
    """Current in the vias from each placed pin shape of a copy to the top's grid, by shape."""
    layer = abstract["pins"][rail]["layer"]
    upper = f"M{int(layer[1:]) + 1}"
    vias = ((edges["layer0"] == layer) & (edges["layer1"] == upper)) | ((edges["layer0"] == upper) & (edges["layer1"] == layer))
    xs, ys, current = edges["x0"][vias], edges["y0"][vias], edges["current"][vias]
    found = []
    for xa, ya, xb, yb in abstract["pins"][rail]["shapes"]:
        px, py = place(numpy.array([xa, xb]), numpy.array([ya, yb]), origin, abstract)
        inside = (xs >= px.min() - 1e-4) & (xs <= px.max() + 1e-4) & (ys >= py.min() - 1e-4) & (ys <= py.max() + 1e-4)
        found.append((int(inside.sum()), float(current[inside].sum()), (float(px.mean()), float(py.mean()))))
    return found


def pin_shapes(path, abstract):
    """Rectangles of each supply pin of the abstract, which read_abstract gives only as counts."""
    text = open(path).read()
    for rail in RAILS:
        pin = re.search(rf"PIN\s+{rail}\b(.*?)END\s+{rail}\b", text, re.S)
        abstract["pins"][rail]["shapes"] = [tuple(map(float, line.split()[1:5])) for line in pin.group(1).splitlines()
                                            if line.split()[:1] == ["RECT"]]


# current through the macros

def via_ends(edges, layer):
    """The end on layer of every edge between layer and another layer: x, y and current."""
    first = (edges["layer0"] == layer) & (edges["layer1"] != layer)
    second = (edges["layer1"] == layer) & (edges["layer0"] != layer)
    return (numpy.concatenate([edges["x0"][first], edges["x1"][second]]),
            numpy.concatenate([edges["y0"][first], edges["y1"][second]]),
            numpy.concatenate([edges["current"][first], edges["current"][second]]))


def macro_currents(edges, macros, watts, rail, supply, workload):
    """Own draw and the current in the vias that land on each macro's pin shapes of the rail.

    Grid current can enter a macro at one landing and leave at another. The current file gives no direction,
    so, as for the copies, the landings carry the macro's own draw plus twice the current that passes through.
    """
    ends = {}
    rows = []
    for name, macro in macros.items():
        if name not in watts:
            continue
        own = watts[name] / supply
        landed = numpy.zeros(0)
        for layer in sorted({shape[0] for shape in macro["shapes"][rail]}):
            if layer not in ends:
                ends[layer] = via_ends(edges, layer)
            xs, ys, current = ends[layer]
            shapes = [shape[1:] for shape in macro["shapes"][rail] if shape[0] == layer]
            near = box_mask(xs, ys, grown((min(s[0] for s in shapes), min(s[1] for s in shapes),
                                           max(s[2] for s in shapes), max(s[3] for s in shapes)), 1e-4))
            xs, ys, current = xs[near], ys[near], current[near]
            hit = numpy.zeros(len(xs), dtype=bool)
            for shape in shapes:
                hit |= box_mask(xs, ys, grown(shape, 1e-4))
            landed = numpy.concatenate([landed, current[hit]])
        total = float(landed.sum())
        rows.append({"workload": workload, "rail": rail, "macro": name, "cell": macro["cell"],
                     "own_ma": f"{own * 1000:.4f}", "landings": len(landed), "landing_ma": f"{total * 1000:.4f}",
                     "passing_ma": f"{max(0.0, total - own) / 2 * 1000:.4f}",
                     "largest_landing_ma": f"{(landed.max() if len(landed) else 0.0) * 1000:.4f}"})
    return rows


# one workload and rail

def analyse(workload, folder, rail, power, copy_power, layout, supply, check, say):
    placement, abstract, sources = layout["placement"], layout["abstract"], layout["sources"]
    cells, watts = power
    cell_of = cell_lookup(cells, layout)
    label = f"{workload} {rail}"

    log = read_log(os.path.join(folder, f"{rail}.log"), rail)
    read_source_file(folder, rail, sources[rail])
    voltage_path = os.path.join(folder, f"{rail}.voltage.csv")
    instances, xs, ys, volts = read_voltages(voltage_path)
    drops = rail_drops(volts, rail, supply, voltage_path) * VIRUS_SCALE
    keep = {layer for layer, _, _ in sources[rail]} | {abstract["pins"][rail]["layer"]}
    keep.add(f"M{int(abstract['pins'][rail]['layer'][1:]) + 1}")
    if layout["macros"]:
        keep |= {shape[0] for macro in layout["macros"].values() for shape in macro["shapes"][rail]}
    edges = read_currents(os.path.join(folder, f"{rail}.current.csv"), keep)

    # closure at the sources
    total_w = sum(watts.values())
    expected = total_w / supply
    inflow = source_currents(edges, sources[rail]).sum()
    error = inflow / expected - 1 if expected > 0 else math.inf
    check(abs(error) <= CLOSURE_TOLERANCE,
          f"{label}: source currents sum to {inflow * 1000:.3f} mA, the power table over {supply:.2f} V is "
          f"{expected * 1000:.3f} mA ({error * 100:+.4f}%, tolerance {CLOSURE_TOLERANCE * 100:g}%)")
    digits = 0.5 * 10 ** (math.floor(math.log10(total_w)) - 2) if total_w > 0 else 0.0
    check(abs(log["power"] - total_w) <= digits + total_w * CLOSURE_TOLERANCE,
          f"{label}: the solver reports {log['power']:.3g} W, the power table sums to {total_w:.4g} W")

    # copies: power share and voltage rows
    owner = copy_of(instances)
    seen = set(instances)
    for name in placement["copies"]:
        prefix = name + "/"
        drawn = [instance for instance, value in watts.items() if value > 0 and instance.startswith(prefix)]
        share = sum(watts[instance] for instance in drawn)
        listed = copy_power.get(name)
        if rail == RAILS[0]:
            check(listed is not None and share > 0 and abs(share / listed - 1) <= CLOSURE_TOLERANCE,
                  f"{workload} {name}: the power table sums to {share * 1000:.3f} mW, the copy table lists "
                  f"{'no entry' if listed is None else f'{listed * 1000:.3f} mW'}")
        missing = [instance for instance in drawn if instance not in seen]
        mine = owner == name
        rows = int(mine.sum())
        outside = mine & ~box_mask(xs, ys, grown(copy_box(placement["copies"][name], abstract)))
        check(not outside.any(), f"{label} {name}: {int(outside.sum())} of its {rows} rows lie outside its placed box"
              + (f", first {instances[int(numpy.argmax(outside))]}" if outside.any() else ""))
        check(drawn and not missing,
              f"{label} {name}: {len(drawn) - len(missing)} of {len(drawn)} instances with power have a voltage row "
              f"({rows} rows)" + (f", missing {', '.join(missing[:3])}" if missing else ""))
    top_drawn = [instance for instance, value in watts.items() if value > 0 and not instance.startswith("u_partition")]
    top_missing = [instance for instance in top_drawn if instance not in seen]
    check(not top_missing, f"{label} top: {len(top_drawn) - len(top_missing)} of {len(top_drawn)} instances with power "
                           f"have a voltage row" + (f", missing {', '.join(top_missing[:3])}" if top_missing else ""))

    # worst node of each region
    regions, beside, corner = regions_of(placement, abstract)
    worst_rows = []
    for region, boxes in regions:
        inside = numpy.zeros(len(xs), dtype=bool)
        for region_box in boxes:
            inside |= box_mask(xs, ys, region_box)
        if not inside.any():
            check(False, f"{label} {region}: no node")
            continue
        index = int(numpy.nonzero(inside)[0][numpy.argmax(drops[inside])])
        row = {"workload": workload, "rail": rail, "region": region, "drop_pct": f"{drops[index]:.3f}",
               "cell": cell_of(instances[index]), "instance": instances[index],
               "x_um": f"{xs[index]:.3f}", "y_um": f"{ys[index]:.3f}", "own_x_um": "", "own_y_um": ""}
        if owner[index] in placement["copies"]:
            fx, fy = frame_of(xs[index], ys[index], placement["copies"][owner[index]], abstract)
            row["own_x_um"], row["own_y_um"] = f"{fx:.3f}", f"{fy:.3f}"
        worst_rows.append(row)
        own = f", partition frame ({row['own_x_um']}, {row['own_y_um']})" if row["own_x_um"] else ""
        say(f"{label} {region}: worst {row['drop_pct']}% at ({xs[index]:.2f}, {ys[index]:.2f}){own} "
            f"{instances[index]} ({row['cell']})")
    say(f"{label}: the copies beside the notch are {' and '.join(beside)}, the notch's inner corner is at "
        f"({corner[0]:.3f}, {corner[1]:.3f})")
    say(f"{label}: the solver's worst grid drop is {log['drop'] / supply * 100 * VIRUS_SCALE:.3f}% at {VIRUS_SCALE}x")

    # hot spots
    squares = {}
    for index in numpy.nonzero(drops > HOT_SPOT_PCT)[0]:
        key = (int(xs[index] // SPOT_UM), int(ys[index] // SPOT_UM))
        worst, count = squares.get(key, (index, 0))
        squares[key] = (index if drops[index] > drops[worst] else worst, count + 1)
    spot_rows = []
    for (column, row), (index, count) in sorted(squares.items(), key=lambda item: -drops[item[1][0]]):
        spot_rows.append({"workload": workload, "rail": rail, "x0_um": f"{column * SPOT_UM:.1f}",
                          "y0_um": f"{row * SPOT_UM:.1f}", "x1_um": f"{(column + 1) * SPOT_UM:.1f}",
                          "y1_um": f"{(row + 1) * SPOT_UM:.1f}", "drop_pct": f"{drops[index]:.3f}",
                          "nodes_above": count, "cell": cell_of(instances[index]), "instance": instances[index],
                          "x_um": f"{xs[index]:.3f}", "y_um": f"{ys[index]:.3f}"})
    say(f"{label}: {len(spot_rows)} squares of {SPOT_UM:g} um above {HOT_SPOT_PCT}% at {VIRUS_SCALE}x")
    for spot in spot_rows[:10]:
        say(f"    x {spot['x0_um']} to {spot['x1_um']}, y {spot['y0_um']} to {spot['y1_um']}: {spot['drop_pct']}% "
            f"{spot['instance']} ({spot['cell']})")
    block = float(drops.max())
    place_of = int(numpy.argmax(drops))
    check(block <= BLOCK_LIMIT_PCT, f"{label}: block worst {block:.3f}% at {VIRUS_SCALE}x at "
                                    f"({xs[place_of]:.2f}, {ys[place_of]:.2f}) {instances[place_of]}, "
                                    f"limit {BLOCK_LIMIT_PCT:.2f}%")

    # current through each copy's pins
    copy_rows = []
    for name, origin in placement["copies"].items():
        own = sum(value for instance, value in watts.items() if instance.startswith(name + "/")) / supply
        pins = pin_currents(edges, abstract, origin, rail)
        bare = [centre for count, _, centre in pins if count == 0]
        total = sum(current for _, current, _ in pins)
        largest = max(pins, key=lambda pin: pin[1])
        check(not bare, f"{label} {name}: {len(pins) - len(bare)} of {len(pins)} pin shapes have a via to the top's grid"
                        + (f", none at ({bare[0][0]:.3f}, {bare[0][1]:.3f})" if bare else ""))
        check(total >= own * (1 - CLOSURE_TOLERANCE),
              f"{label} {name}: {total * 1000:.3f} mA in the vias of its pins, its own cells draw {own * 1000:.3f} mA")
        # The current file gives each resistor's current without its direction, so in and out are taken from the
        # sum over the pins and the copy's own draw, and the net is that draw by construction.
        crossing = max(0.0, (total - own) / 2)
        copy_rows.append({"workload": workload, "rail": rail, "copy": name,
                          "power_mw": f"{own * supply * 1000:.3f}",
                          "listed_mw": f"{copy_power.get(name, float('nan')) * 1000:.3f}",
                          "pins": len(pins), "vias": sum(count for count, _, _ in pins),
                          "pins_in_ma": f"{(own + crossing) * 1000:.3f}", "pins_out_ma": f"{crossing * 1000:.3f}",
                          "net_ma": f"{own * 1000:.3f}", "crossing_ma": f"{crossing * 1000:.3f}",
                          "largest_pin_ma": f"{largest[1] * 1000:.3f}",
                          "largest_pin_x_um": f"{largest[2][0]:.3f}", "largest_pin_y_um": f"{largest[2][1]:.3f}"})
        say(f"{label} {name}: pins carry {total * 1000:.3f} mA in all, in {(own + crossing) * 1000:.3f} mA, out "
            f"{crossing * 1000:.3f} mA, net {own * 1000:.3f} mA, largest pin {largest[1] * 1000:.3f} mA at "
            f"({largest[2][0]:.2f}, {largest[2][1]:.2f}), {crossing * 1000:.3f} mA crosses the copy's grid")

    # current through the macros
    macro_rows = []
    if layout["macros"] is None:
        check(False, f"{label} macros: {layout['macro_error']}")
    else:
        macros = layout["macros"]
        cells_of_macros = {macro["cell"] for macro in macros.values()}
        unplaced = sorted(name for name, cell in cells.items() if cell in cells_of_macros and name not in macros)
        unpowered = sorted(name for name in macros if name not in watts)
        check(not unplaced and not unpowered,
              f"{label} macros: {len(macros) - len(unpowered)} of {len(macros)} macros of the flat DEF have a power row"
              + "".join(f", {name} has power but no component in the flat DEF" for name in unplaced)
              + "".join(f", {name} has no power row" for name in unpowered))
        macro_rows = macro_currents(edges, macros, watts, rail, supply, workload)
        if macro_rows:
            top = max(macro_rows, key=lambda row: float(row["passing_ma"]))
            ratio = lambda row: float(row["passing_ma"]) / max(float(row["own_ma"]), 1e-9)  # noqa: E731
            share = max(macro_rows, key=ratio)
            short = [row["macro"] for row in macro_rows if float(row["landing_ma"]) < float(row["own_ma"]) *
                     (1 - CLOSURE_TOLERANCE)]
            say(f"{label} macros: largest passing current {top['passing_ma']} mA through {top['macro']} "
                f"({top['cell']}, own {top['own_ma']} mA, {top['landings']} landings carry {top['landing_ma']} mA), "
                f"at most {ratio(share) * 100:.2f}% of a macro's own current "
                f"({share['macro']})"
                + (f", {len(short)} macros whose landings carry less than their own current, first {short[0]}"
                   if short else ""))

    return {"workload": workload, "rail": rail, "xs": xs, "ys": ys, "drops": drops, "instances": instances,
            "worst": worst_rows, "spots": spot_rows, "copies": copy_rows, "macros": macro_rows,
            "block": (block, place_of)}


def draw(result, layout, out, supply, grid_um):
    xs, ys, drops = result["xs"], result["ys"], result["drops"]
    composed = {"rail": result["rail"],
                "regions": [("block", xs, ys, xs, ys, drops, result["instances"], None)],
                "spots": [{"block_box": (float(spot["x0_um"]), float(spot["x1_um"]), float(spot["y0_um"]),
                                         float(spot["y1_um"]))} for spot in result["spots"]]}
    block, index = result["block"]
    path = os.path.join(out, f"flat_ir_{result['workload']}_{result['rail']}.png")
    draw_block_map(path, composed, layout["placement"], layout["abstract"], layout["sites"], grid_um,
                   [f"vdb_top {result['rail']} static drop, flat run {result['workload']}, {VIRUS_SCALE}x load, "
                    f"% of {supply:.2f} V"],
                   [f"worst {block:.3f} % at ({xs[index]:.1f}, {ys[index]:.1f}) um, "
                    f"{len(result['spots'])} squares of {SPOT_UM:g} um above {HOT_SPOT_PCT} %",
                    f"white squares: {result['rail']} bumps, grey dots: {'VSS' if result['rail'] == 'VDD' else 'VDD'} "
                    f"bumps, black squares: PHY sites, worst node per {grid_um:g} um cell"])
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", nargs=3, action="append", required=True, metavar=("NAME", "IR", "POWER"),
                        help="workload name, its run folder and its power folder")
    parser.add_argument("--def", dest="top_def", required=True, help="final DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract of the partition")
    parser.add_argument("--partition-def", required=True, help="final DEF of the partition, for the cells of its copies")
    parser.add_argument("--flat-def", required=True, help="flat DEF of the run, for the placement of every macro")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--config", required=True, help="sign-off configuration of the top, for its bump sources")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the IR corner in V")
    parser.add_argument("--out", default="build/flat/map")
    parser.add_argument("--grid-um", type=float, default=2.0)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lines, results = [], []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def check(passed, text):
        results.append(bool(passed))
        say(("pass " if passed else "FAIL ") + text)

    def finish():
        passed = sum(results)
        say()
        say(f"{passed} passed, {len(results) - passed} failed")
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0 if results and all(results) else 1

    try:
        placement = read_placement(args.top_def)
        abstract = read_abstract(args.lef)
        pin_shapes(args.lef, abstract)
        sources = read_sources(args.config)
        layout = {"placement": placement, "abstract": abstract, "sources": sources,
                  "sites": bump_sites(placement, sources), "top_def": args.top_def, "partition_def": args.partition_def}
    except InputError as error:
        check(False, f"layout: {error}")
        return finish()
    if placement["notch"] is None:
        check(False, f"layout: {args.top_def} has no notch blockage")
        return finish()
    try:
        layout["macros"] = read_macro_placements(args.flat_def, read_macro_lefs(args.macro_lef))
    except InputError as error:
        layout["macros"], layout["macro_error"] = None, str(error)

    say(f"Flat static IR of the whole block at {VIRUS_SCALE}x the load, supply {args.supply:.3f} V")
    done = []
    summary, spots, copies, macros = [], [], [], []
    for workload, folder, power_folder in args.workload:
        say()
        try:
            power = read_power_table(os.path.join(power_folder, "instances.tsv"))
            copy_power = read_copy_table(os.path.join(power_folder, "copies.tsv"))
        except InputError as error:
            check(False, f"{workload}: {error}")
            continue
        say(f"{workload}: {len(power[1])} instances, {sum(power[1].values()) * 1000:.3f} mW from {power_folder}")
        for rail in RAILS:
            try:
                result = analyse(workload, folder, rail, power, copy_power, layout, args.supply, check, say)
            except InputError as error:
                check(False, f"{workload} {rail}: {error}")
                continue
            summary += result["worst"]
            spots += result["spots"]
            copies += result["copies"]
            macros += result["macros"]
            say(f"{workload} {rail} map: {draw(result, layout, args.out, args.supply, args.grid_um)}")
            done.append((workload, rail))

    for name, rows in (("summary.csv", summary), ("spots.csv", spots), ("copies.csv", copies),
                       ("macros.csv", macros)):
        path = os.path.join(args.out, name)
        if rows:
            write_csv(path, rows)
        else:
            with open(path, "w") as handle:
                handle.write(",".join(EMPTY_HEADERS[name]) + "\n")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
