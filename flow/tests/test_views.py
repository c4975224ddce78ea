#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_views.py  Hand-off views held to each other and the layout
# -----------------------------------------------------------------------------

import collections
import filecmp
import os
import re
import shlex
import subprocess
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
VIEWS_DIR = os.path.abspath(os.environ.get("VIEWS_DIR", os.path.join(ROOT, "build", "views")))
WORK = os.path.abspath(os.environ.get("VIEWS_WORK", os.path.join(ROOT, "build", "views_tests")))
TECH_LEF = os.environ.get("VIEWS_TECH_LEF", "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef")
THREADS = os.environ.get("VIEWS_THREADS", "4")
CORNERS = os.environ.get("VIEWS_CORNERS", "SS TT FF").split()
MODES = os.environ.get("VIEWS_MODES", "func shift").split()
DATABASES = os.environ.get("VIEWS_DATABASES", "pre post").split()
DEFAULT_SOURCES = {"pre": "build/layout", "post": "build/eco"}
SOURCES = {database: os.environ.get(f"VIEWS_SOURCE_{database}", DEFAULT_SOURCES.get(database, ""))
           for database in DATABASES}
LIBERTY = {database: os.environ.get(f"VIEWS_LIBERTY_{database}", "").split() for database in DATABASES}
MACRO = "rri"

# A database whose abstract is written from another DEF names that DEF and
# the abstract that it must equal, if that is built
TOP_LAYER = os.environ.get("VIEWS_TOP_LAYER", "M9")

# Broken copies are made from the first database's views
if not DATABASES:
    raise SystemExit("VIEWS_DATABASES names no database")
FIRST = DATABASES[0]

# The make flow passes the router's command line; OpenROAD is the default,
# as in the layout stages
PNR = shlex.split(os.environ.get("VIEWS_PNR", "openroad -threads 4 -no_splash -no_init -exit"))

# Commands of the sign-off helpers that an integrator does not have
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def dbu(value):
    return round(float(value) * 1000)


def read_lef(path):
    """Pins {name: (direction, use, [(layer, box)])} and obstructions [(layer, box)], in nm."""
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["INOUT", "SIGNAL", []]
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                pins[pin][1] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and (pin or in_obs):
                box = tuple(dbu(value) for value in words[1:5])
                if pin:
                    pins[pin][2].append((layer, box))
                else:
                    obstructions.append((layer, box))
    return {name: tuple(entry) for name, entry in pins.items()}, obstructions


def read_outline(def_path):
    with open(def_path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return list(zip(numbers[0::2], numbers[1::2]))
    raise AssertionError(f"{def_path} has no DIEAREA")


def notch_and_l(points):
    """The notch of an L-shaped outline and the L as rectangles."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    missing = [corner for corner in ((x0, y0), (x0, y1), (x1, y0), (x1, y1)) if corner not in points]
    inner = [(x, y) for x, y in points if x not in (x0, x1) and y not in (y0, y1)]
    if len(points) != 6 or len(missing) != 1 or len(inner) != 1:
        raise AssertionError(f"outline {points} is no L with one notch")
    (mx, my), (ix, iy) = missing[0], inner[0]
    notch = (min(mx, ix), min(my, iy), max(mx, ix), max(my, iy))
    parts = [(x0, y0, notch[0], y1), (notch[2], y0, x1, y1),
             (notch[0], y0, notch[2], notch[1]), (notch[0], notch[3], notch[2], y1)]
    return notch, [box for box in parts if box[0] < box[2] and box[1] < box[3]]


def read_netlist(path):
    """Ports {name: direction}, nets with their number of connections, and the
    aliases that assign statements make."""
    with open(path) as file:
        text = file.read()
    ports = {}
    nets = set()
    for kind, low, high, name in re.findall(
            r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", text, re.M):
        name = name.lstrip("\\")
        names = [name] if not low else [f"{name}[{index}]" for index in
                                        range(min(int(low), int(high)), max(int(low), int(high)) + 1)]
        nets.update(names)
        if kind != "wire":
            ports.update((bit, kind.upper()) for bit in names)
    aliases = {left.lstrip("\\").strip(): right.lstrip("\\").strip()
               for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
    connections = collections.Counter()
    for inner in re.findall(r"\.\w+\s*\(([^()]*)\)", text):
        inner = re.sub(r"\d+'[bdho][0-9a-fA-FxXzZ_]+", " ", inner)
        for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", inner):
            connections[aliases.get(name.lstrip("\\"), name.lstrip("\\"))] += 1
    for port in ports:
        connections[aliases.get(port, port)] += 1
    canonical = {aliases.get(net, net) for net in nets}
    return {"ports": ports, "nets": canonical, "connections": connections, "aliases": aliases}


def read_spef_nets(path):
    names = {}
    nets = set()
    with open(path) as file:
        in_map = False
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    return nets


def read_routing_layers(path):
    layers = []
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(name)
    return layers


def session(script, **variables):
    environment = dict(os.environ, VIEWS_THREADS=THREADS, VIEWS_MACRO=MACRO, **variables)
    run = subprocess.run(PNR + [os.path.join(ROOT, "flow", "tests", script)], cwd=ROOT, env=environment,
                         capture_output=True, text=True, timeout=1800)
    return run.returncode, run.stdout + run.stderr


def write(name, text):
    path = os.path.join(WORK, name)
    with open(path, "w") as file:
        file.write(text)
    return path


def view(database, name):
    return os.path.join(VIEWS_DIR, database, name)


def result(database, extension):
    """A result of the stage that the database hands off, from the root."""
    return os.path.join(SOURCES[database], f"final.{extension}")


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def overlap(a, b):
    return max(a[0], b[0]) < min(a[2], b[2]) and max(a[1], b[1]) < min(a[3], b[3])


def clip(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


class BoxIndex:
    """Boxes in buckets of a coarse grid, for overlap queries."""
    step = 2000

    def __init__(self, boxes):
        self.buckets = collections.defaultdict(list)
        for box in boxes:
            for cell in self.cells(box):
                self.buckets[cell].append(box)

    def cells(self, box):
        for column in range(box[0] // self.step, (box[2] - 1) // self.step + 1):
            for row in range(box[1] // self.step, (box[3] - 1) // self.step + 1):
                yield column, row

    def overlapping(self, box):
        return {other for cell in self.cells(box) for other in self.buckets.get(cell, ()) if overlap(box, other)}

    def uncovered(self, box):
        """Area of the box that no indexed box covers."""
        covers = self.overlapping(box)
        levels = sorted({box[1], box[3]} | {y for c in covers for y in (c[1], c[3]) if box[1] < y < box[3]})
        area = 0
        for low, high in zip(levels, levels[1:]):
            spans = sorted((max(c[0], box[0]), min(c[2], box[2])) for c in covers if c[1] <= low and c[3] >= high)
            x = box[0]
            free = 0
            for start, end in spans:
                free += max(0, start - x)
                x = max(x, end)
            free += max(0, box[2] - x)
            area += free * (high - low)
        return area


# -----------------------------------------------------------------------------
# Checks, each a list of faults
# -----------------------------------------------------------------------------

def pin_faults(pins, ports):
    """LEF pins against netlist ports: names and directions."""
    faults = [f"port {name} has no LEF pin" for name in sorted(set(ports) - set(pins))]
    faults += [f"LEF pin {name} is no port" for name in sorted(set(pins) - set(ports))]
    faults += [f"{name} is {pins[name][0]} in the LEF and {ports[name]} in the netlist"
               for name in sorted(set(pins) & set(ports)) if pins[name][0] != ports[name]]
    return faults


def obstruction_faults(pins, obstructions, notch):
    """No obstruction in the notch, and none over a pin on the pin's layer."""
    faults = [f"{layer} obstruction {box} lies in the notch" for layer, box in obstructions if overlap(box, notch)]
    by_layer = collections.defaultdict(list)
    for layer, box in obstructions:
        by_layer[layer].append(box)
    index = {layer: BoxIndex(boxes) for layer, boxes in by_layer.items()}
    for name, (_, _, shapes) in sorted(pins.items()):
        for layer, box in shapes:
            if layer in index and index[layer].overlapping(box):
                faults.append(f"an obstruction covers pin {name} on {layer}")
    return faults


def metal_faults(pins, obstructions, metal_path, l_parts, routing_layers):
    """Every metal shape of the block inside the L lies under an obstruction
    or a pin of its layer. A layer that obstructions and pins cover whole is
    not read shape by shape."""
    covers = collections.defaultdict(list)
    for layer, box in obstructions:
        covers[layer].append(box)
    for _, _, shapes in pins.values():
        for layer, box in shapes:
            covers[layer].append(box)
    index = {layer: BoxIndex(covers[layer]) for layer in routing_layers}
    whole = {layer for layer in routing_layers if not any(index[layer].uncovered(part) for part in l_parts)}
    faults = []
    shapes = 0
    in_obs = False
    layer = None
    with open(metal_path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT" and layer in index and layer not in whole:
                box = tuple(dbu(value) for value in words[1:5])
                shapes += 1
                for part in l_parts:
                    inside = clip(box, part)
                    if inside and index[layer].uncovered(inside):
                        faults.append(f"{layer} metal {inside} lies outside every obstruction and pin")
    return faults, sorted(whole), shapes


def model_faults(ports, arcs, netlist, supplies):
    """Model pins against the netlist's ports and the LEF's supplies, and an
    arc at every pin but inputs that drive nothing."""
    signal = {name: direction for name, (direction, kind) in ports.items() if kind == "signal"}
    power = sorted(name for name, (_, kind) in ports.items() if kind == "supply")
    faults = [f"netlist port {name} is no model pin" for name in sorted(set(netlist["ports"]) - set(signal))]
    faults += [f"model pin {name} is no netlist port" for name in sorted(set(signal) - set(netlist["ports"]))]
    faults += [f"{name} is {signal[name]} in the model and {netlist['ports'][name]} in the netlist"
               for name in sorted(set(signal) & set(netlist["ports"]))
               if signal[name].upper() != netlist["ports"][name]]
    if power != sorted(supplies):
        faults.append(f"model supplies {power} differ from the LEF's {sorted(supplies)}")
    timed = {pin for arc in arcs for pin in arc[:2]}
    unloaded = {name for name, direction in netlist["ports"].items()
                if direction == "INPUT" and netlist["connections"][netlist["aliases"].get(name, name)] == 1}
    without = sorted(set(signal) - timed)
    faults += [f"{name} ({signal[name]}) has no arc" for name in without if name not in unloaded]
    return faults, [name for name in without if name in unloaded]


def spef_faults(netlist, spef_nets):
    """Every net with two connections or more in the SPEF, and no other net."""
    joined = {net for net in netlist["nets"] if netlist["connections"][net] >= 2}
    faults = [f"net {net} is missing" for net in sorted(joined - spef_nets)]
    faults += [f"SPEF net {net} is no net of the netlist" for net in sorted(spef_nets - netlist["nets"])]
    return faults, sorted(netlist["nets"] - joined - spef_nets)


def liberty_model(path):
    status, output = session("views_liberty_arcs.tcl", VIEWS_LIBERTY=path)
    ports = {}
    arcs = []
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["port"] and len(words) == 4:
            ports[words[1]] = (words[2], words[3])
        elif words[:1] == ["arc"] and len(words) == 5:
            arcs.append(tuple(words[1:]))
    return status, output, ports, arcs


# -----------------------------------------------------------------------------
# Constraints of the two modes
# -----------------------------------------------------------------------------

CLOCKS = ("core_clk", "reg_clk")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")

# Func keeps the bounds of the register port crossings, both ways
FUNC_CROSSINGS = [f"{command} from {source} to {target}"
                  for command in ("set_max_delay -ignore_clock_latency 1000", "set_false_path -hold")
                  for source, target in (CLOCKS, CLOCKS[::-1])]


def sdc_commands(path):
    """Commands of a written SDC, each on one line."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def sdc_clocks(commands):
    """{name: (period, waveform)} of the created clocks."""
    clocks = {}
    for command in commands:
        if command.split()[0] != "create_clock":
            continue
        name = re.search(r"-name\s+(\S+)", command).group(1)
        period = float(re.search(r"-period\s+(\S+)", command).group(1))
        waveform = re.search(r"-waveform\s+\{([^}]*)\}", command)
        clocks[name] = (period, tuple(float(edge) for edge in waveform.group(1).split()) if waveform
                        else (0.0, period / 2))
    return clocks


def clock_crossings(commands):
    """Clock groups, and exceptions from one clock to another, one line each."""
    crossings = []
    for command in commands:
        name = command.split()[0]
        if name == "set_clock_groups":
            crossings.append(command)
        if name not in EXCEPTIONS:
            continue
        head, _, tail = command.partition(" -to ")
        flags = re.findall(r"\s(-(?:setup|hold|rise|fall|ignore_clock_latency))\b", head)
        value = re.search(r"\]\s+(-?[\d.]+)\s*$", command)
        words = " ".join([name] + flags + ([f"{float(value.group(1)):g}"] if value else []))
        for source in re.findall(r"get_clocks\s+\{?([\w$]+)", head):
            for target in re.findall(r"get_clocks\s+\{?([\w$]+)", tail):
                if source != target:
                    crossings.append(f"{words} from {source} to {target}")
    return crossings


def mode_faults(path, mode):
    """Func bounds the crossings. Shift times both clocks as one source, with
    one period and waveform and nothing between them."""
    commands = sdc_commands(path)
    clocks = sdc_clocks(commands)
    faults = [f"{mode}: no clock {name}" for name in CLOCKS if name not in clocks]
    if faults:
        return faults
    crossings = clock_crossings(commands)
    if mode == "shift":
        if clocks[CLOCKS[0]] != clocks[CLOCKS[1]]:
            faults.append("shift: " + " and ".join(f"{name} {clocks[name][0]:g} ps {clocks[name][1]}"
                                                   for name in CLOCKS))
        faults += [f"shift: {crossing}" for crossing in crossings]
    else:
        faults += [f"{mode}: no {crossing}" for crossing in FUNC_CROSSINGS if crossing not in crossings]
    return faults


# -----------------------------------------------------------------------------
# Text edits for broken copies
# -----------------------------------------------------------------------------

def without_pin(text, name):
    edited, count = re.subn(rf"(?ms)^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", "", text)
    assert count == 1, f"no pin {name} in the LEF"
    return edited


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise AssertionError("unbalanced braces")


def without_timing(text, pin, count=None):
    """The model with the timing groups of one pin removed, all or the first count."""
    start = text.index(f'pin("{pin}")')
    end = group_end(text, start)
    body = text[start:end]
    removed = 0
    while count is None or removed < count:
        at = body.find("timing()")
        if at < 0:
            break
        line = body.rfind("\n", 0, at) + 1
        body = body[:line] + body[group_end(body, at):].lstrip(" ").removeprefix("\n")
        removed += 1
    assert removed, f"pin {pin} has no timing group"
    return text[:start] + body + text[end:]


def clock_to_output(text):
    """Smallest table value of each clock-to-output arc of a model:
    {(pin, related pin, table): ps}."""
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        body = text[pin.start():group_end(text, pin.start())]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.start():group_end(body, timing.start())]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1)
            for table in re.finditer(r"(cell_rise|cell_fall)\([^)]*\)\s*\{\s*values\(([^;]*)\)\s*;", group):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table.group(2))]
                arcs[(pin.group(1), related, table.group(1))] = min(numbers)
    return arcs


def corner_order_faults(models):
    """Clock-to-output arcs that are not faster at each faster corner.
    models: [(corner, arcs)] from the slowest corner to the fastest."""
    faults = []
    for (slow, slow_arcs), (fast, fast_arcs) in zip(models, models[1:]):
        if set(slow_arcs) != set(fast_arcs):
            faults.append(f"{slow} and {fast} differ in clock-to-output arcs")
        for key in sorted(set(slow_arcs) & set(fast_arcs)):
            if not fast_arcs[key] < slow_arcs[key]:
                faults.append(f"{key[0]} from {key[1]} {key[2]}: {fast} {fast_arcs[key]} ps, {slow} {slow_arcs[key]} ps")
    return faults


def without_net(text, name):
    key = re.search(rf"^(\*\d+) {re.escape(name)}$", text, re.M).group(1)
    start = text.index(f"\n*D_NET {key} ") + 1
    end = text.index("\n*END\n", start) + len("\n*END\n")
    return text[:start] + text[end:]


def spef_name(name):
    return re.sub(r"([.\[\]$/])", r"\\\1", name)


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class ViewTests(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        os.makedirs(WORK, exist_ok=True)
        cls.lef = {}
        cls.logical = {}
        cls.physical = {}
        cls.outline = {}
        for database in DATABASES:
            if not SOURCES[database]:
                raise AssertionError(f"VIEWS_SOURCE_{database} names no routed database")
            cls.lef[database] = read_lef(view(database, "rri.lef"))
            cls.logical[database] = read_netlist(view(database, "rri.v"))
            cls.physical[database] = read_netlist(view(database, "rri_physical.v"))
            cls.outline[database] = notch_and_l(read_outline(os.path.join(ROOT, result(database, "def"))))

    def supplies(self, database):
        return [name for name, (_, use, _) in self.lef[database][0].items() if use in ("POWER", "GROUND")]

    # -------------------------------------------------------------------------
    # LEF
    # -------------------------------------------------------------------------

    def test_lef_pins_match_netlist_ports(self):
        for database in DATABASES:
            with self.subTest(database=database):
                pins, _ = self.lef[database]
                signal = {name: entry for name, entry in pins.items() if entry[1] not in ("POWER", "GROUND")}
                print(f"\n{database}: LEF pins {len(pins)} ({len(signal)} signal, supplies "
                      f"{' '.join(self.supplies(database))}), logical ports {len(self.logical[database]['ports'])},"
                      f" physical ports {len(self.physical[database]['ports'])}")
                self.assertEqual(pin_faults(signal, self.logical[database]["ports"]), [])
                self.assertEqual(pin_faults(pins, self.physical[database]["ports"]), [])

        with open(view(FIRST, "rri.lef")) as file:
            text = file.read()
        broken, _ = read_lef(write("pin_removed.lef", without_pin(text, "iss0_valid")))
        faults = pin_faults(broken, self.physical[FIRST]["ports"])
        print(f"pin_removed.lef: {faults}")
        self.assertEqual(faults, ["port iss0_valid has no LEF pin"])

    def test_lef_reads_back(self):
        for database in DATABASES:
            with self.subTest(database=database):
                status, output = session("views_read_lef.tcl", VIEWS_TECH_LEF=TECH_LEF,
                                         VIEWS_LEF=view(database, "rri.lef"))
                summary = re.search(r"^macro .*$", output, re.M)
                print(f"\n{database}: {summary.group(0) if summary else output[-300:]}")
                self.assertEqual(status, 0, output)
                self.assertNotRegex(output, r"(?i)warning|error")
                self.assertIn(f"macro {MACRO} class BLOCK size 192240 192240 pins {len(self.lef[database][0])} ",
                              output)

        with open(view(FIRST, "rri.lef")) as file:
            text = file.read()
        status, output = session("views_read_lef.tcl", VIEWS_TECH_LEF=TECH_LEF,
                                 VIEWS_LEF=write("truncated.lef", text[:len(text) // 2]))
        print("truncated.lef: " + " ".join(line for line in output.splitlines() if "ERROR" in line))
        self.assertNotEqual(status, 0, output)

    def test_notch_free_and_pins_open(self):
        for database in DATABASES:
            with self.subTest(database=database):
                pins, obstructions = self.lef[database]
                notch, _ = self.outline[database]
                print(f"\n{database}: notch {notch}, {len(obstructions)} obstruction rectangles")
                self.assertEqual(obstruction_faults(pins, obstructions, notch), [])

        pins, obstructions = self.lef[FIRST]
        notch, _ = self.outline[FIRST]
        with open(view(FIRST, "rri.lef")) as file:
            text = file.read()
        box = " ".join(f"{value / 1000:g}" for value in (notch[0], notch[1], notch[0] + 1000, notch[1] + 1000))
        in_notch = text.replace("  OBS\n", f"  OBS\n    LAYER M6 ;\n      RECT {box} ;\n", 1)
        _, broken = read_lef(write("notch_obstructed.lef", in_notch))
        faults = obstruction_faults(pins, broken, notch)
        print(f"notch_obstructed.lef: {faults}")
        self.assertEqual(len(faults), 1)
        self.assertIn("lies in the notch", faults[0])

        layer, pin_box = pins["iss0_valid"][2][0]
        box = " ".join(f"{value / 1000:g}" for value in pin_box)
        over_pin = text.replace("  OBS\n", f"  OBS\n    LAYER {layer} ;\n      RECT {box} ;\n", 1)
        _, broken = read_lef(write("pin_covered.lef", over_pin))
        faults = obstruction_faults(pins, broken, notch)
        print(f"pin_covered.lef: {faults}")
        self.assertEqual(faults, [f"an obstruction covers pin iss0_valid on {layer}"])

    def test_obstructions_cover_block_metal(self):
        routing_layers = read_routing_layers(TECH_LEF)
        for database in DATABASES:
            with self.subTest(database=database):
                metal = os.path.join(WORK, f"metal_{database}.lef")
                status, output = session("views_block_metal.tcl", VIEWS_DB=result(database, "odb"), VIEWS_OUTPUT=metal)
                self.assertEqual(status, 0, output)
                pins, obstructions = self.lef[database]
                faults, whole, shapes = metal_faults(pins, obstructions, metal, self.outline[database][1],
                                                     routing_layers)
                print(f"\n{database}: covered whole {' '.join(whole)}; {shapes} shapes on the other layers, "
                      f"{len(faults)} uncovered")
                self.assertEqual(faults, [], faults[:5])

        pins, obstructions = self.lef[FIRST]
        largest = max((box for layer, box in obstructions if layer == "M4"),
                      key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        broken = [(layer, box) for layer, box in obstructions if (layer, box) != ("M4", largest)]
        faults, _, _ = metal_faults(pins, broken, os.path.join(WORK, f"metal_{FIRST}.lef"), self.outline[FIRST][1],
                                    routing_layers)
        print(f"without the M4 obstruction {largest}: {len(faults)} shapes uncovered, the first {faults[:1]}")
        self.assertTrue(faults)

    # -------------------------------------------------------------------------
    # Timing models
    # -------------------------------------------------------------------------

    def test_models_read_back_with_arcs(self):
        for database in DATABASES:
            arc_sets = {}
            for corner in CORNERS:
                with self.subTest(database=database, corner=corner):
                    path = view(database, f"rri_{corner}.lib")
                    status, output, ports, arcs = liberty_model(path)
                    self.assertEqual(status, 0, output[-2000:])
                    self.assertNotRegex(output, r"(?i)warning|error")
                    faults, excused = model_faults(ports, arcs, self.logical[database], self.supplies(database))
                    roles = collections.Counter(arc[2] for arc in arcs)
                    print(f"\n{database} {corner}: {os.path.getsize(path)} bytes, {len(ports)} pins, {len(arcs)} arcs "
                          f"({', '.join(f'{role} {count}' for role, count in sorted(roles.items()))}); "
                          f"no arc at {len(excused)} inputs that drive nothing: {' '.join(excused)}")
                    self.assertEqual(faults, [])
                    arc_sets[corner] = collections.Counter(arcs)
            for corner in CORNERS[1:]:
                with self.subTest(database=database, corner=corner, against=CORNERS[0]):
                    missing = arc_sets[CORNERS[0]] - arc_sets[corner]
                    extra = arc_sets[corner] - arc_sets[CORNERS[0]]
                    self.assertEqual((dict(missing), dict(extra)), ({}, {}))

        with open(view(FIRST, f"rri_{CORNERS[0]}.lib")) as file:
            text = file.read()
        status, output, ports, arcs = liberty_model(write("arcs_removed.lib", without_timing(text, "iss0_valid")))
        self.assertEqual(status, 0, output[-2000:])
        faults, _ = model_faults(ports, arcs, self.logical[FIRST], self.supplies(FIRST))
        print(f"arcs_removed.lib: {faults}")
        self.assertEqual(faults, ["iss0_valid (output) has no arc"])

        status, output, ports, arcs = liberty_model(write("arc_removed.lib", without_timing(text, "iss0_valid", 1)))
        self.assertEqual(status, 0, output[-2000:])
        print(f"arc_removed.lib: {len(arcs)} arcs against {sum(arc_sets[CORNERS[0]].values())}")
        self.assertNotEqual(collections.Counter(arcs), arc_sets[CORNERS[0]])

        status, output, _, _ = liberty_model(write("truncated.lib", text[:len(text) // 2]))
        print("truncated.lib: " + " ".join(line for line in output.splitlines() if "ERROR" in line))
        self.assertNotEqual(status, 0)

    def test_models_faster_at_faster_corners(self):
        # A model written with several corners loaded gets the slow corner's
        # clock-to-output at the fast one, which hides hold misses at the
        # top; each corner is written in a session of its own, and here every
        # clock-to-output arc must get faster from SS to TT to FF
        order = [corner for corner in ("SS", "TT", "FF") if corner in CORNERS]
        self.assertGreaterEqual(len(order), 2, f"corners {CORNERS} give no pair to compare")
        texts = {}
        for database in DATABASES:
            models = []
            for corner in order:
                with open(view(database, f"rri_{corner}.lib")) as file:
                    texts[(database, corner)] = file.read()
                models.append((corner, clock_to_output(texts[(database, corner)])))
            with self.subTest(database=database):
                self.assertGreater(len(models[0][1]), 0, f"{database}: no clock-to-output arc read")
                summary = ", ".join(f"{corner} {min(arcs.values()):.1f} to {max(arcs.values()):.1f} ps"
                                    for corner, arcs in models if arcs)
                print(f"\n{database}: {len(models[0][1])} clock-to-output tables; {summary}")
                self.assertEqual(corner_order_faults(models), [])

        # A fast model that carries the slow corner's delays fails
        slow = clock_to_output(texts[(FIRST, order[0])])
        faults = corner_order_faults([(order[0], slow), (order[-1], clock_to_output(texts[(FIRST, order[0])]))])
        print(f"slow delays in the {order[-1]} model: {len(faults)} faults, e.g. {faults[:1]}")
        self.assertEqual(len(faults), len(slow))

    # -------------------------------------------------------------------------
    # Parasitics
    # -------------------------------------------------------------------------

    def test_spef_holds_every_net(self):
        for database in DATABASES:
            netlist = self.logical[database]
            for corner in CORNERS:
                with self.subTest(database=database, corner=corner):
                    path = view(database, f"rri_{corner}.spef")
                    nets = read_spef_nets(path)
                    faults, absent = spef_faults(netlist, nets)
                    single = sum(1 for net in netlist["nets"] if netlist["connections"][net] < 2)
                    same = filecmp.cmp(path, view(database, f"rri_{CORNERS[0]}.spef"), shallow=False)
                    print(f"\n{database} {corner}: {len(nets)} SPEF nets of {len(netlist['nets'])}; {single} nets "
                          f"with one connection, {len(absent)} of them without wire and absent "
                          f"(e.g. {' '.join(absent[:3])}); equal to {CORNERS[0]}: {same}")
                    self.assertEqual(faults, [], faults[:5])
                    self.assertTrue(same, f"{path} differs from the {CORNERS[0]} extraction")

        netlist = self.logical[FIRST]
        name = min(net for net in netlist["nets"] if netlist["connections"][net] >= 2)
        with open(view(FIRST, f"rri_{CORNERS[0]}.spef")) as file:
            text = file.read()
        path = write("net_removed.spef", without_net(text, spef_name(name)))
        faults, _ = spef_faults(netlist, read_spef_nets(path))
        print(f"net_removed.spef: {faults}")
        self.assertEqual(faults, [f"net {name} is missing"])

    # -------------------------------------------------------------------------
    # Constraints
    # -------------------------------------------------------------------------

    def sdc_faults(self, database, path):
        with open(path) as file:
            text = file.read()
        faults = [f"line {number}: {line.strip()[:60]}" for number, line in enumerate(text.splitlines(), 1)
                  if re.match(r"\s*source\b", line) or any(helper in line for helper in HELPERS)]
        status, output = session("views_read_sdc.tcl", VIEWS_DB=result(database, "odb"),
                                 VIEWS_LIBERTY=" ".join(LIBERTY[database]), VIEWS_SDC=path)
        if status != 0:
            faults.append(f"read failed: {output.strip().splitlines()[-1]}")
        faults += [line for line in output.splitlines() if re.search(r"not found|does nothing|ERROR", line)]
        return faults, output

    def test_sdc_reads_back_without_helpers(self):
        for database in DATABASES:
            self.assertTrue(LIBERTY[database], f"VIEWS_LIBERTY_{database} names no Liberty")
            for mode in MODES:
                with self.subTest(database=database, mode=mode):
                    faults, output = self.sdc_faults(database, view(database, f"rri_{mode}.sdc"))
                    print(f"\n{database} {mode}: " + " ".join(re.findall(r"^clocks .*$", output, re.M)))
                    self.assertEqual(faults, [])

        with open(view(FIRST, "rri_func.sdc")) as file:
            text = file.read()
        helper = write("helper.sdc", "source /opt/signoff/sdc.tcl\n" + text)
        faults, _ = self.sdc_faults(FIRST, helper)
        print(f"helper.sdc: {faults}")
        self.assertEqual(faults, ["line 1: source /opt/signoff/sdc.tcl"])

        renamed = write("reference_renamed.sdc", text.replace("-reference_pin [get_pins {",
                                                              "-reference_pin [get_pins {no_such_", 1))
        faults, _ = self.sdc_faults(FIRST, renamed)
        print(f"reference_renamed.sdc: {faults}")
        self.assertTrue(any("not found" in fault for fault in faults), faults)


    def test_shift_times_clocks_as_one_source(self):
        for database in DATABASES:
            for mode in MODES:
                with self.subTest(database=database, mode=mode):
                    path = view(database, f"rri_{mode}.sdc")
                    commands = sdc_commands(path)
                    print(f"\n{database} {mode}: clocks {sdc_clocks(commands)}, "
                          f"crossings {clock_crossings(commands)}")
                    self.assertEqual(mode_faults(path, mode), [])

        with open(view(FIRST, "rri_shift.sdc")) as file:
            shift = file.read()
        held = write("shift_hold_false.sdc",
                     shift + "set_false_path -hold -from [get_clocks {reg_clk}] -to [get_clocks {core_clk}]\n")
        faults = mode_faults(held, "shift")
        print(f"shift_hold_false.sdc: {faults}")
        self.assertEqual(faults, ["shift: set_false_path -hold from reg_clk to core_clk"])

        edited, count = re.subn(r"(create_clock -name reg_clk -period )\S+", r"\g<1>20000.0000", shift)
        self.assertEqual(count, 1)
        faults = mode_faults(write("shift_reg_slow.sdc", edited), "shift")
        print(f"shift_reg_slow.sdc: {faults}")
        self.assertEqual(len(faults), 1)

        with open(view(FIRST, "rri_func.sdc")) as file:
            func = file.read()
        edited, count = re.subn(r"set_false_path -hold\\\n\s+-from \[get_clocks \{core_clk\}\]\\\n"
                                r"\s+-to \[get_clocks \{reg_clk\}\]\n", "", func)
        self.assertEqual(count, 1)
        faults = mode_faults(write("func_hold_checked.sdc", edited), "func")
        print(f"func_hold_checked.sdc: {faults}")
        self.assertEqual(faults, ["func: no set_false_path -hold from core_clk to reg_clk"])

if __name__ == "__main__":
    unittest.main()
