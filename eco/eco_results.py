#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_results.py  Results and change record of the kit-update ECO
# -----------------------------------------------------------------------------

import argparse
import collections
import csv
import fnmatch
import os
import re
import sys
from fractions import Fraction

MACRO_PATTERNS = ("fakeram*", "fakeregfile*")
FILLER_PATTERNS = ("FILLER*", "DECAP*")
TAP_PATTERNS = ("TAPCELL*",)
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
LIST_LIMIT = 20

# Sections read entry by entry; every other section is skipped to its END
READ_SECTIONS = {"COMPONENTS", "PINS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}

# Pin keywords that carry no geometry
PIN_ATTRIBUTES = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE"}

ASAP7_NAME = re.compile(r"^(?P<function>[A-Z0-9_]+?)(?:x(?P<drive>[0-9p]+[A-Za-z]*))?_ASAP7_75t_(?P<vt>R|L|SL)$")


# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------

class InputError(Exception):
    pass


class Design:
    """COMPONENTS and PINS of one DEF; coordinates stay in DEF units."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.components = {}
        self.pins = {}
        self.sections = set()
        self.entry = None
        self.read()

    def fail(self, number, message):
        entry = f"entry {self.entry} from " if self.entry else ""
        raise InputError(f"{self.path} {entry}line {number}: {message}")

    def read(self):
        try:
            file = open(self.path)
        except OSError as error:
            raise InputError(f"cannot read {self.path}: {error.strerror}")

        with file:
            section = None
            skipping = None
            tokens = []
            start = 0
            ended = False
            for number, line in enumerate(file, 1):
                if skipping:
                    if line.startswith("END ") and line.split()[:2] == ["END", skipping]:
                        skipping = None
                    continue

                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not tokens:
                    start = number
                    if not section and words == ["END", "DESIGN"]:
                        ended = True
                        break
                    if section and words[:2] == ["END", section]:
                        self.close(number, section, entries, declared)
                        section = None
                        continue
                    if section and words[0] != "-":
                        self.fail(number, f"{section} entry does not start with '-': {line.strip()}")
                tokens.extend(words)
                if tokens[-1] != ";":
                    continue
                statement, tokens = tokens, []

                # Entry of a read section
                if section:
                    if len(statement) < 3:
                        self.fail(start, f"{section} entry too short")
                    if statement[1] in entries:
                        self.fail(start, f"{statement[1]} appears twice in {section}")
                    read_entry = self.component if section == "COMPONENTS" else self.pin
                    self.entry = statement[1]
                    entries[statement[1]] = read_entry(start, statement)
                    self.entry = None
                    continue

                # Top-level statement
                keyword = statement[0]
                if keyword in READ_SECTIONS:
                    if keyword in self.sections:
                        self.fail(start, f"second {keyword} section")
                    section, declared, entries = keyword, self.count(start, statement), {}
                elif keyword in SKIPPED_SECTIONS:
                    skipping = keyword
                elif keyword == "UNITS":
                    if statement[1:3] != ["DISTANCE", "MICRONS"] or len(statement) != 5:
                        self.fail(start, f"unreadable UNITS statement: {' '.join(statement)}")
                    self.units = self.integer(start, statement[3])
                elif keyword == "DESIGN":
                    if len(statement) != 3:
                        self.fail(start, "unreadable DESIGN statement")
                    self.name = statement[1]
                elif keyword not in STATEMENTS:
                    self.fail(start, f"unknown statement '{' '.join(statement[:4])}'")

        if tokens:
            raise InputError(f"{self.path} line {start}: statement not closed by ';'")
        if skipping or section:
            raise InputError(f"{self.path}: ends inside {skipping or section}")
        if not ended:
            raise InputError(f"{self.path}: no END DESIGN, so the file is incomplete")
        if self.units is None:
            raise InputError(f"{self.path}: no UNITS DISTANCE MICRONS statement")

    def close(self, number, section, entries, declared):
        if len(entries) != declared:
            self.fail(number, f"{section} declares {declared} entries, {len(entries)} read")
        if section == "COMPONENTS":
            self.components = entries
        else:
            self.pins = entries
        self.sections.add(section)

    def require(self, *sections):
        for section in sections:
            if section not in self.sections:
                raise InputError(f"{self.path}: no {section} section")

    def count(self, number, words):
        if len(words) != 3 or words[2] != ";":
            self.fail(number, f"unreadable section header: {' '.join(words)}")
        return self.integer(number, words[1])

    def integer(self, number, word):
        try:
            return int(word)
        except ValueError:
            self.fail(number, f"'{word}' is not an integer")

    def point(self, number, tokens, at):
        if len(tokens) < at + 4 or tokens[at] != "(" or tokens[at + 3] != ")":
            self.fail(number, f"expected '( x y )' at '{' '.join(tokens[at:at + 4])}'")
        return self.integer(number, tokens[at + 1]), self.integer(number, tokens[at + 2])

    def orientation(self, number, word):
        if word not in ORIENTATIONS:
            self.fail(number, f"'{word}' is not an orientation")
        return word

    def component(self, number, tokens):
        """Returns (master, status, x, y, orientation); x, y and orientation are None if unplaced."""
        if len(tokens) < 4:
            self.fail(number, "component entry too short")
        master = tokens[2]
        status, x, y, orientation = "UNPLACED", None, None, None
        at, end = 3, len(tokens) - 1
        while at < end:
            if tokens[at] != "+" or at + 1 >= end:
                self.fail(number, f"expected '+ KEYWORD' at '{tokens[at]}'")
            keyword = tokens[at + 1]
            if keyword in PLACEMENTS:
                status = keyword
                x, y = self.point(number, tokens, at + 2)
                orientation = self.orientation(number, tokens[at + 6] if at + 6 < end else "")
                at += 7
            elif keyword == "UNPLACED":
                at += 2
            elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "MASKSHIFT", "REGION"):
                at += 3
            elif keyword == "HALO":
                at += 3 if tokens[at + 2] == "SOFT" else 2
                at += 4
            elif keyword == "ROUTEHALO":
                at += 5
            elif keyword == "PROPERTY":
                at += 2
                while at < end and tokens[at] != "+":
                    at += 1
            else:
                self.fail(number, f"unknown component keyword '{keyword}'")
        if at != end:
            self.fail(number, "component entry ends inside a keyword")
        return master, status, x, y, orientation

    def pin(self, number, tokens):
        """Returns the ports in written order, each as (placement, sorted shapes)."""
        ports = []
        placement = None
        shapes = None
        at, end = 2, len(tokens) - 1
        while at < end:
            if tokens[at] != "+" or at + 1 >= end:
                self.fail(number, f"expected '+ KEYWORD' at '{tokens[at]}'")
            keyword = tokens[at + 1]
            at += 2

            if keyword in PIN_ATTRIBUTES or keyword.startswith("ANTENNA"):
                while at < end and tokens[at] != "+":
                    at += 1
                continue

            # Port start, written or implied by the first shape
            if keyword == "PORT" or shapes is None:
                if shapes is not None:
                    ports.append((placement, tuple(sorted(shapes))))
                placement, shapes = None, []
                if keyword == "PORT":
                    continue

            if keyword in PLACEMENTS:
                x, y = self.point(number, tokens, at)
                placement = (x, y, self.orientation(number, tokens[at + 4] if at + 4 < end else ""))
                at += 5
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                name = tokens[at]
                at += 1
                mask = ""
                while at < end and tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    if tokens[at] == "MASK":
                        mask = tokens[at + 1]
                    at += 2
                corners = []
                while at < end and tokens[at] == "(":
                    corners.append(self.corner(number, tokens, at, corners))
                    at += 4
                if keyword == "POLYGON":
                    wrong = len(corners) < 3
                else:
                    wrong = len(corners) != (2 if keyword == "LAYER" else 1)
                if wrong:
                    self.fail(number, f"{keyword} {name} has {len(corners)} points")
                shapes.append((keyword, name, mask, tuple(corners)))
            else:
                self.fail(number, f"unknown pin keyword '{keyword}'")
        if at != end:
            self.fail(number, "pin entry ends inside a keyword")
        if shapes is not None:
            ports.append((placement, tuple(sorted(shapes))))
        return tuple(ports)

    def corner(self, number, tokens, at, corners):
        """Reads '( x y )', where '*' repeats the previous point's value."""
        if at + 3 >= len(tokens) or tokens[at + 3] != ")":
            self.fail(number, f"expected '( x y )' at '{' '.join(tokens[at:at + 4])}'")
        values = []
        for axis, word in enumerate(tokens[at + 1:at + 3]):
            if word == "*" and corners:
                values.append(corners[-1][axis])
            else:
                values.append(self.integer(number, word))
        return tuple(values)


def read_designs(pre_path, post_path, *sections):
    pre = Design(pre_path)
    post = Design(post_path)
    for design in (pre, post):
        design.require(*sections)
    if pre.name != post.name:
        raise InputError(f"the DEFs hold different designs ({pre.name} and {post.name})")
    if pre.units != post.units:
        raise InputError(f"DEF units differ ({pre.units} and {post.units} per um); the designs are not compared")
    return pre, post


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

def block_masters(lef_paths):
    """Names of the LEF macros of CLASS BLOCK."""
    masters = set()
    for path in lef_paths:
        try:
            with open(path) as file:
                macro = None
                for line in file:
                    words = line.split()
                    if words[:1] == ["MACRO"] and len(words) > 1:
                        macro = words[1]
                    elif macro and words[:2] == ["CLASS", "BLOCK"]:
                        masters.add(macro)
                    elif macro and words == ["END", macro]:
                        macro = None
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
    if lef_paths and not masters:
        raise InputError(f"no CLASS BLOCK macro in {', '.join(lef_paths)}")
    return masters


class Classes:
    def __init__(self, macro_masters=(), macro_patterns=MACRO_PATTERNS, filler_patterns=FILLER_PATTERNS):
        self.macro_masters = set(macro_masters)
        self.macro_patterns = tuple(macro_patterns)
        self.filler_patterns = tuple(filler_patterns)
        self.known = {}

    def kind(self, master):
        if master not in self.known:
            if master in self.macro_masters or any(fnmatch.fnmatchcase(master, p) for p in self.macro_patterns):
                self.known[master] = "macro"
            elif any(fnmatch.fnmatchcase(master, p) for p in self.filler_patterns):
                self.known[master] = "filler"
            elif any(fnmatch.fnmatchcase(master, p) for p in TAP_PATTERNS):
                self.known[master] = "tap"
            else:
                self.known[master] = "cell"
        return self.known[master]


def classes_from(arguments):
    masters = block_masters(arguments.lef)
    patterns = arguments.macro if arguments.macro else (() if masters else MACRO_PATTERNS)
    return Classes(masters, patterns, arguments.filler or FILLER_PATTERNS)


# -----------------------------------------------------------------------------
# Report lines
# -----------------------------------------------------------------------------

def verdict(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}", flush=True)
    return 0 if passed else 1


def listed(lines, limit=None):
    for line in lines[:limit]:
        print(f"  {line}")
    if limit is not None and len(lines) > limit:
        print(f"  ... and {len(lines) - limit} more")


def micrometres(value, units):
    return "" if value is None else f"{value / units:.3f}"


def place_text(placement):
    if placement is None or placement[0] is None:
        return "unplaced"
    x, y, orientation = placement
    return f"( {x} {y} ) {orientation}"


# -----------------------------------------------------------------------------
# Result 1: no banned cell in the GDS
# -----------------------------------------------------------------------------

def read_banned(path):
    try:
        with open(path) as file:
            names = {line.split()[0] for line in file if line.split() and not line.lstrip().startswith("#")}
    except OSError as error:
        raise InputError(f"cannot read the banned list {path}: {error.strerror}")
    if not names:
        raise InputError(f"the banned list {path} names no cell")
    return names


def referenced_cells(gds_path, top_name):
    """Walks the instance tree under the top cell; returns (references, {cell: references to it})."""
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("the klayout Python module is missing, so the GDS cannot be read")

    if not os.path.isfile(gds_path):
        raise InputError(f"{gds_path} is missing")
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise InputError(f"cannot read {gds_path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None or not top.is_top():
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise InputError(f"{gds_path} has no top cell {top_name} (top cells: {tops})")

    # Each cell's own instances are read once, however often the cell is placed
    references = 0
    counts = collections.Counter()
    seen = {top.cell_index()}
    queue = [top.cell_index()]
    while queue:
        cell = layout.cell(queue.pop())
        references += cell.child_instances()
        for instance in cell.each_inst():
            counts[instance.cell_index] += 1
        for child in cell.each_child_cell():
            if child not in seen:
                seen.add(child)
                queue.append(child)
    if references == 0:
        raise InputError(f"{top_name} in {gds_path} holds no cell references")
    return references, {layout.cell(index).name: count for index, count in counts.items()}


def check_banned(arguments):
    name = "banned cells"
    try:
        banned = read_banned(arguments.banned)
        references, cells = referenced_cells(arguments.gds, arguments.top)
    except InputError as error:
        return verdict(False, name, str(error))

    # A GDS merge renames a clashing cell with a $n suffix, so that is removed first
    found = sorted((cell, count) for cell, count in cells.items() if re.sub(r"\$\d+$", "", cell) in banned)
    listed([f"{cell}: {count} references" for cell, count in found], LIST_LIMIT)
    return verdict(not found, name,
                   f"{references} references read under {arguments.top}, {len(cells)} distinct cells, "
                   f"{len(found)} banned of the {len(banned)} listed in {arguments.banned}")


# -----------------------------------------------------------------------------
# Result 2: macros and pins in place
# -----------------------------------------------------------------------------

def shape_text(shape):
    keyword, layer, mask, corners = shape
    points = " ".join(f"( {x} {y} )" for x, y in corners)
    return f"{'' if keyword == 'LAYER' else keyword + ' '}{layer}{' MASK ' + mask if mask else ''} {points}"


def pin_differences(name, before, after):
    if len(before) != len(after):
        return [f"pin {name}: {len(before)} ports before, {len(after)} after"]
    differences = []
    for number, ((place_before, shapes_before), (place_after, shapes_after)) in enumerate(zip(before, after), 1):
        label = f"pin {name}" + (f" port {number}" if len(before) > 1 else "")
        if place_before != place_after:
            differences.append(f"{label}: placed {place_text(place_before)} before, {place_text(place_after)} after")
        if shapes_before != shapes_after:
            gone = collections.Counter(shapes_before) - collections.Counter(shapes_after)
            new = collections.Counter(shapes_after) - collections.Counter(shapes_before)
            differences.append(f"{label}: shapes gone [{'; '.join(shape_text(s) for s in sorted(gone.elements()))}]"
                               f", new [{'; '.join(shape_text(s) for s in sorted(new.elements()))}]")
    return differences


def fixed_differences(pre, post, classes):
    """Returns (macros compared, pins compared, difference lines)."""
    differences = []
    macros = {name: entry for name, entry in pre.components.items() if classes.kind(entry[0]) == "macro"}
    for name, (master, _, x, y, orientation) in sorted(macros.items()):
        entry = post.components.get(name)
        if entry is None:
            differences.append(f"macro {name} ({master}): missing after the ECO")
            continue
        if entry[0] != master:
            differences.append(f"macro {name}: master {master} before, {entry[0]} after")
        if (x, y, orientation) != entry[2:]:
            differences.append(f"macro {name}: at {place_text((x, y, orientation))} before, "
                               f"{place_text(entry[2:])} after")
    for name, entry in sorted(post.components.items()):
        if classes.kind(entry[0]) == "macro" and name not in macros:
            differences.append(f"macro {name} ({entry[0]}): added by the ECO")

    for name, ports in sorted(pre.pins.items()):
        if name not in post.pins:
            differences.append(f"pin {name}: missing after the ECO")
        else:
            differences.extend(pin_differences(name, ports, post.pins[name]))
    for name in sorted(set(post.pins) - set(pre.pins)):
        differences.append(f"pin {name}: added by the ECO")
    return len(macros), len(pre.pins), differences


def check_fixed(arguments):
    name = "fixed macros and pins"
    try:
        classes = classes_from(arguments)
        pre, post = read_designs(arguments.pre, arguments.post, "COMPONENTS", "PINS")
    except InputError as error:
        return verdict(False, name, str(error))

    macros, pins, differences = fixed_differences(pre, post, classes)
    listed(differences)
    empty = [what for what, count in (("macro", macros), ("pin", pins)) if count == 0]
    if empty:
        return verdict(False, name, f"{arguments.pre} holds no {' and no '.join(empty)}, so nothing was compared")
    return verdict(not differences, name,
                   f"{macros} macros (origin, orientation, master) and {pins} pins (layer, shape, placement) "
                   f"compared, {len(differences)} differences")


# -----------------------------------------------------------------------------
# Result 3: standard cells unmoved
# -----------------------------------------------------------------------------

def unmoved_counts(pre, post, classes):
    counted = unmoved = taps = 0
    moved, removed = [], []
    fill = collections.Counter()
    for design, side in ((pre, "before"), (post, "after")):
        fill[side] = sum(1 for entry in design.components.values() if classes.kind(entry[0]) == "filler")
    for name, entry in pre.components.items():
        kind = classes.kind(entry[0])
        if kind in ("macro", "filler"):
            continue
        counted += 1
        taps += kind == "tap"
        after = post.components.get(name)
        if after is None:
            removed.append(name)
        elif after[1:] == entry[1:]:
            unmoved += 1
        else:
            moved.append(name)
    return counted, unmoved, taps, fill, sorted(moved), sorted(removed)


def check_unmoved(arguments):
    name = "unmoved cells"
    try:
        classes = classes_from(arguments)
        pre, post = read_designs(arguments.pre, arguments.post, "COMPONENTS")
        threshold = Fraction(arguments.threshold)
    except (InputError, ValueError) as error:
        return verdict(False, name, str(error))

    counted, unmoved, taps, fill, moved, removed = unmoved_counts(pre, post, classes)
    if counted == 0:
        return verdict(False, name, f"{arguments.pre} holds no standard cell to count")
    listed([f"moved: {cell}" for cell in moved], LIST_LIMIT)
    listed([f"removed: {cell}" for cell in removed], LIST_LIMIT)
    # The share is cut, not rounded, so a failing share never prints as the threshold
    share = Fraction(100 * unmoved, counted)
    return verdict(share >= threshold, name,
                   f"{unmoved} of {counted} standard cells unmoved ({int(share * 100) / 100:.2f} %, at least "
                   f"{float(threshold):g} % needed), {len(moved)} moved, {len(removed)} removed; "
                   f"the {taps} taps and end caps are counted, master changes in place count as unmoved, "
                   f"filler is left out of both counts ({fill['before']} before, {fill['after']} after)")


# -----------------------------------------------------------------------------
# Metal-only change: base layers unchanged
# -----------------------------------------------------------------------------

# Every instance, macros, taps and filler included, keeps its master, place
# and orientation. A metal-only change may rename the spares that it uses,
# so instances are matched by master and place, and renames are counted.
def check_base_layers(arguments):
    name = "base layers"
    try:
        pre, post = read_designs(arguments.pre, arguments.post, "COMPONENTS")
    except InputError as error:
        return verdict(False, name, str(error))
    if not pre.components:
        return verdict(False, name, f"{arguments.pre} holds no instance")

    # Master, x, y and orientation; the placement status is no mask
    def key(entry):
        return (entry[0],) + tuple(entry[2:])

    before = collections.Counter(key(entry) for entry in pre.components.values())
    after = collections.Counter(key(entry) for entry in post.components.values())
    removed = before - after
    added = after - before
    renamed = sorted(name for name, entry in post.components.items()
                     if name not in pre.components and key(entry) in before)
    listed([f"removed or changed: {entry[0]} at {place_text(entry[1:])}" for entry in sorted(removed, key=str)],
           LIST_LIMIT)
    listed([f"added or changed: {entry[0]} at {place_text(entry[1:])}" for entry in sorted(added, key=str)],
           LIST_LIMIT)
    listed([f"renamed: {cell}" for cell in renamed], LIST_LIMIT)
    passed = not removed and not added
    return verdict(passed, name,
                   f"{sum(before.values())} instances before, {sum(after.values())} after, "
                   f"{sum(removed.values())} removed, moved or changed, {sum(added.values())} added; "
                   f"{len(renamed)} renamed in place")


# -----------------------------------------------------------------------------
# Change record
# -----------------------------------------------------------------------------

def master_change(before, after):
    old = ASAP7_NAME.match(before)
    new = ASAP7_NAME.match(after)
    if not old or not new or old["function"] != new["function"]:
        return "replaced"
    if old["drive"] != new["drive"]:
        return "resized"
    return "swapped"


def changes(pre, post, classes):
    """Returns the record rows and the filler counts before and after."""
    rows = []
    fill = {}
    cells_before = {}
    cells_after = {}
    for design, kept, side in ((pre, cells_before, "before"), (post, cells_after, "after")):
        fill[side] = 0
        for name, entry in design.components.items():
            if classes.kind(entry[0]) == "filler":
                fill[side] += 1
            else:
                kept[name] = entry

    for name in sorted(set(cells_before) | set(cells_after)):
        before = cells_before.get(name)
        after = cells_after.get(name)
        if before is None:
            kinds = ["added"]
        elif after is None:
            kinds = ["removed"]
        else:
            kinds = []
            if before[0] != after[0]:
                kinds.append(master_change(before[0], after[0]))
            if before[2:] != after[2:]:
                kinds.append("moved")
            elif before[1] != after[1]:
                kinds.append("status")
            if not kinds:
                continue
        rows.append([name, "+".join(kinds)] + row_side(before, pre.units) + row_side(after, post.units))
    return rows, fill


def row_side(entry, units):
    if entry is None:
        return ["", "", "", "", ""]
    master, status, x, y, orientation = entry
    return [master, micrometres(x, units), micrometres(y, units), orientation or "", status]


RECORD_HEADER = ["instance", "change", "old_master", "old_x_um", "old_y_um", "old_orient", "old_status",
                 "new_master", "new_x_um", "new_y_um", "new_orient", "new_status"]


def check_record(arguments):
    name = "change record"
    try:
        classes = classes_from(arguments)
        pre, post = read_designs(arguments.pre, arguments.post, "COMPONENTS")
    except InputError as error:
        return verdict(False, name, str(error))

    rows, fill = changes(pre, post, classes)
    tally = collections.Counter(kind for row in rows for kind in row[1].split("+"))
    summary = ", ".join(f"{kind} {tally[kind]}"
                        for kind in ("added", "removed", "swapped", "resized", "replaced", "moved", "status"))
    filler = f"filler not listed: {fill['before']} before the ECO, {fill['after']} after"

    # Written beside the target first, so a failed run leaves no partial record
    folder = os.path.dirname(os.path.abspath(arguments.out))
    scratch = arguments.out + ".part"
    try:
        os.makedirs(folder, exist_ok=True)
        with open(scratch, "w", newline="") as file:
            file.write(f"# Generated by eco/eco_results.py record from {arguments.pre} and {arguments.post}; "
                       f"do not edit\n")
            file.write(f"# {len(rows)} changed instances ({summary}); {filler}\n")
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(RECORD_HEADER)
            writer.writerows(rows)
        os.replace(scratch, arguments.out)
    except OSError as error:
        return verdict(False, name, f"cannot write {arguments.out}: {error.strerror}")
    return verdict(True, name, f"{len(rows)} rows written to {arguments.out} ({summary}); {filler}")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Measures the results of the kit-update ECO of rri.")
    commands = parser.add_subparsers(dest="command", required=True)

    banned = commands.add_parser("banned", help="no banned cell referenced in the post-ECO GDS")
    banned.add_argument("--banned", required=True, help="banned cell list, one name first on a line")
    banned.add_argument("--gds", required=True)
    banned.add_argument("--top", default="rri")
    banned.set_defaults(run=check_banned)

    layers = commands.add_parser("base-layers", help="every instance, filler included, where it was")
    layers.add_argument("--pre", required=True, help="DEF of the base")
    layers.add_argument("--post", required=True, help="DEF after the metal-only change")
    layers.set_defaults(run=check_base_layers)

    for command, run, text in (("fixed", check_fixed, "every macro and pin where it was"),
                               ("unmoved", check_unmoved, "standard cells unmoved by the ECO"),
                               ("record", check_record, "CSV record of the instances the ECO changed")):
        sub = commands.add_parser(command, help=text)
        sub.add_argument("--pre", required=True, help="pre-ECO DEF")
        sub.add_argument("--post", required=True, help="post-ECO DEF")
        sub.add_argument("--lef", action="append", default=[], help="LEF whose CLASS BLOCK macros are macros")
        sub.add_argument("--macro", action="append", default=[], help="macro master name or pattern")
        sub.add_argument("--filler", action="append", default=[],
                         help=f"filler master pattern (default {' '.join(FILLER_PATTERNS)})")
        sub.set_defaults(run=run)
        if command == "unmoved":
            sub.add_argument("--threshold", default="90", help="least share unmoved, in percent")
        if command == "record":
            sub.add_argument("--out", default="runs/eco-changes.csv")

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
