#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_eco_results.py  ECO result checks on good and broken inputs
# -----------------------------------------------------------------------------

import contextlib
import csv
import io
import os
import re
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "eco"))

import eco_results  # noqa: E402

SCRIPT = os.path.join(ROOT, "eco", "eco_results.py")
CASES = os.path.join(ROOT, "tests", "cases", "eco")
WORK = os.path.abspath(os.environ.get("ECO_TEST_WORK", os.path.join(ROOT, "build", "eco_results_tests")))
REAL_DEF = os.environ.get("ECO_TEST_REAL_DEF", os.path.join(ROOT, "build", "layout", "final.def"))
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
MACRO_LEFS = [os.path.join(LEF_DIR, name) for name in ("fakeram_32x46.lef", "fakeregfile_64x64.lef")]

BANNED_LIST = """# Cells the updated kit no longer supports
INVxp33_ASAP7_75t_R
NOR2xp33_ASAP7_75t_L   low-drive NOR
DFFHQNx1_ASAP7_75t_SL
ICGx1_ASAP7_75t_SL
"""


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def run(*arguments):
    """Runs one subcommand in process; returns its exit code and printed lines."""
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        code = eco_results.main([str(argument) for argument in arguments])
    return code, output.getvalue()


def case(name):
    with open(os.path.join(CASES, name)) as file:
        return file.read()


def write(name, text):
    os.makedirs(WORK, exist_ok=True)
    path = os.path.join(WORK, name)
    with open(path, "w") as file:
        file.write(text)
    return path


def edited(text, old, new, count=1):
    assert text.count(old) == count, f"'{old}' appears {text.count(old)} times"
    return text.replace(old, new)


def result_line(output):
    lines = [line for line in output.splitlines() if re.match(r"(PASS|FAIL)  ", line)]
    assert len(lines) == 1, output
    return lines[0]


def grid_def(cells, moved=(), removed=(), fill=0):
    """DEF with the given number of standard cells, some moved or removed, plus filler."""
    lines = []
    for index in range(cells):
        if index in removed:
            continue
        x = 1080 + 54 * (index % 200) * 4 + (54 if index in moved else 0)
        y = 10800 + 270 * (index // 200)
        lines.append(f"    - u_cell_{index} INVx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
    lines += [f"    - FILLER_{index} FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( {1134 + 216 * index} 10800 ) N ;"
              for index in range(fill)]
    lines.insert(0, "    - u_ram.u_macro fakeram_32x46 + FIXED ( 1080 1080 ) N ;")
    return ("VERSION 5.8 ;\nDESIGN rri ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n"
            "PINS 1 ;\n    - clk + NET clk + DIRECTION INPUT + USE SIGNAL\n"
            "      + PORT\n        + LAYER M5 ( -12 -120 ) ( 12 120 )\n        + FIXED ( 6012 120 ) N ;\n"
            "END PINS\nEND DESIGN\n")


def build_gds(name, leaf_cells, nested_cells=(), top="rri", place=True):
    """GDS with a top cell placing leaf cells, and a block that places the nested ones."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(1, 0)
    top_cell = layout.create_cell(top)
    block = layout.create_cell("blk") if nested_cells else None
    for index, cell_name in enumerate(list(leaf_cells) + list(nested_cells)):
        cell = layout.create_cell(cell_name)
        cell.shapes(layer).insert(db.Box(0, 0, 54, 270))
        parent = block if cell_name in nested_cells else top_cell
        if place:
            parent.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(216 * index, 0))))
    if block and place:
        top_cell.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(0, 2700))))
    path = os.path.join(WORK, name)
    os.makedirs(WORK, exist_ok=True)
    layout.write(path)
    return path


def setUpModule():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)


# -----------------------------------------------------------------------------
# Result 1: banned cells in the GDS
# -----------------------------------------------------------------------------

class Banned(unittest.TestCase):
    def setUp(self):
        self.banned = write("banned_cells.txt", BANNED_LIST)

    def check(self, gds, banned=None):
        return run("banned", "--banned", banned or self.banned, "--gds", gds)

    def test_clean_gds_passes(self):
        gds = build_gds("clean.gds", ["INVx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R"], ["ICGx1_ASAP7_75t_L"])
        code, output = self.check(gds)
        self.assertEqual(code, 0, output)
        self.assertIn("4 references read under rri, 4 distinct cells, 0 banned", result_line(output))

    def test_nested_banned_cell_fails(self):
        gds = build_gds("nested.gds", ["INVx1_ASAP7_75t_R"], ["DFFHQNx1_ASAP7_75t_SL", "INVx2_ASAP7_75t_R"])
        code, output = self.check(gds)
        self.assertEqual(code, 1, output)
        self.assertIn("1 banned", result_line(output))
        self.assertIn("  DFFHQNx1_ASAP7_75t_SL: 1 references", output)

    def test_top_level_banned_cells_are_listed(self):
        gds = build_gds("top.gds", ["INVxp33_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_L", "INVx1_ASAP7_75t_R"])
        code, output = self.check(gds)
        self.assertEqual(code, 1, output)
        self.assertIn("2 banned", result_line(output))
        self.assertIn("  INVxp33_ASAP7_75t_R:", output)
        self.assertIn("  NOR2xp33_ASAP7_75t_L:", output)

    def test_renamed_banned_cell_fails(self):
        gds = build_gds("renamed.gds", ["INVx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_SL$1"])
        code, output = self.check(gds)
        self.assertEqual(code, 1, output)
        self.assertIn("ICGx1_ASAP7_75t_SL$1", output)

    def test_missing_list_fails(self):
        gds = build_gds("clean_2.gds", ["INVx1_ASAP7_75t_R"])
        code, output = self.check(gds, os.path.join(WORK, "no_such_list.txt"))
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read the banned list", result_line(output))

    def test_empty_list_fails(self):
        gds = build_gds("clean_3.gds", ["INVx1_ASAP7_75t_R"])
        code, output = self.check(gds, write("empty_list.txt", "# nothing banned yet\n\n"))
        self.assertEqual(code, 1, output)
        self.assertIn("names no cell", result_line(output))

    def test_missing_gds_fails(self):
        code, output = self.check(os.path.join(WORK, "no_such.gds"))
        self.assertEqual(code, 1, output)
        self.assertIn("is missing", result_line(output))

    def test_unreadable_gds_fails(self):
        code, output = self.check(write("garbage.gds", "not a stream file\n" * 20))
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read", result_line(output))

    def test_other_top_cell_fails(self):
        gds = build_gds("other_top.gds", ["INVx1_ASAP7_75t_R"], top="rri_wrapper")
        code, output = self.check(gds)
        self.assertEqual(code, 1, output)
        self.assertIn("no top cell rri", result_line(output))

    def test_top_without_references_fails(self):
        gds = build_gds("empty_top.gds", ["INVx1_ASAP7_75t_R"], place=False)
        code, output = self.check(gds)
        self.assertEqual(code, 1, output)
        self.assertIn("rri in", result_line(output))
        self.assertIn("holds no cell references", result_line(output))


# -----------------------------------------------------------------------------
# Result 2: macros and pins in place
# -----------------------------------------------------------------------------

class Fixed(unittest.TestCase):
    def check(self, post_text, pre=None, *options):
        post = write("fixed_post.def", post_text)
        return run("fixed", "--pre", pre or os.path.join(CASES, "pre.def"), "--post", post, *options)

    def assertFails(self, post_text, *expected):
        code, output = self.check(post_text)
        self.assertEqual(code, 1, output)
        for text in expected:
            self.assertIn(text, output)
        return output

    def test_good_eco_passes(self):
        code, output = self.check(case("post.def"))
        self.assertEqual(code, 0, output)
        self.assertIn("2 macros (origin, orientation, master) and 4 pins", result_line(output))
        self.assertIn("0 differences", result_line(output))

    def test_macros_from_lef_pass(self):
        code, output = self.check(case("post.def"), None, *[f"--lef={lef}" for lef in MACRO_LEFS])
        self.assertEqual(code, 0, output)
        self.assertIn("2 macros", result_line(output))

    def test_moved_macro_fails(self):
        text = edited(case("post.def"), "fakeram_32x46 + FIXED ( 1080 1080 ) N",
                      "fakeram_32x46 + FIXED ( 1134 1080 ) N")
        self.assertFails(text, "macro u_ram.u_macro: at ( 1080 1080 ) N before, ( 1134 1080 ) N after",
                         "1 differences")

    def test_turned_macro_fails(self):
        text = edited(case("post.def"), "+ FIXED ( 1080 5400 ) FN", "+ FIXED ( 1080 5400 ) N")
        self.assertFails(text, "macro u_regfile\\[0\\].u_macro: at ( 1080 5400 ) FN before, ( 1080 5400 ) N after")

    def test_missing_macro_fails(self):
        text = edited(case("post.def"), "    - u_ram.u_macro fakeram_32x46 + FIXED ( 1080 1080 ) N ;\n", "")
        text = edited(text, "COMPONENTS 27 ;", "COMPONENTS 26 ;")
        self.assertFails(text, "macro u_ram.u_macro (fakeram_32x46): missing after the ECO")

    def test_macro_master_change_fails(self):
        text = edited(case("post.def"), "u_ram.u_macro fakeram_32x46 +", "u_ram.u_macro fakeram_64x20 +")
        self.assertFails(text, "macro u_ram.u_macro: master fakeram_32x46 before, fakeram_64x20 after")

    def test_added_macro_fails(self):
        text = edited(case("post.def"), "    - u_tie_0 TIEHIx1_ASAP7_75t_R",
                      "    - u_spare fakeram_32x46 + FIXED ( 1080 15000 ) N ;\n    - u_tie_0 TIEHIx1_ASAP7_75t_R")
        text = edited(text, "COMPONENTS 27 ;", "COMPONENTS 28 ;")
        self.assertFails(text, "macro u_spare (fakeram_32x46): added by the ECO")

    def test_macro_given_by_name_is_compared(self):
        text = edited(case("post.def"), "u_tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 3672 10800 )",
                      "u_tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 3726 10800 )")
        code, output = self.check(text, None, "--macro", "fakeram_32x46", "--macro", "TIEHI*")
        self.assertEqual(code, 1, output)
        self.assertIn("2 macros", result_line(output))
        self.assertIn("macro u_tie_0: at ( 3672 10800 ) N before, ( 3726 10800 ) N after", output)

    def test_changed_pin_layer_fails(self):
        text = edited(case("post.def"), "+ LAYER M5 ( -12 -120 ) ( 12 120 )\n        + FIXED ( 6012 120 ) N",
                      "+ LAYER M4 ( -12 -120 ) ( 12 120 )\n        + FIXED ( 6012 120 ) N")
        self.assertFails(text, "pin clk: shapes gone [M5 ( -12 -120 ) ( 12 120 )], new [M4 ( -12 -120 ) ( 12 120 )]")

    def test_moved_pin_shape_fails(self):
        text = edited(case("post.def"), "+ LAYER M4 ( -120 -12 ) ( 120 12 )", "+ LAYER M4 ( -120 -12 ) ( 120 24 )")
        self.assertFails(text, "pin dec_valid: shapes gone [M4 ( -120 -12 ) ( 120 12 )], "
                               "new [M4 ( -120 -12 ) ( 120 24 )]")

    def test_moved_pin_fails(self):
        text = edited(case("post.def"), "+ FIXED ( 6012 120 ) N", "+ FIXED ( 6048 120 ) N")
        self.assertFails(text, "pin clk: placed ( 6012 120 ) N before, ( 6048 120 ) N after")

    def test_second_port_moved_fails(self):
        text = edited(case("post.def"), "+ FIXED ( 3060 19880 ) S", "+ FIXED ( 3060 19880 ) FS")
        self.assertFails(text, "pin rob_ready port 2: placed ( 3060 19880 ) S before, ( 3060 19880 ) FS after")

    def test_extra_port_fails(self):
        text = edited(case("post.def"), "        + FIXED ( 6012 120 ) N ;",
                      "        + FIXED ( 6012 120 ) N\n      + PORT\n        + LAYER M5 ( -12 -120 ) ( 12 120 )\n"
                      "        + FIXED ( 6120 120 ) N ;")
        self.assertFails(text, "pin clk: 1 ports before, 2 after")

    def test_supply_stripe_lost_fails(self):
        text = edited(case("post.def"), "        + LAYER M9 ( -6000 -5000 ) ( -4000 5000 )\n", "")
        self.assertFails(text, "pin VDD: shapes gone [M9 ( -6000 -5000 ) ( -4000 5000 )], new []")

    def test_missing_pin_fails(self):
        text = edited(case("post.def"), "    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                      "        + LAYER M4 ( -120 -12 ) ( 120 12 )\n        + PLACED ( 120 9012 ) N ;\n", "")
        text = edited(text, "PINS 4 ;", "PINS 3 ;")
        self.assertFails(text, "pin dec_valid: missing after the ECO")

    def test_added_pin_fails(self):
        text = edited(case("post.def"), "END PINS\n", "    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL\n"
                      "      + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 9012 120 ) N ;\nEND PINS\n")
        text = edited(text, "PINS 4 ;", "PINS 5 ;")
        self.assertFails(text, "pin scan_in: added by the ECO")

    def test_unparsable_component_fails(self):
        text = edited(case("post.def"), "u_tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 3672 10800 ) N ;",
                      "u_tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 3672 1O800 ) N ;")
        self.assertFails(text, "fixed_post.def entry u_tie_0 from line 39: '1O800' is not an integer")

    def test_unparsable_pin_fails(self):
        text = edited(case("post.def"), "+ LAYER M4 ( -120 -12 ) ( 120 12 )", "+ LAYER M4 ( -120 -12 ) 120 12 )")
        self.assertFails(text, "fixed_post.def entry dec_valid from line 57: LAYER M4 has 1 points")

    def test_unknown_statement_fails(self):
        text = edited(case("post.def"), "END PINS\n", "END PINS\nFOO BAR ;\n")
        self.assertFails(text, "unknown statement 'FOO BAR ;'")

    def test_count_mismatch_fails(self):
        text = edited(case("post.def"), "PINS 4 ;", "PINS 5 ;")
        self.assertFails(text, "PINS declares 5 entries, 4 read")

    def test_truncated_def_fails(self):
        text = case("post.def")
        self.assertFails(text[:text.index("END NETS")], "ends inside NETS")

    def test_def_without_end_fails(self):
        text = case("post.def")
        self.assertFails(text[:text.index("END DESIGN")], "no END DESIGN")

    def test_missing_def_fails(self):
        code, output = run("fixed", "--pre", os.path.join(CASES, "pre.def"), "--post", os.path.join(WORK, "none.def"))
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read", result_line(output))

    def test_no_macro_fails(self):
        code, output = self.check(case("post.def"), None, "--macro", "no_such_macro*")
        self.assertEqual(code, 1, output)
        self.assertIn("holds no macro", result_line(output))

    def test_lef_without_blocks_fails(self):
        lef = write("cells.lef", "MACRO INVx1_ASAP7_75t_R\n  CLASS CORE ;\nEND INVx1_ASAP7_75t_R\n")
        code, output = self.check(case("post.def"), None, "--lef", lef)
        self.assertEqual(code, 1, output)
        self.assertIn("no CLASS BLOCK macro", result_line(output))


# -----------------------------------------------------------------------------
# Metal-only change: base layers
# -----------------------------------------------------------------------------

class BaseLayers(unittest.TestCase):
    def check(self, pre_text, post_text):
        pre = write("layers_pre.def", pre_text)
        post = write("layers_post.def", post_text)
        return run("base-layers", "--pre", pre, "--post", post)

    def test_same_layout_passes(self):
        code, output = self.check(grid_def(50, fill=5), grid_def(50, fill=5))
        self.assertEqual(code, 0, output)
        self.assertIn("56 instances before, 56 after, 0 removed, moved or changed, 0 added; 0 renamed",
                      result_line(output))

    def test_renamed_cell_in_place_passes(self):
        post = edited(grid_def(50), "u_cell_7 INVx1", "eco_rev2_spare INVx1")
        code, output = self.check(grid_def(50), post)
        self.assertEqual(code, 0, output)
        self.assertIn("1 renamed in place", result_line(output))
        self.assertIn("  renamed: eco_rev2_spare", output)

    def test_status_change_passes(self):
        post = edited(grid_def(50), "u_cell_7 INVx1_ASAP7_75t_R + PLACED", "u_cell_7 INVx1_ASAP7_75t_R + FIXED")
        code, output = self.check(grid_def(50), post)
        self.assertEqual(code, 0, output)

    def test_moved_cell_fails(self):
        code, output = self.check(grid_def(50), grid_def(50, moved=[3]))
        self.assertEqual(code, 1, output)
        self.assertIn("1 removed, moved or changed, 1 added", result_line(output))

    def test_resized_cell_fails(self):
        post = edited(grid_def(50), "u_cell_7 INVx1_ASAP7_75t_R", "u_cell_7 INVx2_ASAP7_75t_R")
        code, output = self.check(grid_def(50), post)
        self.assertEqual(code, 1, output)
        self.assertIn("  added or changed: INVx2_ASAP7_75t_R", output)

    def test_removed_filler_fails(self):
        code, output = self.check(grid_def(50, fill=5), grid_def(50, fill=4))
        self.assertEqual(code, 1, output)
        self.assertIn("1 removed, moved or changed, 0 added", result_line(output))

    def test_added_cell_fails(self):
        post = edited(grid_def(50), "COMPONENTS 51 ;", "COMPONENTS 52 ;")
        post = edited(post, "END COMPONENTS", "    - eco_new BUFx2_ASAP7_75t_R + PLACED ( 1080 54000 ) N ;\nEND COMPONENTS")
        code, output = self.check(grid_def(50), post)
        self.assertEqual(code, 1, output)
        self.assertIn("0 removed, moved or changed, 1 added", result_line(output))

    def test_empty_base_fails(self):
        empty = ("VERSION 5.8 ;\nDESIGN rri ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 0 ;\nEND COMPONENTS\n"
                 "END DESIGN\n")
        code, output = self.check(empty, grid_def(5))
        self.assertEqual(code, 1, output)
        self.assertIn("holds no instance", result_line(output))

    def test_truncated_def_fails(self):
        text = grid_def(50)
        code, output = self.check(grid_def(50), text[:len(text) // 2])
        self.assertEqual(code, 1, output)


# -----------------------------------------------------------------------------
# Result 3: standard cells unmoved
# -----------------------------------------------------------------------------

class Unmoved(unittest.TestCase):
    def check(self, pre_text, post_text, *options):
        pre = write("unmoved_pre.def", pre_text)
        post = write("unmoved_post.def", post_text)
        return run("unmoved", "--pre", pre, "--post", post, *options)

    def test_good_eco_passes_at_the_threshold(self):
        code, output = run("unmoved", "--pre", os.path.join(CASES, "pre.def"),
                           "--post", os.path.join(CASES, "post.def"))
        self.assertEqual(code, 0, output)
        line = result_line(output)
        self.assertIn("18 of 20 standard cells unmoved (90.00 %", line)
        self.assertIn("1 moved, 1 removed", line)
        self.assertIn("the 3 taps and end caps are counted", line)
        self.assertIn("filler is left out of both counts (4 before, 5 after)", line)
        self.assertIn("  moved: u_buf_0", output)
        self.assertIn("  removed: u_nand_0", output)

    def test_one_more_moved_fails(self):
        text = edited(case("post.def"), "u_tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 3672 10800 ) N",
                      "u_tie_0 TIEHIx1_ASAP7_75t_R + PLACED ( 3672 10800 ) FN")
        code, output = self.check(case("pre.def"), text)
        self.assertEqual(code, 1, output)
        self.assertIn("17 of 20 standard cells unmoved (85.00 %", result_line(output))

    def test_moved_tap_counts(self):
        text = edited(case("post.def"), "+ FIXED ( 6480 10800 ) N", "+ FIXED ( 6534 10800 ) N")
        code, output = self.check(case("pre.def"), text)
        self.assertEqual(code, 1, output)
        self.assertIn("  moved: TAP_TAPCELL_ROW_0_2", output)

    def test_status_change_counts_as_moved(self):
        text = edited(case("post.def"), "u_tie_0 TIEHIx1_ASAP7_75t_R + PLACED", "u_tie_0 TIEHIx1_ASAP7_75t_R + FIXED")
        code, output = self.check(case("pre.def"), text)
        self.assertEqual(code, 1, output)
        self.assertIn("  moved: u_tie_0", output)

    def test_ten_percent_moved_passes(self):
        code, output = self.check(grid_def(100, fill=30), grid_def(100, moved=range(10), fill=5))
        self.assertEqual(code, 0, output)
        self.assertIn("90 of 100 standard cells unmoved (90.00 %", result_line(output))
        self.assertIn("(30 before, 5 after)", result_line(output))

    def test_eleven_percent_moved_fails(self):
        code, output = self.check(grid_def(100), grid_def(100, moved=range(11)))
        self.assertEqual(code, 1, output)
        self.assertIn("89 of 100 standard cells unmoved (89.00 %", result_line(output))
        self.assertIn("  moved: u_cell_10", output)

    def test_eleven_percent_removed_fails(self):
        code, output = self.check(grid_def(100), grid_def(100, removed=range(50, 61)))
        self.assertEqual(code, 1, output)
        self.assertIn("0 moved, 11 removed", result_line(output))

    def test_threshold_option(self):
        code, output = self.check(grid_def(100), grid_def(100, moved=range(11)), "--threshold", "85")
        self.assertEqual(code, 0, output)
        code, output = self.check(grid_def(100), grid_def(100, moved=range(2)), "--threshold", "99")
        self.assertEqual(code, 1, output)

    def test_filler_alone_fails(self):
        code, output = self.check(grid_def(0, fill=3), grid_def(0, fill=3))
        self.assertEqual(code, 1, output)
        self.assertIn("holds no standard cell", result_line(output))

    def test_unparsable_line_fails(self):
        text = edited(case("post.def"), "    - u_tie_0 ", "    u_tie_0 ")
        code, output = self.check(case("pre.def"), text)
        self.assertEqual(code, 1, output)
        self.assertIn("entry does not start with '-'", result_line(output))

    def test_unknown_component_keyword_fails(self):
        text = edited(case("pre.def"), "u_and_1 AND2x2_ASAP7_75t_R + PLACED", "u_and_1 AND2x2_ASAP7_75t_R + PLACE")
        code, output = self.check(text, case("post.def"))
        self.assertEqual(code, 1, output)
        self.assertIn("unknown component keyword 'PLACE'", result_line(output))

    def test_other_units_fail(self):
        text = edited(case("post.def"), "UNITS DISTANCE MICRONS 1000 ;", "UNITS DISTANCE MICRONS 2000 ;")
        code, output = self.check(case("pre.def"), text)
        self.assertEqual(code, 1, output)
        self.assertIn("DEF units differ", result_line(output))

    def test_missing_def_fails(self):
        code, output = run("unmoved", "--pre", os.path.join(WORK, "none.def"),
                           "--post", os.path.join(CASES, "post.def"))
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read", result_line(output))

    def test_exit_code_from_the_command_line(self):
        pre = os.path.join(CASES, "pre.def")
        passed = subprocess.run([sys.executable, SCRIPT, "unmoved", "--pre", pre, "--post", pre],
                                capture_output=True, text=True, timeout=60)
        failed = subprocess.run([sys.executable, SCRIPT, "unmoved", "--pre", pre, "--post", pre, "--threshold", "x"],
                                capture_output=True, text=True, timeout=60)
        self.assertEqual(passed.returncode, 0, passed.stdout + passed.stderr)
        self.assertEqual(failed.returncode, 1, failed.stdout + failed.stderr)


# -----------------------------------------------------------------------------
# Change record
# -----------------------------------------------------------------------------

class Record(unittest.TestCase):
    def record(self, pre, post, name="changes.csv"):
        out = os.path.join(WORK, name)
        code, output = run("record", "--pre", pre, "--post", post, "--out", out)
        return code, output, out

    def rows(self, path):
        with open(path) as file:
            lines = file.read().splitlines()
        comments = [line for line in lines if line.startswith("#")]
        table = list(csv.DictReader(line for line in lines if not line.startswith("#")))
        return lines, comments, {row["instance"]: row for row in table}

    def test_good_eco_record(self):
        code, output, out = self.record(os.path.join(CASES, "pre.def"), os.path.join(CASES, "post.def"))
        self.assertEqual(code, 0, output)
        lines, comments, rows = self.rows(out)
        self.assertTrue(lines[0].startswith("# Generated by eco/eco_results.py record"))
        self.assertEqual(lines[len(comments)].split(",")[:4], ["instance", "change", "old_master", "old_x_um"])
        kinds = {name: row["change"] for name, row in rows.items()}
        self.assertEqual(kinds, {"u_and_0": "swapped", "u_reg_0": "swapped", "u_inv_0": "resized",
                                 "u_or_0": "replaced", "u_buf_0": "moved", "u_nand_0": "removed",
                                 "eco_buf_0": "added"})
        self.assertEqual([rows["u_buf_0"][key] for key in ("old_x_um", "old_y_um", "old_orient")],
                         ["1.620", "10.800", "N"])
        self.assertEqual([rows["u_buf_0"][key] for key in ("new_x_um", "new_y_um", "new_orient")],
                         ["6.588", "11.070", "FS"])
        self.assertEqual((rows["u_nand_0"]["new_master"], rows["eco_buf_0"]["old_master"]), ("", ""))
        self.assertIn("filler not listed: 4 before the ECO, 5 after", result_line(output))
        self.assertIn("7 rows written", result_line(output))

    def test_same_database_has_no_changes(self):
        pre = os.path.join(CASES, "pre.def")
        code, output, out = self.record(pre, pre, "same.csv")
        self.assertEqual(code, 0, output)
        self.assertEqual(self.rows(out)[2], {})

    def test_master_and_place_change_together(self):
        text = edited(case("post.def"), "u_and_1 AND2x2_ASAP7_75t_R + PLACED ( 1404 10800 ) N",
                      "u_and_1 AND2x4_ASAP7_75t_L + PLACED ( 1404 11070 ) FS")
        text = edited(text, "u_tie_0 TIEHIx1_ASAP7_75t_R + PLACED", "u_tie_0 TIEHIx1_ASAP7_75t_R + FIXED")
        text = edited(text, "u_oa_0 OA211x2_ASAP7_75t_L + PLACED ( 3348 10800 ) N",
                      "u_oa_0 OA211x2_ASAP7_75t_L + PLACED ( 3348 10800 ) FN")
        code, output, out = self.record(os.path.join(CASES, "pre.def"), write("record_post.def", text), "both.csv")
        self.assertEqual(code, 0, output)
        rows = self.rows(out)[2]
        self.assertEqual(rows["u_and_1"]["change"], "resized+moved")
        self.assertEqual(rows["u_tie_0"]["change"], "status")
        self.assertEqual(rows["u_oa_0"]["change"], "moved")

    def test_unparsable_def_writes_no_record(self):
        out = os.path.join(WORK, "broken.csv")
        with open(out, "w") as file:
            file.write("earlier record\n")
        text = edited(case("post.def"), "COMPONENTS 27 ;", "COMPONENTS twenty-seven ;")
        code, output = run("record", "--pre", os.path.join(CASES, "pre.def"), "--post", write("broken.def", text),
                           "--out", out)
        self.assertEqual(code, 1, output)
        self.assertIn("'twenty-seven' is not an integer", result_line(output))
        with open(out) as file:
            self.assertEqual(file.read(), "earlier record\n")

    def test_missing_def_fails(self):
        code, output, _ = self.record(os.path.join(CASES, "pre.def"), os.path.join(WORK, "none.def"), "none.csv")
        self.assertEqual(code, 1, output)
        self.assertFalse(os.path.exists(os.path.join(WORK, "none.csv")))

    def test_master_change_kinds(self):
        change = eco_results.master_change
        self.assertEqual(change("INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R"), "swapped")
        self.assertEqual(change("TAPCELL_ASAP7_75t_R", "TAPCELL_ASAP7_75t_L"), "swapped")
        self.assertEqual(change("ICGx1_ASAP7_75t_SL", "ICGx2_ASAP7_75t_L"), "resized")
        self.assertEqual(change("INVxp33_ASAP7_75t_R", "INVxp67_ASAP7_75t_R"), "resized")
        self.assertEqual(change("NAND2xp33_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R"), "resized")
        self.assertEqual(change("BUFx12f_ASAP7_75t_R", "BUFx12_ASAP7_75t_R"), "resized")
        self.assertEqual(change("DFFHQNx1_ASAP7_75t_SL", "SDFHx1_ASAP7_75t_SL"), "replaced")
        self.assertEqual(change("AO21x1_ASAP7_75t_R", "AO211x2_ASAP7_75t_R"), "replaced")
        self.assertEqual(change("fakeram_32x46", "fakeregfile_64x64"), "replaced")


# -----------------------------------------------------------------------------
# Pre-ECO database against itself
# -----------------------------------------------------------------------------

@unittest.skipUnless(os.path.isfile(REAL_DEF), f"{REAL_DEF} is not built")
class PreEcoDatabase(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.design = eco_results.Design(REAL_DEF)
        cls.classes = eco_results.Classes(eco_results.block_masters(MACRO_LEFS), ())

    def test_fixed_against_itself(self):
        macros, pins, differences = eco_results.fixed_differences(self.design, self.design, self.classes)
        print(f"\n  {REAL_DEF}: {macros} macros, {pins} pins", end=" ")
        self.assertEqual(macros, 20)
        self.assertGreater(pins, 0)
        self.assertEqual(differences, [])

    def test_unmoved_against_itself(self):
        counted, unmoved, taps, fill, moved, removed = eco_results.unmoved_counts(self.design, self.design,
                                                                                  self.classes)
        print(f"\n  {REAL_DEF}: {counted} standard cells of which {taps} taps and end caps, "
              f"{fill['before']} filler", end=" ")
        self.assertGreater(counted, 0)
        self.assertEqual((unmoved, moved, removed), (counted, [], []))

    def test_record_against_itself(self):
        rows, fill = eco_results.changes(self.design, self.design, self.classes)
        self.assertEqual(rows, [])
        self.assertEqual(fill["before"], fill["after"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
