#!/usr/bin/env python3
"""Static IR map of one level at 1.25 times the virus power, from a sign-off run's node voltages."""

import argparse
import csv
import math
import os
import struct
import sys
import zlib

import numpy

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# the specification's limits at 1.25 times the virus power
VIRUS_SCALE = 1.25
BLOCK_LIMIT_PCT = 3.0
HOT_SPOT_PCT = 2.5
LEVEL_SHARE_PCT = {"partition": 1.0, "top": 2.0}

# A node may sit a little above the supply or below ground only by solver rounding.
SUPPLY_TOLERANCE_V = 1e-4


class InputError(Exception):
    pass


def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    instances, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path} line 1: header {header} is not {VOLTAGE_HEADER}")
        for row in reader:
            if len(row) != len(VOLTAGE_HEADER):
                raise InputError(f"{path} line {reader.line_num}: {len(row)} fields, expected {len(VOLTAGE_HEADER)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path} line {reader.line_num}: cannot read {row[3:]}") from None
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise InputError(f"{path} line {reader.line_num}: value not finite {row[3:]}")
            # The solver escapes brackets in instance names and the power report does not.
            instances.append(row[0].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise InputError(f"{path} has no nodes")
    return instances, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_instance_power(path):
    if not os.path.isfile(path):
        return None
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            raise InputError(f"{path} line 1: header {header} is not {POWER_HEADER}")
        for row in reader:
            try:
                power[row[0]] = (row[1], float(row[5]))
            except (IndexError, ValueError):
                raise InputError(f"{path} line {reader.line_num}: cannot read {row}") from None
    return power


# hot spot clusters

def find_clusters(xs, ys, drops, cluster_um, threshold):
    hot = drops > threshold
    cells = {}
    for index in numpy.nonzero(hot)[0]:
        key = (int(xs[index] // cluster_um), int(ys[index] // cluster_um))
        cells.setdefault(key, []).append(index)

    clusters = []
    seen = set()
    for start in sorted(cells):
        if start in seen:
            continue
        seen.add(start)
        stack, members = [start], []
        while stack:
            cell = stack.pop()
            members.append(cell)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    neighbour = (cell[0] + dx, cell[1] + dy)
                    if neighbour in cells and neighbour not in seen:
                        seen.add(neighbour)
                        stack.append(neighbour)
        columns = [cell[0] for cell in members]
        rows = [cell[1] for cell in members]
        box = (min(columns) * cluster_um, (max(columns) + 1) * cluster_um,
               min(rows) * cluster_um, (max(rows) + 1) * cluster_um)
        hot_nodes = [index for cell in members for index in cells[cell]]
        clusters.append({"box": box, "hot_nodes": hot_nodes})

    for cluster in clusters:
        x0, x1, y0, y1 = cluster["box"]
        inside = (xs >= x0) & (xs < x1) & (ys >= y0) & (ys < y1)
        cluster["nodes"] = numpy.nonzero(inside)[0]
        worst = max(cluster["hot_nodes"], key=lambda index: drops[index])
        cluster["worst"] = worst
    clusters.sort(key=lambda cluster: -drops[cluster["worst"]])
    return clusters


def top_currents(node_indices, instances, power, supply, count=5):
    if power is None:
        return []
    names = {instances[index] for index in node_indices}
    ranked = sorted(((power[name][1] / supply, name, power[name][0]) for name in names if name in power), reverse=True)
    return ranked[:count]


# PNG drawing

GLYPHS = {
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (30, 17, 17, 17, 17, 17, 30), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 10, 4, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    " ": (0, 0, 0, 0, 0, 0, 0), ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "%": (24, 25, 2, 4, 8, 19, 3), "-": (0, 0, 0, 31, 0, 0, 0), "(": (2, 4, 8, 8, 8, 4, 2),
    ")": (8, 4, 2, 2, 2, 4, 8), ":": (0, 12, 12, 0, 12, 12, 0), ">": (8, 4, 2, 1, 2, 4, 8),
    "/": (0, 1, 2, 4, 8, 16, 0), "_": (0, 0, 0, 0, 0, 0, 31), "=": (0, 0, 31, 0, 31, 0, 0),
}
TEXT_SCALE = 2
LINE_HEIGHT = 9 * TEXT_SCALE
CHAR_WIDTH = 6 * TEXT_SCALE

VIRIDIS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
OVER_SHARE = (215, 25, 28)
EMPTY = (225, 225, 225)
BLACK = (0, 0, 0)
OUTLINE = (255, 255, 255)


def draw_text(image, x, y, text, colour=BLACK):
    for position, char in enumerate(text.upper()):
        rows = GLYPHS.get(char, GLYPHS[" "])
        left = x + position * CHAR_WIDTH
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (16 >> column):
                    top = y + row * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left + column * TEXT_SCALE:left + (column + 1) * TEXT_SCALE] = colour


def colour_of(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(VIRIDIS) - 1)
    lower = numpy.minimum(position.astype(int), len(VIRIDIS) - 2)
    weight = (position - lower)[..., None]
    return VIRIDIS[lower] * (1 - weight) + VIRIDIS[lower + 1] * weight


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, title_lines, footer_lines, xs, ys, drops, grid_um, scale_pct, clusters):
    x_origin = math.floor(xs.min() / grid_um) * grid_um
    y_origin = math.floor(ys.min() / grid_um) * grid_um
    columns = int((xs.max() - x_origin) // grid_um) + 1
    rows = int((ys.max() - y_origin) // grid_um) + 1
    worst = numpy.full((rows, columns), -1.0)
    column_of = ((xs - x_origin) // grid_um).astype(int)
    row_of = ((ys - y_origin) // grid_um).astype(int)
    numpy.maximum.at(worst, (row_of, column_of), drops)

    cell_px = max(2, min(8, 720 // columns))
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

    # cells, north up
    cell_colour = colour_of(worst / scale_pct)
    cell_colour[worst > scale_pct] = OVER_SHARE
    cell_colour[worst < 0] = EMPTY
    pixels = numpy.repeat(numpy.repeat(cell_colour[::-1], cell_px, axis=0), cell_px, axis=1)
    image[map_top:map_top + map_height, margin:margin + map_width] = pixels

    # hot spot outlines
    for cluster in clusters:
        x0, x1, y0, y1 = cluster["box"]
        left = margin + int(round((x0 - x_origin) / grid_um * cell_px))
        right = margin + int(round((x1 - x_origin) / grid_um * cell_px))
        top = map_top + map_height - int(round((y1 - y_origin) / grid_um * cell_px))
        bottom = map_top + map_height - int(round((y0 - y_origin) / grid_um * cell_px))
        left, right = max(left, margin), min(right, margin + map_width) - 1
        top, bottom = max(top, map_top), min(bottom, map_top + map_height) - 1
        image[top:top + 2, left:right + 1] = OUTLINE
        image[bottom - 1:bottom + 1, left:right + 1] = OUTLINE
        image[top:bottom + 1, left:left + 2] = OUTLINE
        image[top:bottom + 1, right - 1:right + 1] = OUTLINE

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
        draw_text(image, label_left, row - 3 * TEXT_SCALE, f"{fraction * scale_pct:.2f} %")
    swatch_top = map_top
    image[swatch_top:swatch_top + 2 * LINE_HEIGHT - 6, bar_left:bar_left + bar_width] = OVER_SHARE
    draw_text(image, label_left, swatch_top + 3, f"> {scale_pct:.2f} %")
    image[bar_top + bar_height + 10:bar_top + bar_height + 10 + LINE_HEIGHT, bar_left:bar_left + bar_width] = EMPTY
    draw_text(image, label_left, bar_top + bar_height + 12, "NO NODE")

    for number, line in enumerate(footer_lines):
        draw_text(image, margin, map_top + map_height + 8 + number * LINE_HEIGHT, line)
    write_png(path, image)


# checks

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder that holds ir/ and power/")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_SHARE_PCT))
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the IR corner in V")
    parser.add_argument("--out", default="build/irmap")
    parser.add_argument("--grid-um", type=float, default=2.0)
    parser.add_argument("--cluster-um", type=float, default=5.0)
    args = parser.parse_args()

    run = os.path.normpath(args.run)
    run_name = os.path.basename(run)
    share = LEVEL_SHARE_PCT[args.level]
    share_signoff = share / VIRUS_SCALE
    os.makedirs(args.out, exist_ok=True)
    lines = []
    results = []

    def say(text=""):
        print(text)
        lines.append(text)

    def check(passed, text):
        results.append(passed)
        say(("pass " if passed else "FAIL ") + text)

    say(f"IR map of {run} at the {args.level} level, supply {args.supply:.3f} V (set by IR_SUPPLY_V)")
    say(f"Static drop is linear in load current, so the map at {VIRUS_SCALE}x the virus power is the measured drop times {VIRUS_SCALE}.")
    say("Every figure is an estimate, because the SRAM power is the abstract 1.8 mW and 0.9 mW per macro.")
    say(f"The {args.level} share of the {BLOCK_LIMIT_PCT:.1f}% block limit is {share:.2f}% at {VIRUS_SCALE}x, "
        f"which is {share_signoff:.2f}% at the virus power that sign-off measures.")

    try:
        power = read_instance_power(os.path.join(run, "power", "instances.tsv"))
    except InputError as error:
        check(False, f"instance power: {error}")
        power = None
    if power is None:
        say(f"No instance power in {run}/power, so hot spots list no instance currents.")

    for rail in RAILS:
        say()
        try:
            instances, xs, ys, volts = read_voltages(os.path.join(run, "ir", f"{rail}.voltage.csv"))
        except InputError as error:
            check(False, f"{rail}: {error}")
            continue

        if rail == "VDD":
            beyond = volts.max() - args.supply
            drops = (args.supply - volts) / args.supply * 100
        else:
            beyond = -volts.min()
            drops = volts / args.supply * 100
        if beyond > SUPPLY_TOLERANCE_V:
            check(False, f"{rail}: a node lies {beyond * 1000:.2f} mV beyond the {args.supply:.3f} V supply, so the supply setting is wrong")
            continue

        scaled = drops * VIRUS_SCALE
        worst = int(numpy.argmax(drops))
        say(f"{rail}: {len(volts)} nodes from {volts.min():.6f} V to {volts.max():.6f} V")
        say(f"{rail} worst drop  1x: {drops[worst]:.3f}% ({drops[worst] * args.supply * 10:.2f} mV)"
            f"   {VIRUS_SCALE}x: {scaled[worst]:.3f}%   share {share_signoff:.2f}% / {share:.2f}%")
        say(f"{rail} worst node at ({xs[worst]:.2f}, {ys[worst]:.2f}) um, instance {instances[worst]}")

        clusters = find_clusters(xs, ys, scaled, args.cluster_um, HOT_SPOT_PCT)
        if not clusters:
            say(f"{rail} hot spots above {HOT_SPOT_PCT}% at {VIRUS_SCALE}x: none")
        else:
            say(f"{rail} hot spots above {HOT_SPOT_PCT}% at {VIRUS_SCALE}x: {len(clusters)}")
        for number, cluster in enumerate(clusters, 1):
            x0, x1, y0, y1 = cluster["box"]
            index = cluster["worst"]
            say(f"{rail} hot spot {number}: x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um, "
                f"{len(cluster['hot_nodes'])} of {len(cluster['nodes'])} nodes above {HOT_SPOT_PCT}%, "
                f"worst {scaled[index]:.3f}% at ({xs[index]:.2f}, {ys[index]:.2f}) {instances[index]}")
            for current, name, cell in top_currents(cluster["nodes"], instances, power, args.supply):
                say(f"    {current * 1e6:8.2f} uA  {name} ({cell})")

        image = os.path.join(args.out, f"{args.level}_{rail}.png")
        draw_map(image,
                 [f"{run_name} {rail} static drop at {VIRUS_SCALE}x virus power, % of {args.supply:.2f} V",
                  f"{args.level} share {share:.2f} %, estimate (abstract SRAM power)"],
                 [f"worst {scaled[worst]:.3f} % at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, "
                  f"hot spots above {HOT_SPOT_PCT} %: {len(clusters)}",
                  f"x {xs.min():.0f} to {xs.max():.0f} um, y {ys.min():.0f} to {ys.max():.0f} um, "
                  f"worst node per {args.grid_um:g} um cell"],
                 xs, ys, scaled, args.grid_um, share, clusters)
        say(f"{rail} map: {image}")

        check(scaled[worst] <= share,
              f"{rail}: {scaled[worst]:.3f}% at {VIRUS_SCALE}x against the {args.level} share of {share:.2f}%")

    passed = sum(results)
    say()
    say(f"{passed} passed, {len(results) - passed} failed")
    with open(os.path.join(args.out, f"{args.level}_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
