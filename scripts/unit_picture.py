"""Placement by RTL unit and clock tree pictures of a routed DEF, drawn with KLayout."""

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

UNIT_COLORS = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
    0xbcbd22, 0x393b79, 0xf5b700, 0x00a087, 0xa05195, 0x6b8e23,
]
LEVEL_COLORS = [
    0xd62728, 0xff7f0e, 0xe6b800, 0x2ca02c, 0x17becf, 0x1f77b4, 0x9467bd, 0xe377c2, 0x8c564b, 0x393b79,
    0x6b8e23, 0x00a087, 0xa05195, 0x7f7f7f,
]
LAYOUT_COLOR = 0x9a9a9a
TOP_LEVEL_COLOR = 0x4d4d4d
OUTLINE_COLOR = 0x000000

LAYOUT_NAMES = re.compile(
    r"^(clkbuf|clkload|hold|rebuffer|remap|input|output|load_slew|max_length|split|wire|repeater"
    r"|place|sram_clock|regfile_clock|axil_clock_delay|u_partition\d+_clock_delay|ANTENNA)")
DELAY_NAMES = re.compile(r".*clock_delay")
FILL_NAMES = re.compile(r"^(FILLER|TAP|PHY|WELL|DECAP)")
SPARE_NAME = re.compile(r"^eco_spare_(c\d+)_")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lefs(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs


def statements(text, section):
    start = text.find("\n" + section + " ")
    if start < 0:
        return []
    end = text.find("\nEND " + section, start)
    body = text[text.find("\n", start + 1):end]
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(v) for v in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
    design["rows"] = [(int(x), int(y), int(x) + int(n) * int(step)) for x, y, n, step in rows]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
    design["components"] = components

    pins = []
    for statement in statements(text, "PINS"):
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if shape and place:
            x, y = int(place.group(1)), int(place.group(2))
            pins.append((x, y))
    design["pins"] = pins

    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in statement:
            values = [int(v) for v in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
            design["blockages"].append(tuple(values[:4]))

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split(None, 2)[1]
        head, _, rest = statement.partition(" + ")
        connections = CONNECTION.findall(head[head.find(name) + len(name):])
        clock = "USE CLOCK" in statement
        routing = rest if clock else ""
        nets[name] = (connections, clock, routing)
    design["nets"] = nets
    return design


def unit_of(name, master, level_two):
    if FILL_NAMES.match(name):
        return None
    if master.startswith("TIE") or LAYOUT_NAMES.match(name):
        return "layout"
    parts = re.split(r"(?<!\\)[./]", name)
    if len(parts) == 1:
        return "top" if "$_" in name else ""
    first = re.sub(r"\\\[.*", "", parts[0])
    if first in level_two and len(parts) > 2:
        return first + "." + re.sub(r"\\\[.*", "", parts[1])
    return first


def assign_units(design, sizes, level_two, smallest):
    units = {}
    for name, (master, *_rest) in design["components"].items():
        if master in sizes and sizes[master][1] > 1.0:
            continue
        unit = unit_of(name, master, level_two)
        if unit is not None:
            units[name] = unit

    # Synthesis flattened the glue gates into bare _N_ names, so each one takes the unit that
    # most of its neighbours on small signal nets belong to.
    neighbours = collections.defaultdict(list)
    for connections, clock, _ in design["nets"].values():
        if clock or len(connections) > 24:
            continue
        cells = [inst for inst, _ in connections if inst != "PIN" and inst in units]
        for cell in cells:
            if units[cell] == "":
                neighbours[cell].extend(other for other in cells if other != cell)
    for _ in range(6):
        changed = {}
        for cell, others in neighbours.items():
            if units[cell]:
                continue
            votes = collections.Counter(units[o] for o in others if units[o] not in ("", "layout"))
            if votes:
                changed[cell] = votes.most_common(1)[0][0]
        if not changed:
            break
        units.update(changed)
    for cell, unit in units.items():
        if unit == "":
            units[cell] = "top"

    counts = collections.Counter(units.values())
    for cell, unit in units.items():
        if unit not in ("layout", "top") and counts[unit] < smallest:
            units[cell] = "top"
    return units


def cell_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


class Picture:
    def __init__(self, design, args):
        self.design = design
        x1, _, x2, _ = design["die"]
        self.pixel = args.width / ((x2 - x1) * (1.02 + args.legend))
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design["dbu"]
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, color, fill=True, dither=0, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, color, fill, dither, frame, width))
        return self.top.shapes(index)

    def show(self, image, width, height, legend_width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", "0")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, color, fill, dither, frame, line in self.styles:
            props = lay.LayerPropertiesNode()
            props.source = "%d/0@1" % number
            props.fill_color = color
            props.frame_color = color if frame is None else frame
            props.dither_pattern = dither if fill else 1
            props.width = line
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        x1, y1, x2, y2 = self.design["die"]
        margin = (x2 - x1) * 0.01
        box = db.DBox(x1 - margin, y1 - margin, x2 + legend_width, y2 + margin) * self.layout.dbu
        view.save_image_with_options(image, width, height, 0, 1, 0, box, False)


def macro_labels(picture, labels, text):
    narrow = []
    for box, name in sorted(labels, key=lambda item: (item[0].left, item[0].bottom)):
        name = re.sub(r"(\.u_memory)?\.u_macro$", "", name)
        if len(name) * 9 < box.width() * picture.pixel:
            label = db.Text(name, db.Trans(box.center().x, box.center().y), 0, 0)
            label.halign = db.Text.HAlignCenter
            label.valign = db.Text.VAlignCenter
            text.insert(label)
        else:
            narrow.append(name)
    return narrow


def legend(picture, entries, text_layer, scale):
    x1, y1, x2, y2 = picture.design["die"]
    left = round(x2 + scale * 1.5)
    step = round(scale * 2.2)
    y = y2 - step
    for shapes, label in entries:
        if shapes is not None:
            shapes.insert(db.Box(left, y, round(left + scale * 1.6), round(y + scale * 1.3)))
        text_layer.insert(db.Text(label, db.Trans(db.Vector(round(left + scale * 2.2), round(y + scale * 0.15))),
                                  round(scale * 1.1), 0))
        y -= step


def text_scale(design):
    x1, y1, x2, y2 = design["die"]
    return (y2 - y1) / 60.0


def draw_frame(picture, design, args):
    scale = text_scale(design)
    frame = picture.layer(OUTLINE_COLOR, fill=False, width=2)
    x1, y1, x2, y2 = design["die"]
    frame.insert(db.Box(x1, y1, x2, y2))
    sizes = picture.sizes
    macros = picture.layer(0xffffff, dither=0, frame=OUTLINE_COLOR, width=2)
    labels = []
    for name, (master, *_rest) in design["components"].items():
        if master in sizes and sizes[master][1] > 1.0:
            box = cell_box(design, sizes, name)
            macros.insert(box)
            labels.append((box, re.sub(r"\\", "", name)))
    blockage = picture.layer(0x000000, dither=11, frame=0x000000, width=1)
    for x_low, y_low, x_high, y_high in design["blockages"]:
        blockage.insert(db.Box(x_low, y_low, x_high, y_high))
    strip = None
    if args.strip_width:
        strip = picture.layer(0x000000, dither=5, frame=0x000000, width=1)
        row_end = max(end for _, _, end in design["rows"])
        row_low = min(y for _, y, _ in design["rows"])
        row_high = max(y for _, y, _ in design["rows"]) + round(0.27 * design["dbu"])
        strip.insert(db.Box(row_end, row_low, row_end + round(args.strip_width * design["dbu"]), row_high))
    pins = picture.layer(0x000000, dither=0, frame=0x000000)
    half = round(scale * 0.25)
    for x, y in design["pins"]:
        pins.insert(db.Box(x - half, y - half, x + half, y + half))
    return macros, blockage, strip, pins, labels


def placement(args, design):
    picture = Picture(design, args)
    picture.sizes = sizes = args.sizes
    units = assign_units(design, sizes, set(args.level_two), args.smallest)
    counts = collections.Counter(units.values())
    named = sorted((u for u in counts if u not in ("layout", "top")), key=lambda u: -counts[u])
    layers = {}
    for index, unit in enumerate(named):
        layers[unit] = picture.layer(UNIT_COLORS[index % len(UNIT_COLORS)])
    layers["top"] = picture.layer(TOP_LEVEL_COLOR)
    layers["layout"] = picture.layer(LAYOUT_COLOR)
    for name, unit in units.items():
        layers[unit].insert(cell_box(design, sizes, name))

    macros, blockage, strip, pins, labels = draw_frame(picture, design, args)
    text = picture.layer(OUTLINE_COLOR, width=1)
    narrow = macro_labels(picture, labels, text)
    entries = [(layers[u], "%s (%d)" % (u, counts[u])) for u in named]
    entries.append((layers["top"], "top-level logic (%d)" % counts["top"]))
    entries.append((layers["layout"], "added by layout (%d)" % counts["layout"]))
    entries.append((macros, "macro"))
    if narrow:
        entries.append((None, "narrow macros, west to east:"))
        entries.extend((None, "  " + name) for name in narrow)
    entries.append((pins, "signal pin"))
    if design["blockages"]:
        entries.append((blockage, "placement blockage"))
    if strip is not None:
        entries.append((strip, "strap strip %.2f um" % args.strip_width))
    entries.append((None, "unnamed gates take their neighbours' unit"))
    entries.append((None, "fill and tap cells not shown"))
    legend(picture, entries, text, text_scale(design))
    picture.show(args.image, args.width, args.height, args.legend * (design["die"][2] - design["die"][0]))


def spares(args, design):
    picture = Picture(design, args)
    picture.sizes = sizes = args.sizes
    cells = picture.layer(0xc8c8c8)
    spare_cells = picture.layer(0xd62728)
    cluster_frames = picture.layer(0xd62728, fill=False, width=2)
    clusters = collections.defaultdict(list)
    other = 0
    for name, (master, *_rest) in design["components"].items():
        if master not in sizes or sizes[master][1] > 1.0 or FILL_NAMES.match(master):
            continue
        box = cell_box(design, sizes, name)
        match = SPARE_NAME.match(re.sub(r"\\", "", name))
        if match:
            spare_cells.insert(box)
            clusters[match.group(1)].append(box)
        else:
            cells.insert(box)
            other += 1
    margin = round(1.5 * design["dbu"])
    for boxes in clusters.values():
        frame = db.Box()
        for box in boxes:
            frame += box
        cluster_frames.insert(frame.enlarged(margin, margin))

    macros, blockage, strip, pins, labels = draw_frame(picture, design, args)
    text = picture.layer(OUTLINE_COLOR, width=1)
    macro_labels(picture, labels, text)
    spare_count = sum(len(boxes) for boxes in clusters.values())
    entries = [(cells, "standard cell (%d)" % other),
               (spare_cells, "spare or tie cell (%d)" % spare_count),
               (cluster_frames, "cluster, framed 1.5 um wide (%d)" % len(clusters)),
               (macros, "macro"), (pins, "signal pin")]
    if design["blockages"]:
        entries.append((blockage, "placement blockage"))
    if strip is not None:
        entries.append((strip, "strap strip %.2f um" % args.strip_width))
    entries.append((None, "fill and tap cells not shown"))
    legend(picture, entries, text, text_scale(design))
    picture.show(args.image, args.width, args.height, args.legend * (design["die"][2] - design["die"][0]))


def clock_levels(design, outputs):
    drivers, sinks_of = {}, {}
    for name, (connections, clock, _) in design["nets"].items():
        if not clock:
            continue
        for inst, pin in connections:
            if inst == "PIN":
                drivers.setdefault(name, None)
            elif inst in design["components"] and pin in outputs.get(design["components"][inst][0], ()):
                drivers[name] = inst
        sinks_of[name] = [inst for inst, pin in connections
                          if inst != "PIN" and drivers.get(name) != inst]
    fed_by = {}
    for name, sinks in sinks_of.items():
        for inst in sinks:
            fed_by[inst] = name
    levels = {}

    def level(name, depth=0):
        if name in levels:
            return levels[name]
        driver = drivers.get(name)
        source = fed_by.get(driver) if driver else None
        if source is None or depth > 60:
            levels[name] = 0
        else:
            levels[name] = level(source, depth + 1) + (0 if DELAY_NAMES.match(driver) else 1)
        return levels[name]

    for name in sinks_of:
        level(name)
    return levels, drivers, sinks_of


def route_paths(routing):
    paths = []
    for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER", routing):
        points, last = [], None
        for x, y in POINT.findall(re.sub(r"RECT \([^)]*\)", "", segment)):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if len(points) > 1:
            paths.append(points)
    return paths


def clock(args, design):
    picture = Picture(design, args)
    picture.sizes = sizes = args.sizes
    faint = picture.layer(0xcccccc)
    gates = []
    for name, (master, *_rest) in design["components"].items():
        if FILL_NAMES.match(name) or (master in sizes and sizes[master][1] > 1.0):
            continue
        faint.insert(cell_box(design, sizes, name))
    macros, blockage, strip, pins, labels = draw_frame(picture, design, args)

    levels, drivers, sinks_of = clock_levels(design, args.outputs)
    deepest = max(levels.values())
    wires = [picture.layer(LEVEL_COLORS[i % len(LEVEL_COLORS)], width=3 if i < deepest - 1 else 1)
             for i in range(deepest + 1)]
    net_counts = collections.Counter(levels.values())
    width = round(args.wire_width * design["dbu"])
    for name, level in levels.items():
        for points in route_paths(design["nets"][name][2]):
            wires[level].insert(db.Path([db.Point(x, y) for x, y in points], width))

    buffers = picture.layer(0x000000, dither=0)
    half = round(1.5 / picture.pixel)
    for driver in set(drivers.values()):
        if driver and design["components"][driver][0] in sizes:
            box = cell_box(design, sizes, driver)
            center = box.center()
            buffers.insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
            gates.append(driver)

    text = picture.layer(OUTLINE_COLOR, width=1)
    narrow = macro_labels(picture, labels, text)
    entries = [(wires[i], "level %d (%d nets)" % (i, net_counts[i])) for i in range(deepest + 1)]
    entries.append((buffers, "clock driver (%d)" % len(gates)))
    entries.append((faint, "standard cells"))
    entries.append((macros, "macro"))
    if narrow:
        entries.append((None, "narrow macros, west to east:"))
        entries.extend((None, "  " + name) for name in narrow)
    entries.append((None, "level 0 is driven by a clock port"))
    entries.append((None, "delay cells keep the level of their input"))
    legend(picture, entries, text, text_scale(design))
    picture.show(args.image, args.width, args.height, args.legend * (design["die"][2] - design["die"][0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["placement", "clock", "spares"])
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level-two", nargs="*", default=[], help="units drawn by their second level")
    parser.add_argument("--smallest", type=int, default=20, help="units with fewer cells go to the top level")
    parser.add_argument("--strip-width", type=float, default=0.0, help="strap strip east of the rows, um")
    parser.add_argument("--wire-width", type=float, default=0.15, help="drawn clock wire width, um")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--height", type=int, default=800)
    parser.add_argument("--legend", type=float, default=0.4, help="legend panel width over die width")
    args = parser.parse_args()
    args.sizes, args.outputs = read_lefs(args.lef)
    design = read_def(args.def_file)
    if args.kind == "placement":
        placement(args, design)
    elif args.kind == "spares":
        spares(args, design)
    else:
        clock(args, design)


if __name__ == "__main__":
    main()
