#!/usr/bin/env python3
"""Hand-off abstract and DEF read back into KLayout, which must see the L as the block's outline."""

import argparse
import os
import sys

import klayout.db as db


def options(lefs):
    # KLayout looks for a relative LEF path beside the file it reads, not in the working folder.
    load = db.LoadLayoutOptions()
    load.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    load.lefdef_config.read_lef_with_def = False
    return load


def outline_region(layout, cell):
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            region.insert(cell.shapes(index))
    return region


def expected(layout, die, notch):
    """The L and the notch in the database units of one layout."""
    _, _, width, height = [round(value / layout.dbu) for value in die]
    notch_box = [round(value / layout.dbu) for value in notch]
    notch_x1, _, _, notch_y2 = notch_box
    corners = [(0, 0), (notch_x1, 0), (notch_x1, notch_y2), (width, notch_y2), (width, height), (0, height)]
    return db.Region(db.Polygon([db.Point(x, y) for x, y in corners])), db.Region(db.Box(*notch_box))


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
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--overlap", required=True, help="technology LEF addition")
    parser.add_argument("--lef", required=True, help="block abstract")
    parser.add_argument("--def", dest="layout", required=True, help="hand-off DEF")
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEFs of the cells and macros in the DEF")
    parser.add_argument("--die", nargs=4, type=float, required=True)
    parser.add_argument("--notch", nargs=4, type=float, required=True)
    parser.add_argument("--macro", default="vdb_top")
    args = parser.parse_args()
    report = Report()

    # The overlap layer turns the macro's outline into the L. Without the addition KLayout draws the
    # SIZE rectangle instead.
    abstract = db.Layout()
    abstract.read(args.lef, options([args.tech, args.overlap]))
    cell = abstract.cell(args.macro)
    if cell is None:
        report.check("macro", False, f"{args.lef} has no {args.macro}")
    else:
        l_shape, notch = expected(abstract, args.die, args.notch)
        outline = outline_region(abstract, cell)
        polygons = list(outline.each_merged())
        good = (outline ^ l_shape).is_empty() and len(polygons) == 1 and polygons[0].num_points() == 6
        report.check("outline", good, f"macro outline of {sum(p.num_points() for p in polygons)} points, "
                     f"{'equal to' if good else 'not'} the L")
        entering = []
        shapes = 0
        for index in abstract.layer_indexes():
            name = abstract.get_info(index).name
            if name == "OUTLINE":
                continue
            region = db.Region(cell.shapes(index))
            shapes += region.count()
            if not (region & notch).is_empty():
                entering.append(name)
        report.check("notch", shapes > 0 and not entering,
                     f"{shapes} obstruction and pin shapes, {len(entering)} layers in the notch"
                     + (f" ({', '.join(sorted(entering))})" if entering else ""))

    layout = db.Layout()
    layout.read(args.layout, options([args.tech] + args.cell_lefs))
    top = layout.top_cell()
    l_shape, _ = expected(layout, args.die, args.notch)
    die = outline_region(layout, top)
    polygons = list(die.each_merged())
    good = (die ^ l_shape).is_empty() and len(polygons) == 1 and polygons[0].num_points() == 6
    report.check("die", good, f"die area of {sum(p.num_points() for p in polygons)} points, "
                 f"{'equal to' if good else 'not'} the L")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
