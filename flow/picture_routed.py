#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# picture_routed.py  Routed layout picture with macros and pins
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

MAX_WIDTH = 800
MARKER = 1.5
MACRO_ROLES = {"fakeram_32x46": "checkpoint RAM", "fakeregfile_64x64": "register file"}
MACRO_COLOURS = [0xF08C00, 0x2E9E44, 0x8E44AD, 0xC0392B]
PIN_COLOUR = 0xD6007A
DENSITY_COLOUR = (0x5B, 0x7F, 0xB5)
MARK_COLOURS = [0x1F3B99, 0x00C0C0, 0x7B3F00, 0x606060]
MARK_SIZE = 2.0
MARK_JOIN = 4.0
NET_COLOUR = 0xE3001B


def block_macros(lef_paths):
    blocks = set()
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", match.group(2), re.M):
                blocks.add(match.group(1))
    return blocks


def parse_marks(arguments):
    marks = []
    for argument in arguments:
        prefixes, equals, label = argument.partition("=")
        prefixes = [prefix.replace("\\", "") for prefix in prefixes.split(",")]
        if not equals or not label.strip() or not all(prefixes):
            raise ValueError(f"--mark {argument!r} is not PREFIX[,PREFIX...]=LABEL")
        marks.append((prefixes, label.strip()))
    return marks


def read_net_list(path):
    names = []
    with open(path) as listing:
        for line in listing:
            name = line.strip()
            if name and name not in names:
                names.append(name)
    if not names:
        raise ValueError(f"{path} names no net")
    return names


def def_net_names(path):
    names = set()
    with open(path) as design:
        inside = False
        for line in design:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split(None, 2)
            if len(words) > 1 and words[0] == "-":
                names.add(words[1].replace("\\", ""))
    return names


# Cells of one mark closer than MARK_JOIN share a box, so that an island
# reads as one box. Every box is grown to MARK_SIZE to stay visible.
def mark_boxes(cells, dbu):
    half_join = int(round(MARK_JOIN / 2 / dbu))
    region = db.Region()
    for box in cells:
        region.insert(box.to_itype(dbu))
    grown = region.sized(half_join)
    boxes = []
    for polygon in grown.each_merged():
        box = polygon.bbox().enlarged(-half_join, -half_join).to_dtype(dbu)
        centre = box.center()
        half_width = max(box.width(), MARK_SIZE) / 2
        half_height = max(box.height(), MARK_SIZE) / 2
        boxes.append(db.DBox(centre.x - half_width, centre.y - half_height,
                             centre.x + half_width, centre.y + half_height))
    return boxes


def die_sides(die, frame):
    opposite = {"east": "west", "west": "east", "north": "south", "south": "north"}
    sides = []
    for edge in die.each_edge():
        middle = db.DPoint((edge.p1.x + edge.p2.x) / 2, (edge.p1.y + edge.p2.y) / 2)
        if edge.dx() == 0:
            outward = "east" if die.inside(middle + db.DVector(-0.01, 0)) else "west"
            inward = db.DVector(-1, 0) if outward == "east" else db.DVector(1, 0)
            on_frame = edge.p1.x in (frame.left, frame.right)
        else:
            outward = "north" if die.inside(middle + db.DVector(0, -0.01)) else "south"
            inward = db.DVector(0, -1) if outward == "north" else db.DVector(0, 1)
            on_frame = edge.p1.y in (frame.bottom, frame.top)
        name = outward if on_frame else f"notch {opposite[outward]} face"
        sides.append((edge, name, inward))
    return sides


def add_box_layer(view, layer, colour, frame, dither, width=1):
    properties = lay.LayerProperties()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(description="Draws the routed layout with macros, pins and notch.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=MAX_WIDTH, help="longer side in pixels")
    parser.add_argument("--signal-layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--mark", action="append", default=[], metavar="PREFIX=LABEL",
                        help="instances whose names start with PREFIX (several joined by commas) as boxes")
    parser.add_argument("--nets", metavar="FILE", help="nets to draw over the density, one name a line")
    parser.add_argument("--nets-label", default="listed nets")
    arguments = parser.parse_args()
    started = time.time()

    try:
        marks = parse_marks(arguments.mark)
    except ValueError as error:
        print(f"ERROR: {error}")
        return 1

    for path in [arguments.def_path] + arguments.lef + ([arguments.nets] if arguments.nets else []):
        if not os.path.isfile(path):
            print(f"ERROR: {path} is missing")
            return 1
    if not arguments.lef:
        print("ERROR: no LEF given")
        return 1
    if not 100 <= arguments.width <= MAX_WIDTH:
        print(f"ERROR: width {arguments.width} is outside 100 to {MAX_WIDTH} pixels")
        return 1
    signal_layers = arguments.signal_layers.split(",")
    net_names = []
    if arguments.nets:
        try:
            net_names = read_net_list(arguments.nets)
        except ValueError as error:
            print(f"ERROR: {error}")
            return 1

    # Read DEF
    # Macros carry a FOREIGN line, so the reader is told to build them from
    # their LEF, otherwise they come in as empty cells without an outline.
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.cell_outline_layer = "OUTLINE"
    if marks:
        config.instance_property_name = "name"
    if net_names:
        config.net_property_name = "net"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_path, options)
    top = layout.top_cell()
    dbu = layout.dbu

    # Die and notch
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    die = db.Region(top.shapes(outline)) if outline is not None else db.Region()
    if die.is_empty():
        print(f"ERROR: {arguments.def_path} has no DIEAREA")
        return 1
    die.merge()
    die_polygon = next(die.each()).to_dtype(dbu)
    frame = die.bbox().to_dtype(dbu)
    notch = db.Region(die.bbox()) - die

    # Macros
    blocks = block_macros(arguments.lef)
    macros = {}
    for instance in top.each_inst():
        master = instance.cell.name
        if master in blocks:
            box = instance.cell.dbbox_per_layer(outline).transformed(instance.dcplx_trans)
            macros.setdefault(master, []).append(box)
    if not macros:
        print(f"ERROR: no macro (LEF CLASS BLOCK) is placed in {arguments.def_path}")
        return 1

    # Marked instances
    marked = [[] for _ in marks]
    if marks:
        for instance in top.each_inst():
            name = instance.property("name")
            if not name:
                continue
            for number, (prefixes, _) in enumerate(marks):
                if name.startswith(tuple(prefixes)):
                    marked[number].append(instance.cell.dbbox_per_layer(outline).transformed(instance.dcplx_trans))
    for (prefixes, label), cells in zip(marks, marked):
        if not cells:
            print(f"ERROR: no instance in {arguments.def_path} starts with {' or '.join(prefixes)} ({label})")
            return 1

    # Listed nets
    # The reader gives every wire its net's name, unescaped, so the list is
    # matched after the same unescaping. A net that a change left without
    # wires is still in the NETS section, and is counted apart.
    net_wires = db.Region()
    wires_by_net = {}
    unrouted = []
    if net_names:
        wanted = {name.replace("\\", "") for name in net_names}
        missing = sorted(wanted - def_net_names(arguments.def_path))
        if missing:
            print(f"ERROR: {len(missing)} of {len(net_names)} nets in {arguments.nets} are not in "
                  f"{arguments.def_path}: {' '.join(missing[:10])}")
            return 1
        net_of_property = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if "." in info.name or info.name == "OUTLINE":
                continue
            for shape in top.shapes(index).each():
                identifier = shape.prop_id
                if not identifier:
                    continue
                if identifier not in net_of_property:
                    name = layout.properties_hash(identifier).get("net")
                    net_of_property[identifier] = name if name in wanted else None
                name = net_of_property[identifier]
                if name is not None:
                    net_wires.insert(shape.polygon)
                    wires_by_net[name] = wires_by_net.get(name, 0) + 1
        unrouted = sorted(wanted - set(wires_by_net))

    # Pins by die edge
    sides = die_sides(die_polygon, frame)
    pins = {}
    skipped = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            if info.name[:-4] not in signal_layers:
                skipped += 1
                continue
            centre = shape.dbbox().center()
            edge, name, inward = min(sides, key=lambda side: side[0].distance_abs(centre))
            if edge.distance_abs(centre) > MARKER:
                pins.setdefault("off the die edge", []).append((centre, None))
                continue
            foot = db.DPoint(edge.p1.x, centre.y) if edge.dx() == 0 else db.DPoint(centre.x, edge.p1.y)
            pins.setdefault(name, []).append((foot, inward))
    pin_count = sum(len(found) for found in pins.values())
    if pin_count == 0:
        print(f"ERROR: no signal pins on {arguments.signal_layers} in {arguments.def_path}")
        return 1

    # Picture frame
    margin = 4.0
    # One legend entry a row, so that no label runs into the next marker
    legend_rows = len(macros) + len(marks) + (1 if net_names else 0) + 2
    legend_height = 5.0 * legend_rows + 2.0
    view_box = db.DBox(frame.left - margin, frame.bottom - margin - legend_height,
                       frame.right + margin, frame.top + margin)
    # The longer side of the picture is the given size
    scale = arguments.width / max(view_box.width(), view_box.height())
    width = int(round(view_box.width() * scale))
    height = int(round(view_box.height() * scale))
    step = int(round(view_box.width() / width / dbu))

    # Routing density
    nx = int(frame.width() / (step * dbu)) + 1
    ny = int(frame.height() / (step * dbu)) + 1
    density = [0.0] * (nx * ny)
    wires = 0
    for name in signal_layers:
        index = layout.find_layer(db.LayerInfo(name))
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        wires += region.count()
        rows = region.rasterize(die.bbox().p1, db.Vector(step, step), nx, ny)
        for row_number, row in enumerate(rows):
            offset = row_number * nx
            for column, area in enumerate(row):
                density[offset + column] += area
    if wires == 0:
        print(f"ERROR: no signal routing on {arguments.signal_layers} in {arguments.def_path}")
        return 1
    peak = sorted(density)[int(0.98 * len(density))] or 1.0

    # Die, notch and macros
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell("picture")
    die_layer = picture.layer(1, 0)
    notch_layer = picture.layer(2, 0)
    pin_layer = picture.layer(3, 0)
    text_layer = picture.layer(4, 0)
    density_layer = picture.layer(5, 0)
    cell.shapes(die_layer).insert(die)
    cell.shapes(notch_layer).insert(notch)
    for notch_box in notch.each():
        centre = notch_box.bbox().to_dtype(dbu).center()
        for offset, text in ((5.0, "notch"), (0.0, "neighbouring block,"), (-5.0, "kept empty")):
            label = db.DText(text, db.DTrans(db.DVector(centre.x, centre.y + offset)))
            label.halign = db.HAlign.HAlignCenter
            cell.shapes(text_layer).insert(label)

    legend = []
    for number, master in enumerate(sorted(macros)):
        layer = picture.layer(10 + number, 0)
        for box in macros[master]:
            cell.shapes(layer).insert(box)
        legend.append((layer, f"{MACRO_ROLES.get(master, master)} ({master}) x{len(macros[master])}"))

    # Marks and listed nets
    mark_counts = []
    for number, ((_, label), cells) in enumerate(zip(marks, marked)):
        layer = picture.layer(30 + number, 0)
        boxes = mark_boxes(cells, dbu)
        for box in boxes:
            cell.shapes(layer).insert(box)
        grouping = ", boxes"
        if len(boxes) < len(cells):
            grouping = f" as {len(boxes)} boxes, cells within {MARK_JOIN:g} um joined,"
        legend.append((layer, f"{label} x{len(cells)}{grouping} at least {MARK_SIZE:g} um"))
        mark_counts.append((label, len(cells), len(boxes)))
    net_layer = picture.layer(6, 0)
    if net_names:
        cell.shapes(net_layer).insert(net_wires)
        without = f", {len(unrouted)} of them without wires" if unrouted else ""
        legend.append((net_layer, f"{arguments.nets_label} x{len(wanted)}{without}"))

    # Pin markers
    # Each square lies inside the die against its edge, so that the markers
    # on the notch face do not appear to reach into the notch.
    half = MARKER / 2
    for found in pins.values():
        for foot, inward in found:
            if inward is None:
                cell.shapes(pin_layer).insert(db.DBox(foot.x - half, foot.y - half, foot.x + half, foot.y + half))
                continue
            across = db.DVector(inward.y, inward.x) * half
            inner = foot + inward * MARKER
            cell.shapes(pin_layer).insert(db.DBox(foot - across, inner + across))
    legend.append((pin_layer, f"signal pins x{pin_count}, markers enlarged to {MARKER} um"))
    legend.append((density_layer, f"signal wire density {signal_layers[0]} to {signal_layers[-1]}"))

    # Legend
    for number, (layer, text) in enumerate(legend):
        x = frame.left
        y = frame.bottom - margin - 2.0 - 5.0 * number
        cell.shapes(layer).insert(db.DBox(x, y - 1.5, x + 3.0, y + 1.5))
        label = db.DText(text, db.DTrans(db.DVector(x + 4.5, y)))
        label.valign = db.VAlign.VAlignCenter
        cell.shapes(text_layer).insert(label)

    # View
    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    shade = tuple(int(255 - 0.55 * (255 - channel)) for channel in DENSITY_COLOUR)
    add_box_layer(view, 5, (shade[0] << 16) + (shade[1] << 8) + shade[2], 0x707070, 0)
    add_box_layer(view, 2, 0xC8C8C8, 0x707070, 5)
    for number in range(len(macros)):
        add_box_layer(view, 10 + number, MACRO_COLOURS[number % len(MACRO_COLOURS)], 0x000000, 0)
    if net_names:
        add_box_layer(view, 6, NET_COLOUR, NET_COLOUR, 0, 2)
    for number in range(len(marks)):
        add_box_layer(view, 30 + number, MARK_COLOURS[number % len(MARK_COLOURS)], 0x000000, 0)
    add_box_layer(view, 3, PIN_COLOUR, PIN_COLOUR, 0)
    add_box_layer(view, 1, 0x000000, 0x000000, 1, 2)
    # Texts on a layer with a line width draw a dot at their origin
    add_box_layer(view, 4, 0x000000, 0x000000, 1, 0)

    # Density image
    red, green, blue = ([], [], [])
    for value in density:
        level = min(value / peak, 1.0) * 0.55
        red.append(1.0 - level * (1.0 - DENSITY_COLOUR[0] / 255))
        green.append(1.0 - level * (1.0 - DENSITY_COLOUR[1] / 255))
        blue.append(1.0 - level * (1.0 - DENSITY_COLOUR[2] / 255))
    placement = db.DCplxTrans(step * dbu, 0, False, db.DVector(frame.left, frame.bottom))
    view.insert_image(lay.Image(nx, ny, placement, red, green, blue))

    view.save_image_with_options(arguments.out, width, height, 0, 1, 0, view_box, False)
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        print(f"ERROR: no picture written to {arguments.out}")
        return 1

    counts = ", ".join(f"{name} {len(found)}" for name, found in sorted(pins.items()))
    print(f"die {frame.width():.3f} x {frame.height():.3f} um, notch {notch.count()} box(es)")
    print("macros: " + ", ".join(f"{master} {len(boxes)}" for master, boxes in sorted(macros.items())))
    print(f"signal pins {pin_count} ({counts}), {skipped} pin shapes on other layers skipped")
    print(f"signal wires {wires} on {arguments.signal_layers}")
    for label, count, boxes in mark_counts:
        print(f"marked {label}: {count} instances in {boxes} boxes")
    if net_names:
        print(f"{arguments.nets_label}: {len(wanted)} nets, {sum(wires_by_net.values())} wires")
        if unrouted:
            print(f"nets without wires: {' '.join(unrouted)}")
    if "off the die edge" in pins:
        print(f"WARNING: {len(pins['off the die edge'])} signal pins lie off the die edge")
    print(f"wrote {arguments.out} ({width} x {height} px) in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
