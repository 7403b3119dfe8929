#!/usr/bin/env python3
"""Check the spare-cell clusters of one level's routed DEF against the plan and the recipe."""

import argparse
import csv
import fnmatch
import os
import re
import sys
import time
import traceback

ORIENT_SIGNS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
SIGNS_ORIENT = {signs: name for name, signs in ORIENT_SIGNS.items()}
ROTATED = ("E", "W", "FE", "FW")
PREFIX = "eco_spare_"
MEMBER_NAME = re.compile(r"^eco_spare_(c\d+)_([a-z][a-z0-9]*)_(\d+)$")
CLUSTER_NAME = re.compile(r"^c\d+$")
ROLE_NAME = re.compile(r"^[a-z][a-z0-9]*$")
FLOP_MASTER = re.compile(r"^(SDF|DFF)")
ESCAPE = re.compile(r"\\(.)")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "SCANCHAINS",
                    "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS", "BEGINEXT")
LIST_COLUMNS = ["level", "instance", "cluster", "role", "cell", "x_um", "y_um", "orient", "copy",
                "block_x_um", "block_y_um", "block_orient", "tie_nets"]


class CheckError(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = macro = pin = pin_name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    name = words[1]
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == name:
                        macro = None
                elif key == "PIN" and len(words) == 2:
                    pin_name = words[1]
                    pin = {"direction": "", "use": "SIGNAL"}
                    macro["pins"][pin_name] = pin
                elif pin is not None:
                    if key == "DIRECTION" and len(words) >= 2:
                        pin["direction"] = words[1]
                    elif key == "USE" and len(words) >= 2:
                        pin["use"] = words[1]
                elif key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise CheckError("the LEFs hold no MACRO")
    return masters


def signal_pins(master, direction):
    return sorted(pin for pin, fields in master["pins"].items()
                  if fields["direction"] == direction and fields["use"] not in ("POWER", "GROUND"))


def clock_pins(master):
    return [pin for pin, fields in master["pins"].items() if fields["use"] == "CLOCK" or pin == "CLK"]


# recipe and plan

def read_recipe(path, masters):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise CheckError(f"{path}: empty recipe")
    recipe = []
    roles = set()
    for number, row in enumerate(rows, 2):
        role, cell, count = row.get("role"), row.get("cell"), row.get("count")
        if role is None or cell is None or count is None:
            raise CheckError(f"{path}:{number}: needs the columns role, cell and count")
        if not ROLE_NAME.match(role):
            raise CheckError(f"{path}:{number}: role {role!r} unknown, a role is lower-case letters and digits")
        if role in roles:
            raise CheckError(f"{path}:{number}: role {role} given twice")
        if not count.isdigit() or int(count) < 1:
            raise CheckError(f"{path}:{number}: count {count!r} is not a positive number")
        if cell not in masters or masters[cell]["size"] is None:
            raise CheckError(f"{path}:{number}: cell {cell} is in no LEF")
        master = masters[cell]
        if role == "tie":
            if not master["class"].startswith("CORE TIE") or len(signal_pins(master, "OUTPUT")) != 1:
                raise CheckError(f"{path}:{number}: tie cell {cell} is not a tie cell with one output")
        elif not signal_pins(master, "INPUT") or not signal_pins(master, "OUTPUT"):
            raise CheckError(f"{path}:{number}: spare cell {cell} needs inputs and an output")
        roles.add(role)
        recipe.append((role, cell, int(count)))
    if "tie" not in roles:
        raise CheckError(f"{path}: no tie role")
    return recipe


def read_plan(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    plan = {}
    for number, row in enumerate(rows, 2):
        cluster = row.get("cluster")
        if cluster is None or row.get("aim_x") is None or row.get("aim_y") is None:
            raise CheckError(f"{path}:{number}: needs the columns cluster, reason, aim_x and aim_y")
        if not CLUSTER_NAME.match(cluster):
            raise CheckError(f"{path}:{number}: cluster name {cluster!r} is not c<number>")
        if cluster in plan:
            raise CheckError(f"{path}:{number}: cluster {cluster} planned twice")
        try:
            plan[cluster] = (row.get("reason", ""), float(row["aim_x"]), float(row["aim_y"]))
        except ValueError:
            raise CheckError(f"{path}:{number}: aim is not a number") from None
    if not plan:
        raise CheckError(f"{path}: empty plan")
    return plan


# DEF

def read_def(path, components_only=False):
    design = {"name": None, "units": None, "die": None, "components": {}, "ports": {}, "nets": {},
              "pin_net": {}}
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            where = f"{path}:{number}"
            if key == "END" and words[1:] == ["DESIGN"]:
                break
            if key == "DESIGN" and len(words) >= 2:
                design["name"] = words[1]
            elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) >= 4:
                if not words[3].isdigit():
                    raise CheckError(f"{where}: cannot parse UNITS")
                design["units"] = int(words[3])
            elif key == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(points) < 4:
                    raise CheckError(f"{where}: cannot parse DIEAREA")
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif key == "COMPONENTS":
                number = read_components(handle, path, number, declared(words, where), design)
                if components_only:
                    break
            elif key == "PINS":
                number = read_pins(handle, path, number, declared(words, where), design)
            elif key in ("NETS", "SPECIALNETS"):
                number = read_nets(handle, path, number, declared(words, where), key, design)
            elif key in SKIPPED_SECTIONS:
                number = skip_section(handle, path, number, key)
    if design["units"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not design["components"]:
        raise CheckError(f"{path}: no COMPONENTS")
    return design


def declared(words, where):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        raise CheckError(f"{where}: cannot parse section line")
    return int(words[1])


def skip_section(handle, path, number, section):
    for line in handle:
        number += 1
        if line.split()[:2] == ["END", section]:
            return number
    raise CheckError(f"{path}: section {section} has no END")


def statements(handle, path, number, section):
    """Yield (line number, tokens) for each statement of a section whose statements end a line."""
    tokens = []
    start = None
    for line in handle:
        number += 1
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not tokens and words[:2] == ["END", section]:
            yield number, None
            return
        if not tokens:
            start = number
            if words[0] != "-":
                raise CheckError(f"{path}:{number}: cannot parse {section} line: {line.strip()}")
        elif words[0] == "-":
            raise CheckError(f"{path}:{start}: cannot parse {section} statement, no ';' before line {number}")
        tokens.extend(words)
        if words[-1] == ";":
            yield start, tokens
            tokens = []
    raise CheckError(f"{path}: section {section} has no END")


def read_components(handle, path, number, count, design):
    components = design["components"]
    seen = 0
    for number, tokens in statements(handle, path, number, "COMPONENTS"):
        if tokens is None:
            break
        component = parse_component(tokens, f"{path}:{number}")
        if component["name"] in components:
            raise CheckError(f"{path}:{number}: component {component['name']} given twice")
        components[component["name"]] = component
        seen += 1
    if seen != count:
        raise CheckError(f"{path}: COMPONENTS declares {count} and holds {seen}")
    return number


def parse_component(tokens, where):
    problem = f"{where}: cannot parse component: {' '.join(tokens)}"
    if len(tokens) < 4 or tokens[-1] != ";" or ";" in tokens[:-1]:
        raise CheckError(problem)
    component = {"name": unescape(tokens[1]), "master": tokens[2], "status": None}
    position = 3
    try:
        while position < len(tokens) - 1:
            if tokens[position] != "+":
                raise CheckError(problem)
            keyword = tokens[position + 1]
            if keyword in ("SOURCE", "WEIGHT"):
                position += 3
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[position + 2] != "(" or tokens[position + 5] != ")":
                    raise CheckError(problem)
                orient = tokens[position + 6]
                if orient not in ORIENT_SIGNS and orient not in ROTATED:
                    raise CheckError(problem)
                component.update(status=keyword, x=int(tokens[position + 3]), y=int(tokens[position + 4]),
                                 orient=orient)
                position += 7
            elif keyword == "UNPLACED":
                raise CheckError(f"{where}: component {component['name']} is unplaced")
            else:
                raise CheckError(f"{where}: unsupported component field + {keyword}")
    except (IndexError, ValueError):
        raise CheckError(problem) from None
    if component["status"] is None:
        raise CheckError(f"{where}: component {component['name']} is unplaced")
    return component


def read_pins(handle, path, number, count, design):
    seen = 0
    for number, tokens in statements(handle, path, number, "PINS"):
        if tokens is None:
            break
        fields = {"net": None, "direction": "", "use": "SIGNAL"}
        for position in range(2, len(tokens) - 2):
            if tokens[position] == "+" and tokens[position + 1] in ("NET", "DIRECTION", "USE"):
                fields[tokens[position + 1].lower()] = tokens[position + 2]
        design["ports"][tokens[1]] = fields
        seen += 1
    if seen != count:
        raise CheckError(f"{path}: PINS declares {count} and holds {seen}")
    return number


def read_nets(handle, path, number, count, section, design):
    """Connections and USE of every net. Wiring is skipped, and a wiring line is split only
    when it may hold USE or the closing ';', which keeps the top's million lines fast."""
    nets = design["nets"]
    pin_net = design["pin_net"]
    special = section == "SPECIALNETS"
    seen = 0
    net = None
    wiring = False
    start = number
    for line in handle:
        number += 1
        if wiring and ";" not in line and "USE" not in line:
            if line.lstrip().startswith("- "):
                raise CheckError(f"{path}:{start}: cannot parse {section} statement, no ';' before line {number}")
            continue
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if net is None and words[:2] == ["END", section]:
            if seen != count:
                raise CheckError(f"{path}: {section} declares {count} and holds {seen}")
            return number
        position = 0
        while position < len(words):
            token = words[position]
            if net is None:
                if token != "-" or position + 1 >= len(words):
                    raise CheckError(f"{path}:{number}: cannot parse {section} line: {line.strip()}")
                net = {"name": unescape(words[position + 1]), "members": [], "use": None, "special": special}
                wiring = False
                start = number
                position += 2
            elif token == ";":
                finish_net(net, nets, pin_net, f"{path}:{start}")
                seen += 1
                net = None
                wiring = False
                position += 1
            elif wiring:
                if token == "-" and position == 0:
                    raise CheckError(f"{path}:{start}: cannot parse {section} statement, "
                                     f"no ';' before line {number}")
                if token == "+" and position + 2 < len(words) and words[position + 1] == "USE":
                    net["use"] = words[position + 2]
                    position += 3
                else:
                    position += 1
            elif token == "(":
                try:
                    close = words.index(")", position)
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot parse {section} connection: "
                                     f"{line.strip()}") from None
                inside = words[position + 1:close]
                if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
                    inside = inside[:2]
                if len(inside) != 2 or "(" in inside:
                    raise CheckError(f"{path}:{number}: cannot parse {section} connection: {line.strip()}")
                if inside[0] != "*":
                    net["members"].append((unescape(inside[0]) if inside[0] != "PIN" else "PIN", inside[1]))
                position = close + 1
            elif token == "+":
                wiring = True
            else:
                raise CheckError(f"{path}:{number}: cannot parse {section} line: {line.strip()}")
    raise CheckError(f"{path}: section {section} has no END")


def finish_net(net, nets, pin_net, where):
    name = net["name"]
    if name in nets:
        if not net["special"] and not nets[name]["special"]:
            raise CheckError(f"{where}: net {name} given twice")
        nets[name]["members"].extend(net["members"])
        nets[name]["special"] = True
        nets[name]["use"] = nets[name]["use"] or net["use"]
        net = nets[name]
    else:
        nets[name] = net
    for member in net["members"]:
        other = pin_net.get(member)
        if other is not None and other != name:
            raise CheckError(f"{where}: pin {member[0]} {member[1]} is on nets {other} and {name}")
        pin_net[member] = name


# block frame

class Copy:
    def __init__(self, name, x, y, orient, width, height):
        if orient not in ORIENT_SIGNS:
            raise CheckError(f"copy {name}: orientation {orient} not supported")
        self.name = name
        self.x = x
        self.y = y
        self.orient = orient
        self.signs = ORIENT_SIGNS[orient]
        self.width = width
        self.height = height

    def point(self, x, y):
        sx, sy = self.signs
        return (self.x + (x if sx > 0 else self.width - x), self.y + (y if sy > 0 else self.height - y))

    def box(self, x1, y1, x2, y2):
        ax, ay = self.point(x1, y1)
        bx, by = self.point(x2, y2)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    def orientation(self, orient):
        sx, sy = self.signs
        cx, cy = ORIENT_SIGNS[orient]
        return SIGNS_ORIENT[(sx * cx, sy * cy)]


def read_copies(path, pattern, level, masters):
    top = read_def(path, components_only=True)
    if top["units"] != level["units"]:
        raise CheckError(f"{path}: units {top['units']} differ from the level's {level['units']}")
    die = level["die"]
    if die is None or die[:2] != (0, 0):
        raise CheckError("the level's DIEAREA must start at ( 0 0 ) to place it in the block")
    # Standard cells that match the pattern are passed over, because the top names cells beside
    # a copy after it (u_partition0_clock_delay_0). Any other macro that matches is an error.
    copies = []
    for name, component in top["components"].items():
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        master = masters.get(component["master"])
        if component["master"] == level["name"]:
            copies.append(Copy(name, component["x"], component["y"], component["orient"], die[2], die[3]))
        elif master is None or not master["class"].startswith("CORE"):
            raise CheckError(f"{path}: {name} matches {pattern} but is a {component['master']}, "
                             f"not a {level['name']}")
    if not copies:
        raise CheckError(f"{path}: no {level['name']} instance matches {pattern}")
    return sorted(copies, key=lambda copy: copy.name)


# checks

class Report:
    def __init__(self):
        self.messages = []

    def fail(self, kind, text):
        self.messages.append(f"{kind}: {text}")


def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    width, height = round(width * units), round(height * units)
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def centre_of(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check(design, masters, recipe, plan, options, report):
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    pin_net = design["pin_net"]
    limit = options.distance * units
    radius = options.cluster_radius * units

    # classify the level's cells
    cells = []
    spares = []
    macros = 0
    cell_area = 0.0
    for name, component in components.items():
        master = masters.get(component["master"])
        if name.startswith(PREFIX):
            spares.append(name)
            continue
        if master is None:
            if component["status"] != "FIXED":
                raise CheckError(f"{name}: master {component['master']} is in no LEF and is not a fixed macro")
            macros += 1
            continue
        if master["size"] is None:
            raise CheckError(f"{name}: master {component['master']} has no SIZE in the LEFs")
        kind = master["class"]
        if not kind.startswith("CORE"):
            macros += 1
            continue
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        cells.append(name)
        cell_area += master["size"][0] * master["size"][1]

    # names against the plan and the recipe
    cells_of = {role: (cell, count) for role, cell, count in recipe}
    members = {}
    for name in spares:
        match = MEMBER_NAME.match(name)
        if match:
            cluster, role, index = match.groups()
            if cluster in plan and role in cells_of and str(int(index)) == index \
                    and 1 <= int(index) <= cells_of[role][1]:
                members[name] = (cluster, role)
                continue
        report.fail("unplanned spare", f"{name} ({components[name]['master']}) is not named by the plan "
                                       f"and the recipe")
    if not spares:
        report.fail("no spare cells", "the DEF holds no eco_spare_ instance")

    clusters = {cluster: {"cells": [], "complete": True} for cluster in plan}
    good = set()
    for cluster in plan:
        expected = [(f"{PREFIX}{cluster}_{role}_{index}", role, cell)
                    for role, cell, count in recipe for index in range(1, count + 1)]
        present = [entry for entry in expected if entry[0] in components]
        if not present:
            clusters[cluster]["complete"] = False
            if spares:
                report.fail("missing cluster", f"{cluster}: none of its {len(expected)} cells is in the DEF")
            continue
        for name, role, cell in expected:
            if name not in components:
                clusters[cluster]["complete"] = False
                report.fail("missing", f"{name} (cluster {cluster}, {cell}) is not in the DEF")
                continue
            clusters[cluster]["cells"].append(name)
            if components[name]["master"] != cell:
                clusters[cluster]["complete"] = False
                report.fail("wrong cell", f"{name} (cluster {cluster}) is a {components[name]['master']}, "
                                          f"the recipe gives {cell}")
                continue
            good.add(name)

    ties = {name for name in good if members[name][1] == "tie"}
    spare_cells = good - ties

    def describe(member):
        return f"port {member[1]}" if member[0] == "PIN" else f"{member[0]} {member[1]}"

    def pin_of(member, direction):
        master = masters.get(components[member[0]]["master"]) if member[0] in components else None
        return master is not None and member[1] in signal_pins(master, direction)

    def spare_input(member, cluster):
        entry = members.get(member[0])
        return entry is not None and entry[0] == cluster and entry[1] != "tie" and pin_of(member, "INPUT")

    # tie-off of spare inputs
    for name in sorted(spare_cells):
        cluster = members[name][0]
        master = masters[components[name]["master"]]
        for pin in signal_pins(master, "INPUT"):
            where = f"{name} (cluster {cluster}) pin {pin}"
            net_name = pin_net.get((name, pin))
            if net_name is None:
                report.fail("floating input", f"{where} is on no net")
                continue
            net = nets[net_name]
            drivers = [member for member in net["members"] if member[0] in ties
                       and members[member[0]][0] == cluster and pin_of(member, "OUTPUT")]
            others = [member for member in net["members"] if member not in drivers
                      and not spare_input(member, cluster)]
            if net["special"]:
                report.fail("not tied", f"{where} is on the supply net {net_name}")
            elif not drivers:
                report.fail("not tied", f"{where} is on net {net_name}, which no tie cell of cluster {cluster} "
                                        f"drives")
            elif len(drivers) > 1:
                report.fail("not tied", f"{where} is on net {net_name}, which {len(drivers)} tie cells of "
                                        f"cluster {cluster} drive")
            elif others:
                report.fail("not tied", f"{where} is on net {net_name}, which also holds "
                                        + ", ".join(describe(member) for member in others[:4]))

    # tie cells
    tie_loads = {}
    for name in sorted(ties):
        cluster = members[name][0]
        master = masters[components[name]["master"]]
        for pin in signal_pins(master, "OUTPUT"):
            where = f"{name} (cluster {cluster}) pin {pin}"
            net_name = pin_net.get((name, pin))
            if net_name is None:
                report.fail("tie unconnected", f"{where} is on no net")
                continue
            loads = [member for member in nets[net_name]["members"] if spare_input(member, cluster)]
            tie_loads[name] = len(loads)
            if not loads:
                report.fail("tie unconnected", f"{where} drives no spare input on net {net_name}")
            if len(loads) > options.max_tie_loads:
                report.fail("tie overloaded", f"{where} drives {len(loads)} inputs on net {net_name}, "
                                              f"limit {options.max_tie_loads}")
            if net_name != f"{name}_net":
                report.fail("tie net misnamed", f"{where} is on net {net_name}, expected {name}_net")

    # open outputs
    for name in sorted(spare_cells):
        cluster = members[name][0]
        for pin in signal_pins(masters[components[name]["master"]], "OUTPUT"):
            net_name = pin_net.get((name, pin))
            if net_name is None:
                continue
            others = [member for member in nets[net_name]["members"] if member != (name, pin)]
            if others:
                report.fail("output connected", f"{name} (cluster {cluster}) pin {pin} is on net {net_name} with "
                            + ", ".join(describe(member) for member in others[:4]))

    # spare flops: scan chains and clock tree
    for name in sorted(spare_cells):
        master_name = components[name]["master"]
        if not FLOP_MASTER.match(master_name):
            continue
        cluster = members[name][0]
        master = masters[master_name]
        clocks = clock_pins(master)
        for pin in signal_pins(master, "INPUT") + signal_pins(master, "OUTPUT"):
            net_name = pin_net.get((name, pin))
            if net_name is None:
                continue
            net = nets[net_name]
            where = f"{name} (cluster {cluster}) pin {pin} on net {net_name}"
            foreign = [member for member in net["members"] if member[0] != "PIN"
                       and not member[0].startswith(PREFIX)]
            ports = [member for member in net["members"] if member[0] == "PIN"]
            if pin in clocks:
                reasons = []
                if net["use"] == "CLOCK":
                    reasons.append("the net is USE CLOCK")
                for member in ports:
                    port = design["ports"].get(member[1], {})
                    kind = "clock port" if port.get("use") == "CLOCK" else "port"
                    reasons.append(f"{kind} {member[1]}")
                reasons.extend(describe(member) for member in foreign)
                if reasons:
                    report.fail("spare flop on the clock tree", f"{where}: " + ", ".join(reasons[:4]))
                continue
            reasons = [f"scan port {member[1]}" for member in ports
                       if fnmatch.fnmatchcase(member[1], options.scan_ports)]
            reasons.extend(describe(member) for member in foreign)
            if reasons:
                report.fail("spare flop in a scan chain", f"{where}: " + ", ".join(reasons[:4]))

    # cluster centres and spread
    centres = {}
    boxes = {}
    for cluster, entry in clusters.items():
        if not entry["cells"]:
            continue
        for name in entry["cells"]:
            if components[name]["master"] in masters:
                boxes[name] = cell_box(components[name], masters, units)
        placed = [boxes[name] for name in entry["cells"] if name in boxes]
        centre = centre_of((min(box[0] for box in placed), min(box[1] for box in placed),
                            max(box[2] for box in placed), max(box[3] for box in placed)))
        entry["centre"] = centre
        for name in entry["cells"]:
            if name not in boxes:
                continue
            x, y = centre_of(boxes[name])
            gap = abs(x - centre[0]) + abs(y - centre[1])
            if gap > radius:
                report.fail("cluster spread", f"{name} (cluster {cluster}) is {gap / units:.3f} um from the "
                                              f"cluster's centre, limit {options.cluster_radius:g} um")
        if entry["complete"]:
            centres[cluster] = centre

    # distance from every placed cell to a complete cluster
    points = list(centres.values())
    worst = (None, -1.0)
    over = 0
    for name in cells:
        x, y = centre_of(cell_box(components[name], masters, units))
        gap = min((abs(x - cx) + abs(y - cy) for cx, cy in points), default=float("inf"))
        if gap > limit:
            over += 1
        if gap > worst[1]:
            worst = (name, gap)
    if over:
        if points:
            report.fail("too far", f"{plural(over, 'cell')} more than {options.distance:g} um from a complete "
                                   f"cluster, the worst is {worst[0]} at {worst[1] / units:.3f} um")
        else:
            report.fail("too far", f"no complete cluster, so none of the {over} cells has one within "
                                   f"{options.distance:g} um")

    cluster_area = sum(masters[components[name]["master"]]["size"][0]
                       * masters[components[name]["master"]]["size"][1] for name in good)
    return {"cells": cells, "cell_area": cell_area, "macros": macros, "members": members, "good": good,
            "ties": ties, "spare_cells": spare_cells, "clusters": clusters, "complete": len(centres),
            "cluster_area": cluster_area, "worst": worst, "tie_loads": tie_loads, "boxes": boxes}


# spare list

def list_rows(level, design, masters, recipe, result, copies):
    units = design["units"]
    components = design["components"]
    order = {role: position for position, (role, _cell, _count) in enumerate(recipe)}
    rows = []
    names = sorted(result["good"], key=lambda name: (result["members"][name][0],
                                                      order[result["members"][name][1]],
                                                      int(name.rsplit("_", 1)[1])))
    for name in names:
        cluster, role = result["members"][name]
        component = components[name]
        master = masters[component["master"]]
        direction = "OUTPUT" if role == "tie" else "INPUT"
        tie_nets = " ".join(f"{pin}={design['pin_net'].get((name, pin), '')}"
                            for pin in signal_pins(master, direction))
        own = [level, name, cluster, role, component["master"], f"{component['x'] / units:.3f}",
               f"{component['y'] / units:.3f}", component["orient"]]
        if not copies:
            rows.append(own + ["", own[5], own[6], component["orient"], tie_nets])
            continue
        if component["orient"] not in ORIENT_SIGNS:
            raise CheckError(f"{name}: orientation {component['orient']} cannot be placed in the block")
        for copy in copies:
            x1, y1, _x2, _y2 = copy.box(*result["boxes"][name])
            rows.append(own + [copy.name, f"{x1 / units:.3f}", f"{y1 / units:.3f}",
                               copy.orientation(component["orient"]), tie_nets])
    return rows


def write_list(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(LIST_COLUMNS)
        writer.writerows(rows)


def remove_stale(path):
    if path and os.path.exists(path):
        os.remove(path)


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("partition", "top"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--distance", type=float, default=40.0, help="um, x plus y")
    parser.add_argument("--max-tie-loads", type=int, default=8)
    parser.add_argument("--cluster-radius", type=float, default=10.0, help="um, x plus y")
    parser.add_argument("--scan-ports", default="scan_*", help="glob on port names")
    parser.add_argument("--block-def", help="the top's DEF, for the copies of a partition")
    parser.add_argument("--copies", help="glob on the copies' instance names in --block-def")
    parser.add_argument("--list", help="spare list to write, CSV")
    options = parser.parse_args()

    started = time.time()
    try:
        if bool(options.block_def) != bool(options.copies):
            raise CheckError("--block-def and --copies go together")
        if options.level == "partition" and options.list and not options.block_def:
            raise CheckError("the partition's list needs --block-def and --copies")
        masters = read_lefs(options.lef)
        recipe = read_recipe(options.recipe, masters)
        plan = read_plan(options.plan)
        design = read_def(options.def_path)
        copies = read_copies(options.block_def, options.copies, design, masters) if options.block_def else []
        report = Report()
        result = check(design, masters, recipe, plan, options, report)
        rows = list_rows(options.level, design, masters, recipe, result, copies)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        remove_stale(options.list)
        print(f"spare check error: {error}", file=sys.stderr)
        return 2

    units = design["units"]
    worst_name, worst_gap = result["worst"]
    cell_area = result["cell_area"]
    share = 100 * result["cluster_area"] / cell_area if cell_area else 0.0
    print(f"spare check of {options.def_path} ({options.level})")
    print(f"clusters         {len(plan)} planned, {result['complete']} complete")
    print(f"spare cells      {len(result['spare_cells'])}")
    print(f"tie cells        {len(result['ties'])}")
    print(f"standard cells   {len(result['cells'])}, {cell_area:.3f} um2, "
          f"besides {plural(result['macros'], 'macro')}")
    print(f"cluster area     {result['cluster_area']:.3f} um2, {share:.2f}% of the standard-cell area")
    if worst_name is None:
        print("worst distance   no standard cell")
    elif worst_gap == float("inf"):
        print("worst distance   no complete cluster")
    else:
        print(f"worst distance   {worst_gap / units:.3f} um, {worst_name}")
    if result["tie_loads"]:
        heaviest = max(sorted(result["tie_loads"]), key=result["tie_loads"].get)
        print(f"max tie loads    {result['tie_loads'][heaviest]}, {heaviest}")
    else:
        print("max tie loads    no tie cell")
    for copy in copies:
        print(f"copy             {copy.name} at ({copy.x / units:.3f}, {copy.y / units:.3f}) {copy.orient}")
    for cluster, (reason, aim_x, aim_y) in plan.items():
        entry = result["clusters"][cluster]
        if "centre" in entry:
            x, y = entry["centre"][0] / units, entry["centre"][1] / units
            state = "complete" if entry["complete"] else "incomplete"
            print(f"cluster {cluster}      centre ({x:.3f}, {y:.3f}), {abs(x - aim_x) + abs(y - aim_y):.3f} um "
                  f"from its aim, {len(entry['cells'])} cells, {state}, {reason}")
        else:
            print(f"cluster {cluster}      absent, {reason}")
    for message in report.messages:
        print(message)

    if report.messages:
        # A failed run removes the old list, so that make cannot take it for a current one.
        remove_stale(options.list)
        print(f"spare check FAIL, {plural(len(report.messages), 'message')}, {time.time() - started:.1f} s")
        return 1
    if options.list:
        write_list(options.list, rows)
        print(f"spare list       {options.list}, {len(rows)} rows")
    print(f"spare check PASS, {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    # A crash exits with 2 like any other error, so that it never reads as a finding of the check.
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
