#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_lef.py  LEF abstract of the L-shaped block from its DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------

def read_routing_layers(path):
    """Routing layers in stack order, each with its minimum width and spacing in um."""
    layers = []
    name = None
    table = None
    units = 1000
    quoted = False
    with open(path) as file:
        for line in file:
            # Rules in PROPERTY strings (LEF58) are left to the router
            text = line.split("#")[0]
            if quoted or '"' in text:
                quoted ^= text.count('"') % 2 == 1
                continue
            words = text.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif words[0] == "LAYER" and name is None and len(words) == 2:
                name, kind, widths, spacings, table = words[1], None, [], [], None
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                if kind == "ROUTING":
                    if not widths or not spacings:
                        raise SystemExit(f"{path}: routing layer {name} has no width or spacing")
                    layers.append((name, min(widths), min(spacings)))
                name = None
            elif table is not None:
                table.extend(words)
            elif words[0] == "TYPE":
                kind = words[1]
            elif words[0] == "WIDTH" and re.fullmatch(r"[\d.]+", words[1]):
                widths.append(float(words[1]))
            elif words[0] == "SPACING" and re.fullmatch(r"[\d.]+", words[1]):
                spacings.append(float(words[1]))
            elif words[0] == "SPACINGTABLE":
                table = []
            if table is not None and ";" in table:
                for row in " ".join(table).replace(";", " ").split("WIDTH")[1:]:
                    spacings.extend(float(value) for value in row.split()[1:])
                table = None
    return units, layers


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    """Die polygon and pins (name, direction, use, [(layer, box)]) in DEF units."""
    units = None
    die = None
    pins = []
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS"):
                pins = read_pins(file)
                break
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA before PINS")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, die, pins


def read_pins(file):
    pins = []
    text = []
    for line in file:
        if line.startswith("END PINS"):
            break
        text.append(line)
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"unread PINS entry: {entry.strip()[:80]}")
        name = words[1]
        direction = field(words, "DIRECTION") or "INOUT"
        use = field(words, "USE") or "SIGNAL"
        shapes = []
        ports = " ".join(words).split("+ PORT")
        for port in ports[1:] if len(ports) > 1 else ports:
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layers:
                continue
            if not place:
                raise SystemExit(f"pin {name} has a shape but no place")
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            for layer, *corner in layers:
                ax, ay = turn(int(corner[0]), int(corner[1]))
                bx, by = turn(int(corner[2]), int(corner[3]))
                shapes.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                       origin_x + max(ax, bx), origin_y + max(ay, by))))
        if not shapes:
            raise SystemExit(f"pin {name} has no shape")
        pins.append((name, direction, use, shapes))
    return pins


def field(words, key):
    for index, word in enumerate(words[:-1]):
        if word == key:
            return words[index + 1]
    return None


# -----------------------------------------------------------------------------
# Rectangles
# -----------------------------------------------------------------------------

def polygon_slabs(points):
    """Horizontal slabs of a rectilinear polygon: [(y0, y1, [(x0, x1), ...])]."""
    edges = []
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and ay != by:
            edges.append((ax, min(ay, by), max(ay, by)))
        elif ay != by:
            raise SystemExit("the die outline is not rectilinear")
    levels = sorted({y for _, y0, y1 in edges for y in (y0, y1)})
    slabs = []
    for y0, y1 in zip(levels, levels[1:]):
        crossing = sorted(x for x, low, high in edges if low <= y0 and high >= y1)
        slabs.append((y0, y1, list(zip(crossing[0::2], crossing[1::2]))))
    return slabs


def subtract(intervals, cuts):
    result = []
    for x0, x1 in intervals:
        start = x0
        for c0, c1 in sorted(cuts):
            if c1 <= start or c0 >= x1:
                continue
            if c0 > start:
                result.append((start, c0))
            start = max(start, c1)
        if start < x1:
            result.append((start, x1))
    return result


def region_rectangles(slabs, cuts):
    """Rectangles of the polygon less the cut boxes, slabs merged upward."""
    bottom, top = slabs[0][0], slabs[-1][1]
    levels = sorted({y for y0, y1, _ in slabs for y in (y0, y1)}
                    | {y for box in cuts for y in (box[1], box[3]) if bottom < y < top})
    rectangles = []
    open_boxes = {}
    for y0, y1 in zip(levels, levels[1:]):
        outline = next((spans for low, high, spans in slabs if low <= y0 and high >= y1), [])
        active = [(box[0], box[2]) for box in cuts if box[1] <= y0 and box[3] >= y1]
        spans = set(subtract(outline, active))
        for span in list(open_boxes):
            if span not in spans:
                rectangles.append((span[0], open_boxes.pop(span), span[1], y0))
        for span in spans:
            open_boxes.setdefault(span, y0)
    for span, start in open_boxes.items():
        rectangles.append((span[0], start, span[1], top))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def on_boundary(box, points):
    """The side of a box that lies on the die outline, with the outline's
    coordinate there: ("west", x), ("south", y) and so on, or None."""
    x0, y0, x1, y1 = box
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            if x0 == ax:
                return ("west", ax)
            if x1 == ax:
                return ("east", ax)
        if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            if y0 == ay:
                return ("south", ay)
            if y1 == ay:
                return ("north", ay)
    return None


def access_cut(box, side, halo):
    """A pin's opening in the obstruction: the pin widened by the halo along
    its edge, or grown on all sides for a pin that stands off the edges."""
    x0, y0, x1, y1 = box
    if side is None:
        return (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
    if side[0] in ("west", "east"):
        return (x0, y0 - halo, x1, y1 + halo)
    return (x0 - halo, y0, x1 + halo, y1)


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def write_lef(path, macro, units, die, pins, obstructions):
    width = max(x for x, _ in die) - min(x for x, _ in die)
    height = max(y for _, y in die) - min(y for _, y in die)
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {units} ;",
        "END UNITS",
        "",
        f"MACRO {macro}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {macro} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {microns(width, units)} BY {microns(height, units)} ;",
    ]
    for name, direction, use, shapes in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        lines.append("    PORT")
        layer = None
        for shape_layer, box in sorted(shapes):
            if shape_layer != layer:
                lines.append(f"      LAYER {shape_layer} ;")
                layer = shape_layer
            lines.append("        RECT " + " ".join(microns(value, units) for value in box) + " ;")
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, rule_width, rectangles in obstructions:
        if rule_width is None:
            lines.append(f"    LAYER {layer} ;")
        else:
            lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {rule_width:g} ;")
        for box in rectangles:
            lines.append("      RECT " + " ".join(microns(value, units) for value in box) + " ;")
    lines += ["  END", f"END {macro}", "", "END LIBRARY", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="LEF abstract of a block from its DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top-layer", required=True, help="highest routing layer that the block obstructs")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lef_units, layers = read_routing_layers(options.tech_lef)
    units, die, pins = read_def(options.def_path)
    if lef_units != units:
        raise SystemExit(f"DEF units {units} differ from the technology's {lef_units}")
    names = [name for name, _, _ in layers]
    if options.top_layer not in names:
        raise SystemExit(f"{options.top_layer} is no routing layer of {options.tech_lef}")
    obstructed = layers[:names.index(options.top_layer) + 1]

    # Each pin's opening keeps the layer's minimum spacing beside the pin,
    # which the block's router kept from every other wire. Wider openings
    # uncovered block wires between the close pins of the east edge.
    halos = {name: round(spacing * units) for name, _, spacing in obstructed}

    cuts = {name: [] for name, _, _ in obstructed}
    edges = {}
    for name, _, use, shapes in pins:
        for layer, box in shapes:
            if layer not in halos:
                raise SystemExit(f"pin {name} lies on {layer}, outside the obstructed layers")
            side = on_boundary(box, die)
            if side is None and use not in ("POWER", "GROUND"):
                raise SystemExit(f"signal pin {name} does not reach the die edge")
            cuts[layer].append(access_cut(box, side, halos[layer]))
            edges[(layer, side)] = edges.get((layer, side), 0) + 1

    # Obstructions of a layer with openings count as wires of the minimum
    # width. The technology sets USEMINSPACING OBS OFF, so a router would
    # otherwise ask the wide-wire spacing beside every pin.
    slabs = polygon_slabs(die)
    obstructions = [(layer, width if cuts[layer] else None, region_rectangles(slabs, cuts[layer]))
                    for layer, width, _ in obstructed]
    write_lef(options.out, options.macro, units, die, pins, obstructions)

    signal = sum(1 for _, _, use, _ in pins if use not in ("POWER", "GROUND"))
    print(f"pins {len(pins)} ({signal} signal, {len(pins) - signal} supply)")
    for (layer, side), count in sorted(edges.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        if side:
            axis = "x" if side[0] in ("west", "east") else "y"
            place = f"{side[0]} end on the outline at {axis} = {microns(side[1], units)}"
        else:
            place = "inside the outline"
        print(f"  {layer:4s} {place:40s} {count:5d} shapes")
    print("obstructions " + ", ".join(f"{layer} {len(boxes)}" for layer, _, boxes in obstructions) + " rectangles")
    print(f"wrote {options.out}")


if __name__ == "__main__":
    sys.exit(main())
