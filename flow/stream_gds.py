#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stream_gds.py  Routed DEF of rri merged with cell layouts
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF out as GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the standard cells")
    parser.add_argument("--black-box", default="",
                        help="regular expression of macros that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_path, arguments.tech] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            print(f"ERROR: {path} is missing")
            return 1

    # The technology's LEF list is relative to wherever the DEF lies, and a
    # LEF that is not found only costs the vias, so the list is given whole
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_path, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"ERROR: {arguments.def_path} holds no cell {arguments.top}")
        return 1
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        print("ERROR: the DEF read back without vias")
        return 1

    # Cell views from the LEF give way to the drawn layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    errors = 0
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    boxes = []
    for cell in merged.each_cell():
        if cell.name == arguments.top or not cell.is_empty():
            continue
        if black_box and black_box.fullmatch(cell.name):
            boxes.append(cell.name)
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    # Without time stamps the same layout always gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(arguments.out, options)
    print(f"wrote {arguments.out}: {merged.cells()} cells, {vias} via cells, black boxes: {', '.join(boxes) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
