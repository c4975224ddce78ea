#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py  Spare-cell islands of a placed or routed rri layout
# -----------------------------------------------------------------------------

import argparse
import collections
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Netlist, Results, instance_boxes, is_cell, read_def, read_lefs, read_settings  # noqa: E402

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

MAX_DISTANCE = 20.0
TIE_KINDS = {"tiehi": "high", "tielo": "low"}

# Every input of these kinds sits on the high net, so that a NAND or AOI
# rests with its output low; every other input sits on the low net
TIED_HIGH = ("nand", "aoi")

REGISTER = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def read_spare_settings(path):
    values = read_settings(path)
    with open(path) as file:
        text = file.read()
    block = re.search(r"^\s*set\s+spare_mix\s+\{(.*?)^\s*\}", text, re.S | re.M)
    mix = re.findall(r"\{\s*(\w+)\s+(\S+)\s*\}", block.group(1)) if block else []
    names = ("spare_prefix", "spare_tie_high", "spare_tie_low", "spare_flop_clock")
    missing = [name for name in names if not isinstance(values.get(name), str) or not values[name]]
    if not mix:
        missing.append("spare_mix")
    if missing:
        return None, f"{path} sets no {', '.join(missing)}"
    kinds = dict(mix)
    if len(kinds) != len(mix) or set(kinds) & set(TIE_KINDS):
        return None, f"spare_mix of {path} names a kind twice or a tie kind"
    return {"prefix": values["spare_prefix"], "clock": values["spare_flop_clock"],
            "pitch": values.get("spare_pitch"),
            "kinds": {"tiehi": values["spare_tie_high"], "tielo": values["spare_tie_low"], **kinds}}, ""


# -----------------------------------------------------------------------------
# Islands
# -----------------------------------------------------------------------------

def find_islands(design, settings):
    """{island digits: {kind: instance}} of the prefixed instances, with the names that fit no island."""
    prefix = settings["prefix"]
    pattern = re.compile(re.escape(prefix) + r"i(\d{2,})_(\w+)")
    islands, misnamed = collections.defaultdict(dict), []
    for name in sorted(design.components):
        if not name.startswith(prefix):
            continue
        match = pattern.fullmatch(name)
        if not match or match.group(2) not in settings["kinds"]:
            misnamed.append(name)
            continue
        islands[match.group(1)][match.group(2)] = name
    return dict(islands), misnamed


def check_count(results, design, masters, settings, islands, misnamed):
    spares = [name for cells in islands.values() for name in cells.values()] + misnamed
    by_master = collections.Counter(design.components[name][0] for name in spares)

    # Fill, decap and tap cells are of the classes CORE SPACER and CORE
    # WELLTAP, which is_cell leaves out
    counted = [name for name, (master, _) in design.components.items()
               if is_cell(masters[master]) or masters[master].kind.startswith("BLOCK")]
    cells = [name for name in counted if is_cell(masters[design.components[name][0]])]

    def area(names):
        return sum(masters[design.components[name][0]].size[0] * masters[design.components[name][0]].size[1]
                   for name in names)

    cell_area = area(cells)
    spare_area = area(spares)
    unplaced = [name for name in spares if not design.components[name][1]]
    faults = []
    if not spares:
        faults.append(f"no instance named {settings['prefix']}*")
    if misnamed:
        faults.append(f"{len(misnamed)} names fit no island and kind, as {misnamed[0]}")
    if unplaced:
        faults.append(f"{len(unplaced)} spares unplaced, as {unplaced[0]}")
    share = 100 * len(spares) / len(counted) if counted else 0.0
    area_share = 100 * spare_area / cell_area if cell_area else 0.0
    results.item("spare count", not faults,
                 f"{len(spares)} spares in {len(islands)} islands, {share:.2f} % of {len(counted)} instances "
                 f"(standard cells and macros, fill, tap and decap cells left out), {spare_area:.1f} um2 or "
                 f"{area_share:.2f} % of {cell_area:.1f} um2 of standard-cell area"
                 + ("; " + "; ".join(faults) if faults else ""))
    for master, count in sorted(by_master.items()):
        print(f"  {master:<24}{count:>6}")


def check_mix(results, design, settings, islands):
    kinds = settings["kinds"]
    faults = []
    for index, cells in sorted(islands.items()):
        missing = [kind for kind in kinds if kind not in cells]
        if missing:
            faults.append(f"island {index} lacks {', '.join(missing)}")
        for kind, name in cells.items():
            if design.components[name][0] != kinds[kind]:
                faults.append(f"{name} is {design.components[name][0]}, not {kinds[kind]}")
    numbers = sorted(int(index) for index in islands)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    if gaps:
        faults.append(f"no island {', '.join(f'{number:02d}' for number in gaps[:5])}")
    if not islands:
        faults.append("no island")
    results.item("island mix", not faults, "; ".join(faults[:3]) if faults else
                 f"{len(islands)} islands of {len(kinds)} cells each, as the settings list them")


# -----------------------------------------------------------------------------
# Distance to the registers
# -----------------------------------------------------------------------------

def island_centres(design, boxes, islands):
    """Centre of the box around each island's placed cells, in microns."""
    centres = {}
    for index, cells in islands.items():
        placed = [boxes[name] for name in cells.values() if name in boxes]
        if placed:
            centres[index] = ((min(box[0] for box in placed) + max(box[2] for box in placed)) / 2 / design.units,
                              (min(box[1] for box in placed) + max(box[3] for box in placed)) / 2 / design.units)
    return centres


def check_distance(results, design, boxes, settings, centres, limit):
    registers = sorted(name for name, (master, _) in design.components.items()
                       if REGISTER.match(master) and not name.startswith(settings["prefix"]))
    unplaced = [name for name in registers if name not in boxes]
    worst, beyond = (-1.0, "", ""), 0
    for name in registers:
        if name not in boxes or not centres:
            continue
        box = boxes[name]
        x, y = (box[0] + box[2]) / 2 / design.units, (box[1] + box[3]) / 2 / design.units
        distance, index = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in centres.items())
        beyond += distance > limit
        if distance > worst[0]:
            worst = (distance, name, index)
    faults = []
    if not registers:
        faults.append("no flop or latch outside the spares")
    if not centres:
        faults.append("no placed island")
    if unplaced:
        faults.append(f"{len(unplaced)} registers unplaced, as {unplaced[0]}")
    if beyond:
        faults.append(f"{beyond} registers over {limit:g} um")
    distance, name, index = worst
    detail = (f"{distance:.2f} um from {name} ({design.components[name][0]}) to the centre of island {index} at "
              f"({centres[index][0]:.2f}, {centres[index][1]:.2f}), limit {limit:g} um, {len(registers)} flops and "
              f"latches outside the spares" if name else "no distance measured")
    results.item("register distance", not faults,
                 detail + ("; " + "; ".join(faults) if faults else ""))


# -----------------------------------------------------------------------------
# Ties and open outputs
# -----------------------------------------------------------------------------

def clock_fault(netlist, name, settings, stage):
    net = netlist.net_of.get((name, "CLK"))
    if net is None:
        return f"{name}/CLK is open"
    source, inversions, gates = netlist.clock_of(name)
    if source != settings["clock"] or inversions % 2 or gates:
        return (f"{name}/CLK on {net} reaches {source} through {inversions} inversions and {gates} gates, "
                f"not {settings['clock']} straight")

    # Before the tree is built the flop waits on the port's own net, from
    # which the tree builder gives it a leaf
    if netlist.driver[net][0] == "PIN" and stage == "routed":
        return f"{name}/CLK on {net}, which the port drives and no clock buffer"
    return None


def check_ties(results, design, masters, netlist, settings, islands, stage):
    prefix, kinds = settings["prefix"], settings["kinds"]
    faults = []
    inputs = outputs = clocks = 0

    def tie_driven(net, tie):
        driver = netlist.driver.get(net)
        return driver is not None and driver[0] != "PIN" and design.components[driver[0]][0] == tie

    for index, cells in sorted(islands.items()):
        for kind, name in sorted(cells.items()):
            master = masters[design.components[name][0]]
            level = TIE_KINDS.get(kind) or ("high" if kind.startswith(TIED_HIGH) else "low")
            wanted = f"{prefix}i{index}_{level}"
            for pin, direction in sorted(master.pins.items()):
                net = netlist.net_of.get((name, pin))
                if direction == "OUTPUT" and kind in TIE_KINDS:
                    outputs += 1
                    if net != wanted:
                        faults.append(f"{name}/{pin} drives {net or 'no net'}, not {wanted}")
                elif direction == "OUTPUT":
                    outputs += 1
                    others = [connection for connection in design.nets.get(net, []) if connection != (name, pin)]
                    if others:
                        faults.append(f"{name}/{pin} drives {net} with {len(others)} other pins, as "
                                      f"{' '.join(others[0])}")
                elif direction == "INPUT" and pin == "CLK" and REGISTER.match(master.name):
                    clocks += 1
                    fault = clock_fault(netlist, name, settings, stage)
                    if fault:
                        faults.append(fault)
                elif direction == "INPUT":
                    inputs += 1
                    tie = kinds["tiehi" if level == "high" else "tielo"]
                    if net != wanted:
                        faults.append(f"{name}/{pin} on {net or 'no net'}, not {wanted}")
                    elif not tie_driven(net, tie):
                        faults.append(f"{name}/{pin} on {net}, which no {tie} drives")
    if not inputs:
        faults.append("no spare input found")
    results.item("spare ties", not faults,
                 f"{len(faults)} faults, as {'; '.join(faults[:3])}" if faults else
                 f"{inputs} inputs on their island's tie nets, {clocks} flop clocks on the {settings['clock']} "
                 f"{'tree' if stage == 'routed' else 'port or tree'}, {outputs} outputs open or on their tie nets")


def main():
    parser = argparse.ArgumentParser(description="Holds the spare-cell islands of a placed or routed DEF of rri to "
                                                 "the grade's settings.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="the grade's layout settings, which name the spares")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), default="routed",
                        help="stage of the DEF; before the clock tree a spare flop's clock may sit on the port's net")
    parser.add_argument("--complete", action="store_true",
                        help="every island must hold the settings' whole mix, as before any metal-only change")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE, metavar="UM",
                        help=f"largest distance from a register to the centre of an island (default {MAX_DISTANCE:g})")
    arguments = parser.parse_args()
    results = Results()

    # Inputs
    for path in (arguments.def_path, arguments.settings):
        if not os.path.isfile(path):
            results.item("inputs", False, f"{path} is missing")
            return 1
    settings, problem = read_spare_settings(arguments.settings)
    if settings is None:
        results.item("settings", False, problem)
        return 1
    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7_tech_*.lef"))) + \
        sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(arguments.lef_dir, name) for name in ("fakeram_32x46.lef", "fakeregfile_64x64.lef")]
    masters, _, _, _ = read_lefs(lefs)
    if not masters:
        results.item("inputs", False, f"no cells in {arguments.lef_dir}")
        return 1
    unknown = sorted({master for master in settings["kinds"].values() if master not in masters})
    results.item("settings", not unknown,
                 f"masters without LEF: {', '.join(unknown)}" if unknown else
                 f"prefix {settings['prefix']}, {len(settings['kinds'])} cells an island, pitch "
                 f"{settings['pitch'] if settings['pitch'] is not None else 'not set'} um, flop clock "
                 f"{settings['clock']}")
    design = read_def(arguments.def_path, lambda layer: 0)
    unknown = sorted({master for master, _ in design.components.values() if master not in masters})
    if unknown:
        results.item("inputs", False, f"masters without LEF: {', '.join(unknown[:5])}")
        return 1

    # Islands
    islands, misnamed = find_islands(design, settings)
    check_count(results, design, masters, settings, islands, misnamed)
    if arguments.complete:
        check_mix(results, design, settings, islands)
    else:
        print("  island mix not checked, as --complete was not given")
    boxes = instance_boxes(design, masters)
    check_distance(results, design, boxes, settings, island_centres(design, boxes, islands), arguments.max_distance)
    check_ties(results, design, masters, Netlist(design, masters), settings, islands, arguments.stage)
    print(f"{'FAIL' if results.failed else 'PASS'}: {results.failed} of {results.count} items failed "
          f"on the {arguments.stage} DEF")
    return 1 if results.failed else 0


# A crash or an unreadable input fails the run with its reason
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  {'inputs':<22} {type(error).__name__}: {error}")
        sys.exit(1)
