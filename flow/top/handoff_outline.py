#!/usr/bin/env python3
"""The L in the hand-off views: the abstract's obstructions cut to it with an OVERLAP shape, and a DEF whose die is the L."""
import argparse
import os
import re
import sys

DBU = 1000
NUMBER = r"(-?\d+)"
POINT = re.compile(rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)")


class OutlineError(Exception):
    pass


def to_dbu(text):
    return round(float(text) * DBU)


def microns(value):
    text = f"{value / DBU:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def l_shape(width, height, notch):
    """Corners of the L, counter-clockwise from the origin, and the two boxes that tile it."""
    x1, y1, x2, y2 = notch
    if y1 != 0 or x2 != width or not 0 < x1 < width or not 0 < y2 < height:
        raise OutlineError(f"notch {notch} is not the south-east corner of a {width} x {height} die")
    corners = [(0, 0), (x1, 0), (x1, y2), (width, y2), (width, height), (0, height)]
    boxes = [(0, 0, x1, height), (x1, y2, width, height)]
    return corners, boxes


def clip(box, tiles):
    for tile in tiles:
        cut = (max(box[0], tile[0]), max(box[1], tile[1]), min(box[2], tile[2]), min(box[3], tile[3]))
        if cut[0] < cut[2] and cut[1] < cut[3]:
            yield cut


def abstract(lines, macro, notch):
    """Abstract lines with every obstruction cut to the L and the L on OVERLAP as the last layer."""
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["MACRO", macro]), None)
    if start is None:
        raise OutlineError(f"no MACRO {macro}")
    end = next((index for index in range(start, len(lines)) if lines[index].split()[:2] == ["END", macro]), None)
    if end is None:
        raise OutlineError(f"MACRO {macro} has no END")
    size = next((line.split() for line in lines[start:end] if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        raise OutlineError(f"MACRO {macro} has no SIZE")
    corners, tiles = l_shape(to_dbu(size[1]), to_dbu(size[3]), notch)

    depth = 0
    output = lines[:start]
    for index in range(start, end):
        line = lines[index]
        words = line.replace(";", " ; ").split()
        if words == ["OBS"]:
            depth = 1
            output.append(line)
            continue
        if depth and words == ["END"]:
            output.extend(overlap_lines(corners))
            depth = 0
        elif depth and words[:1] == ["LAYER"] and words[-1] == ";" and len(words) == 3:
            if words[1] == "OVERLAP":
                raise OutlineError("the abstract already has an OVERLAP obstruction")
        elif depth and words[:1] == ["RECT"] and words[-1] == ";" and len(words) == 6:
            box = tuple(to_dbu(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            output.extend(f"{indent}RECT  {' '.join(microns(value) for value in cut)} ;" for cut in clip(box, tiles))
            continue
        elif depth and words:
            raise OutlineError(f"line {index + 1}: cannot cut '{line.strip()}' to the L")
        output.append(line)
    if not any(line.split() == ["OBS"] for line in lines[start:end]):
        output.extend(["  OBS", *overlap_lines(corners), "  END"])
    return output + lines[end:]


def overlap_lines(corners):
    # OVERLAP goes last: a reader without the layer in its technology drops the rest of the OBS
    # statement at that point, so the routing obstructions must come before it.
    points = " ".join(f"{microns(x)} {microns(y)}" for x, y in corners)
    return ["    LAYER OVERLAP ;", f"     POLYGON  {points} ;"]


def within(points, box):
    return all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points)


def overlaps(points, box):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs) < box[2] and max(xs) > box[0] and min(ys) < box[3] and max(ys) > box[1]


def layout(source, target, notch):
    """Copy a DEF with the L as its die, without the blockages that lie in the notch."""
    blockages = None
    die = False
    for number, line in enumerate(source, 1):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and words[3] != str(DBU):
            raise OutlineError(f"line {number}: {words[3]} DEF units per micron, not {DBU}")
        if words[:1] == ["DIEAREA"]:
            points = [tuple(int(value) for value in point) for point in POINT.findall(line)]
            if len(points) != 2 or points[0] != (0, 0) or not line.rstrip().endswith(";"):
                raise OutlineError(f"line {number}: DIEAREA is not a rectangle from the origin")
            corners, _ = l_shape(points[1][0], points[1][1], notch)
            target.write("DIEAREA " + " ".join(f"( {x} {y} )" for x, y in corners) + " ;\n")
            die = True
        elif words[:1] == ["BLOCKAGES"]:
            blockages = []
        elif blockages is not None and words[:2] == ["END", "BLOCKAGES"]:
            write_blockages(target, blockages, notch)
            blockages = None
        elif blockages is not None:
            if words[:1] == ["-"]:
                blockages.append("")
            if not blockages:
                raise OutlineError(f"line {number}: BLOCKAGES statement without '-'")
            blockages[-1] += line
        else:
            target.write(line)
    if not die:
        raise OutlineError("no DIEAREA")


def write_blockages(target, blockages, notch):
    # These keep the block's own tools out of the notch. Outside the L they would only block the PHY.
    kept = []
    for statement in blockages:
        points = [tuple(int(value) for value in point) for point in POINT.findall(statement)]
        if points and within(points, notch):
            continue
        if points and overlaps(points, notch):
            raise OutlineError(f"blockage '{statement.strip()}' lies partly in the notch")
        kept.append(statement)
    if kept:
        target.write(f"BLOCKAGES {len(kept)} ;\n")
        target.writelines(kept)
        target.write("END BLOCKAGES\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["lef", "def"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--notch", nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="notch in microns, as outline.py gives it")
    parser.add_argument("--macro", default="vdb_top")
    args = parser.parse_args()
    notch = tuple(to_dbu(value) for value in args.notch)
    try:
        if args.what == "lef":
            with open(args.source) as handle:
                lines = handle.read().splitlines()
            text = "\n".join(abstract(lines, args.macro, notch)) + "\n"
            with open(args.target, "w") as handle:
                handle.write(text)
        else:
            with open(args.source) as source, open(args.target, "w") as target:
                layout(source, target, notch)
    except OutlineError as error:
        if os.path.exists(args.target):
            os.remove(args.target)
        sys.exit(f"{args.source}: {error}")


if __name__ == "__main__":
    main()
