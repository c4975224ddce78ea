#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_checks.py  Layout checks on good and broken layouts
# -----------------------------------------------------------------------------

import os
import re
import shlex
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.abspath(os.environ.get("CHECK_WORK", os.path.join(ROOT, "build", "chk", "tests")))
GOOD_DEF = os.environ.get("CHECK_DEF", os.path.join(ROOT, "build", "layout", "detail_place.def"))
PLACED_DIR = os.environ.get("CHECK_PLACED_DIR", os.path.join(ROOT, "build", "layout"))
TREE_DIR = os.environ.get("CHECK_TREE_DIR", os.path.join(ROOT, "build", "layout"))
TREE_STAGE = os.environ.get("CHECK_TREE_STAGE", "cts")
SDC = os.environ.get("LAYOUT_SDC", os.path.join(ROOT, "constraints", "rri_func.sdc"))
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# The make flow passes the router's command line; OpenROAD is the default,
# as in the layout stages
PNR = shlex.split(os.environ.get("PNR", "openroad -threads 4 -no_splash -no_init -exit"))

# A register of the decode port, whose clock the skew test delays
PORT_REGISTER = os.environ.get("CHECK_PORT_REGISTER", "u_rename.ready_q$_SDFF_PP0_")


# -----------------------------------------------------------------------------
# DEF edits
# -----------------------------------------------------------------------------

def edit_section(text, name, change):
    """Rewrites the entries of one DEF section and its count."""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    parts = re.split(r"(?m)^(?=\s*- )", match.group(1))
    entries = change(parts[1:])
    body = f"{name} {len(entries)} ;\n{parts[0]}{''.join(entries)}END {name}\n"
    return text[:match.start()] + body + text[match.end():]


def outline(text):
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))
    xs = sorted({int(x) for x, _ in points})
    ys = sorted({int(y) for _, y in points})
    return xs[-1], ys[-1], xs[1], ys[1]


def connection(instance, pin):
    return re.compile(rf"\( {re.escape(instance)} {pin} \)")


def bypass(text, instance, in_pin, out_pin):
    """Removes an instance and moves the loads of its output net onto its input net."""
    output, source = connection(instance, out_pin), connection(instance, in_pin)
    loads = []

    def join(entries):
        kept = []
        for entry in entries:
            if output.search(entry):
                loads.extend(found for found in re.findall(r"\( \S+ \S+ \)", entry.split("+")[0])
                             if not output.fullmatch(found))
            else:
                kept.append(entry)
        joined = []
        for entry in kept:
            if source.search(entry):
                entry = source.sub(lambda match: " ".join(loads), entry, count=1)
            joined.append(re.sub(rf"\s*\( {re.escape(instance)} \S+ \)", "", entry))
        return joined

    text = edit_section(text, "COMPONENTS", lambda entries: [entry for entry in entries
                                                             if entry.split()[1] != instance])
    return edit_section(text, "NETS", join)


def insert_before(text, instance, pin, masters):
    """Puts a chain of one-input cells, each with pins A and Y, before an instance's pin."""
    target = connection(instance, pin)
    place = re.search(rf"^\s*- {re.escape(instance)} \S+ \+ PLACED (\( \d+ \d+ \) \S+) ;", text, re.M).group(1)
    names = [f"chain_test_{index}" for index in range(len(masters))]
    cells = [f"    - {name} {master} + PLACED {place} ;\n" for name, master in zip(names, masters)]
    followers = [f"{name} A" for name in names[1:]] + [f"{instance} {pin}"]
    nets = [f"    - chain_test_net_{index} ( {name} Y ) ( {follower} ) ;\n"
            for index, (name, follower) in enumerate(zip(names, followers))]

    def rewire(entries):
        for at, entry in enumerate(entries):
            if target.search(entry):
                entries[at] = target.sub(f"( {names[0]} A )", entry, count=1)
                return entries + nets
        raise AssertionError(f"{instance} {pin} is on no net")

    text = edit_section(text, "COMPONENTS", lambda entries: entries + cells)
    return edit_section(text, "NETS", rewire)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def check_floorplan(def_path, *options, settings=os.path.join(ROOT, "flow", "settings.tcl")):
    command = [sys.executable, os.path.join(ROOT, "flow", "check_floorplan.py"), "--def", def_path,
               "--settings", settings, "--lef-dir", LEF_DIR, *options]
    run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    items = {}
    for line in run.stdout.splitlines():
        match = re.match(r"(PASS|FAIL)  (.{22}) ", line)
        if match:
            items[match.group(2).strip()] = (match.group(1), line)
    return run.returncode, items, run.stdout + run.stderr


def layout_run(script, **variables):
    environment = dict(os.environ, LAYOUT_SDC=SDC, **variables)
    if "PORT_SKEW_SPEF" not in variables:
        environment.pop("PORT_SKEW_SPEF", None)
    run = subprocess.run(PNR + [os.path.join(ROOT, "flow", script)], cwd=ROOT, env=environment,
                         capture_output=True, text=True, timeout=1800)
    return run.returncode, run.stdout + run.stderr


def port_skew(layout_dir, stage, corner="slow", **variables):
    return layout_run("port_skew.tcl", LAYOUT_DIR=layout_dir, PORT_SKEW_STAGE=stage, PORT_SKEW_CORNER=corner,
                      **variables)


def write(name, text):
    path = os.path.join(WORK, name)
    with open(path, "w") as file:
        file.write(text)
    return path


# -----------------------------------------------------------------------------
# Floorplan, cell and scan items
# -----------------------------------------------------------------------------

class FloorplanTests(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        os.makedirs(WORK, exist_ok=True)
        cls.good_path = os.path.join(WORK, "good.def")
        shutil.copyfile(GOOD_DEF, cls.good_path)
        with open(cls.good_path) as file:
            cls.good = file.read()
        cls.good_status, cls.good_items, cls.good_output = check_floorplan(cls.good_path)

    def assert_fails_only(self, path, item, *options, **settings):
        status, items, output = check_floorplan(path, *options, **settings)
        print(f"\n{os.path.basename(path)}: {items.get(item, ('', 'no ' + item))[1]}")
        self.assertNotEqual(status, 0, output)
        self.assertEqual(items.get(item, ("",))[0], "FAIL", output)
        others = sorted(name for name, (verdict, _) in items.items() if verdict == "FAIL" and name != item)
        self.assertEqual(others, [], output)
        return items

    def test_good_def_passes(self):
        print("\n" + self.good_output)
        self.assertEqual(self.good_status, 0, self.good_output)
        self.assertTrue(all(verdict == "PASS" for verdict, _ in self.good_items.values()), self.good_output)
        for item in ("utilization", "threshold mix", "clock gating", "scan chains"):
            self.assertIn(item, self.good_items)

    def test_routed_band(self):
        status, items, output = check_floorplan(self.good_path, "--stage", "routed")
        verdict, line = items["utilization"]
        print(f"\nrouted band: {line}")
        percent = float(re.search(r"utilization\s+([\d.]+) %", line).group(1))
        self.assertIn("band 44 to 48 %", line)
        self.assertEqual(verdict, "PASS" if 44.0 <= percent <= 48.0 else "FAIL", output)
        self.assertEqual(status, 0 if verdict == "PASS" else 1, output)

    def test_fill_and_decap_are_no_cell_area(self):
        anchor = re.search(r"^\s*- \S+ INVx1_ASAP7_75t_R \+ PLACED \( (\d+) (\d+) \) (\S+) ;", self.good, re.M)
        x, y, orientation = anchor.groups()
        added = [f"    - fill_test_{index} {master} + PLACED ( {x} {y} ) {orientation} ;\n"
                 for index, master in enumerate(["DECAPx10_ASAP7_75t_R", "FILLER_ASAP7_75t_R"] * 2000)]
        path = write("fill.def", edit_section(self.good, "COMPONENTS", lambda entries: entries + added))
        status, items, output = check_floorplan(path)
        print(f"\nfill.def: {items['utilization'][1]}")
        self.assertEqual(items["utilization"][1], self.good_items["utilization"][1], output)

    def test_clock_and_hold_buffers_are_cell_area(self):
        anchor = re.search(r"^\s*- \S+ INVx1_ASAP7_75t_R \+ PLACED \( (\d+) (\d+) \) (\S+) ;", self.good, re.M)
        x, y, orientation = anchor.groups()
        added = [f"    - buffer_test_{index} {master} + PLACED ( {x} {y} ) {orientation} ;\n"
                 for index, master in enumerate(["BUFx16f_ASAP7_75t_L", "BUFx2_ASAP7_75t_R"] * 500)]
        path = write("buffers.def", edit_section(self.good, "COMPONENTS", lambda entries: entries + added))
        status, items, output = check_floorplan(path, "--band", "0", "100")
        pattern = r"utilization\s+([\d.]+) % \((\d+) cells, ([\d.]+) um2"
        good = re.search(pattern, self.good_items["utilization"][1]).groups()
        grown = re.search(pattern, items["utilization"][1]).groups()
        print(f"\nbuffers.def: {items['utilization'][1]}")
        self.assertEqual(int(grown[1]), int(good[1]) + 1000, output)
        self.assertGreater(float(grown[2]), float(good[2]), output)
        self.assertGreater(float(grown[0]), float(good[0]), output)

    def test_pin_on_wrong_side(self):
        width, height, corner_x, corner_y = outline(self.good)

        def move(entries):
            for at, entry in enumerate(entries):
                if re.match(r"\s*- dec_\S+ ", entry):
                    entries[at] = re.sub(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) N",
                                         f"+ \\1 ( {width - 120} {corner_y // 2} ) N", entry)
                    return entries
            raise AssertionError("no dec_ pin in the good DEF")
        self.assert_fails_only(write("pin_side.def", edit_section(self.good, "PINS", move)), "pin sides")

    def test_cell_in_notch(self):
        width, height, corner_x, corner_y = outline(self.good)
        centre = f"( {(corner_x + width) // 2} {(corner_y + height) // 2} )"

        def move(entries):
            for at, entry in enumerate(entries):
                if " INVx1_ASAP7_75t_R " in entry:
                    entries[at] = re.sub(r"\( \d+ \d+ \)", centre, entry, count=1)
                    return entries
            raise AssertionError("no INVx1 cell in the good DEF")
        self.assert_fails_only(write("notch.def", edit_section(self.good, "COMPONENTS", move)), "notch")

    def test_cell_in_halo(self):
        macro = re.search(r"^\s*- \S+ fakeram_32x46 \+ \S+ \( (\d+) (\d+) \)", self.good, re.M)
        spot = f"( {int(macro.group(1)) - 500} {int(macro.group(2)) + 2700} )"

        def move(entries):
            for at, entry in enumerate(entries):
                if " INVx1_ASAP7_75t_R " in entry:
                    entries[at] = re.sub(r"\( \d+ \d+ \)", spot, entry, count=1)
                    return entries
            raise AssertionError("no INVx1 cell in the good DEF")
        self.assert_fails_only(write("halo.def", edit_section(self.good, "COMPONENTS", move)), "halos")

    def test_wire_above_top_layer(self):
        def route(entries):
            for at, entry in enumerate(entries):
                if "ROUTED" not in entry and entry.rstrip().endswith(";"):
                    entries[at] = entry.rstrip()[:-1] + "+ ROUTED M8 ( 10000 10000 ) ( 20000 10000 ) ;\n"
                    return entries
            raise AssertionError("no unrouted net in the good DEF")
        self.assert_fails_only(write("layer.def", edit_section(self.good, "NETS", route)), "routing layers")

    def test_settings_changed(self):
        with open(os.path.join(ROOT, "flow", "settings.tcl")) as file:
            settings = re.sub(r"^set slvt_max_share .*$", "set slvt_max_share 30.0", file.read(), flags=re.M)
        self.assert_fails_only(self.good_path, "settings", settings=write("settings.tcl", settings))

    def test_slvt_en_masse(self):
        def swap(entries):
            logic = r"^(\s*- \S+ (?!SDF|DFF|DLL|DHL|ICG|TAP|TIE)\S+)_ASAP7_75t_[RL] "
            return [re.sub(logic, r"\1_ASAP7_75t_SL ", entry) for entry in entries]
        items = self.assert_fails_only(write("slvt.def", edit_section(self.good, "COMPONENTS", swap)),
                                       "threshold mix")
        self.assertIn("over 25 %", items["threshold mix"][1])

    def test_banned_cell_left(self):
        flop = re.search(r"^\s*- (\S+) (SDFHx\d_ASAP7_75t)_[RL] ", self.good, re.M)
        self.assertIsNotNone(flop, "no RVT or LVT scan flop in the good DEF")
        text = re.sub(rf"^(\s*- {re.escape(flop.group(1))} ){flop.group(2)}_[RL] ", rf"\g<1>{flop.group(2)}_SL ",
                      self.good, count=1, flags=re.M)
        banned = write("banned.txt", f"# banned\n{flop.group(2)}_SL\nICGx1_ASAP7_75t_SL\n")
        items = self.assert_fails_only(write("banned.def", text), "threshold mix", "--banned", banned)
        self.assertIn("instances of banned cells", items["threshold mix"][1])

    def test_banned_list_missing(self):
        status, items, output = check_floorplan(self.good_path, "--banned", os.path.join(WORK, "no_such_list.txt"))
        print(f"\nmissing banned list: {items.get('inputs', ('', 'no inputs item'))[1]}")
        self.assertNotEqual(status, 0, output)
        self.assertEqual(items.get("inputs", ("",))[0], "FAIL", output)

    def test_chain_broken(self):
        def cut(entries):
            for at, entry in enumerate(entries):
                link = re.search(r"\s*\( \S+ SI \)", entry)
                if link and "PIN scan_in" not in entry:
                    entries[at] = entry.replace(link.group(0), "", 1)
                    return entries
            raise AssertionError("no scan link in the good DEF")
        self.assert_fails_only(write("chain.def", edit_section(self.good, "NETS", cut)), "scan chains")

    def test_lockup_removed(self):
        latch = re.search(r"^\s*- (\S+) DLLx\d_ASAP7_75t_\w+ ", self.good, re.M)
        self.assertIsNotNone(latch, "no lockup latch in the good DEF")
        items = self.assert_fails_only(write("lockup.def", bypass(self.good, latch.group(1), "D", "Q")),
                                       "scan chains")
        self.assertIn("without a lockup latch", items["scan chains"][1])

    def test_icg_removed(self):
        gate = re.search(r"^\s*- (u_iq\.g_entry\S+u_icg) ICG\S+ ", self.good, re.M)
        self.assertIsNotNone(gate, "no issue-queue entry gate in the good DEF")
        items = self.assert_fails_only(write("icg.def", bypass(self.good, gate.group(1), "CLK", "GCLK")),
                                       "clock gating")
        self.assertIn("run ungated", items["clock gating"][1])

    def test_clock_through_inverter_pair(self):
        flop = re.search(r"^\s*- (u_iq\.g_entry\S+entry_payload\S+) SDF\S+ ", self.good, re.M).group(1)
        chain = ["INVx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_L", "INVx2_ASAP7_75t_R"]
        path = write("inverter_pair.def", insert_before(self.good, flop, "CLK", chain))
        status, items, output = check_floorplan(path)
        print(f"\ninverter_pair.def: {items['clock gating'][1]}")
        self.assertEqual(status, 0, output)

    def test_clock_through_one_inverter(self):
        flop = re.search(r"^\s*- (u_iq\.g_entry\S+entry_payload\S+) SDF\S+ ", self.good, re.M).group(1)
        path = write("inverter.def", insert_before(self.good, flop, "CLK", ["INVx2_ASAP7_75t_R"]))
        items = self.assert_fails_only(path, "clock gating")
        self.assertIn("on an inverted clock", items["clock gating"][1])

    def test_missing_def(self):
        status, items, output = check_floorplan(os.path.join(WORK, "absent.def"))
        self.assertNotEqual(status, 0, output)
        self.assertEqual(items.get("inputs", ("",))[0], "FAIL", output)

    def test_truncated_def(self):
        path = write("truncated.def", self.good[:len(self.good) // 2])
        status, items, output = check_floorplan(path)
        print(f"\ntruncated.def: {items.get('inputs', ('', output))[1]}")
        self.assertNotEqual(status, 0, output)
        self.assertEqual(items.get("inputs", ("",))[0], "FAIL", output)

    def test_miscounted_def(self):
        path = write("miscounted.def", re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS "
                                              f"{int(match.group(1)) + 1} ;", self.good, count=1, flags=re.M))
        status, items, output = check_floorplan(path)
        print(f"\nmiscounted.def: {items.get('inputs', ('', output))[1]}")
        self.assertNotEqual(status, 0, output)
        self.assertEqual(items.get("inputs", ("",))[0], "FAIL", output)


# -----------------------------------------------------------------------------
# Port register skew
# -----------------------------------------------------------------------------

class PortSkewTests(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.placed = os.path.join(WORK, "placed")
        cls.tree = os.path.join(WORK, "tree")
        for folder, source in ((cls.placed, os.path.join(PLACED_DIR, "detail_place.odb")),
                               (cls.tree, os.path.join(TREE_DIR, f"{TREE_STAGE}.odb"))):
            os.makedirs(folder, exist_ok=True)
            shutil.copyfile(source, os.path.join(folder, os.path.basename(source)))

    def test_ideal_clocks_fail(self):
        status, output = port_skew(self.placed, "detail_place")
        print("\n" + "\n".join(line for line in output.splitlines() if "tree" in line or "FAIL" in line))
        self.assertNotEqual(status, 0, output)
        self.assertIn("clock tree not built", output)
        self.assertNotIn("PASS", output)

    def test_built_tree_passes(self):
        for corner in ("slow", "fast"):
            status, output = port_skew(self.tree, TREE_STAGE, corner)
            print("\n" + "\n".join(line for line in output.splitlines()
                                   if re.match(r"(port skew|group|\w+ +\w+_clk|\S+_clk |PASS|FAIL)", line)))
            self.assertEqual(status, 0, output)
            self.assertIn("PASS: all", output)
            self.assertIn(f"at the {corner} corner", output)

    def test_delayed_port_register_fails(self):
        skewed = os.path.join(WORK, "skewed")
        os.makedirs(skewed, exist_ok=True)
        status, output = layout_run(os.path.join("tests", "delay_register.tcl"),
                                    DELAY_INPUT=os.path.join(self.tree, f"{TREE_STAGE}.odb"),
                                    DELAY_OUTPUT=os.path.join(skewed, f"{TREE_STAGE}.odb"),
                                    DELAY_REGISTER=PORT_REGISTER, DELAY_BUFFERS="6")
        self.assertEqual(status, 0, output)
        status, output = port_skew(skewed, TREE_STAGE)
        print("\n" + "\n".join(line for line in output.splitlines() if "FAIL" in line or "ps  " in line))
        self.assertNotEqual(status, 0, output)
        self.assertIn(PORT_REGISTER, output)
        self.assertRegex(output, r"FAIL: \d+ of \d+ port registers")

    def test_spef_without_clock_nets_fails(self):
        spef = os.path.join(WORK, "estimated.spef")
        status, output = layout_run(os.path.join("tests", "estimate_spef.tcl"), LAYOUT_DIR=self.tree,
                                    SPEF_STAGE=TREE_STAGE, SPEF_OUTPUT=spef)
        self.assertEqual(status, 0, output)
        with open(spef) as file:
            text = file.read()
        names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
        clock_nets = {index for index, name in names.items() if name.startswith("clknet")}
        stripped = re.sub(r"^\*D_NET (\S+) .*?^\*END\n",
                          lambda match: "" if match.group(1) in clock_nets or match.group(1).startswith("clknet")
                          else match.group(0), text, flags=re.S | re.M)
        path = os.path.join(WORK, "clockless.spef")
        with open(path, "w") as file:
            file.write(stripped)
        status, output = port_skew(self.tree, TREE_STAGE, PORT_SKEW_SPEF=path)
        print("\n" + "\n".join(line for line in output.splitlines() if line.startswith(("parasitics", "FAIL"))))
        self.assertNotEqual(status, 0, output)
        self.assertIn("clock nets have no parasitics", output)


# -----------------------------------------------------------------------------
# Supply bump map
# -----------------------------------------------------------------------------

class BumpMapTests(unittest.TestCase):
    floorplan = os.path.join(PLACED_DIR, "floorplan.def")
    grid_log = os.path.join(PLACED_DIR, "logs", "power_grid.log")
    config = os.path.join(ROOT, "signoff", "rri.toml")

    @classmethod
    def setUpClass(cls):
        os.makedirs(WORK, exist_ok=True)
        with open(cls.config) as file:
            cls.text = file.read()

    def bump_check(self, config, grid_log=None):
        command = [sys.executable, os.path.join(ROOT, "flow", "bump_map.py"), self.floorplan,
                   grid_log or self.grid_log, "--check", config]
        run = subprocess.run(command, capture_output=True, text=True, timeout=300)
        print("\n" + (run.stdout + run.stderr).strip().splitlines()[-1])
        return run.returncode, run.stdout + run.stderr

    def test_committed_map_passes(self):
        status, output = self.bump_check(self.config)
        self.assertEqual(status, 0, output)
        self.assertIn("PASS bump map", output)

    def test_moved_feed_point_fails(self):
        moved, count = re.subn(r'\["M9", ([\d.]+), 10\.8\]', r'["M9", \1, 11.8]', self.text, count=1)
        self.assertEqual(count, 1)
        status, output = self.bump_check(write("moved_bump.toml", moved))
        self.assertNotEqual(status, 0, output)
        self.assertIn("FAIL bump map", output)

    def test_missing_sources_fail(self):
        stripped = re.sub(r"(?ms)^sources\.VSS = \[.*?^\]\n", "", self.text)
        status, output = self.bump_check(write("no_vss.toml", stripped))
        self.assertNotEqual(status, 0, output)
        self.assertIn("FAIL bump map VSS", output)

    def test_grid_log_without_straps_fails(self):
        status, output = self.bump_check(self.config, write("empty_grid.log", "no straps\n"))
        self.assertNotEqual(status, 0, output)
        self.assertIn("no VDD M9 strap line", output)


if __name__ == "__main__":
    result = unittest.main(verbosity=2, exit=False).result
    failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed or not result.testsRun else 0)
