#!/usr/bin/env python3
"""Check that the hand-off abstract and DEF give the block's L and keep out of the notch."""

import argparse
import re
import sys

NUMBER = r"(-?\d+)"
POINT = re.compile(rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)")


class ParseError(Exception):
    pass


def box_points(x1, y1, x2, y2):
    return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]


def inside(point, polygon):
    """Even-odd test of a point that lies on no edge of the polygon."""
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def cells(polygons):
    """Centres of the grid that every vertex of the polygons spans, with their areas."""
    xs = sorted({x for polygon in polygons for x, _ in polygon})
    ys = sorted({y for polygon in polygons for _, y in polygon})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            yield ((x1 + x2) / 2, (y1 + y2) / 2), (x2 - x1) * (y2 - y1)


def same_region(shapes, target):
    """True when the union of the shapes covers exactly the target polygon."""
    for centre, _ in cells(shapes + [target]):
        if any(inside(centre, shape) for shape in shapes) != inside(centre, target):
            return False
    return True


def common_area(shape, box):
    square = box_points(*box)
    return sum(area for centre, area in cells([shape, square]) if inside(centre, shape) and inside(centre, square))


def to_dbu(values, units):
    try:
        return [round(float(value) * units) for value in values]
    except ValueError as error:
        raise ParseError(str(error))


def read_macro(path, name, units=1000):
    """SIZE, obstruction shapes by layer and pin shapes of one macro, in database units."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.S | re.M)
    if not body:
        raise ParseError(f"no MACRO {name}")
    tokens = re.sub(r"#[^\n]*", "", body.group(1)).replace(";", " ; ").split()
    size = None
    obstructions = {}
    pins = []
    section = None
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and section in ("OBS", "PORT"):
            section = "PIN" if section == "PORT" else None
            index += 1
            continue
        if token == "END" and section == "PIN":
            section = None
            index += 2
            continue
        if token in ("PIN", "OBS") and section is None or token == "PORT" and section == "PIN":
            section = token
            layer = None
            index += 2 if token == "PIN" else 1
            continue
        if ";" not in tokens[index:]:
            raise ParseError(f"no ';' after {' '.join(tokens[index:index + 4])}")
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        keyword = statement[0]
        if section is None and keyword == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise ParseError(f"cannot read {' '.join(statement)}")
            size = to_dbu([statement[1], statement[3]], units)
        elif section is None and keyword == "ORIGIN":
            if to_dbu(statement[1:3], units) != [0, 0]:
                raise ParseError("the macro has an ORIGIN other than 0 0")
        elif section in ("OBS", "PORT") and keyword == "LAYER":
            layer = statement[1]
        elif section in ("OBS", "PORT") and keyword in ("RECT", "POLYGON") and layer:
            numbers = to_dbu(statement[3:] if statement[1:2] == ["MASK"] else statement[1:], units)
            if keyword == "RECT" and len(numbers) == 4:
                shape = box_points(*numbers)
            elif keyword == "POLYGON" and len(numbers) >= 8 and len(numbers) % 2 == 0:
                shape = list(zip(numbers[0::2], numbers[1::2]))
            else:
                raise ParseError(f"cannot read {' '.join(statement)}")
            if section == "OBS":
                obstructions.setdefault(layer, []).append(shape)
            else:
                pins.append((layer, shape))
        elif section in ("OBS", "PORT") and keyword != "CLASS":
            raise ParseError(f"cannot read {section} statement {' '.join(statement)}")
    if size is None:
        raise ParseError(f"MACRO {name} has no SIZE")
    return size, obstructions, pins


def defines_overlap(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    layer = re.search(r"^\s*LAYER\s+OVERLAP\s*$(.*?)^\s*END\s+OVERLAP\s*$", text, re.S | re.M)
    return bool(layer and re.search(r"\bTYPE\s+OVERLAP\s*;", layer.group(1)))


def read_def(path):
    """Units, die corners and blockage shapes of a DEF."""
    units = None
    die = None
    blockages = []
    statement = ""
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None and words[0] in ("UNITS", "DIEAREA"):
                statement = line
            elif section is None and words[0] == "BLOCKAGES":
                section = "BLOCKAGES"
                continue
            elif section == "BLOCKAGES" and words[:2] == ["END", "BLOCKAGES"]:
                section = None
                continue
            elif section == "BLOCKAGES" or statement:
                statement += line
            else:
                continue
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [tuple(int(value) for value in point) for point in POINT.findall(statement)]
            else:
                points = [tuple(int(value) for value in point) for point in POINT.findall(statement)]
                if len(points) == 2 and "RECT" in words:
                    blockages.append((" ".join(words[:3]), box_points(*points[0], *points[1])))
                elif len(points) > 2 and "POLYGON" in words:
                    blockages.append((" ".join(words[:3]), points))
                else:
                    raise ParseError(f"cannot read blockage {' '.join(words)}")
            statement = ""
    if units is None or die is None:
        raise ParseError("no UNITS or no DIEAREA")
    return units, die, blockages


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'pass' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--routed-def", required=True, help="the routed DEF, whose die and notch blockage must agree")
    parser.add_argument("--overlap", required=True, help="technology LEF addition")
    parser.add_argument("--lef", required=True, help="block abstract")
    parser.add_argument("--def", dest="layout", required=True, help="hand-off DEF")
    parser.add_argument("--macro", default="vdb_top")
    args = parser.parse_args()
    report = Report()

    units = 1000
    die = [round(value * units) for value in args.die]
    notch = [round(value * units) for value in args.notch]
    x1, _, x2, y2 = notch
    width, height = die[2], die[3]
    l_shape = [(0, 0), (x1, 0), (x1, y2), (width, y2), (width, height), (0, height)]
    report.check("outline", die[:2] == [0, 0] and notch[1] == 0 and x2 == width and 0 < x1 < width and 0 < y2 < height,
                 f"die {width / units:g} x {height / units:g} um less the notch x {x1 / units:g} to {x2 / units:g}, "
                 f"y 0 to {y2 / units:g}")

    try:
        routed_units, routed_die, routed_blockages = read_def(args.routed_def)
        scale = units / routed_units
        routed_notch = [[round(value * scale) for point in shape[::2] for value in point]
                        for kind, shape in routed_blockages if kind == "- PLACEMENT RECT"]
        good = [round(value * scale) for point in routed_die for value in point] == die and notch in routed_notch
        report.check("routed_def", good, f"{args.routed_def} has the die and a placement blockage over the notch")
    except (OSError, ParseError) as error:
        report.check("routed_def", False, f"{args.routed_def}: {error}")

    try:
        report.check("overlap_layer", defines_overlap(args.overlap),
                     f"{args.overlap} defines LAYER OVERLAP TYPE OVERLAP")
    except OSError as error:
        report.check("overlap_layer", False, str(error))

    try:
        size, obstructions, pins = read_macro(args.lef, args.macro, units)
        report.check("lef_size", size == [width, height],
                     f"SIZE {size[0] / units:g} BY {size[1] / units:g}, the die's bounding box")
        overlap = obstructions.pop("OVERLAP", [])
        good = bool(overlap) and same_region(overlap, l_shape)
        report.check("lef_overlap", good,
                     f"{count(len(overlap), 'shape')} on OVERLAP, {'equal to' if good else 'not'} the L")
        entering = [(layer, shape) for layer, shapes in obstructions.items() for shape in shapes
                    if common_area(shape, notch) > 0]
        detail = f"{count(sum(map(len, obstructions.values())), 'shape')} on {count(len(obstructions), 'layer')}"
        if entering:
            detail += f", {len(entering)} of them in the notch, the first on {entering[0][0]}"
        report.check("lef_obstructions", bool(obstructions) and not entering, detail)
        entering = [layer for layer, shape in pins if common_area(shape, notch) > 0]
        report.check("lef_pins", not entering, f"{count(len(pins), 'pin shape')}, {len(entering)} in the notch")
    except (OSError, ParseError) as error:
        report.check("lef", False, f"{args.lef}: {error}")

    try:
        layout_units, layout_die, blockages = read_def(args.layout)
        scale = units / layout_units
        layout_die = [(round(x * scale), round(y * scale)) for x, y in layout_die]
        good = len(layout_die) == 6 and same_region([layout_die], l_shape)
        report.check("def_diearea", good, f"DIEAREA of {len(layout_die)} points, {'equal to' if good else 'not'} the L")
        entering = [kind for kind, shape in blockages
                    if common_area([(round(x * scale), round(y * scale)) for x, y in shape], notch) > 0]
        report.check("def_blockages", not entering,
                     f"{count(len(blockages), 'blockage')}, {len(entering)} in the notch")
    except (OSError, ParseError) as error:
        report.check("def", False, f"{args.layout}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
