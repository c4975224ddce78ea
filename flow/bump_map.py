#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bump_map.py  Supply bump feed points of the sign-off configuration
# -----------------------------------------------------------------------------
#
# bump_map.py DEF GRID_LOG             prints the [power] sources
# bump_map.py DEF GRID_LOG --check TOML  fails unless TOML states exactly those

import argparse
import re
import sys
import tomllib

# Bump grid, um: a checkerboard of VDD and VSS at this pitch, rows from the
# first row up, each bump fed at three points on its net's M9 strap
PITCH      = 21.6
FIRST_ROW  = 10.8
FEEDS      = (-4.0, 0.0, 4.0)
EDGE       = 2.2
STRAP_SLIP = 8.0
NOTCH_KEEP = 1.0


def outline(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not area:
        sys.exit(f"bump_map: no UNITS or DIEAREA in {def_path}")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) != 6:
        sys.exit(f"bump_map: the die of {def_path} is not an L ({len(points)} corners)")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    return xs[-1], ys[-1], xs[1], ys[1]


def straps(log_path):
    with open(log_path) as handle:
        text = handle.read()
    found = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"^{net} M9 straps at x = ([\d. ]+) um$", text, re.M)
        if not match:
            sys.exit(f"bump_map: no {net} M9 strap line in {log_path}")
        found[net] = [float(value) for value in match.group(1).split()]
    return found


def feed_points(width, height, notch_x, notch_y, strap_x):
    sources = {"VDD": [], "VSS": []}
    columns = int(width // PITCH) + 1
    rows = int(height // PITCH) + 1
    for column in range(columns):
        for row in range(rows):
            bump_x = column * PITCH + PITCH / 4
            bump_y = FIRST_ROW + row * PITCH
            if bump_y > height - EDGE or bump_x > width - EDGE:
                continue
            if bump_x > notch_x and bump_y > notch_y:
                continue

            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = min(strap_x[net], key=lambda strap: abs(strap - bump_x))
            if abs(x - bump_x) > STRAP_SLIP:
                continue
            top = notch_y - NOTCH_KEEP if x > notch_x else height - EDGE
            ys = sorted({round(bump_y + feed, 1) for feed in FEEDS if EDGE < bump_y + feed < top})
            sources[net].append([["M9", round(x, 2), y] for y in ys])
    return sources


def render(sources):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for bump in sources[net]:
            lines.append("  " + ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for _, x, y in bump) + ",")
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("grid_log")
    parser.add_argument("--check")
    args = parser.parse_args()

    width, height, notch_x, notch_y = outline(args.def_path)
    sources = feed_points(width, height, notch_x, notch_y, straps(args.grid_log))
    if not args.check:
        print(render(sources))
        return

    with open(args.check, "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("sources")
    if not stated:
        sys.exit(f"FAIL bump map: {args.check} has no [power] sources")
    failed = False
    for net in ("VDD", "VSS"):
        expected = [[layer, x, y] for bump in sources[net] for layer, x, y in bump]
        given = [[layer, float(x), float(y)] for layer, x, y in stated.get(net, [])]
        if given != expected:
            extra = [point for point in given if point not in expected]
            missing = [point for point in expected if point not in given]
            print(f"FAIL bump map {net}: {len(given)} points stated, {len(expected)} from the layout; "
                  f"first unexpected {extra[:1]}, first missing {missing[:1]}")
            failed = True
        else:
            print(f"bump map {net}: {len(sources[net])} bumps, {len(expected)} feed points on M9 straps")
    if failed:
        sys.exit(1)
    print("PASS bump map")


if __name__ == "__main__":
    main()
