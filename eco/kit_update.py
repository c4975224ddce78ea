#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_update.py  Updated ASAP7 kit derived from the installed one
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import gzip
import os
import re
import sys
import zlib

SCRIPT = "eco/kit_update.py"

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

# Liberty groups that the flow reads, with the kit's release dates
LIBERTY_GROUPS = (
    ("AO",     "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA",     "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ",    "220123", ".lib"),
)

DEFAULT_FACTORS = ["M1:1.12", "M2:1.12", "M3:1.12",
                   "M4:1.08", "M5:1.08", "M6:1.08", "M7:1.08"]

# Layer ranges of the flow's routing (flow/settings.tcl), which are also the
# platform's own defaults
DEFAULT_SIGNAL_LAYERS = "M2-M7"
DEFAULT_CLOCK_LAYERS  = "M4-M7"

REASON_XP33  = "xp33"
REASON_FLOP  = "SLVT flip-flop"
REASON_GATE  = "SLVT clock gate"
REASON_ORDER = (REASON_XP33, REASON_FLOP, REASON_GATE)


class KitError(Exception):
    pass


def format_value(value):
    return format(value, ".9g")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise KitError(f"not a metal layer name: {name}")
    return int(match.group(1))


def parse_factors(words):
    factors = {}
    for word in words:
        match = re.fullmatch(rf"(M\d+):({NUMBER})", word)
        if not match:
            raise KitError(f"factor '{word}' is not of the form M1:1.12")
        layer, value = match.group(1), float(match.group(2))
        if layer in factors:
            raise KitError(f"layer {layer} is given two factors")
        if value <= 0:
            raise KitError(f"factor of {layer} must be positive")
        factors[layer] = value
    return dict(sorted(factors.items(), key=lambda item: layer_number(item[0])))


def parse_layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match or int(match.group(1)) > int(match.group(2)):
        raise KitError(f"layer range '{text}' is not of the form M2-M7")
    return [f"M{number}" for number in range(int(match.group(1)), int(match.group(2)) + 1)]


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Derive the updated ASAP7 kit into a build folder.")
    parser.add_argument("--platform", required=True, help="installed platform folder (platforms/asap7)")
    parser.add_argument("--out", required=True, help="output folder, e.g. build/kit")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--flavours", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--factors", nargs="+", default=DEFAULT_FACTORS,
                        help="capacitance factor per layer, as M1:1.12")
    parser.add_argument("--signal-layers", default=DEFAULT_SIGNAL_LAYERS)
    parser.add_argument("--clock-layers", default=DEFAULT_CLOCK_LAYERS)
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args(argv)


# -----------------------------------------------------------------------------
# Wire RC of placement, tree and repair
# -----------------------------------------------------------------------------

LAYER_RC = re.compile(rf"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+({NUMBER})\s+-capacitance\s+({NUMBER})\s*")
LAYER_R  = re.compile(rf"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+({NUMBER})\s*")
VIA_R    = re.compile(rf"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+({NUMBER})\s*")
WIRE_RC  = re.compile(rf"set_wire_rc\s+-(signal|clock)\s+-resistance\s+({NUMBER})\s+-capacitance\s+({NUMBER})\s*")


def update_setrc(path, factors, ranges):
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Parse
    layers = {}
    wires = {}
    for index, line in enumerate(lines):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = LAYER_RC.fullmatch(text)
        if match:
            layer = match.group(1)
            if layer in layers:
                raise KitError(f"{path}:{index + 1}: second line for layer {layer}")
            layers[layer] = (index, float(match.group(3)))
            continue
        match = LAYER_R.fullmatch(text)
        if match:
            if match.group(1) in factors:
                raise KitError(f"{path}:{index + 1}: layer {match.group(1)} has no capacitance to scale")
            continue
        if VIA_R.fullmatch(text):
            continue
        match = WIRE_RC.fullmatch(text)
        if match:
            if match.group(1) in wires:
                raise KitError(f"{path}:{index + 1}: second set_wire_rc -{match.group(1)} line")
            wires[match.group(1)] = (index, float(match.group(3)))
            continue
        raise KitError(f"{path}:{index + 1}: cannot parse: {text}")

    missing = [layer for layer in factors if layer not in layers]
    if missing:
        raise KitError(f"{path}: no set_layer_rc capacitance for {', '.join(missing)}")

    # New figures
    stock = {layer: capacitance for layer, (_, capacitance) in layers.items()}
    new = {layer: capacitance * factors.get(layer, 1.0) for layer, capacitance in stock.items()}
    wire_factors = {}
    for kind, (index, capacitance) in wires.items():
        absent = [layer for layer in ranges[kind] if layer not in stock]
        if absent:
            raise KitError(f"{path}: {kind} routing layer {', '.join(absent)} has no set_layer_rc capacitance")
        wire_factors[kind] = sum(new[layer] for layer in ranges[kind]) / sum(stock[layer] for layer in ranges[kind])

    # Write
    notes = {}
    output = [f"# Generated by {SCRIPT} from {path}",
              "# Wire capacitance scaled per layer ("
              + ", ".join(f"{layer} x{format_value(factor)}" for layer, factor in factors.items())
              + "), resistance unchanged"]
    for layer, (index, capacitance) in layers.items():
        if layer in factors and capacitance < 1e-6:
            notes[index] = [f"# {layer} holds the stock file's placeholder capacitance. It is scaled like",
                            "# the other layers and stays negligible."]
    if wires:
        first = min(index for index, _ in wires.values())
        notes[first] = [
            "# The set_wire_rc figures are correlation results and not averages of the",
            "# layer figures, so they cannot be recomputed from them. Each is scaled by",
            "# the ratio of the new to the stock capacitance summed over its routing",
            "# layers, which keeps the stock correlation and assumes equal wire length",
            "# on every layer of the range: "
            + ", ".join(f"{kind} {ranges[kind][0]}-{ranges[kind][-1]} x{wire_factors[kind]:.6f}"
                        for kind in ("signal", "clock") if kind in wires)]
    for index, line in enumerate(lines):
        output.extend(notes.get(index, []))
        text = line.strip()
        match = LAYER_RC.fullmatch(text)
        if match and match.group(1) in factors:
            capacitance = new[match.group(1)]
            line = text[:match.start(3)] + format_value(capacitance) + text[match.end(3):]
        match = WIRE_RC.fullmatch(text)
        if match:
            capacitance = wires[match.group(1)][1] * wire_factors[match.group(1)]
            line = text[:match.start(3)] + format_value(capacitance) + text[match.end(3):]
        output.append(line)

    report = {"stock": stock, "new": new,
              "wires": {kind: (capacitance, capacitance * wire_factors[kind], wire_factors[kind])
                        for kind, (_, capacitance) in wires.items()}}
    return "\n".join(output) + "\n", report


# -----------------------------------------------------------------------------
# Extraction rules
# -----------------------------------------------------------------------------

RCX_HEADER    = re.compile(rf"Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate(?: {NUMBER})+"
                           rf"|DensityModel \d+")
RCX_END       = re.compile(r"END DensityModel \d+")
RCX_SECTION   = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)")
RCX_PATTERN   = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)")
RCX_OVERUNDER = re.compile(r"Metal (\d+) OVER (\d+) UNDER (\d+)")
RCX_WIDTHS    = re.compile(rf"WIDTH Table (\d+) entries:((?:\s+{NUMBER})*)")
RCX_DIST      = re.compile(rf"DIST count (\d+) width {NUMBER}(?: diag_width {NUMBER} diag_dist {NUMBER})?")
RCX_ROW       = re.compile(rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")


def update_rcx(path, factors):
    with open(path) as handle:
        lines = handle.read().splitlines()

    layers = {layer_number(layer): layer for layer in factors}
    counts = {layer: [0, 0, 0] for layer in factors}
    section = None
    widths = 0
    expect_widths = False
    blocks_left = 0
    rows_left = None
    ended = False
    output = []

    for index, line in enumerate(lines):
        where = f"{path}:{index + 1}"
        text = line.strip()
        words = " ".join(text.split())

        # Table rows
        if rows_left is not None:
            if words == "END DIST":
                if rows_left:
                    raise KitError(f"{where}: DIST table ends {rows_left} rows short")
                rows_left = None
                output.append(line)
                continue
            match = RCX_ROW.fullmatch(words)
            if not match or rows_left == 0:
                raise KitError(f"{where}: cannot parse table row: {text}")
            rows_left -= 1
            metal, kind = section
            # RESOVER rows hold widths, spacing and resistance. Their third
            # column is no capacitance (the last row repeats the width there),
            # so these tables stay as they are.
            if metal in layers and kind != "RESOVER":
                layer = layers[metal]
                values = list(match.groups())
                for column in (1, 2):
                    scaled = float(values[column]) * factors[layer]
                    counts[layer][0] += 1
                    counts[layer][1] += scaled != 0
                    values[column] = format_value(scaled)
                counts[layer][2] += 1
                line = " ".join(values)
            output.append(line)
            continue

        if ended and text:
            raise KitError(f"{where}: text after the end of the rules: {text}")
        if expect_widths:
            match = RCX_WIDTHS.fullmatch(text)
            if not text:
                output.append(line)
                continue
            if not match or int(match.group(1)) != len(match.group(2).split()):
                raise KitError(f"{where}: cannot parse width table: {text}")
            widths = int(match.group(1))
            expect_widths = False
        elif not text:
            pass
        elif index == 0:
            if words != "Extraction Rules for OpenRCX":
                raise KitError(f"{where}: not an OpenRCX rules file: {text}")
        elif RCX_HEADER.fullmatch(words):
            pass
        elif RCX_END.fullmatch(words):
            if blocks_left:
                raise KitError(f"{where}: pattern ends {blocks_left} DIST tables short")
            ended = True
        elif RCX_SECTION.fullmatch(words):
            if blocks_left:
                raise KitError(f"{where}: pattern ends {blocks_left} DIST tables short")
            match = RCX_SECTION.fullmatch(words)
            section = (int(match.group(1)), match.group(2))
            expect_widths = True
        elif RCX_PATTERN.fullmatch(words) or RCX_OVERUNDER.fullmatch(words):
            match = RCX_PATTERN.fullmatch(words)
            kind = match.group(2) if match else "OVERUNDER"
            match = match or RCX_OVERUNDER.fullmatch(words)
            if section != (int(match.group(1)), kind):
                raise KitError(f"{where}: pattern outside its section: {text}")
            if blocks_left:
                raise KitError(f"{where}: pattern ends {blocks_left} DIST tables short")
            blocks_left = widths
        elif RCX_DIST.fullmatch(words):
            if not blocks_left:
                raise KitError(f"{where}: DIST table outside a pattern: {text}")
            blocks_left -= 1
            rows_left = int(RCX_DIST.fullmatch(words).group(1))
        else:
            raise KitError(f"{where}: cannot parse: {text}")
        output.append(line)

    if not ended or rows_left is not None or blocks_left:
        raise KitError(f"{path}: rules end early, without END DensityModel")
    missing = [layer for layer, (values, _, _) in counts.items() if values == 0]
    if missing:
        raise KitError(f"{path}: no capacitance table for {', '.join(missing)}")

    # The rules have no comment syntax, so the note of origin is a plain line
    # below the title, which the reader skips like the title itself
    output.insert(1, f"Generated by {SCRIPT} from {path}")
    return "\n".join(output) + "\n", counts


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN  = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]|/\*|"', re.S)
GROUP_HEADER   = re.compile(r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*(?:\\\s*)?$')
GATE_ATTRIBUTE = re.compile(r"\bclock_gating_integrated_cell\s*:")

# A flip-flop is a cell with an ff or ff_bank group. Latches (latch groups)
# are not flip-flops and stay, and so does every cell of the other flavours.
FLOP_GROUPS = ("ff", "ff_bank")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def scan_liberty(text, path):
    """Cells of a Liberty text as (name, start, end, has_flop, is_gate)."""
    cells = []
    depth = 0
    libraries = 0
    statement_start = 0
    position = 0
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if cell is not None and depth == 2 and GATE_ATTRIBUTE.search(text, position, match.start()):
            cell[4] = True
        position = match.end()

        if token == "{":
            if depth <= 2:
                # Simple attributes may end at the line's end without a
                # semicolon, so the header is the statement's last group call
                header = text[statement_start:match.start()]
                group = GROUP_HEADER.search(header)
                if not group or header[:group.start()].rstrip(" \t")[-1:] not in ("", "\n"):
                    raise KitError(f"{path}:{line_of(text, match.start())}: cannot parse group header: "
                                   f"{header.strip()[-80:]}")
                name = group.group(1)
                if depth == 0:
                    if name != "library":
                        raise KitError(f"{path}:{line_of(text, match.start())}: top group is {name}, not library")
                    libraries += 1
                elif depth == 1 and name == "cell":
                    cell = [group.group(2).strip().strip('"'), statement_start + group.start(), None, False, False]
                elif depth == 2 and cell is not None and name in FLOP_GROUPS:
                    cell[3] = True
            depth += 1
            statement_start = match.end()
        elif token == "}":
            if depth == 0:
                raise KitError(f"{path}:{line_of(text, match.start())}: closing brace without a group")
            depth -= 1
            statement_start = match.end()
            if depth == 1 and cell is not None:
                cell[2] = match.end()
                cells.append(tuple(cell))
                cell = None
        elif token == ";":
            statement_start = match.end()
        elif token == '"':
            raise KitError(f"{path}:{line_of(text, match.start())}: string without its closing quote")
        elif token == "/*":
            raise KitError(f"{path}:{line_of(text, match.start())}: comment without its end")
        elif token.startswith("/*") and not text[statement_start:match.start()].strip():
            statement_start = match.end()

    if depth:
        raise KitError(f"{path}: ends inside {depth} open groups (truncated file)")
    if text[position:].strip():
        raise KitError(f"{path}:{line_of(text, position)}: cannot parse text after the library group")
    if libraries != 1:
        raise KitError(f"{path}: holds {libraries} library groups, not one")
    if not cells:
        raise KitError(f"{path}: holds no cell")
    return cells


def read_liberty(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rb") as handle:
                data = handle.read()
        else:
            with open(path, "rb") as handle:
                data = handle.read()
    except (OSError, EOFError, zlib.error) as error:
        raise KitError(f"{path}: cannot read: {error}") from None
    return data.decode("latin-1")


def whole_lines(text, start, end):
    """Widen a span to whole lines where only blanks lie beside it."""
    line_start = text.rfind("\n", 0, start) + 1
    if not text[line_start:start].strip():
        start = line_start
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if not text[end:line_end].strip():
        end = line_end
    return start, end


def update_liberty(path, flavour, out_path):
    text = read_liberty(path)
    cells = scan_liberty(text, path)

    banned = []
    pieces = [f"/* Generated by {SCRIPT} from {path}, banned cells removed */\n"]
    position = 0
    for name, start, end, has_flop, is_gate in cells:
        reasons = []
        if "xp33" in name:
            reasons.append(REASON_XP33)
        if flavour == "SLVT" and has_flop:
            reasons.append(REASON_FLOP)
        if flavour == "SLVT" and is_gate:
            reasons.append(REASON_GATE)
        if not reasons:
            continue
        banned.append((name, tuple(reasons)))
        start, end = whole_lines(text, start, end)
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])

    with open(out_path, "wb") as handle:
        handle.write("".join(pieces).encode("latin-1"))
    return {"input": path, "output": out_path, "cells": len(cells), "banned": banned}


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def write_banned(path, banned, libraries):
    lines = ["# banned_cells.txt  Cells removed from the updated kit",
             f"# Generated by {SCRIPT} by query over the Liberty of {len(libraries)} files:",
             "# a cell is banned when its name holds xp33, or when an SLVT library gives",
             "# it an ff or ff_bank group (SLVT flip-flop) or the",
             "# clock_gating_integrated_cell attribute (SLVT clock gate). Latches are not",
             "# flip-flops and stay in the kit.",
             "# cell  reason"]
    width = max(len(name) for name in banned)
    for name in sorted(banned):
        lines.append(f"{name:<{width}}  {', '.join(banned[name])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_summary(path, platform, factors, setrc, rcx_counts, banned, results):
    lines = [f"Kit update by {SCRIPT} from {platform}", ""]

    lines.append("Wire capacitance in fF/um (setRC.tcl) and scaled capacitance values of the extraction rules")
    lines.append(f"{'Layer':<8}{'Factor':>8}{'Stock':>14}{'New':>14}{'RCX values':>12}{'nonzero':>10}{'rows':>8}")
    for layer, factor in factors.items():
        values, nonzero, rows = rcx_counts[layer]
        lines.append(f"{layer:<8}{format_value(factor):>8}{format_value(setrc['stock'][layer]):>14}"
                     f"{format_value(setrc['new'][layer]):>14}{values:>12}{nonzero:>10}{rows:>8}")
    for kind, (stock, new, factor) in setrc["wires"].items():
        lines.append(f"{kind:<8}{factor:>8.5f}{format_value(stock):>14}{format_value(new):>14}")
    lines.append("Other layers, every resistance and the RESOVER tables are unchanged.")
    lines.append("")

    lines.append("Banned cells by reason")
    for reason in REASON_ORDER:
        count = sum(1 for reasons in banned.values() if reason in reasons)
        lines.append(f"{reason:<18}{count:>6}")
    lines.append(f"{'total':<18}{len(banned):>6}")
    lines.append("")

    lines.append("Liberty files written")
    lines.append(f"{'File':<48}{'cells in':>10}{'removed':>10}{'cells out':>10}")
    for result in results:
        removed = len(result["banned"])
        lines.append(f"{os.path.basename(result['output']):<48}{result['cells']:>10}{removed:>10}"
                     f"{result['cells'] - removed:>10}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def liberty_inputs(lib_dir, corners, flavours):
    inputs = []
    for corner in corners:
        for flavour in flavours:
            for group, date, suffix in LIBERTY_GROUPS:
                name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}{suffix}"
                inputs.append((os.path.join(lib_dir, name), flavour))
    return inputs


def run(arguments):
    factors = parse_factors(arguments.factors)
    ranges = {"signal": parse_layer_range(arguments.signal_layers),
              "clock": parse_layer_range(arguments.clock_layers)}
    if arguments.jobs < 1:
        raise KitError("--jobs must be at least 1")

    # Inputs
    setrc_path = os.path.join(arguments.platform, "setRC.tcl")
    rcx_path = os.path.join(arguments.platform, "rcx_patterns.rules")
    libraries = liberty_inputs(os.path.join(arguments.platform, "lib", "NLDM"),
                               arguments.corners, arguments.flavours)
    missing = [path for path in [setrc_path, rcx_path] + [path for path, _ in libraries]
               if not os.path.isfile(path)]
    if missing:
        raise KitError("missing input files:\n  " + "\n  ".join(missing))

    # Wire RC and extraction rules, checked before any file is written
    setrc_text, setrc_report = update_setrc(setrc_path, factors, ranges)
    rcx_text, rcx_counts = update_rcx(rcx_path, factors)

    lib_out = os.path.join(arguments.out, "lib")
    os.makedirs(lib_out, exist_ok=True)
    with open(os.path.join(arguments.out, "setRC.tcl"), "w") as handle:
        handle.write(setrc_text)
    with open(os.path.join(arguments.out, "rcx_patterns.rules"), "w") as handle:
        handle.write(rcx_text)

    # Liberty
    results = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = []
        for path, flavour in libraries:
            name = os.path.basename(path)
            name = name[:-3] if name.endswith(".gz") else name
            futures.append(pool.submit(update_liberty, path, flavour, os.path.join(lib_out, name)))
        errors = []
        for future in futures:
            try:
                results.append(future.result())
            except KitError as error:
                errors.append(str(error))
        if errors:
            raise KitError("\n".join(errors))

    banned = {}
    for result in results:
        for name, reasons in result["banned"]:
            merged = set(banned.get(name, ())) | set(reasons)
            banned[name] = tuple(reason for reason in REASON_ORDER if reason in merged)
    if not banned:
        raise KitError("the query found no banned cell")

    write_banned(os.path.join(arguments.out, "banned_cells.txt"), banned, libraries)
    write_summary(os.path.join(arguments.out, "summary.txt"), arguments.platform, factors,
                  setrc_report, rcx_counts, banned, results)


def main(argv=None):
    arguments = parse_arguments(argv)
    try:
        run(arguments)
    except KitError as error:
        print(f"kit_update: {error}", file=sys.stderr)
        return 1
    print(f"kit_update: updated kit in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
