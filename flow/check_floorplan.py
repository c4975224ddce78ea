#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py  rri layout against its floorplan, cell and scan targets
# -----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

NOTCH_WIDTH_SHARE = 1 / 3
NOTCH_HEIGHT_SHARE = 0.4
SHARE_TOLERANCE = 0.01
MACRO_HALO = 1.0
PIN_CHANNEL = 4.0
SCAN_CHAINS = 12
MAX_SIGNAL_LAYER = "M7"
MAX_SUPPLY_LAYER = "M9"
UTILIZATION_TARGET = 46.0
SCAN_ENABLE_FANOUT = 32
SLVT_MAX_SHARE = 25.0
SYNC_FIRST_STAGE = "*stage1*"
CLOCK_PORTS = ("core_clk", "reg_clk")
GATED_GROUP_BITS = 8

# Macros stand on a 0.432 um grid, so a shared channel may be that much wider
GRID_SLACK = 0.432

# The target holds at the routed stage. From the placed database on, the
# clock tree, hold buffers on the macro and scan paths and timing repair add
# some 3 to 15 % of cell area, so a placed design between 46/1.15 and 46/1.03
# lands on the target.
PLACED_BAND = (40.0, 45.0)

# The routed database is held at the target. A placement sized for it reads
# 46/1.076 = 42.7 %, which the least growth seen (3 %) takes to 44.0 % and a
# growth of 12 % to 47.9 %. Beyond that the repairs, not the outline, are at
# fault. One point is 274 um2 of cells on the 194.4 um outline.
ROUTED_BAND = (44.0, 48.0)

# Register groups of 8 bits or more that the RTL updates bit by bit, through
# set and clear terms, or loads on every cycle. They have no load enable to
# gate, so they are the only wide groups that may run on the free clock.
UNGATED_REGISTERS = [
    "u_iq.g_row[].g_col[].g_pair.depends",
    "u_iq.g_row[].g_col[].g_pair.g_upper.older",
    "u_iq.valid[]",
    "u_iq.issued[]",
    "u_iq.spec[]",
    "u_iq.late_release[]",
    "u_iq.woken[]",
    "u_iq.grant_q[]",
    "u_iq.g_granted[].*[]",
    "u_iq.flushed_q[]",
    "u_iq.returned_q[]",
    "u_freelist.free[]",
    "u_freelist.free_count[]",
    "u_freelist.count_q[]",
    "u_freelist.pop_q[]",
    "u_freelist.commit_count_q[]",
    "u_operand.avail[]",
    "u_operand.res_q_*[]",
    "u_operand.d1_*[]",
    "u_operand.d2_*[]",
    "u_ckpt.resolved[]",
]

PORT_SIDES = [
    ("dec_*", "west"),
    ("rob_*", "north"),
    ("iss[012]_*", "east"),
    ("res[012]_*", "east"),
    ("iss3_*", "notch"),
    ("res3_*", "notch"),
    ("br_*", "south"),
    ("cfg_*", "south"),
    ("scan_*", "south"),
    ("core_clk", "south"),
    ("reg_clk", "south"),
    ("core_rst_n", "south"),
    ("reg_rst_n", "south"),
]

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


class Results:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}", flush=True)
        self.failed += not passed
        self.count += 1


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name, self.kind, self.size = name, "", (0.0, 0.0)
        self.pins = {}  # name: direction
        self.rects = collections.defaultdict(list)  # pin: [(layer, x0, y0, x1, y1)]


def read_lefs(paths):
    masters, sites, layers, grid = {}, {}, [], 0.001
    for path in paths:
        master = pin = site = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = masters[words[1]] = Master(words[1])
            elif key == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif key == "LAYER" and master is None and site is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
            elif key == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif key == "SIZE" and site and master is None:
                sites[site] = (float(words[1]), float(words[3]))
            elif key == "END" and len(words) == 2 and words[1] == site:
                site = None
            elif key == "END" and len(words) == 2 and layer and words[1] == layer:
                layer = None
            elif master is None:
                continue
            elif key == "CLASS":
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                master.size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                master.pins[pin] = ""
                port_layer = None
            elif key == "DIRECTION" and pin:
                master.pins[pin] = words[1]
            elif key == "LAYER" and pin:
                port_layer = words[1]
            elif key == "RECT" and pin and port_layer:
                master.rects[pin].append((port_layer, *map(float, words[1:5])))
            elif key == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif key == "END" and len(words) == 2 and words[1] == master.name:
                master = None
    return masters, sites, layers, grid


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units, self.die = 1000, []
        self.rows, self.components, self.pins, self.nets = [], {}, {}, {}
        self.special, self.wires, self.tracks = [], [], collections.defaultdict(dict)


def sections(text):
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        yield match.group(1), int(match.group(2)), match.group(3)


def entries(body):
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        yield entry.strip().rstrip(";")


def paths(text, width_of, special):
    """(layer, x0, y0, x1, y1) of each wire segment in a ROUTED ... NEW ... text."""
    found = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        width = float(words[1]) if special and len(words) > 1 and re.fullmatch(r"\d+", words[1]) else width_of(layer)
        points = []
        for group in re.findall(r"\(([^()]*)\)", part):
            values = group.split()
            if len(values) not in (2, 3):
                continue
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if values[0] == "*" else int(values[0]),
                           previous[1] if values[1] == "*" else int(values[1])))
        half = width / 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            found.append((layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
        if len(points) == 1:
            found.append((layer, points[0][0], points[0][1], points[0][0], points[0][1]))
    return found


def read_def(path, width_of):
    text = open(path).read()
    design = Design()
    for keyword in ("UNITS DISTANCE MICRONS", "DIEAREA", "COMPONENTS", "PINS", "NETS"):
        if not re.search(rf"^{keyword} ", text, re.M):
            raise ValueError(f"{path} has no {keyword} statement")
    design.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    design.die = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design.rows.append(tuple(map(int, match.groups())))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        design.tracks[match.group(4)][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    found = set()
    for name, declared, body in sections(text):
        found.add(name)
        listed = list(entries(body))
        if len(listed) != declared:
            raise ValueError(f"{name} declares {declared} entries and holds {len(listed)}")
        for entry in listed:
            if name == "COMPONENTS":
                words = entry.split()
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                design.components[words[0]] = (words[1], placed and (int(placed.group(2)), int(placed.group(3)),
                                                                     placed.group(4), placed.group(1)))
            elif name == "PINS":
                port = entry.split()[0]
                net = re.search(r"\+ NET (\S+)", entry).group(1)
                direction = re.search(r"\+ DIRECTION (\S+)", entry)
                use = re.search(r"\+ USE (\S+)", entry)
                shapes = []
                for port_text in re.split(r"\+ PORT", entry)[1:] or [entry]:
                    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port_text)
                    if not placed:
                        continue
                    x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                    a, b, c, d = ORIENTATIONS[orientation]
                    for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port_text):
                        x0, y0, x1, y1 = map(int, box)
                        corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
                        shapes.append((layer, min(p[0] for p in corners), min(p[1] for p in corners),
                                       max(p[0] for p in corners), max(p[1] for p in corners)))
                design.pins[port] = {"net": net, "direction": direction and direction.group(1),
                                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
            elif name == "SPECIALNETS":
                design.special += paths(entry, width_of, True)
            else:
                head, _, routing = entry.partition("+")
                words = head.split()
                design.nets[words[0]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if "ROUTED" in routing:
                    design.wires += [(words[0], *wire) for wire in paths("+" + routing, width_of, False)]
    missing = {"COMPONENTS", "PINS", "NETS"} - found
    if missing:
        raise ValueError(f"no END of {', '.join(sorted(missing))}")
    return design


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF of rri to its floorplan, cell and "
                                                 "scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="stage of the DEF, which sets the utilization band")
    parser.add_argument("--band", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="utilization band in percent, in place of the stage's")
    parser.add_argument("--banned", metavar="FILE",
                        help="cells that the layout must not hold, one a line, as the updated kit lists them")
    parser.add_argument("--spare-prefix", metavar="PREFIX", default="",
                        help="name prefix of unused spare cells, which the scan and clock-gating items leave out")
    arguments = parser.parse_args()
    band = arguments.band or (ROUTED_BAND if arguments.stage == "routed" else PLACED_BAND)
    results = Results()

    for path in (arguments.def_path, arguments.settings):
        if not os.path.isfile(path):
            results.item("inputs", False, f"{path} is missing")
            return 1
    settings = read_settings(arguments.settings)
    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7_tech_*.lef"))) + \
        sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(arguments.lef_dir, name) for name in ("fakeram_32x46.lef", "fakeregfile_64x64.lef")]
    masters, sites, layers, grid = read_lefs(lefs)
    if not layers or not masters:
        results.item("inputs", False, f"no technology or cells in {arguments.lef_dir}")
        return 1
    widths = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
    design = read_def(arguments.def_path, lambda layer: widths.get(layer, 0.04) * 1000)
    unknown = sorted({master for master, _ in design.components.values() if master not in masters})
    if unknown:
        results.item("inputs", False, f"masters without LEF: {', '.join(unknown[:5])}")
        return 1

    check_settings(results, settings, layers)
    shape = check_outline(results, design)
    if shape is None:
        return 1
    boxes = instance_boxes(design, masters)
    macros = {name: boxes[name] for name in boxes if masters[design.components[name][0]].kind.startswith("BLOCK")}
    check_utilization(results, design, masters, boxes, macros, shape, settings, band)
    check_keepouts(results, design, masters, boxes, macros, shape)
    check_pins(results, design, macros, shape)
    check_macros(results, design, masters, macros, shape, settings, grid)
    netlist = Netlist(design, masters)
    banned = None
    if arguments.banned:
        banned = read_banned(arguments.banned)
        if not banned:
            results.item("inputs", False, f"{arguments.banned} is missing or lists no cell")
            return 1
    check_thresholds(results, design, masters, banned)
    check_gating(results, netlist, arguments.spare_prefix)
    check_scan(results, design, netlist, arguments.spare_prefix)
    check_layers(results, design, layers)
    print(f"{'FAIL' if results.failed else 'PASS'}: {results.failed} of {results.count} items failed "
          f"on the {arguments.stage} DEF")
    return 1 if results.failed else 0


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        expression = re.fullmatch(r"\[expr \{([0-9.\s+\-*/()]+)\}\]", value)
        if expression:
            value = eval(expression.group(1), {"__builtins__": {}})
        elif re.fullmatch(r"-?\d+(\.\d*)?", value):
            value = float(value)
        values.setdefault(name, value)
    return values


def check_settings(results, settings, layers):
    wanted = {"notch_width_share": NOTCH_WIDTH_SHARE, "notch_height_share": NOTCH_HEIGHT_SHARE,
              "macro_halo": MACRO_HALO, "pin_channel": PIN_CHANNEL, "scan_chains": SCAN_CHAINS,
              "utilization_target": UTILIZATION_TARGET, "slvt_max_share": SLVT_MAX_SHARE}
    wrong = [f"{name} is {settings.get(name)}, not {value:g}" for name, value in wanted.items()
             if not isinstance(settings.get(name), float) or abs(settings[name] - value) > 1e-6]
    if settings.get("sync_first_stage") != SYNC_FIRST_STAGE:
        wrong.append(f"sync_first_stage is {settings.get('sync_first_stage')}, not {SYNC_FIRST_STAGE}")
    top = settings.get("max_routing_layer")
    if top not in layers:
        wrong.append(f"max_routing_layer {top} is no routing layer")
    elif layers.index(top) > layers.index(MAX_SIGNAL_LAYER):
        wrong.append(f"max_routing_layer {top} is above {MAX_SIGNAL_LAYER}")
    results.item("settings", not wrong, "; ".join(wrong) or
                 f"notch 1/3 x 2/5, halo {MACRO_HALO:g} um, channel {PIN_CHANNEL:g} um, "
                 f"{SCAN_CHAINS} chains, signals up to {top}")


# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

def check_outline(results, design):
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    inner = [(x, y) for x, y in design.die if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    if len(design.die) != 6 or len(inner) != 1 or (xs[-1], ys[-1]) in design.die:
        results.item("outline", False, f"DIEAREA is no L with its notch at the north-east: {design.die}")
        return None
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    corner_x, corner_y = inner[0]
    shares = ((xs[-1] - corner_x) / width, (ys[-1] - corner_y) / height)
    good = abs(shares[0] - NOTCH_WIDTH_SHARE) <= SHARE_TOLERANCE and abs(shares[1] - NOTCH_HEIGHT_SHARE) <= SHARE_TOLERANCE
    units = design.units
    results.item("outline", good, f"L of {width / units:g} x {height / units:g} um, notch {shares[0]:.3f} of the width "
                 f"by {shares[1]:.3f} of the height")
    return {"width": width, "height": height, "corner": (corner_x, corner_y),
            "notch": (corner_x, corner_y, xs[-1], ys[-1])}


def instance_boxes(design, masters):
    boxes = {}
    for name, (master_name, placed) in design.components.items():
        if not placed:
            continue
        width, height = (round(side * design.units) for side in masters[master_name].size)
        if placed[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (placed[0], placed[1], placed[0] + width, placed[1] + height)
    return boxes


def is_cell(master):
    return master.kind == "CORE" or master.kind.startswith("CORE TIE")


def check_utilization(results, design, masters, boxes, macros, shape, settings, band):
    units = design.units
    margin = round(settings["core_margin"] * units)
    corner_x, corner_y = shape["corner"]
    lower = (margin, margin, shape["width"] - margin, corner_y - margin)
    upper = (margin, corner_y - margin, corner_x - margin, shape["height"] - margin)
    halo = MACRO_HALO * units
    taken = 0.0
    for part in (lower, upper):
        clipped = [clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), part) for box in macros.values()]
        taken += union_area([box for box in clipped if box[0] < box[2] and box[1] < box[3]])
    core = (lower[2] - lower[0]) * (lower[3] - lower[1]) + (upper[2] - upper[0]) * (upper[3] - upper[1])
    free = (core - taken) / units ** 2
    cells = [name for name, (master, _) in design.components.items()
             if is_cell(masters[master]) and not master.startswith(("DECAP", "FILLER"))]
    area = sum(masters[design.components[name][0]].size[0] * masters[design.components[name][0]].size[1] for name in cells)
    percent = 100 * area / free
    results.item("utilization", band[0] <= percent <= band[1],
                 f"{percent:.1f} % ({len(cells)} cells, {area:.1f} um2 over {free:.1f} um2 of the L less macros "
                 f"and halos); band {band[0]:g} to {band[1]:g} % for {UTILIZATION_TARGET:g} % routed")


# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

def check_keepouts(results, design, masters, boxes, macros, shape):
    notch = shape["notch"]
    units = design.units
    unplaced = [name for name, (_, placed) in design.components.items() if not placed]
    results.item("placed", not unplaced, f"{len(unplaced)} instances unplaced{': ' + unplaced[0] if unplaced else ''}")

    inside = [name for name, box in boxes.items() if overlaps(box, notch)]
    site_width = 54
    rows = [(x, y, x + count * max(step, site_width), y + 270) for x, y, count, _, step, _ in design.rows]
    rows_inside = [row for row in rows if overlaps(row, notch)]
    pins_inside = [port for port, pin in design.pins.items() for shape_ in pin["shapes"] if overlaps(shape_[1:], notch)]
    grid_inside = [shape_ for shape_ in design.special if overlaps(shape_[1:], notch)]
    wires_inside = sorted({wire[0] for wire in design.wires if overlaps(wire[2:], notch)})
    faults = []
    if inside:
        faults.append(f"{len(inside)} instances, as {inside[0]}")
    if rows_inside:
        faults.append(f"{len(rows_inside)} rows")
    if pins_inside:
        faults.append(f"{len(set(pins_inside))} pins, as {pins_inside[0]}")
    if grid_inside:
        faults.append(f"{len(grid_inside)} grid shapes, as {grid_inside[0][0]}")
    if wires_inside:
        faults.append(f"wires of {len(wires_inside)} nets, as {wires_inside[0]}")
    results.item("notch", not faults, "holds " + "; ".join(faults) if faults else
                 f"no instance, row, pin, grid shape or wire in ({notch[0] / units:g}, {notch[1] / units:g}) to "
                 f"({notch[2] / units:g}, {notch[3] / units:g})")

    halo = MACRO_HALO * units
    zones = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in macros.items()}
    intruders = [(name, macro) for name, box in boxes.items() if name not in macros
                 for macro, zone in zones.items() if overlaps(box, zone)]
    results.item("halos", not intruders, f"{len(intruders)} cells in a macro halo, as {intruders[0][0]} at "
                 f"{intruders[0][1]}" if intruders else f"no cell within {MACRO_HALO:g} um of the {len(macros)} macros")


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def check_pins(results, design, macros, shape):
    width, height = shape["width"], shape["height"]
    corner_x, corner_y = shape["corner"]
    ckpt_east = max((box[2] for name, box in macros.items() if design.components[name][0] == "fakeram_32x46"), default=0)
    ckpt_east += MACRO_HALO * design.units

    def side_of(box):
        x0, y0, x1, y1 = box
        if x0 == 0:
            return "west"
        if y1 == height and x1 <= corner_x:
            return "north"
        if x1 == width and y1 <= corner_y:
            return "east"
        if y1 == corner_y and x0 >= corner_x:
            return "notch"
        if y0 == 0 and x0 >= ckpt_east:
            return "south"
        return "nowhere"

    wrong, along = [], collections.defaultdict(list)
    for port, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PORT_SIDES if fnmatch.fnmatchcase(port, pattern)), None)
        if not pin["shapes"]:
            wrong.append(f"{port} has no pin shape")
            continue
        sides = {side_of(box[1:]) for box in pin["shapes"]}
        if wanted is None or sides != {wanted}:
            wrong.append(f"{port} on {'/'.join(sorted(sides))}, not {wanted or 'any side'}")
        box = pin["shapes"][0][1:]
        along[wanted].append(((box[1] + box[3]) / 2 if wanted == "east" else (box[0] + box[2]) / 2, port))
    results.item("pin sides", not wrong, f"{len(wrong)} misplaced, as {wrong[0]}" if wrong else
                 f"{sum(len(pins) for pins in along.values())} signal pins on their edges")

    # Each issue port and its result port form one run along the east edge
    runs = [re.match(r"(?:iss|res)(\d)", port).group(1) for _, port in sorted(along["east"])]
    groups = [number for at, number in enumerate(runs) if at == 0 or runs[at - 1] != number]
    results.item("port pairs", len(groups) == len(set(groups)) == 3,
                 f"east edge runs of ports {', '.join(groups)}; port 3 on the notch face")


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

def pin_side(master, orientation):
    """Edge of the placed macro that holds its signal pins."""
    xs = [rect[1] for pin, direction in master.pins.items() if direction in ("INPUT", "OUTPUT")
          for rect in master.rects[pin]]
    west = sum(xs) / len(xs) < master.size[0] / 2
    flipped = orientation in ("FN", "S")
    return "west" if west != flipped else "east"


def check_macros(results, design, masters, macros, shape, settings, grid):
    units = design.units
    faults = []
    step = round(grid * units)
    track_y, track_pitch = design.tracks["M4"]["Y"]
    for name, box in macros.items():
        master_name, (x, y, orientation, status) = design.components[name]
        master = masters[master_name]
        if x % step or y % step:
            faults.append(f"{name} off the manufacturing grid")
        if orientation not in ("N", "FN"):
            faults.append(f"{name} in {orientation}, whose pins leave the M4 tracks")
        for pin, rects in master.rects.items():
            if master.pins[pin] not in ("INPUT", "OUTPUT"):
                continue
            centre = y + round((rects[0][2] + rects[0][4]) / 2 * units)
            if (centre - track_y) % track_pitch:
                faults.append(f"{name} pin {pin} off the M4 tracks")
                break
        for other, other_box in macros.items():
            if other < name and overlaps(box, other_box):
                faults.append(f"{name} overlaps {other}")
    results.item("macro grid", not faults, "; ".join(faults[:3]) if faults else
                 f"{len(macros)} macros on the grid, pins on M4 tracks, none overlapping")

    # The pin edge of each macro faces a clear halo and channel, and each
    # register-file macro faces the pin edge of its bank partner across it
    reach = round((MACRO_HALO + PIN_CHANNEL) * units)
    shared = round((2 * MACRO_HALO + PIN_CHANNEL) * units)
    faults, pairs = [], 0
    sides = {name: pin_side(masters[design.components[name][0]], design.components[name][1][2]) for name in macros}
    for name, box in macros.items():
        front = (box[2], box[1], box[2] + reach, box[3]) if sides[name] == "east" else (box[0] - reach, box[1], box[0], box[3])
        blocking = [other for other, other_box in macros.items() if other != name and overlaps(front, other_box)]
        if blocking:
            faults.append(f"{name} has {blocking[0]} in its pin channel")
        if "fakeregfile" not in design.components[name][0] or sides[name] != "east":
            continue
        partner = [other for other, other_box in macros.items() if design.components[other][0] == design.components[name][0]
                   and sides[other] == "west" and other_box[1] == box[1]
                   and shared <= other_box[0] - box[2] <= shared + GRID_SLACK * units]
        bank = re.search(r"g_bank\\?\[(\d+)", name)
        if len(partner) != 1:
            faults.append(f"{name} has no mirrored partner across a shared channel")
        elif bank and re.search(r"g_bank\\?\[(\d+)", partner[0]).group(1) != bank.group(1):
            faults.append(f"{name} faces {partner[0]} of another bank")
        else:
            pairs += 1
    results.item("macro orientation", not faults and pairs == 4, "; ".join(faults[:3]) if faults else
                 f"{pairs} register-file bank pairs mirrored across shared channels, every pin edge clear")

    ckpt = sorted((box for name, box in macros.items() if design.components[name][0] == "fakeram_32x46"),
                  key=lambda box: (box[1], box[0]))
    rows = collections.Counter(box[1] for box in ckpt)
    margin = round(settings["core_margin"] * units)
    southwest = ckpt and min(box[0] for box in ckpt) == margin and min(box[1] for box in ckpt) == margin
    results.item("checkpoint macros", sorted(rows.values()) == [6, 6] and southwest,
                 f"{len(ckpt)} in rows of {sorted(rows.values())}, "
                 f"{'flush with' if southwest else 'away from'} the south-west corner of the core")


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.masters = masters
        self.instances = {name: master for name, (master, _) in design.components.items()}
        self.loads = collections.defaultdict(list)  # net: [(instance, pin)]
        self.driver = {}  # net: (instance, pin) or ("PIN", port)
        self.net_of = {}  # (instance, pin): net
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(instance, pin)] = net
                if masters[self.instances[instance]].pins.get(pin, "") == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def pins_of(self, instance, direction):
        return [pin for pin, kind in self.masters[self.instances[instance]].pins.items() if kind == direction]

    def clock_of(self, instance, pin="CLK"):
        """(source, inversions, gates) of a clock pin, the source being a port or the cell that stops the walk."""
        net = self.net_of.get((instance, pin))
        inversions = gates = 0
        for _ in range(256):
            if net is None or net not in self.driver:
                return "undriven", inversions, gates
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin, inversions, gates
            master = self.instances[source]
            inputs = self.pins_of(source, "INPUT")
            if master.startswith("ICG"):
                gates += 1
                net = self.net_of.get((source, "CLK"))
            elif len(inputs) == 1 and len(self.pins_of(source, "OUTPUT")) == 1:
                inversions += "INV" in master
                net = self.net_of.get((source, inputs[0]))
            else:
                return master, inversions, gates
        return "looped", inversions, gates


def is_flop(master):
    return re.match(r"(SDF|DFF|ASYNC_DFF)", master) is not None


def is_spare(instance, prefix):
    return bool(prefix) and instance.startswith(prefix)


def spare_note(count, prefix):
    return f", {count} spare flops {prefix}* left out" if prefix else ""


# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------

def read_banned(path):
    if not os.path.isfile(path):
        return set()
    with open(path) as file:
        return {line.split()[0] for line in file if line.strip() and not line.lstrip().startswith("#")}


def unit_of(instance):
    return instance.replace("\\", "").split(".")[0] if "." in instance else "top"


def check_thresholds(results, design, masters, banned=None):
    counts = collections.Counter()
    sequential = collections.defaultdict(collections.Counter)
    unknown, found_banned = [], []
    for name, (master, _) in design.components.items():
        if not is_cell(masters[master]) or master.startswith(("DECAP", "FILLER")):
            continue
        if banned is not None and master in banned:
            found_banned.append(f"{name} ({master})")
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not flavour:
            unknown.append(master)
            continue
        counts[flavour.group(1)] += 1
        kind = re.match(r"(SDF|DFF|ICG)", master)
        if flavour.group(1) == "SL" and kind:
            sequential[unit_of(name)][{"SDF": "scan flops", "DFF": "flops", "ICG": "clock gates"}[kind.group(1)]] += 1
    total = sum(counts.values())
    shares = {flavour: 100 * counts[flavour] / total if total else 0.0 for flavour in ("L", "R", "SL")}
    faults = []
    if unknown:
        faults.append(f"{len(unknown)} cells of no threshold flavour, as {unknown[0]}")
    if found_banned:
        faults.append(f"{len(found_banned)} instances of banned cells, as {found_banned[0]}")
    if not total:
        faults.append("no standard cells")
    elif shares["SL"] > SLVT_MAX_SHARE:
        faults.append(f"SLVT {shares['SL']:.1f} % of the cells is over {SLVT_MAX_SHARE:g} %")
    kinds = ("scan flops", "flops", "clock gates")
    totals = {kind: sum(unit[kind] for unit in sequential.values()) for kind in kinds}
    results.item("threshold mix", not faults,
                 f"LVT {shares['L']:.1f} %, RVT {shares['R']:.1f} %, SLVT {shares['SL']:.1f} % of {total} cells"
                 + ", SLVT " + ", ".join(f"{kind} {totals[kind]}" for kind in kinds)
                 + ("; " + "; ".join(faults) if faults else f", SLVT limit {SLVT_MAX_SHARE:g} %")
                 + ("" if banned is None else f", {len(banned)} banned cells checked"))
    print(f"  {'SLVT by unit':<16}" + "".join(f"{kind:>13}" for kind in kinds))
    for unit in sorted(sequential):
        print(f"  {unit:<16}" + "".join(f"{sequential[unit][kind]:>13}" for kind in kinds))
    print(f"  {'total':<16}" + "".join(f"{totals[kind]:>13}" for kind in kinds))


# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------

def register_group(instance):
    """RTL register of a flop: the name without escapes, indices and the synthesis suffix."""
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", instance.replace("\\", "")))


# Flops reach a clock port through buffers, inverters and clock gates. The
# share of those behind a gate is held to the RTL's own: every flop except the
# registers that have no load enable and the groups under 8 bits.
def check_gating(results, netlist, spare_prefix=""):
    flops = sorted(name for name, master in netlist.instances.items()
                   if is_flop(master) and not is_spare(name, spare_prefix))
    spares = sum(1 for name, master in netlist.instances.items() if is_flop(master) and is_spare(name, spare_prefix))
    groups = collections.defaultdict(list)
    unclocked, inverted, gated = [], [], set()
    for flop in flops:
        source, inversions, gates = netlist.clock_of(flop)
        if source not in CLOCK_PORTS:
            unclocked.append(f"{flop} ({source})")
        if inversions % 2:
            inverted.append(flop)
        if gates:
            gated.add(flop)
        groups[register_group(flop)].append(flop)
    listed = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern in UNGATED_REGISTERS]
    free_running = {group for group in groups if any(pattern.fullmatch(group) for pattern in listed)}
    narrow = {group for group, members in groups.items() if len(members) < GATED_GROUP_BITS} - free_running
    allowed = sum(len(groups[group]) for group in free_running | narrow)
    ungated = sorted((group for group, members in groups.items() if group not in free_running | narrow
                      and not set(members) <= gated), key=lambda group: -len(groups[group]))
    share = 100 * len(gated) / len(flops) if flops else 0.0
    floor = 100 * (len(flops) - allowed) / len(flops) if flops else 100.0
    faults = []
    if not flops:
        faults.append("no flops")
    if unclocked:
        faults.append(f"{len(unclocked)} flops without a clock port behind buffers, inverters and gates, "
                      f"as {unclocked[0]}")
    if inverted:
        faults.append(f"{len(inverted)} flops on an inverted clock, as {inverted[0]}")
    if ungated:
        faults.append(f"{len(ungated)} register groups of {GATED_GROUP_BITS} bits or more with a load enable "
                      f"run ungated, as {ungated[0]} ({len(groups[ungated[0]])} bits)")
    gate_count = sum(1 for master in netlist.instances.values() if master.startswith("ICG"))
    results.item("clock gating", not faults and share >= floor - 1e-9,
                 f"{share:.1f} % of {len(flops)} flops behind {gate_count} clock gates, floor {floor:.1f} % "
                 f"({allowed} flops in registers without a load enable or under {GATED_GROUP_BITS} bits)"
                 + spare_note(spares, spare_prefix) + ("; " + "; ".join(faults) if faults else ""))


# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

def check_scan(results, design, netlist, spare_prefix=""):
    instances, masters = netlist.instances, netlist.masters
    loads, net_of = netlist.loads, netlist.net_of

    def next_on_path(net):
        """Scan input, lockup latch or scan output that a net reaches through buffers."""
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and instances[instance].startswith("SDF"):
                    found.append((instance, pin))
                elif pin == "D" and instances[instance].startswith("DLL"):
                    found.append((instance, pin))
                elif re.search(r"BUF|INV|^HB", instances[instance]):
                    output = [p for p, d in masters[instances[instance]].pins.items() if d == "OUTPUT"]
                    if output and (instance, output[0]) in net_of:
                        frontier.append(net_of[(instance, output[0])])
        return found

    flops = {name for name, master in instances.items()
             if master.startswith("SDF") and not is_spare(name, spare_prefix)}
    plain = [name for name, master in instances.items()
             if re.match(r"DFF|DHL", master) and not is_spare(name, spare_prefix)]
    spares = sum(1 for name, master in instances.items()
                 if re.match(r"SDF|DFF|DHL", master) and is_spare(name, spare_prefix))
    chains, faults, lockups = [], [], 0
    for index in range(SCAN_CHAINS):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in design.pins or port_out not in design.pins:
            faults.append(f"no {port_in} or {port_out}")
            continue
        chain, net, last_clock, latch_clock = [], design.pins[port_in]["net"], None, None
        for _ in range(len(flops) + 100):
            found = next_on_path(net)
            scan = [hit for hit in found if hit[0] != "PIN" or hit[1].startswith("scan_out")]
            if len(scan) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops ({scan[:2]})")
                break
            instance, pin = scan[0]
            if instance == "PIN":
                if pin != port_out:
                    faults.append(f"chain {index} ends on {pin}")
                break

            # A DLL latch is open while its clock is low, so it must see the
            # launching flop's clock at the same polarity to hold the bit
            # through the next high phase
            if pin == "D":
                source, inversions, _ = netlist.clock_of(instance)
                latch_clock = (source, inversions % 2)
                if latch_clock != last_clock:
                    faults.append(f"lockup {instance} is clocked by {source}"
                                  f"{' inverted' if inversions % 2 else ''}, not as the launching flop on "
                                  f"{last_clock and last_clock[0]}")
                lockups += 1
                net = net_of.get((instance, "Q"))
                continue
            source, inversions, _ = netlist.clock_of(instance)
            clock = (source, inversions % 2)
            if last_clock is not None and source != last_clock[0] and latch_clock is None:
                faults.append(f"chain {index} passes from {last_clock[0]} to {source} at {instance} "
                              f"without a lockup latch")
            if net_of.get((instance, "SE")) is None:
                faults.append(f"{instance} has no scan enable")
            chain.append(instance)
            last_clock, latch_clock = clock, None
            net = net_of.get((instance, "QN"))
        if chain and fnmatch.fnmatchcase(chain[-1], SYNC_FIRST_STAGE):
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    on_chains = [flop for chain in chains for flop in chain]
    if len(on_chains) != len(set(on_chains)):
        faults.append("a flop stands on two chains")
    missing = flops - set(on_chains)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, as {sorted(missing)[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, as {plain[0]}")
    balanced = lengths and max(lengths) - min(lengths) <= 1
    results.item("scan chains", not faults and balanced and len(chains) == SCAN_CHAINS,
                 "; ".join(faults[:3]) if faults else
                 f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches"
                 + spare_note(spares, spare_prefix))

    # The enable reaches every scan flop through a tree of buffers and pairs
    # of inverters
    enable = design.pins.get("scan_en", {}).get("net")
    fanout = len(loads.get(enable, []))
    reached, inverted, frontier, seen = set(), set(), [(enable, False)], set()
    while frontier:
        net, parity = frontier.pop()
        if (net, parity) in seen:
            continue
        seen.add((net, parity))
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                continue
            master = instances[instance]
            if re.search(r"BUF|INV|^HB", master):
                frontier.append((net_of.get((instance, "Y")), parity != ("INV" in master)))
            elif pin == "SE":
                (inverted if parity else reached).add(instance)
    unreached = flops - reached
    results.item("scan enable", enable is not None and fanout <= SCAN_ENABLE_FANOUT and not unreached and not inverted,
                 f"scan_en drives {fanout} pins, its tree reaches {len(reached & flops)} of {len(flops)} scan flops"
                 + (f", {len(inverted)} of them inverted" if inverted else "") + spare_note(spares, spare_prefix))


# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

def check_layers(results, design, layers):
    top = layers.index(MAX_SIGNAL_LAYER)
    supply_top = layers.index(MAX_SUPPLY_LAYER)
    high_wires = sorted({wire[0] for wire in design.wires if wire[1] in layers and layers.index(wire[1]) > top})
    high_pins = sorted(port for port, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
                       for shape in pin["shapes"] if layers.index(shape[0]) > top)
    high_grid = [shape for shape in design.special if shape[0] in layers and layers.index(shape[0]) > supply_top]
    faults = []
    if high_wires:
        faults.append(f"wires of {len(high_wires)} nets above {MAX_SIGNAL_LAYER}, as {high_wires[0]}")
    if high_pins:
        faults.append(f"pins above {MAX_SIGNAL_LAYER}, as {high_pins[0]}")
    if high_grid:
        faults.append(f"grid shapes above {MAX_SUPPLY_LAYER}")
    grid_layers = sorted({shape[0] for shape in design.special}, key=lambda layer: layers.index(layer) if layer in layers else 99)
    results.item("routing layers", not faults, "; ".join(faults) if faults else
                 f"signal pins and {len({wire[0] for wire in design.wires})} routed nets up to {MAX_SIGNAL_LAYER}, "
                 f"grid on {' '.join(grid_layers)}")


# A crash or an unreadable input fails the run with its reason
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  {'inputs':<22} {type(error).__name__}: {error}")
        sys.exit(1)
