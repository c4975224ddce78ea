#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_netlist.py  Banned cells of a netlist swapped to their twins
# -----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>L|R|SL)$")
INSTANCE = re.compile(r"^(?P<indent>\s*)(?P<cell>[A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))(?P<gap>\s+)", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)

# The same order as the layout's swap stage: LVT first, then RVT
TWIN_FLAVOURS = ("L", "R", "SL")


def read_banned(path):
    with open(path) as file:
        return {line.split()[0] for line in file if line.strip() and not line.lstrip().startswith("#")}


def read_liberty_cells(lib_dir):
    cells = set()
    for path in sorted(glob.glob(os.path.join(lib_dir, "*.lib"))):
        with open(path) as file:
            cells.update(LIBERTY_CELL.findall(file.read()))
    return cells


def twin_of(cell, banned, allowed):
    match = CELL_NAME.match(cell)
    if not match:
        return None
    for flavour in TWIN_FLAVOURS:
        candidate = f"{match['base']}_ASAP7_75t_{flavour}"
        if candidate not in banned and candidate in allowed:
            return candidate
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes a netlist in which every instance of a banned cell takes "
                                                 "its twin of the same name in an allowed flavour.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--lib-dir", required=True, help="folder of the updated Liberty files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    for path in (arguments.netlist, arguments.banned):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    banned = read_banned(arguments.banned)
    allowed = read_liberty_cells(arguments.lib_dir)
    if not banned or not allowed:
        print(f"FAIL: no banned cell in {arguments.banned} or no Liberty cell in {arguments.lib_dir}")
        return 1
    with open(arguments.netlist) as file:
        text = file.read()

    instances = 0
    swaps = collections.Counter()
    missing = collections.Counter()

    def swap(match):
        nonlocal instances
        instances += 1
        cell = match["cell"]
        if cell not in banned:
            return match.group(0)
        twin = twin_of(cell, banned, allowed)
        if twin is None:
            missing[cell] += 1
            return match.group(0)
        swaps[f"{cell} -> {twin}"] += 1
        return f"{match['indent']}{twin}{match['gap']}"

    swapped = INSTANCE.sub(swap, text)
    if instances == 0:
        print(f"FAIL: no cell instance found in {arguments.netlist}")
        return 1
    if missing:
        print(f"FAIL: {sum(missing.values())} instances of banned cells have no allowed twin: "
              + ", ".join(f"{cell} ({count})" for cell, count in sorted(missing.items())))
        return 1

    with open(arguments.out, "w") as file:
        file.write(swapped)
    for pair, count in sorted(swaps.items()):
        print(f"  {pair}: {count}")
    print(f"PASS: {sum(swaps.values())} of {instances} instances swapped to their twins, "
          f"{len(banned)} banned cells checked, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
