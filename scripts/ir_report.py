#!/usr/bin/env python3
"""Static IR report of the block for chip integration, with its tables and maps."""

import argparse
import csv
import os
import shutil
import subprocess
import sys
import tomllib

from ir_block_map import (CENTROID_TOLERANCE_UM, CLOSURE_TOLERANCE, CLUSTER_UM, PAD_STRIPE_WIDTH, RAILS, InputError,
                          analyse, bump_sites, centroid_offset, copy_box, draw_block_map, pick_larger, read_abstract,
                          read_placement, read_power, read_run, read_sources, spot_rows, write_csv)
from ir_map import BLOCK_LIMIT_PCT, HOT_SPOT_PCT, VIRUS_SCALE

STEM = "vdb_top_ir"
FLAT_WORKLOADS = ("virus", "sustained", "envelope")
FLAT_REGIONS = ("block", "hub", "spine", "u_partition0", "u_partition1", "u_partition2", "u_partition3", "notch_corner")
OUTPUTS = [f"{STEM}.rst", f"{STEM}_levels.csv", f"{STEM}_copies.csv", f"{STEM}_bumps.csv", f"{STEM}_spots.csv",
           f"{STEM}_VDD.png", f"{STEM}_VSS.png", f"{STEM}_flat.csv", f"{STEM}_flat_copies.csv"] + \
          [f"{STEM}_flat_{workload}_{rail}.png" for workload in FLAT_WORKLOADS for rail in RAILS]


def read_rows(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def read_flat(folder):
    """Tables of the flat analysis, which must have passed every one of its checks."""
    report = os.path.join(folder, "report.txt")
    if not os.path.isfile(report):
        raise InputError(f"{report} is missing")
    with open(report) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or not lines[-1].endswith(" passed, 0 failed") or lines[-1].startswith("0 passed"):
        raise InputError(f"{report}: the flat analysis did not pass ({lines[-1] if lines else 'empty'})")
    summary = read_rows(os.path.join(folder, "summary.csv"))
    copies = read_rows(os.path.join(folder, "copies.csv"))
    spots = read_rows(os.path.join(folder, "spots.csv"))
    worst = {}
    for row in summary:
        worst[row["workload"], row["rail"], row["region"]] = row
    for workload in FLAT_WORKLOADS:
        for rail in RAILS:
            for region in FLAT_REGIONS:
                if (workload, rail, region) not in worst:
                    raise InputError(f"{folder}/summary.csv has no {workload} {rail} row for {region}")
            if not os.path.isfile(os.path.join(folder, f"flat_ir_{workload}_{rail}.png")):
                raise InputError(f"{folder}/flat_ir_{workload}_{rail}.png is missing")
    return {"folder": folder, "summary": summary, "worst": worst, "copies": copies, "spots": spots,
            "passed": lines[-1]}


def read_share(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, "rb") as handle:
        share = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise InputError(f"{path}: no limits.ir_drop_pct")
    return float(share)


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot read the commit: {error}") from None
    return head + (" (dirty)" if changed else "")


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers] + rows:
        for position, cell in enumerate(row):
            lines.append(("   * - " if position == 0 else "     - ") + (str(cell) if str(cell) else " "))
    return lines + [""]


def mm(value):
    return f"{value * 1000:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-virus", required=True)
    parser.add_argument("--partition-sustained", required=True)
    parser.add_argument("--top-virus", required=True)
    parser.add_argument("--top-sustained", required=True)
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--flat", required=True, help="output folder of the flat analysis")
    parser.add_argument("--out", required=True, help="hand-off folder")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in OUTPUTS:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    try:
        runs = {"partition": {"virus": read_run(args.partition_virus, "partition"),
                              "sustained": read_run(args.partition_sustained, "partition")},
                "top": {"virus": read_run(args.top_virus, "top"), "sustained": read_run(args.top_sustained, "top")}}
        shares = {"partition": read_share(args.partition_limits), "top": read_share(args.top_limits)}
        placement = read_placement(args.top_def)
        abstract = read_abstract(args.lef)
        sources = read_sources(args.config)
        sites = bump_sites(placement, sources)
        head = commit()

        pairs = {workload: (runs["partition"][workload], runs["top"][workload]) for workload in ("virus", "sustained")}
        pairs["map"] = (pick_larger(*runs["partition"].values()), pick_larger(*runs["top"].values()))
        results = {}
        for key, (partition_run, top_run) in pairs.items():
            powers = {"partition": read_power(partition_run), "top": read_power(top_run)}
            for rail in RAILS:
                composed = analyse(partition_run, top_run, rail, placement, abstract, sources, sites, powers, args.supply)
                offset = centroid_offset(composed)
                if offset > CENTROID_TOLERANCE_UM:
                    raise InputError(f"{top_run['name']} {rail}: a copy's node lies {offset:.3f} um from its pins' "
                                     f"centroid as placed, so the copies' placement does not match the run")
                bumps = composed["bumps"]
                if abs(bumps["error"]) > CLOSURE_TOLERANCE:
                    raise InputError(f"{top_run['name']} {rail}: bump currents sum to {bumps['total'] * 1000:.3f} mA, "
                                     f"P/V is {bumps['expected'] * 1000:.3f} mA ({bumps['error'] * 100:+.4f}%, "
                                     f"tolerance {CLOSURE_TOLERANCE * 100:g}%)")
                results[key, rail] = composed
        # The flat analysis is read after the levels' runs, so that a fault in those is named first.
        flat = read_flat(args.flat)
    except InputError as error:
        print(f"FAIL ir report: {error}")
        print(f"no report written to {args.out}")
        return 1

    supply = args.supply
    map_partition, map_top = pairs["map"]
    text = []

    def para(*sentences):
        text.extend([" ".join(sentences), ""])

    def heading(title, mark="-"):
        text.extend([title, mark * len(title), ""])

    heading("vdb_top static IR drop", "=")
    para(f"This report gives the static IR drop of vdb_top at the typical corner ({supply:.2f} V), written by "
         f"``make ir-report`` from commit {head}.",
         f"The limit is {BLOCK_LIMIT_PCT:g}% of the supply at {VIRUS_SCALE} times the larger of the virus and sustained "
         f"loads. Static drop scales with current, so each figure at {VIRUS_SCALE} times is the run's drop times "
         f"{VIRUS_SCALE}.",
         "Every figure is an estimate, because the SRAMs count at fixed powers (1.8 mW for each 256x128 and 0.9 mW "
         "for each 128x64) and not from their own models.")

    # flat
    heading("Whole block, solved flat")
    envelope = {rail: float(flat["worst"]["envelope", rail, "block"]["drop_pct"]) for rail in RAILS}
    para("The block's own figure comes from one static analysis of the whole block, solved flat on a database that "
         "holds the top's cells and grid and each copy's own cells and M1 to M6 grid, placed and oriented as the top "
         "places the copies. A copy's supply pins reach the top only through the vias that the top draws onto them, "
         "and the bumps are the sources. Each cell draws its own power, from a netlist simulation of the whole block "
         "in which each copy has its own activity, on the virus run, the sustained run and an envelope in which each "
         "instance draws the higher of its two powers.",
         f"The analysis passed its own checks ({flat['passed']}): each supply net in one piece, each copy whole and "
         "in place, a voltage for every cell with power, and the source currents equal to the load over the supply.",
         f"The worst node at {VIRUS_SCALE} times is {envelope['VDD']:.3f}% on VDD and {envelope['VSS']:.3f}% on VSS "
         f"on the envelope, against {BLOCK_LIMIT_PCT:g}%.")
    rows = []
    for workload in FLAT_WORKLOADS:
        for rail in RAILS:
            for region in FLAT_REGIONS:
                row = flat["worst"][workload, rail, region]
                rows.append([workload, rail, region.replace("_", " ") if region == "notch_corner" else region,
                             f"{float(row['drop_pct']):.3f}%", f"({float(row['x_um']):.1f}, {float(row['y_um']):.1f})",
                             f"``{row['instance']}``"])
    text.extend(table(["workload", "rail", "region", f"worst at {VIRUS_SCALE} times", "place (um)", "instance"], rows))
    spots = [row for row in flat["spots"]]
    para(f"{len(spots)} squares of 5 um lie above {HOT_SPOT_PCT}% at {VIRUS_SCALE} times." if spots else
         f"No square of 5 um lies above {HOT_SPOT_PCT}% at {VIRUS_SCALE} times in any run.",
         "The copies beside the notch are ``u_partition1`` and ``u_partition3``, and the notch's corner is the area "
         "within 20 um of its inner corner.")
    rows = [[row["workload"], row["rail"], row["copy"], row["power_mw"], row["pins_in_ma"], row["pins_out_ma"],
             row["crossing_ma"]] for row in flat["copies"]]
    text.extend(table(["workload", "rail", "copy", "power (mW)", "into its pins (mA)", "out of its pins (mA)",
                       "crossing its grid (mA)"], rows))
    para("Current that enters a copy at some pins and leaves at others crosses its grid on the way to the hub or to "
         "another copy. The solver gives each via's current without its direction, so the split between in and out "
         "is derived from the sum over the pins and the copy's own current, and the crossing current is a lower "
         "bound.")
    for workload in FLAT_WORKLOADS:
        for rail in RAILS:
            name = f"{STEM}_flat_{workload}_{rail}.png"
            shutil.copyfile(os.path.join(flat["folder"], f"flat_ir_{workload}_{rail}.png"), os.path.join(args.out, name))
            row = flat["worst"][workload, rail, "block"]
            text.extend([f".. figure:: {name}", "   :width: 100%", "",
                         f"   {workload} {rail}: worst {float(row['drop_pct']):.3f}% at ({float(row['x_um']):.1f}, "
                         f"{float(row['y_um']):.1f}) um, ``{row['instance']}``.", ""])
    para("The flat analysis leaves out the SRAMs' and register files' own grids, the resistance of the bumps and the "
         "package, dynamic drop and glitches, and the leakage of taps, decaps and fill, each of which would raise the "
         "figure. It takes M8 and M9 at M7's sheet resistance and each source over 2 um of its stripe, which raise "
         "it. The sections below give each level's sign-off runs and the earlier map that adds them.")

    # runs
    heading("Runs")
    rows = []
    for level in ("partition", "top"):
        for workload, run in runs[level].items():
            worst = [f"{results[workload, rail][level + '_worst'][0]:.3f}%" for rail in RAILS]
            rows.append([level, workload, f"``{run['name']}``", f"{run['power_mw']:.2f}", *worst])
    text.extend(table(["level", "workload", "run folder", "power (mW)", "VDD drop", "VSS drop"], rows))
    para(f"The partition run feeds the partition's grid at its own {abstract['pins']['VDD']['layer']} supply pins, and "
         "the top run takes each copy as a macro that draws its power at its pins.",
         "The top runs charge each copy "
         + " and ".join(sorted({f"{run['partition_charge_mw']:.2f} mW" for run in runs["top"].values()}))
         + ". Sign-off counts the partition's "
         "activity in ``u_partition1`` alone and charges all four copies with it, so the copies differ only through "
         "the top's grid.")

    # budget
    heading("Budget")
    rows = [[level, f"{shares[level]:.2f}%", f"{shares[level] * VIRUS_SCALE:.2f}%"] for level in ("top", "partition")]
    block_share = shares["top"] + shares["partition"]
    rows.append(["block", f"{block_share:.2f}%", f"{block_share * VIRUS_SCALE:.2f}%"])
    text.extend(table(["level", "share at the run's power", f"at {VIRUS_SCALE} times"], rows))
    para("The top's share covers the bumps through M9, M8 and M7 to the partition pins and the top's own cells. The "
         "partition's share covers its grid from the pins to its cells and SRAMs.")

    # levels
    heading("Worst drop by level")
    level_rows, rows = [], []
    for level in ("partition", "top"):
        for workload in ("virus", "sustained"):
            for rail in RAILS:
                drop, index, data = results[workload, rail][level + "_worst"]
                row = {"level": level, "workload": workload, "run": runs[level][workload]["name"], "rail": rail,
                       "drop_pct": f"{drop:.3f}", "drop_mv": f"{drop * supply * 10:.2f}",
                       "drop_pct_scaled": f"{drop * VIRUS_SCALE:.3f}", "share_pct_scaled": f"{shares[level] * VIRUS_SCALE:.2f}",
                       "x_um": f"{data['x'][index]:.2f}", "y_um": f"{data['y'][index]:.2f}",
                       "instance": data["instances"][index]}
                level_rows.append(row)
                rows.append([level, workload, rail, f"{drop:.3f}%", f"{drop * VIRUS_SCALE:.3f}%",
                             f"{shares[level] * VIRUS_SCALE:.2f}%", f"({row['x_um']}, {row['y_um']})",
                             f"``{row['instance']}``"])
    text.extend(table(["level", "workload", "rail", "at the run's power", f"at {VIRUS_SCALE} times", "share",
                       "place (um)", "instance"], rows))
    para("Places are in each level's own frame. The top's figures are sign-off's own and include the copies' nodes.")

    # copies
    heading("Worst drop by copy")
    para("Each copy carries the partition run's node drops, placed and oriented into the copy's position, with the "
         "top's drop at the copy's pins added to every node. The top's own cells keep the top run's drop.")
    copy_rows, rows = [], []
    for workload in ("virus", "sustained"):
        for rail in RAILS:
            composed = results[workload, rail]
            worst = {entry["region"]: entry for entry in composed["worst"]}
            for name, copy in composed["copies"].items():
                entry = worst[name]
                x0, y0, x1, y1 = copy_box(copy["origin"], abstract)
                over = [site for site in sites if site["rail"] == rail and x0 < site["x"] < x1 and y0 < site["y"] < y1]
                pins = composed["pins"][name]
                share = copy["share"] * VIRUS_SCALE
                copy_rows.append({
                    "workload": workload, "rail": rail, "copy": name, "orientation": copy["origin"][2],
                    "drop_pct_scaled": f"{entry['drop']:.3f}", "x_um": f"{entry['x']:.2f}", "y_um": f"{entry['y']:.2f}",
                    "instance": entry["instance"], "partition_part_pct": f"{entry['drop'] - share:.3f}",
                    "top_part_pct": f"{share:.3f}", "top_joined_node_pct": f"{copy['joint'] * VIRUS_SCALE:.3f}",
                    "top_near_edge_pct": f"{copy['band'] * VIRUS_SCALE:.3f}", "top_near_edge_instance": copy["band_at"][2],
                    "top_scale": f"{composed['factor']:.4f}", "pin_current_ma": mm(pins["pins"]),
                    "drawn_ma": mm(pins["demand"]), "passing_ma": mm(pins["through"]), "bumps_over": len(over),
                    "bumps_over_ma": mm(sum(composed["bumps"]["sites"][site["x"], site["y"]] for site in over))})
                rows.append([workload, rail, name, f"{entry['drop']:.3f}%", f"({entry['x']:.1f}, {entry['y']:.1f})",
                             f"``{entry['instance']}``", f"{entry['drop'] - share:.3f}%", f"{share:.3f}%"])
            top = composed["worst"][0]
            rows.append([workload, rail, "top's own cells", f"{top['drop']:.3f}%", f"({top['x']:.1f}, {top['y']:.1f})",
                         f"``{top['instance']}``", "", f"{top['drop']:.3f}%"])
    text.extend(table(["workload", "rail", "copy", f"worst at {VIRUS_SCALE} times", "place in the block (um)",
                       "instance", "partition part", "top part"], rows))

    heading("Top's drop at the copy pins")
    factors = ", ".join(f"{results[workload, 'VDD']['factor']:.4f} on the {workload} runs" for workload in ("virus", "sustained"))
    para(f"The top run joins the {abstract['pins']['VDD']['count']} pin shapes of a copy in a single node, placed on "
         "the centroid of the pins, and draws the copy's current there. That node's drop is the top's drop at the pins "
         "in the run's model. Because the join lets current pass through a copy from one pin to another, the node is "
         "not a bound for every pin, so the report takes the larger of it and the worst node of the top's own cells "
         f"within one strap pitch ({abstract['pitch']:g} um) of the copy's outline.",
         "A cell hangs below the straps that feed it, so its drop is no smaller than theirs, which makes the figure "
         "a conservative estimate rather than a strict bound.",
         "Where the partition run draws more power than the top run charges a copy, the top's figure is scaled by "
         f"that ratio ({factors}).")
    rows = [[row["workload"], row["rail"], row["copy"], row["top_joined_node_pct"] + "%", row["top_near_edge_pct"] + "%",
             row["top_part_pct"] + "%", row["pin_current_ma"], row["drawn_ma"], row["passing_ma"],
             f"{row['bumps_over']}, {row['bumps_over_ma']}"] for row in copy_rows]
    text.extend(table(["workload", "rail", "copy", "joined node", "top's cells near the edge", "used", "pin current (mA)",
                       "drawn (mA)", "passing through (mA)", "bumps over it, their current (mA)"], rows))
    para("The pin current is the sum over the copy's pin vias, and what passes through is half its excess over the "
         f"current that the copy draws. Drops are at {VIRUS_SCALE} times and currents at the run's load.")

    # bumps
    heading("Bumps")
    para("The bump sites lie on the 50 um grid of the block. Each source site is a landing pad of five M9 stripes, "
         "each stripe a source point of sign-off. The current of a point is the current on the grid edges that leave "
         f"the {PAD_STRIPE_WIDTH:g} um square that sign-off holds at the supply around it, summed here per bump. "
         "The columns give the virus and sustained runs of the top.")
    bump_rows = []
    for site in sites:
        if site["rail"]:
            kind = site["rail"]
        else:
            kind = "PHY" if not site["over_block"] else "none"
        over = [name for name, origin in placement["copies"].items()
                if copy_box(origin, abstract)[0] < site["x"] < copy_box(origin, abstract)[2]
                and copy_box(origin, abstract)[1] < site["y"] < copy_box(origin, abstract)[3]]
        row = {"x_um": f"{site['x']:g}", "y_um": f"{site['y']:g}", "rail": kind, "points": len(site["points"]),
               "over": over[0] if over else ("notch" if not site["over_block"] else "top")}
        for workload in ("virus", "sustained"):
            currents = results[workload, site["rail"]]["bumps"]["sites"] if site["rail"] else {}
            row[f"{workload}_ma"] = mm(currents[site["x"], site["y"]]) if site["rail"] else ""
        bump_rows.append(row)
    xs = sorted({site["x"] for site in sites})
    ys = sorted({site["y"] for site in sites}, reverse=True)
    grid = {(float(row["x_um"]), float(row["y_um"])): row for row in bump_rows}
    rows = []
    for y in ys:
        cells = [f"{y:g}"]
        for x in xs:
            row = grid[x, y]
            cells.append(f"{row['rail']} {row['virus_ma']} / {row['sustained_ma']}" if row["virus_ma"] else row["rail"])
        rows.append(cells)
    text.extend(table(["y / x (um)"] + [f"{x:g}" for x in xs], rows))
    counts = {kind: sum(1 for row in bump_rows if row["rail"] == kind) for kind in ("VDD", "VSS", "PHY", "none")}
    para(f"The grid has {len(sites)} sites: {counts['VDD']} VDD and {counts['VSS']} VSS sources, {counts['PHY']} sites "
         f"over the notch that belong to the PHY, and {counts['none']} other sites without a source.")
    rows = []
    for workload in ("virus", "sustained"):
        for rail in RAILS:
            bumps = results[workload, rail]["bumps"]
            rows.append([f"``{runs['top'][workload]['name']}``", rail, mm(bumps["total"]), mm(bumps["expected"]),
                         f"{bumps['error'] * 100:+.4f}%"])
    text.extend(table(["top run", "rail", "sum over bumps (mA)", "P/V (mA)", "difference"], rows))
    para(f"Every sum closes within the tolerance of {CLOSURE_TOLERANCE * 100:g}%, which the report requires. The "
         "current file gives four significant digits.")

    # maps
    heading("Maps")
    para(f"The maps show the block at {VIRUS_SCALE} times the larger load of each level: the partition from "
         f"``{map_partition['name']}`` ({map_partition['workload']}, {map_partition['power_mw']:.2f} mW) and the top "
         f"from ``{map_top['name']}`` ({map_top['workload']}, {map_top['power_mw']:.2f} mW).",
         f"The colour gives the worst node in each 2 um square, from 0 to {BLOCK_LIMIT_PCT:g}% of {supply:.2f} V.")
    spot_table = []
    for rail in RAILS:
        composed = results["map", rail]
        image = os.path.join(args.out, f"{STEM}_{rail}.png")
        block = max(composed["worst"], key=lambda entry: entry["drop"])
        draw_block_map(image, composed, placement, abstract, sites, 2.0,
                       [f"vdb_top {rail} static drop, whole block at {VIRUS_SCALE}x, % of {supply:.2f} V",
                        f"partition {map_partition['name']}, top {map_top['name']}",
                        "estimate (abstract SRAM power)"],
                       [f"worst {block['drop']:.3f} % at ({block['x']:.1f}, {block['y']:.1f}) um in {block['region']}, "
                        f"hot spots above {HOT_SPOT_PCT} %: {len(composed['spots'])}",
                        f"white squares: {rail} bumps, grey dots: {'VSS' if rail == 'VDD' else 'VDD'} bumps, "
                        "black squares: PHY sites",
                        "worst node per 2 um cell, copies on the top drop at their pins"])
        text.extend([f".. figure:: {STEM}_{rail}.png", "   :width: 100%", "",
                     f"   {rail}: worst {block['drop']:.3f}% at ({block['x']:.1f}, {block['y']:.1f}) um, "
                     f"``{block['instance']}``.", ""])
        spot_table.extend(spot_rows(composed, sites))
        spots = composed["spots"]
        if spots:
            para(f"On {rail}, {len(spots)} spots lie above {HOT_SPOT_PCT}%:")
            for spot in spots:
                x0, x1, y0, y1 = spot["block_box"]
                names = ", ".join(f"``{name}`` ({cell}, {current * 1e6:.1f} uA)" for current, name, cell in spot["currents"])
                text.append(f"* {spot['drop']:.3f}% in {spot['region']} at x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to "
                            f"{y1:.1f} um, top part {spot['top_share']:.3f}%, nearest {rail} bump "
                            f"{spot['bump_um']:.1f} um away, largest loads {names}")
            text.append("")
        else:
            top = composed["worst"][0]
            copy = max(composed["worst"][1:], key=lambda entry: entry["drop"])
            share = composed["copies"][copy["region"]]["share"] * VIRUS_SCALE
            para(f"No spot on {rail} lies above {HOT_SPOT_PCT}%. The worst copy node is {copy['drop']:.3f}% in "
                 f"``{copy['region']}`` ({copy['drop'] - share:.3f}% in the partition and {share:.3f}% at the pins), "
                 f"and the top's own worst cell is {top['drop']:.3f}%.")

    worst_case = {rail: (max(results[key, rail]["partition_worst"][0] for key in ("virus", "sustained"))
                         + max(results[key, rail]["top_worst"][0] for key in ("virus", "sustained"))) * VIRUS_SCALE
                  for rail in RAILS}
    para("Even if every pin of every copy sat at the top's worst node of either run, and every copy at the partition's "
         f"worst of either run, the block would reach {worst_case['VDD']:.3f}% on VDD and {worst_case['VSS']:.3f}% on "
         f"VSS at {VIRUS_SCALE} times, against the {HOT_SPOT_PCT}% at which a spot is traced.")

    # notes
    heading("What this report does not cover")
    text.extend([
        "* Dynamic drop. Both runs are static, with the activity averaged over each workload's window.",
        "* The package and the bumps themselves. Each source point is an ideal supply.",
        "* Corners other than the typical one, at which sign-off runs its IR analysis.",
        "* Electromigration, which the maps do not show.",
        "* In the sections after the flat analysis, the copies' own activity and the real grid between a copy's pins. "
        "Sign-off counts the partition's activity in ``u_partition1`` and joins a copy's pins in one node, which the "
        "flat analysis does not.",
        ""])

    # tables
    heading("Tables")
    text.extend(table(["file", "content"], [
        [f"``{STEM}_levels.csv``", "worst node of each level, workload and rail"],
        [f"``{STEM}_copies.csv``", "worst node of each copy, the top's drop at its pins, its pin current and its bumps"],
        [f"``{STEM}_bumps.csv``", "every bump site with its rail or owner and its current on each run"],
        [f"``{STEM}_spots.csv``", f"the worst {CLUSTER_UM:g} um squares of each copy and of the top on the maps"],
        [f"``{STEM}_flat.csv``", "flat analysis: worst node of each region, workload and rail"],
        [f"``{STEM}_flat_copies.csv``", "flat analysis: each copy's power and the current in its pins"]]))
    shutil.copyfile(os.path.join(flat["folder"], "summary.csv"), os.path.join(args.out, f"{STEM}_flat.csv"))
    shutil.copyfile(os.path.join(flat["folder"], "copies.csv"), os.path.join(args.out, f"{STEM}_flat_copies.csv"))

    write_csv(os.path.join(args.out, f"{STEM}_levels.csv"), level_rows)
    write_csv(os.path.join(args.out, f"{STEM}_copies.csv"), copy_rows)
    write_csv(os.path.join(args.out, f"{STEM}_bumps.csv"), bump_rows)
    write_csv(os.path.join(args.out, f"{STEM}_spots.csv"), spot_table)
    with open(os.path.join(args.out, f"{STEM}.rst"), "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    print(f"ir report: {os.path.join(args.out, STEM + '.rst')} from commit {head}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
