#!/usr/bin/env python3
"""Write one flat DEF of the whole block: the top's cells and grid plus every partition copy's own."""

import argparse
import sys
import time

ORIENT_SIGNS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
SIGNS_ORIENT = {signs: name for name, signs in ORIENT_SIGNS.items()}
STATUS_WORDS = ("ROUTED", "FIXED", "COVER")


class DefError(Exception):
    pass


# LEF sizes

def read_lef_sizes(paths, units):
    macros = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name = words
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind = name = None
                elif words[0] == "SIZE" and kind and len(words) >= 4 and words[2] == "BY":
                    size = (round(float(words[1]) * units), round(float(words[3]) * units))
                    (macros if kind == "MACRO" else sites)[name] = size
    return macros, sites


# DEF reading

def read_sections(path):
    """Split a DEF into header lines and named sections of statements (token lists)."""
    header = []
    sections = {}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "END" and len(words) == 2 and words[1] == "DESIGN":
                    break
                if words[-1] == ";" and len(words) >= 3 and words[0] in (
                        "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES",
                        "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PINPROPERTIES",
                        "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES"):
                    section = words[0]
                    sections[section] = {"count": int(words[1]), "statements": []}
                    if section == "NETS":
                        skip_to_end(handle, "NETS")
                        section = None
                    continue
                header.append((number, words))
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise DefError(f"{path}:{number}: statement without ';' before END {section}")
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                sections[section]["statements"].append(statement)
                statement = []
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    for name, body in sections.items():
        if name != "NETS" and len(body["statements"]) != body["count"]:
            raise DefError(f"{path}: {name} declares {body['count']} items, holds {len(body['statements'])}")
    return header, sections


def skip_to_end(handle, section):
    for line in handle:
        words = line.split()
        if words[:2] == ["END", section]:
            return
    raise DefError(f"section {section} has no END")


def header_value(header, keyword):
    for _, words in header:
        if words[0] == keyword:
            return words
    raise DefError(f"no {keyword} line")


def parse_component(tokens):
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError("bad component: " + " ".join(tokens))
    component = {"name": tokens[1], "master": tokens[2], "source": None}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] != "+":
            raise DefError("bad component: " + " ".join(tokens))
        keyword = tokens[position + 1]
        if keyword == "SOURCE":
            component["source"] = tokens[position + 2]
            position += 3
        elif keyword in ("PLACED", "FIXED") and tokens[position + 2] == "(" and tokens[position + 5] == ")":
            component["status"] = keyword
            component["x"] = int(tokens[position + 3])
            component["y"] = int(tokens[position + 4])
            component["orient"] = tokens[position + 6]
            position += 7
        else:
            raise DefError("unsupported component field: " + " ".join(tokens))
    if "status" not in component:
        raise DefError("unplaced component: " + " ".join(tokens))
    return component


def parse_pin(tokens):
    """Name, net and the list of ports; each port is (layer shapes, status, x, y, orient)."""
    pin = {"name": tokens[1], "net": None, "ports": [], "tokens": tokens}
    position = 2
    port = None
    while position < len(tokens) - 1:
        if tokens[position] != "+":
            raise DefError("bad pin: " + " ".join(tokens))
        keyword = tokens[position + 1]
        if keyword == "NET":
            pin["net"] = tokens[position + 2]
            position += 3
        elif keyword in ("DIRECTION", "USE"):
            position += 3
        elif keyword == "SPECIAL":
            position += 2
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            position += 2
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            box = tokens[position + 3:position + 11]
            if box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise DefError("unsupported pin shape: " + " ".join(tokens[position:position + 11]))
            port["shapes"].append((tokens[position + 2], int(box[1]), int(box[2]), int(box[5]), int(box[6])))
            position += 11
        elif keyword in ("PLACED", "FIXED", "COVER") and tokens[position + 2] == "(":
            if port is None:
                raise DefError("pin place without shape: " + " ".join(tokens))
            port["place"] = (int(tokens[position + 3]), int(tokens[position + 4]), tokens[position + 6])
            position += 7
        else:
            raise DefError("unsupported pin field: " + " ".join(tokens[position:position + 6]))
    return pin


def pin_rects(pin):
    """Absolute rectangles of a pin's ports: (layer, x1, y1, x2, y2)."""
    rects = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"pin {pin['name']} has an unplaced port")
        x, y, orient = port["place"]
        if orient not in ORIENT_SIGNS:
            raise DefError(f"pin {pin['name']}: orientation {orient} not supported")
        sx, sy = ORIENT_SIGNS[orient]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            xs = sorted((x + sx * x1, x + sx * x2))
            ys = sorted((y + sy * y1, y + sy * y2))
            rects.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return rects


# special wiring

def parse_special_net(tokens):
    """Header tokens (connections and net attributes) and the wiring items of one special net."""
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError("bad special net")
    name = tokens[1]
    header = []
    items = []
    position = 2
    end = len(tokens) - 1
    while position < end:
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            header.extend(tokens[position:close + 1])
            position = close + 1
        elif token == "+" and tokens[position + 1] in STATUS_WORDS:
            position = parse_wiring(tokens, position + 1, end, items)
        elif token == "+" and tokens[position + 1] == "RECT":
            box = tokens[position + 3:position + 11]
            if box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise DefError("bad RECT in " + name)
            items.append(("rect", tokens[position + 2], int(box[1]), int(box[2]), int(box[5]), int(box[6])))
            position += 11
        elif token == "+" and tokens[position + 1] == "USE":
            header.extend(tokens[position:position + 3])
            position += 3
        else:
            raise DefError(f"special net {name}: unsupported field {' '.join(tokens[position:position + 4])}")
    return name, header, items


def parse_wiring(tokens, position, end, items):
    status = tokens[position]
    position += 1
    while True:
        layer = tokens[position]
        width = int(tokens[position + 1])
        position += 2
        shape = None
        while tokens[position] == "+":
            keyword = tokens[position + 1]
            if keyword == "SHAPE":
                shape = tokens[position + 2]
                position += 3
            else:
                raise DefError(f"unsupported wiring option + {keyword}")
        elements = []
        last = None
        while position < end and tokens[position] not in ("NEW", "+"):
            if tokens[position] == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) != 2:
                    raise DefError("unsupported point: " + " ".join(tokens[position:close + 1]))
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                elements.append(("point", x, y))
                position = close + 1
            else:
                via = tokens[position]
                position += 1
                if position < end and (tokens[position] in ORIENT_SIGNS or tokens[position] == "DO"):
                    raise DefError(f"unsupported via placement after {via}")
                elements.append(("via", via))
        if not elements or elements[0][0] != "point":
            raise DefError("wiring without a start point")
        items.append(("path", status, layer, width, shape, elements))
        if position < end and tokens[position] == "NEW":
            position += 1
            continue
        return position


# vias

def parse_via(tokens):
    """A via definition as a dict of its fields, in file order."""
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError("bad via definition")
    fields = []
    position = 2
    while position < len(tokens) - 1:
        if tokens[position] != "+":
            raise DefError("bad via " + tokens[1])
        keyword = tokens[position + 1]
        following = position + 2
        while following < len(tokens) - 1 and tokens[following] != "+":
            following += 1
        fields.append((keyword, tokens[position + 2:following]))
        position = following
    return {"name": tokens[1], "fields": fields}


def via_layers(via):
    layers = []
    for keyword, values in via["fields"]:
        if keyword == "LAYERS":
            layers.extend(values)
        elif keyword in ("RECT", "POLYGON"):
            layers.append(values[0])
    return layers


def transform_via(via, signs):
    """The via's geometry under a reflection about its own origin."""
    sx, sy = signs
    fields = []
    for keyword, values in via["fields"]:
        if keyword == "RECT":
            layer, _, x1, y1, _, _, x2, y2, _ = values
            xs = sorted((sx * int(x1), sx * int(x2)))
            ys = sorted((sy * int(y1), sy * int(y2)))
            values = [layer, "(", str(xs[0]), str(ys[0]), ")", "(", str(xs[1]), str(ys[1]), ")"]
        elif keyword == "ORIGIN":
            values = [str(sx * int(values[0])), str(sy * int(values[1]))]
        elif keyword == "OFFSET":
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values)
            values = [str(sx * bottom_x), str(sy * bottom_y), str(sx * top_x), str(sy * top_y)]
        elif keyword in ("POLYGON", "PATTERN") and signs != (1, 1):
            raise DefError(f"via {via['name']}: {keyword} under reflection not supported")
        elif keyword not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                             "POLYGON", "PATTERN"):
            raise DefError(f"via {via['name']}: field {keyword} not supported")
        fields.append((keyword, values))
    return {"name": via["name"], "fields": fields}


def via_key(via):
    rects = sorted(tuple(values) for keyword, values in via["fields"] if keyword == "RECT")
    others = tuple((keyword, tuple(values)) for keyword, values in via["fields"] if keyword != "RECT")
    return rects, others


def via_text(via):
    parts = [f"    - {via['name']}"]
    for keyword, values in via["fields"]:
        parts.append(" + " + " ".join([keyword] + values))
    return "".join(parts) + " ;"


# placement of a copy

class Placement:
    def __init__(self, name, x, y, orient, width, height):
        if orient not in ORIENT_SIGNS:
            raise DefError(f"{name}: orientation {orient} not supported")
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

    def contains(self, x, y):
        return self.x <= x <= self.x + self.width and self.y <= y <= self.y + self.height


# writing

def wiring_lines(items, rename_via=None, place=None, keep=None):
    """DEF lines for wiring items; the first line opens with '+ status'."""
    lines = []
    status = None
    for item in items:
        if keep is not None and not keep(item):
            continue
        if item[0] == "rect":
            _, layer, x1, y1, x2, y2 = item
            if place:
                x1, y1, x2, y2 = place.box(x1, y1, x2, y2)
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            status = None
            continue
        _, item_status, layer, width, shape, elements = item
        words = []
        for element in elements:
            if element[0] == "point":
                x, y = place.point(element[1], element[2]) if place else element[1:]
                words.append(f"( {x} {y} )")
            else:
                words.append(rename_via(element[1]) if rename_via else element[1])
        shape_text = f" + SHAPE {shape}" if shape else ""
        opener = "NEW" if status == item_status else f"+ {item_status}"
        status = item_status
        lines.append(f"      {opener} {layer} {width}{shape_text} " + " ".join(words))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition-master", default="vdb_partition")
    parser.add_argument("--test-orient", action="append", default=[], metavar="INSTANCE=ORIENT",
                        help="test only: place a copy with a wrong orientation")
    parser.add_argument("--test-drop-cells", action="append", default=[], metavar="INSTANCE=COUNT",
                        help="test only: leave out a copy's first COUNT components")
    parser.add_argument("--test-drop-pins", action="append", default=[], metavar="INSTANCE",
                        help="test only: leave out a copy's VDD and VSS pin shapes")
    parser.add_argument("--test-drop-top-vias", action="append", default=[], metavar="INSTANCE=BOTTOM-TOP",
                        help="test only: remove the top's vias between two layers over a copy")
    parser.add_argument("--test-drop-rails", action="append", default=[], metavar="INSTANCE=NET",
                        help="test only: remove a copy's M1 followpin rails of one net")
    args = parser.parse_args()
    started = time.time()

    try:
        write_flat(args)
    except DefError as error:
        print(f"flatten: ERROR {error}", file=sys.stderr)
        return 1
    print(f"flatten: wrote {args.out} in {time.time() - started:.1f} s")
    return 0


def pairs(options, kind=str):
    result = {}
    for option in options:
        key, _, value = option.partition("=")
        result[key] = kind(value)
    return result


def write_flat(args):
    top_header, top = read_sections(args.top_def)
    part_header, part = read_sections(args.partition_def)
    units = int(header_value(top_header, "UNITS")[3])
    if int(header_value(part_header, "UNITS")[3]) != units:
        raise DefError("the two DEFs differ in UNITS")
    macros, sites = read_lef_sizes(args.lef, units)

    die = header_value(part_header, "DIEAREA")
    if die[1:4] != ["(", "0", "0"] or len(die) != 10:
        raise DefError("the partition's DIEAREA must start at ( 0 0 )")
    part_width, part_height = int(die[6]), int(die[7])
    if args.partition_master in macros and macros[args.partition_master] != (part_width, part_height):
        raise DefError(f"abstract size {macros[args.partition_master]} differs from the partition's "
                       f"DIEAREA {(part_width, part_height)}")

    # copies and the top's own cells
    wrong_orient = pairs(args.test_orient)
    top_components = []
    copies = []
    for tokens in top["COMPONENTS"]["statements"]:
        component = parse_component(tokens)
        if component["master"] == args.partition_master:
            orient = wrong_orient.get(component["name"], component["orient"])
            copies.append(Placement(component["name"], component["x"], component["y"], orient,
                                    part_width, part_height))
        else:
            top_components.append(component)
    if not copies:
        raise DefError(f"no {args.partition_master} instance in the top")
    by_name = {copy.name: copy for copy in copies}
    for option in (list(wrong_orient) + list(pairs(args.test_drop_cells)) + args.test_drop_pins
                   + list(pairs(args.test_drop_top_vias)) + list(pairs(args.test_drop_rails))):
        if option not in by_name:
            raise DefError(f"no copy named {option}")

    part_components = [parse_component(tokens) for tokens in part["COMPONENTS"]["statements"]]
    for component in part_components:
        if component["master"] not in macros:
            raise DefError(f"no LEF size for {component['master']}")
        if component["orient"] not in ORIENT_SIGNS:
            raise DefError(f"{component['name']}: orientation {component['orient']} not supported")

    # vias: a name in both files keeps one definition, and an asymmetric via gets a reflected copy
    vias = {}
    for tokens in top.get("VIAS", {"statements": []})["statements"]:
        via = parse_via(tokens)
        vias[via["name"]] = via
    part_vias = {}
    for tokens in part.get("VIAS", {"statements": []})["statements"]:
        via = parse_via(tokens)
        name = via["name"]
        if name in vias and via_key(vias[name]) != via_key(via):
            suffix = 1
            while f"{name}_p{suffix}" in vias:
                suffix += 1
            via = {"name": f"{name}_p{suffix}", "fields": via["fields"]}
            vias[via["name"]] = via
        elif name not in vias:
            vias[name] = via
        part_vias[name] = via
    via_names = {}
    for copy in copies:
        for name, via in part_vias.items():
            mirrored = transform_via(via, copy.signs)
            if via_key(mirrored) == via_key(via):
                via_names[(copy.signs, name)] = via["name"]
                continue
            new_name = f"{via['name']}_{copy.orient}"
            if new_name in vias and via_key(vias[new_name]) != via_key(mirrored):
                raise DefError(f"via name {new_name} taken")
            mirrored["name"] = new_name
            vias[new_name] = mirrored
            via_names[(copy.signs, name)] = new_name

    # supply pins of the partition
    part_pins = {}
    for tokens in part["PINS"]["statements"]:
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else None
        if use in ("POWER", "GROUND"):
            pin = parse_pin(tokens)
            part_pins.setdefault(pin["net"], []).extend(pin_rects(pin))

    # special nets
    top_nets = {}
    for tokens in top["SPECIALNETS"]["statements"]:
        name, header, items = parse_special_net(tokens)
        top_nets[name] = (header, items)
    part_nets = {}
    for tokens in part["SPECIALNETS"]["statements"]:
        name, header, items = parse_special_net(tokens)
        part_nets[name] = items
    for name in part_nets:
        if name not in top_nets:
            raise DefError(f"the partition's special net {name} is not in the top")
    for name in part_pins:
        if name not in top_nets:
            raise DefError(f"the partition's supply pin net {name} is not in the top")

    drop_cells = pairs(args.test_drop_cells, int)
    drop_vias = pairs(args.test_drop_top_vias)
    drop_rails = pairs(args.test_drop_rails)

    with open(args.out, "w") as out:
        def write(line):
            out.write(line + "\n")

        for keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
            write(" ".join(header_value(top_header, keyword)))

        # rows of the top and of every copy
        for _, words in top_header:
            if words[0] == "ROW":
                write(" ".join(words))
        for copy in copies:
            for _, words in part_header:
                if words[0] != "ROW":
                    continue
                if len(words) != 14 or words[6] != "DO" or words[8] != "BY" or words[9] != "1":
                    raise DefError("unsupported ROW: " + " ".join(words))
                site_width, site_height = sites[words[2]]
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                x1, y1, _, _ = copy.box(x, y, x + (count - 1) * step + site_width, y + site_height)
                write(f"ROW {copy.name}/{words[1]} {words[2]} {x1} {y1} {copy.orientation(words[5])} "
                      + " ".join(words[6:]))

        write(f"VIAS {len(vias)} ;")
        for via in vias.values():
            write(via_text(via))
        write("END VIAS")

        # components
        total = len(top_components) + sum(len(part_components) - drop_cells.get(copy.name, 0)
                                          for copy in copies)
        write(f"COMPONENTS {total} ;")
        for component in top_components:
            write(component_text(component["name"], component, component["x"], component["y"],
                                 component["orient"]))
        for copy in copies:
            for component in part_components[drop_cells.get(copy.name, 0):]:
                width, height = macros[component["master"]]
                x, y = component["x"], component["y"]
                x1, y1, _, _ = copy.box(x, y, x + width, y + height)
                write(component_text(f"{copy.name}/{component['name']}", component, x1, y1,
                                     copy.orientation(component["orient"])))
        write("END COMPONENTS")

        # the top's supply pins stay as they are
        supply_pins = [tokens for tokens in top.get("PINS", {"statements": []})["statements"]
                       if "SPECIAL" in tokens]
        write(f"PINS {len(supply_pins)} ;")
        for tokens in supply_pins:
            write_statement(write, tokens)
        write("END PINS")

        write(f"SPECIALNETS {len(top_nets)} ;")
        for name, (header, items) in top_nets.items():
            write(f"    - {name} " + " ".join(header))
            keep = None
            if drop_vias:
                keep = top_via_filter(vias, [(by_name[copy], layers) for copy, layers in drop_vias.items()])
            for line in wiring_lines(items, keep=keep):
                write(line)
            for copy in copies:
                keep = None
                if drop_rails.get(copy.name) == name:
                    keep = lambda item: not (item[0] == "path" and item[2] == "M1" and item[4] == "FOLLOWPIN")
                lines = wiring_lines(part_nets.get(name, []),
                                     rename_via=lambda via, signs=copy.signs: via_names[(signs, via)],
                                     place=copy, keep=keep)
                for line in lines:
                    write(line)
                if copy.name in args.test_drop_pins:
                    continue
                for layer, x1, y1, x2, y2 in part_pins.get(name, []):
                    x1, y1, x2, y2 = copy.box(x1, y1, x2, y2)
                    write(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            write("    ;")
        write("END SPECIALNETS")
        write("END DESIGN")


def top_via_filter(vias, targets):
    """Keep every item but the vias between the given layers whose point lies over the given copies."""
    def keep(item):
        if item[0] != "path" or len(item[5]) != 2 or item[5][1][0] != "via":
            return True
        _, x, y = item[5][0]
        via = vias[item[5][1][1]]
        metals = [layer for layer in via_layers(via) if layer.startswith("M")]
        for copy, layers in targets:
            if "-".join(sorted(set(metals))) == layers and copy.contains(x, y):
                return False
        return True
    return keep


def component_text(name, component, x, y, orient):
    source = f" + SOURCE {component['source']}" if component["source"] else ""
    return f"    - {name} {component['master']}{source} + {component['status']} ( {x} {y} ) {orient} ;"


def write_statement(write, tokens):
    text = " ".join(tokens)
    write("    " + text.replace(" + ", "\n      + "))


if __name__ == "__main__":
    sys.exit(main())
