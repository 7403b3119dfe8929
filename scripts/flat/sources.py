#!/usr/bin/env python3
"""Source file of one rail for the grid solver, from the bump points of the top's sign-off configuration."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--rail", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--size", type=float, required=True, help="side of each source square, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    points = config.get("power", {}).get("sources", {}).get(args.rail)
    if not points:
        print(f"FAIL sources: {args.config} has no [power] sources for {args.rail}")
        return 1

    lines = []
    for point in points:
        if len(point) != 3 or point[0] != "M9" or not all(isinstance(value, (int, float)) for value in point[1:]):
            print(f"FAIL sources: {args.rail} point {point} is not an M9 point")
            return 1
        lines.append(f"{point[1]:.3f}, {point[2]:.3f}, {args.size:.3f}, {args.volts:.3f}\n")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"sources {args.rail}: {len(lines)} points at {args.volts:.3f} V")
    return 0


if __name__ == "__main__":
    sys.exit(main())
