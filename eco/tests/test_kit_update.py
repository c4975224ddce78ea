#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_kit_update.py  Updated kit checked against the installed kit
# -----------------------------------------------------------------------------

import bisect
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "eco", "kit_update.py")
CASES = os.path.join(ROOT, "tests", "cases", "kit")
PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
WORK = os.path.abspath(os.environ.get("KIT_TEST_WORK", os.path.join(ROOT, "build", "kit_tests")))
THREADS = os.environ.get("KIT_THREADS", "4")

# Figures of the specification, kept apart from the script's defaults
FACTORS = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.08, "M5": 1.08, "M6": 1.08, "M7": 1.08}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CLOCK_LAYERS = ["M4", "M5", "M6", "M7"]
CORNERS = ["SS", "TT", "FF"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
          ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def liberty_names(corners=CORNERS, flavours=FLAVOURS):
    return [(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{tail}", flavour)
            for corner in corners for flavour in flavours for group, tail in GROUPS]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def run_script(platform, out, *options):
    shutil.rmtree(out, ignore_errors=True)
    command = [sys.executable, SCRIPT, "--platform", platform, "--out", out, "--jobs", THREADS, *options]
    return subprocess.run(command, capture_output=True, text=True, timeout=900)


# -----------------------------------------------------------------------------
# Independent readers
# -----------------------------------------------------------------------------

CELL_LINE = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^"\s)]+)"?[ \t]*\)', re.M)
FLOP_LINE = re.compile(r"^[ \t]*ff(?:_bank)?[ \t]*\(", re.M)
GATE_LINE = re.compile(r"^[ \t]*clock_gating_integrated_cell[ \t]*:", re.M)
LATCH_LINE = re.compile(r"^[ \t]*latch[ \t]*\(", re.M)


def query_cells(text):
    """Cell names with the kinds of group that follow each cell line."""
    starts = [(match.start(), match.group(1)) for match in CELL_LINE.finditer(text)]
    positions = [start for start, _ in starts]
    cells = {name: set() for _, name in starts}
    for kind, pattern in (("ff", FLOP_LINE), ("gate", GATE_LINE), ("latch", LATCH_LINE)):
        for match in pattern.finditer(text):
            index = bisect.bisect(positions, match.start()) - 1
            if index >= 0:
                cells[starts[index][1]].add(kind)
    return cells


def expected_reasons(name, kinds, flavour):
    reasons = set()
    if "xp33" in name:
        reasons.add("xp33")
    if flavour == "SLVT" and "ff" in kinds:
        reasons.add("SLVT flip-flop")
    if flavour == "SLVT" and "gate" in kinds:
        reasons.add("SLVT clock gate")
    return reasons


def without_cells(text, names):
    """Text lines outside the cell groups named, by brace count per line."""
    kept = []
    depth = 0
    inside = None
    for line in text.split("\n"):
        match = CELL_LINE.match(line)
        if match and depth == 1:
            inside = match.group(1) in names
        if not inside:
            kept.append(line)
        depth += line.count("{") - line.count("}")
        if inside is not None and depth == 1:
            inside = None
    return kept


def read_banned(path):
    banned = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, reasons = line.split(None, 1)
            banned[name] = {reason.strip() for reason in reasons.split(",")}
    return banned


def read_setrc(path):
    layers, wires = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in words:
                layers[words[2]] = (float(words[words.index("-resistance") + 1]),
                                    float(words[words.index("-capacitance") + 1]))
            elif words[:1] == ["set_wire_rc"]:
                wires[words[1]] = (float(words[words.index("-resistance") + 1]),
                                   float(words[words.index("-capacitance") + 1]))
    return layers, wires


def rcx_rows(path):
    """Table rows as (metal, pattern kind, words), with the other lines."""
    rows, others = [], []
    metal, kind = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["Metal"]:
                metal, kind = int(words[1]), words[2]
            if len(words) == 4 and all(re.fullmatch(NUMBER, word) for word in words):
                rows.append((metal, kind, words))
            else:
                others.append(line)
    return rows, others


# -----------------------------------------------------------------------------
# Installed kit
# -----------------------------------------------------------------------------

class InstalledKit(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.out = os.path.join(WORK, "kit")
        cls.result = run_script(PLATFORM, cls.out)
        cls.banned = {}
        if cls.result.returncode == 0:
            cls.banned = read_banned(os.path.join(cls.out, "banned_cells.txt"))

    def setUp(self):
        self.assertEqual(self.result.returncode, 0, self.result.stderr)

    def test_setrc_layers(self):
        stock, stock_wires = read_setrc(os.path.join(PLATFORM, "setRC.tcl"))
        new, new_wires = read_setrc(os.path.join(self.out, "setRC.tcl"))
        self.assertEqual(set(new), set(stock))
        for layer, (resistance, capacitance) in stock.items():
            factor = FACTORS.get(layer, 1.0)
            self.assertEqual(new[layer][0], resistance, layer)
            self.assertTrue(math.isclose(new[layer][1], capacitance * factor, rel_tol=1e-8),
                            f"{layer}: {new[layer][1]} against {capacitance} x {factor}")
        self.assertEqual(set(new_wires), {"-signal", "-clock"})

    def test_setrc_wire_averages(self):
        stock, stock_wires = read_setrc(os.path.join(PLATFORM, "setRC.tcl"))
        _, new_wires = read_setrc(os.path.join(self.out, "setRC.tcl"))
        for kind, layers in (("-signal", SIGNAL_LAYERS), ("-clock", CLOCK_LAYERS)):
            ratio = sum(stock[layer][1] * FACTORS[layer] for layer in layers) / \
                sum(stock[layer][1] for layer in layers)
            self.assertEqual(new_wires[kind][0], stock_wires[kind][0])
            self.assertTrue(math.isclose(new_wires[kind][1], stock_wires[kind][1] * ratio, rel_tol=1e-8))
            factor = new_wires[kind][1] / stock_wires[kind][1]
            self.assertTrue(min(FACTORS[layer] for layer in layers) - 1e-9 <= factor
                            <= max(FACTORS[layer] for layer in layers) + 1e-9, f"{kind} x{factor}")

    def test_setrc_other_lines(self):
        with open(os.path.join(PLATFORM, "setRC.tcl")) as handle:
            stock = [line.strip() for line in handle if "-capacitance" not in line]
        with open(os.path.join(self.out, "setRC.tcl")) as handle:
            new = [line.strip() for line in handle if "-capacitance" not in line and not line.startswith("#")]
        self.assertEqual(new, [line for line in stock if not line.startswith("#")])

    def test_rcx_values(self):
        stock_rows, stock_other = rcx_rows(os.path.join(PLATFORM, "rcx_patterns.rules"))
        new_rows, new_other = rcx_rows(os.path.join(self.out, "rcx_patterns.rules"))
        self.assertEqual(len(new_rows), len(stock_rows))
        self.assertEqual([line for line in new_other if not line.startswith("Generated by")], stock_other)
        scaled = {layer: 0 for layer in FACTORS}
        for (metal, kind, old), (new_metal, new_kind, new) in zip(stock_rows, new_rows):
            self.assertEqual((metal, kind), (new_metal, new_kind))
            self.assertEqual((new[0], new[3]), (old[0], old[3]), "distance or resistance changed")
            factor = FACTORS.get(f"M{metal}")
            if factor is None or kind == "RESOVER":
                self.assertEqual(new, old, f"Metal {metal} {kind} changed")
                continue
            for column in (1, 2):
                self.assertTrue(math.isclose(float(new[column]), float(old[column]) * factor, rel_tol=1e-8),
                                f"Metal {metal} {kind}: {new} against {old} x {factor}")
                scaled[f"M{metal}"] += float(old[column]) != 0
        for layer, count in scaled.items():
            self.assertGreater(count, 0, f"no nonzero capacitance of {layer} compared")
        self.assertTrue(any(metal in (8, 9) for metal, _, _ in stock_rows))

    def test_liberty_files(self):
        expected = sorted(name[:-3] if name.endswith(".gz") else name for name, _ in liberty_names())
        self.assertEqual(sorted(os.listdir(os.path.join(self.out, "lib"))), expected)

    def test_no_banned_cell_left(self):
        for name, flavour in liberty_names():
            out_name = name[:-3] if name.endswith(".gz") else name
            cells = query_cells(read_text(os.path.join(self.out, "lib", out_name)))
            for cell, kinds in cells.items():
                self.assertFalse(expected_reasons(cell, kinds, flavour), f"{cell} left in {out_name}")
                self.assertNotIn(cell, self.banned)

    def test_cell_counts(self):
        expected = {}
        for name, flavour in liberty_names():
            out_name = name[:-3] if name.endswith(".gz") else name
            cells_in = query_cells(read_text(os.path.join(PLATFORM, "lib", "NLDM", name)))
            cells_out = query_cells(read_text(os.path.join(self.out, "lib", out_name)))
            banned_here = {cell for cell, kinds in cells_in.items() if expected_reasons(cell, kinds, flavour)}
            for cell in banned_here:
                expected.setdefault(cell, set()).update(expected_reasons(cell, cells_in[cell], flavour))
            self.assertEqual(len(cells_in), len(cells_out) + len(banned_here), out_name)
            self.assertEqual(set(cells_out), set(cells_in) - banned_here, out_name)
            self.assertEqual(banned_here, set(cells_in) & set(self.banned), out_name)
        self.assertEqual(self.banned, expected)
        for reason in ("xp33", "SLVT flip-flop", "SLVT clock gate"):
            self.assertTrue(any(reason in reasons for reasons in expected.values()), reason)

    def test_slvt_latches_stay(self):
        for name, flavour in liberty_names(flavours=["SLVT"]):
            if "_SEQ_" not in name:
                continue
            cells = query_cells(read_text(os.path.join(self.out, "lib", name)))
            latches = [cell for cell, kinds in cells.items() if kinds == {"latch"}]
            self.assertTrue(latches, f"no latch left in {name}")

    def test_rest_unchanged(self):
        for name, _ in liberty_names():
            out_name = name[:-3] if name.endswith(".gz") else name
            stock = read_text(os.path.join(PLATFORM, "lib", "NLDM", name))
            new = read_text(os.path.join(self.out, "lib", out_name)).split("\n")
            self.assertTrue(new[0].startswith("/* Generated by eco/kit_update.py from ") and name in new[0])
            self.assertEqual(new[1:], without_cells(stock, set(self.banned)), out_name)

    def test_reports(self):
        with open(os.path.join(self.out, "banned_cells.txt")) as handle:
            header = "".join(line for line in handle if line.startswith("#"))
        self.assertIn("Generated by", header)
        self.assertIn("Latches are not", header)
        with open(os.path.join(self.out, "summary.txt")) as handle:
            summary = handle.read()
        for layer in FACTORS:
            self.assertRegex(summary, rf"\n{layer} ")
        for name, _ in liberty_names():
            self.assertIn(name[:-3] if name.endswith(".gz") else name, summary)
        for reason in ("xp33", "SLVT flip-flop", "SLVT clock gate"):
            count = sum(1 for reasons in self.banned.values() if reason in reasons)
            self.assertRegex(summary, rf"\n{reason} +{count}\n")


# -----------------------------------------------------------------------------
# Hand-written Liberty
# -----------------------------------------------------------------------------

def make_platform(name, setrc=None, rcx=None, libraries=None, corners=("SS",), flavours=("SLVT",)):
    """Scratch platform of links to the installed kit, with given files replaced."""
    folder = os.path.join(WORK, "platforms", name)
    shutil.rmtree(folder, ignore_errors=True)
    lib_dir = os.path.join(folder, "lib", "NLDM")
    os.makedirs(lib_dir)
    for file_name, text in (("setRC.tcl", setrc), ("rcx_patterns.rules", rcx)):
        target = os.path.join(folder, file_name)
        if text is None:
            os.symlink(os.path.join(PLATFORM, file_name), target)
        elif text is not False:
            with open(target, "w") as handle:
                handle.write(text)
    libraries = libraries or {}
    for file_name, _ in liberty_names(corners, flavours):
        target = os.path.join(lib_dir, file_name)
        content = libraries.get(file_name)
        if content is None:
            os.symlink(os.path.join(PLATFORM, "lib", "NLDM", file_name), target)
        elif content is not False:
            with open(target, "wb") as handle:
                handle.write(content)
    return folder


def read_case(name):
    with open(os.path.join(CASES, name), "rb") as handle:
        return handle.read()


class HandWrittenLiberty(unittest.TestCase):

    def test_query_and_removal(self):
        seq = read_case("tiny_seq.lib")
        comb = read_case("tiny_comb.lib")
        libraries = {}
        for name, flavour in liberty_names(["SS"], ["RVT", "SLVT"]):
            libraries[name] = seq if "_SEQ_" in name else gzip.compress(comb)
        platform = make_platform("tiny", libraries=libraries, flavours=("RVT", "SLVT"))
        out = os.path.join(WORK, "tiny")
        result = run_script(platform, out, "--corners", "SS", "--flavours", "RVT", "SLVT")
        self.assertEqual(result.returncode, 0, result.stderr)

        banned = read_banned(os.path.join(out, "banned_cells.txt"))
        self.assertEqual(banned, {
            "DFFHQNx1_ASAP7_75t_SL": {"SLVT flip-flop"},
            "DFFBANKx4_ASAP7_75t_SL": {"SLVT flip-flop"},
            "ICGx1_ASAP7_75t_SL": {"SLVT clock gate"},
            "DFFxp33_ASAP7_75t_SL": {"xp33", "SLVT flip-flop"},
            "NAND2xp33_ASAP7_75t_SL": {"xp33"},
        })
        removed = {"SLVT": set(banned), "RVT": {"DFFxp33_ASAP7_75t_SL", "NAND2xp33_ASAP7_75t_SL"}}
        for name, flavour in liberty_names(["SS"], ["RVT", "SLVT"]):
            out_name = name[:-3] if name.endswith(".gz") else name
            stock = (seq if "_SEQ_" in name else comb).decode()
            new = read_text(os.path.join(out, "lib", out_name)).split("\n")
            self.assertEqual(new[1:], without_cells(stock, removed[flavour]), out_name)
        with open(os.path.join(out, "lib", "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib")) as handle:
            text = handle.read()
        self.assertIn("cell (DHLx1_ASAP7_75t_SL)", text)
        self.assertIn("cell (TIEHIxp5_ASAP7_75t_SL)", text)
        self.assertIn("GHOSTx1", text)


# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

class BadInputs(unittest.TestCase):

    def expect_failure(self, name, message, **platform_files):
        platform = make_platform(name, **platform_files)
        out = os.path.join(WORK, "bad", name)
        result = run_script(platform, out, "--corners", "SS", "--flavours", "SLVT")
        self.assertNotEqual(result.returncode, 0, f"{name} passed:\n{result.stdout}")
        self.assertRegex(result.stderr, message)
        self.assertFalse(os.path.exists(os.path.join(out, "summary.txt")))
        return result.stderr

    def installed(self, name):
        with open(os.path.join(PLATFORM, name)) as handle:
            return handle.read()

    def test_missing_rules(self):
        self.expect_failure("no_rules", r"missing input files:\n.*rcx_patterns\.rules", rcx=False)

    def test_missing_liberty(self):
        name = "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"
        self.expect_failure("no_liberty", rf"missing input files:\n.*{name}", libraries={name: False})

    def test_missing_platform(self):
        result = run_script(os.path.join(WORK, "platforms", "absent"), os.path.join(WORK, "bad", "absent"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("missing input files", result.stderr)

    def test_setrc_without_m4(self):
        text = "".join(line for line in self.installed("setRC.tcl").splitlines(True)
                       if not re.match(r"set_layer_rc\s+-layer\s+M4\s", line))
        self.assertNotIn("-layer M4 ", text)
        self.expect_failure("setrc_no_m4", r"no set_layer_rc capacitance for M4", setrc=text)

    def test_setrc_misspelt_option(self):
        text = read_case("setrc_misspelt_option.tcl").decode()
        self.expect_failure("setrc_option", r"setRC\.tcl:11: cannot parse: set_layer_rc -layer M8 -res ", setrc=text)

    def test_rcx_garbled_row(self):
        lines = self.installed("rcx_patterns.rules").splitlines(True)
        index = next(number for number, line in enumerate(lines) if line.startswith("Metal 3 OVER 0")) + 3
        lines[index] = lines[index].replace(" ", " x", 1)
        self.expect_failure("rcx_garbled", rf"rcx_patterns\.rules:{index + 1}: cannot parse table row",
                            rcx="".join(lines))

    def test_rcx_short_table(self):
        lines = self.installed("rcx_patterns.rules").splitlines(True)
        index = next(number for number, line in enumerate(lines) if line.startswith("Metal 5 UNDER 7")) + 2
        del lines[index]
        self.expect_failure("rcx_short", r"DIST table ends 1 rows short", rcx="".join(lines))

    def test_rcx_without_m6(self):
        lines = self.installed("rcx_patterns.rules").splitlines(True)
        first = next(number for number, line in enumerate(lines) if line.startswith("Metal 6 "))
        last = next(number for number, line in enumerate(lines) if line.startswith("Metal 7 "))
        self.expect_failure("rcx_no_m6", r"no capacitance table for M6", rcx="".join(lines[:first] + lines[last:]))

    def test_rcx_truncated(self):
        lines = self.installed("rcx_patterns.rules").splitlines(True)
        self.expect_failure("rcx_truncated", r"rules end early", rcx="".join(lines[:len(lines) // 2]))

    def test_liberty_truncated(self):
        name = "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"
        data = read_text(os.path.join(PLATFORM, "lib", "NLDM", name)).encode("latin-1")
        self.expect_failure("liberty_truncated", rf"{name}: ends inside \d+ open groups",
                            libraries={name: data[:len(data) // 2]})

    def test_liberty_truncated_archive(self):
        name = "asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz"
        with open(os.path.join(PLATFORM, "lib", "NLDM", name), "rb") as handle:
            data = handle.read()
        self.expect_failure("archive_truncated", rf"{name}: cannot read", libraries={name: data[:len(data) // 2]})

    def test_liberty_open_comment(self):
        name = "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"
        data = read_case("tiny_seq.lib").replace(b"  cell (TIEHIxp5", b"  /* cell (TIEHIxp5")
        self.expect_failure("liberty_comment", rf"{name}:\d+: comment without its end", libraries={name: data})


if __name__ == "__main__":
    unittest.main()
