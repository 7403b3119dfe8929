#!/usr/bin/env python3
"""Check that the flat DEF of the block holds every cell and supply pin of the top and of each copy, in place."""

import argparse
import re
import sys
from collections import Counter

# Orientation matrices (a, b, c, d) map a cell point (x, y) to (a x + b y, c x + d y).
ORIENTS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
MATRIX_ORIENT = {matrix: name for name, matrix in ORIENTS.items()}

NUMBER = r"-?\d+"
POINT = rf"\( ({NUMBER}) ({NUMBER}) \)"
COMPONENT = re.compile(rf"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED) {POINT} (\w+) ;$")
SECTION = re.compile(r"^([A-Z]+) (\d+) ;$")
POINTS = re.compile(POINT)
SNET_HEADER = re.compile(r"^- (\S+)((?: \( \S+ \S+ \))*)(?: \+ USE (\w+))?$")
WIRE = re.compile(rf"^(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)(?: \+ SHAPE (\w+))? {POINT}"
                  rf"((?: {POINT})*)(?: ([A-Za-z]\S*))?(?: ;)?$")
SNET_RECT = re.compile(rf"^\+ RECT (\S+) {POINT} {POINT}(?: ;)?$")
PIN_PART = re.compile(rf"^(?:- \S+|NET \S+|SPECIAL|DIRECTION \w+|USE \w+|PORT|LAYER \S+ {POINT} {POINT}"
                      rf"|(?:FIXED|PLACED) {POINT} \w+)$")
VIA_LINE = re.compile(r"^- (\S+)((?: \+ \S+(?: [^+;]+)?)*) ;$")
HEADER_WORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                "GCELLGRID", "HISTORY", "TECHNOLOGY", "PROPERTYDEFINITIONS")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, name, text):
        if ok:
            self.passed += 1
            print(f"pass {name}: {text}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {text}")


# transforms

def multiply(first, second):
    a, b, c, d = first
    e, f, g, h = second
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def place_box(matrix, x, y, width, height, box):
    """Map a box given in a master's frame (size width x height) placed at (x, y) with matrix."""
    a, b, c, d = matrix
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), (width, height))]
    shift_x = x - min(px for px, _ in corners)
    shift_y = y - min(py for _, py in corners)
    points = [(a * px + b * py + shift_x, c * px + d * py + shift_y)
              for px, py in ((box[0], box[1]), (box[2], box[3]))]
    xs = sorted(px for px, _ in points)
    ys = sorted(py for _, py in points)
    return (xs[0], ys[0], xs[1], ys[1])


# LEF

def read_lef(paths, units, unparsed, pins=False):
    """Master sizes, and with pins the supply pin rectangles of every master."""
    sizes = {}
    supply = {}
    for path in paths:
        macro = pin = layer = None
        pin_use = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
                elif macro and words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        unparsed.append(f"{path}:{number}")
                        continue
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin, pin_use, layer = words[1], None, None
                elif macro and pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and pin and words[0] == "USE":
                    pin_use = words[1]
                    if pins and pin_use in ("POWER", "GROUND"):
                        supply.setdefault(macro, {}).setdefault(pin, [])
                elif macro and pin and pins and pin_use in ("POWER", "GROUND"):
                    if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                        values = [round(float(word) * units) for word in words[1:5]]
                        supply[macro][pin].append((layer, *values))
                    elif words[0] not in ("PORT", "END", "DIRECTION", "SHAPE"):
                        unparsed.append(f"{path}:{number}: {line.strip()}")
    return sizes, supply


# DEF

def read_def(path, wanted, unparsed):
    """Header lines and the lines of the wanted sections; other sections are passed over by name."""
    header = {}
    rows = 0
    sections = {}
    section = None
    declared = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is not None:
                if text == f"END {section}":
                    section = None
                elif section in wanted:
                    sections[section].append((number, text))
                continue
            if text == "END DESIGN":
                break
            match = SECTION.match(text)
            if match:
                section = match.group(1)
                declared[section] = int(match.group(2))
                sections[section] = []
                continue
            words = text.split()
            if words[0] in HEADER_WORDS and words[-1] == ";":
                if words[0] == "ROW":
                    rows += 1
                header.setdefault(words[0], words)
            else:
                unparsed.append(f"{path}:{number}: {text[:80]}")
    if section is not None:
        unparsed.append(f"{path}: section {section} not closed")
    return header, sections, declared, rows


def read_components(path, lines, unparsed):
    components = {}
    for number, text in lines:
        match = COMPONENT.match(text)
        if not match:
            unparsed.append(f"{path}:{number}: {text[:80]}")
            continue
        name, master, status, x, y, orient = match.groups()
        if orient not in ORIENTS:
            unparsed.append(f"{path}:{number}: orientation {orient}")
            continue
        components[name] = (master, status, int(x), int(y), orient)
    return components


def read_special_nets(path, lines, unparsed):
    """Per net the RECT shapes and the via placements (via, x, y), and a count of every wiring segment."""
    rects = {}
    vias = {}
    segments = Counter()
    net = None
    for number, text in lines:
        if text == ";":
            net = None
            continue
        if net is None:
            match = SNET_HEADER.match(text)
            if match:
                net = match.group(1)
                rects.setdefault(net, set())
                vias.setdefault(net, [])
                continue
        elif text.startswith("+ RECT"):
            match = SNET_RECT.match(text)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                rects[net].add((layer, int(x1), int(y1), int(x2), int(y2)))
                if text.endswith(";"):
                    net = None
                continue
        else:
            match = WIRE.match(text)
            if match:
                layer, width, shape, x, y, more, *_rest, via = match.groups()
                if via:
                    vias[net].append((via, int(x), int(y)))
                points = ((int(x), int(y)),) + tuple((int(px), int(py)) for px, py in POINTS.findall(more))
                segments[(net, layer, int(width), shape, points, via)] += 1
                if text.endswith(";"):
                    net = None
                continue
        unparsed.append(f"{path}:{number}: {text[:80]}")
    return rects, vias, segments


def via_metals(path, lines, unparsed):
    metals = {}
    for number, text in lines:
        match = VIA_LINE.match(text)
        if not match:
            unparsed.append(f"{path}:{number}: {text[:80]}")
            continue
        words = match.group(2).split()
        names = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                names.update(words[index + 1:index + 4])
            elif word == "RECT":
                names.add(words[index + 1])
        metals[match.group(1)] = tuple(sorted(name for name in names if re.fullmatch(r"M\d+", name)))
    return metals


def sample(items, count=3):
    items = list(items)
    text = "; ".join(str(item) for item in items[:count])
    return text + (" ..." if len(items) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-master", default="vdb_partition")
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()
    results = Results()

    # inputs
    unparsed = {}
    for name in ("lef", "top", "partition", "flat"):
        unparsed[name] = []
    sizes, _ = read_lef(args.lef, args.units, unparsed["lef"])
    part_sizes, part_supply = read_lef([args.partition_lef], args.units, unparsed["lef"], pins=True)
    sizes.update(part_sizes)
    top_header, top_sections, top_declared, _ = read_def(args.top_def, {"COMPONENTS", "SPECIALNETS"},
                                                         unparsed["top"])
    part_header, part_sections, part_declared, _ = read_def(args.partition_def, {"COMPONENTS", "SPECIALNETS"},
                                                            unparsed["partition"])
    flat_header, flat_sections, flat_declared, flat_rows = read_def(
        args.flat, {"COMPONENTS", "SPECIALNETS", "PINS", "VIAS"}, unparsed["flat"])
    top_components = read_components(args.top_def, top_sections.get("COMPONENTS", []), unparsed["top"])
    part_components = read_components(args.partition_def, part_sections.get("COMPONENTS", []),
                                      unparsed["partition"])
    flat_components = read_components(args.flat, flat_sections.get("COMPONENTS", []), unparsed["flat"])
    flat_rects, flat_vias, flat_segments = read_special_nets(args.flat, flat_sections.get("SPECIALNETS", []),
                                                             unparsed["flat"])
    _, _, top_segments = read_special_nets(args.top_def, top_sections.get("SPECIALNETS", []), unparsed["top"])
    _, _, part_segments = read_special_nets(args.partition_def, part_sections.get("SPECIALNETS", []),
                                            unparsed["partition"])
    metals = via_metals(args.flat, flat_sections.get("VIAS", []), unparsed["flat"])
    for number, text in flat_sections.get("PINS", []):
        parts = text.removesuffix(" ;").removeprefix("+ ").split(" + ")
        if not all(PIN_PART.match(part) for part in parts):
            unparsed["flat"].append(f"{args.flat}:{number}: {text[:80]}")

    for name, path, declared, found in (
            ("top", args.top_def, top_declared, top_components),
            ("partition", args.partition_def, part_declared, part_components),
            ("flat", args.flat, flat_declared, flat_components)):
        if "COMPONENTS" not in declared:
            unparsed[name].append(f"{path}: no COMPONENTS section")
        elif declared["COMPONENTS"] != len(found):
            unparsed[name].append(f"{path}: COMPONENTS {declared['COMPONENTS']} declared, {len(found)} read")
    for key, path in (("top", args.top_def), ("partition", args.partition_def), ("flat", args.flat)):
        header = {"top": top_header, "partition": part_header, "flat": flat_header}[key]
        if "DIEAREA" not in header or "UNITS" not in header:
            unparsed[key].append(f"{path}: no DIEAREA or UNITS")
        elif int(header["UNITS"][3]) != args.units:
            unparsed[key].append(f"{path}: UNITS {header['UNITS'][3]}, expected {args.units}")
    for name, lines in unparsed.items():
        results.report(not lines, f"read {name}", f"{len(lines)} unparsed lines" +
                       (f" ({sample(lines)})" if lines else ""))

    # copies as the top places the abstract
    if args.partition_master not in sizes:
        results.report(False, "abstract size", f"no SIZE for {args.partition_master}")
        return finish(results)
    width, height = sizes[args.partition_master]
    die = part_header.get("DIEAREA", [])
    results.report(die[1:8] == ["(", "0", "0", ")", "(", str(width), str(height)], "abstract size",
                   f"abstract {width} x {height}, partition DIEAREA {' '.join(die[1:9])}")
    copies = {name: value for name, value in top_components.items() if value[0] == args.partition_master}
    results.report(len(copies) > 0, "copies in the top", f"{len(copies)} ({', '.join(sorted(copies))})")

    missing_masters = sorted({value[0] for value in part_components.values() if value[0] not in sizes}
                             | {value[0] for value in top_components.values() if value[0] not in sizes})
    if missing_masters:
        results.report(False, "master sizes", f"no LEF SIZE for {sample(missing_masters)}")
        return finish(results)

    # the top's own cells
    own = {name: value for name, value in top_components.items() if name not in copies}
    absent = [name for name in own if name not in flat_components]
    moved = [name for name in own if name in flat_components and flat_components[name] != own[name]]
    results.report(not absent and not moved, "top cells",
                   f"{len(own) - len(absent) - len(moved)} of {len(own)} present and unmoved, "
                   f"{len(absent)} missing, {len(moved)} changed" +
                   (f" ({sample(absent + moved)})" if absent or moved else ""))

    expected_names = set(own)
    for copy in sorted(copies):
        expected_names.update(f"{copy}/{name}" for name in part_components)
    stray = [name for name in flat_components if name not in expected_names]
    results.report(not stray, "stray cells", f"{len(stray)} cells in the flat DEF that neither source holds"
                   + (f" ({sample(stray)})" if stray else ""))

    # each copy's cells
    for copy in sorted(copies):
        _, _, copy_x, copy_y, copy_orient = copies[copy]
        copy_matrix = ORIENTS[copy_orient]
        copy_box = (copy_x, copy_y, copy_x + width, copy_y + height)
        if copy_orient in ("E", "W", "FE", "FW"):
            copy_box = (copy_x, copy_y, copy_x + height, copy_y + width)
        found = 0
        missing = []
        misplaced = []
        outside = []
        for name, (master, status, x, y, orient) in part_components.items():
            flat_name = f"{copy}/{name}"
            if flat_name not in flat_components:
                missing.append(name)
                continue
            found += 1
            cell_width, cell_height = sizes[master]
            local = place_box(ORIENTS[orient], x, y, cell_width, cell_height, (0, 0, cell_width, cell_height))
            box = place_box(copy_matrix, copy_x, copy_y, width, height, local)
            expected = (master, status, box[0], box[1], MATRIX_ORIENT[multiply(copy_matrix, ORIENTS[orient])])
            actual = flat_components[flat_name]
            if actual != expected:
                misplaced.append(f"{flat_name} {actual[0]} at {actual[2]} {actual[3]} {actual[4]}, "
                                 f"expected {expected[2]} {expected[3]} {expected[4]}")
            flat_master, _, flat_x, flat_y, flat_orient = actual
            flat_width, flat_height = sizes.get(flat_master, (0, 0))
            if flat_orient in ("E", "W", "FE", "FW"):
                flat_width, flat_height = flat_height, flat_width
            if not (copy_box[0] <= flat_x and flat_x + flat_width <= copy_box[2]
                    and copy_box[1] <= flat_y and flat_y + flat_height <= copy_box[3]):
                outside.append(flat_name)
        results.report(not missing, f"{copy} cells",
                       f"{found} of {len(part_components)} present" +
                       (f", missing {sample(missing)}" if missing else ""))
        results.report(not outside, f"{copy} inside its box",
                       f"{found - len(outside)} of {found} inside ({' '.join(map(str, copy_box))})" +
                       (f", outside {sample(outside)}" if outside else ""))
        results.report(not misplaced, f"{copy} cells in place",
                       f"{found - len(misplaced)} of {found} where the copy's origin and orientation "
                       f"({copy_x} {copy_y} {copy_orient}) put them" +
                       (f", {len(misplaced)} moved ({sample(misplaced, 2)})" if misplaced else ""))

    # each copy's supply pins against the abstract's pins placed by the top
    claimed = set()
    for copy in sorted(copies):
        _, _, copy_x, copy_y, copy_orient = copies[copy]
        pins = part_supply.get(args.partition_master, {})
        if not pins:
            results.report(False, f"{copy} supply pins", "the abstract has no supply pins")
            continue
        for net in sorted(pins):
            expected = {(layer, *place_box(ORIENTS[copy_orient], copy_x, copy_y, width, height, box))
                        for layer, *box in pins[net]}
            present = flat_rects.get(net, set())
            lost = expected - present
            claimed.update((net, rect) for rect in expected)
            results.report(bool(expected) and not lost, f"{copy} {net} pins",
                           f"{len(expected) - len(lost)} of {len(expected)} abstract pin shapes in the flat DEF"
                           + (f", missing {sample(sorted(lost), 2)}" if lost else ""))

        # the top's vias that land on the copy from above must meet its pin shapes
        for net in sorted(pins):
            pin_layers = {layer for layer, *_ in pins[net]}
            shapes = [rect for rect in flat_rects.get(net, set())
                      if rect[0] in pin_layers and copy_x <= rect[1] <= copy_x + width
                      and copy_y <= rect[2] <= copy_y + height]
            over = []
            for via, x, y in flat_vias.get(net, []):
                layers = metals.get(via, ())
                if not layers or min(layers, key=lambda name: int(name[1:])) not in pin_layers:
                    continue
                if copy_x < x < copy_x + width and copy_y < y < copy_y + height:
                    over.append((via, x, y))
            off = [(via, x, y) for via, x, y in over
                   if not any(rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in shapes)]
            results.report(bool(over) and not off, f"{copy} {net} landing vias",
                           f"{len(over) - len(off)} of {len(over)} vias onto {'/'.join(sorted(pin_layers))} "
                           f"over the copy sit on its pin shapes" + (f", off {sample(off, 2)}" if off else ""))

    # special wiring of the top and of each copy, segment by segment
    available = Counter(flat_segments)
    sources = [("top wiring", top_segments, None)]
    for copy in sorted(copies):
        _, _, copy_x, copy_y, copy_orient = copies[copy]
        placed = Counter()
        for (net, layer, wire_width, shape, points, via), count in part_segments.items():
            moved_points = tuple(place_box(ORIENTS[copy_orient], copy_x, copy_y, width, height,
                                           (x, y, x, y))[:2] for x, y in points)
            placed[(net, layer, wire_width, shape, moved_points, via)] += count
        sources.append((f"{copy} wiring", placed, copy))
    for name, segments, copy in sources:
        lost = []
        for key, count in segments.items():
            taken = min(count, available[key])
            available[key] -= taken
            if taken < count:
                lost.append(key)
        total = sum(segments.values())
        results.report(total > 0 and not lost, name,
                       f"{total - len(lost)} of {total} special wiring segments in the flat DEF"
                       + (f", {len(lost)} missing ({sample(lost, 2)})" if lost else ""))
    leftover = [key for key, count in available.items() if count > 0]
    results.report(not leftover, "stray wiring", f"{sum(available.values())} segments that neither source holds"
                   + (f" ({sample(leftover, 2)})" if leftover else ""))

    extra = [(net, rect) for net, rects in flat_rects.items() for rect in rects if (net, rect) not in claimed]
    results.report(not extra, "stray pin shapes", f"{len(extra)} RECT shapes that match no copy's pin"
                   + (f" ({sample(extra, 2)})" if extra else ""))
    return finish(results)


def finish(results):
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
