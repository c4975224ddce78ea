#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_spares.py  Spare check and scan exclusions on small layouts
# -----------------------------------------------------------------------------

import glob
import importlib.util
import os
import re
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.abspath(os.environ.get("SPARE_WORK", os.path.join(ROOT, "build", "1g", "spare_tests")))
SETTINGS = os.path.join(ROOT, "flow", "settings_1g.tcl")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import read_lefs  # noqa: E402
from check_spares import read_spare_settings  # noqa: E402


def load_scan_shift():
    spec = importlib.util.spec_from_file_location("scan_shift", os.path.join(ROOT, "tb", "scan", "scan_shift.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


scan_shift = load_scan_shift()

# Inputs of NAND and AOI spares tie high, all others low
HIGH_KINDS = ("nand", "aoi")

CHAINS = 12
FLOP = "SDFHx1_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_R"
DATA_DRIVER = "INVx1_ASAP7_75t_R"


# -----------------------------------------------------------------------------
# Hand-made layout
# -----------------------------------------------------------------------------

class Layout:
    """An L of 60 x 60 um with its notch at the north-east, twelve one-flop
    scan chains on a clock buffer and two spare islands built as the layout
    settings describe them."""

    def __init__(self, settings, masters):
        self.components = {}  # name: [master, x, y] in microns
        self.nets = {}  # name: [(instance, pin)]
        self.pins = {}  # port: direction
        self.settings = settings
        self.masters = masters

        # Ports and the clock buffer
        for port, direction in [("core_clk", "INPUT"), ("scan_en", "INPUT")] + \
                [(f"scan_in[{index}]", "INPUT") for index in range(CHAINS)] + \
                [(f"scan_out[{index}]", "OUTPUT") for index in range(CHAINS)]:
            self.pins[port] = direction
            self.nets[port] = [("PIN", port)]
        self.components["clkbuf_0_core_clk"] = [CLOCK_BUFFER, 20.0, 20.0]
        self.nets["core_clk"].append(("clkbuf_0_core_clk", "A"))
        self.nets["clknet_0_core_clk"] = [("clkbuf_0_core_clk", "Y")]
        self.components["u_test.driver"] = [DATA_DRIVER, 20.0, 21.0]
        self.nets["u_test.data"] = [("u_test.driver", "Y")]

        # One flop a chain
        for index in range(CHAINS):
            flop = f"u_test.bit{index}_reg"
            self.components[flop] = [FLOP, 5.0 + 3.0 * index, 15.12]
            self.nets["clknet_0_core_clk"].append((flop, "CLK"))
            self.nets["u_test.data"].append((flop, "D"))
            self.nets["scan_en"].append((flop, "SE"))
            self.nets[f"scan_in[{index}]"].append((flop, "SI"))
            self.nets[f"scan_out[{index}]"].insert(0, (flop, "QN"))

        for index, (x, y) in enumerate([(8.0, 10.8), (30.0, 10.8)]):
            self.add_island(index, x, y)

    def add_island(self, index, x, y):
        prefix = f"{self.settings['prefix']}i{index:02d}_"
        high, low = f"{prefix}high", f"{prefix}low"
        self.nets[high], self.nets[low] = [], []
        for kind, master in self.settings["kinds"].items():
            name = prefix + kind
            self.components[name] = [master, x, y]
            x += self.masters[master].size[0]
            for pin, direction in self.masters[master].pins.items():
                if kind == "tiehi" and direction == "OUTPUT":
                    self.nets[high].append((name, pin))
                elif kind == "tielo" and direction == "OUTPUT":
                    self.nets[low].append((name, pin))
                elif direction == "INPUT" and pin == "CLK":
                    self.nets["clknet_0_core_clk"].append((name, pin))
                elif direction == "INPUT":
                    self.nets[high if kind.startswith(HIGH_KINDS) else low].append((name, pin))

    # Edits
    def move_pin(self, instance, pin, net):
        for connections in self.nets.values():
            if (instance, pin) in connections:
                connections.remove((instance, pin))
        if net is not None:
            self.nets.setdefault(net, []).append((instance, pin))

    def remove(self, instance):
        del self.components[instance]
        for name in list(self.nets):
            self.nets[name] = [connection for connection in self.nets[name] if connection[0] != instance]

    def rename(self, instance, new_name):
        self.components[new_name] = self.components.pop(instance)
        for connections in self.nets.values():
            connections[:] = [(new_name if name == instance else name, pin) for name, pin in connections]

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rri ;",
                 "UNITS DISTANCE MICRONS 1000 ;",
                 "DIEAREA ( 0 0 ) ( 0 60000 ) ( 40000 60000 ) ( 40000 36000 ) ( 60000 36000 ) ( 60000 0 ) ;",
                 "TRACKS Y 72 DO 416 STEP 144 LAYER M4 ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, (master, x, y) in self.components.items():
            place = "UNPLACED" if x is None else f"PLACED ( {round(x * 1000)} {round(y * 1000)} ) N"
            lines.append(f"    - {name} {master} + {place} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.pins)} ;"]
        for port, direction in self.pins.items():
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
        lines += ["END PINS", f"NETS {len(self.nets)} ;"]
        for name, connections in self.nets.items():
            lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections)
                         + " + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"

    def write(self, name):
        return write(name, self.text())


def write(name, text):
    path = os.path.join(WORK, name)
    with open(path, "w") as file:
        file.write(text)
    return path


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_check(script, def_path, *options, settings):
    command = [sys.executable, os.path.join(ROOT, "flow", script), "--def", def_path, "--settings", settings,
               "--lef-dir", LEF_DIR, *options]
    run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    items = {}
    for line in run.stdout.splitlines():
        match = re.match(r"(PASS|FAIL)  (.{22}) ", line)
        if match:
            items[match.group(2).strip()] = (match.group(1), line)
    return run.returncode, items, run.stdout + run.stderr


def check_spares(def_path, *options, settings=SETTINGS):
    return run_check("check_spares.py", def_path, *options, settings=settings)


def check_floorplan(def_path, *options):
    return run_check("check_floorplan.py", def_path, *options, settings=os.path.join(ROOT, "flow", "settings.tcl"))


class LayoutTestCase(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        os.makedirs(WORK, exist_ok=True)
        cls.settings, problem = read_spare_settings(SETTINGS)
        if cls.settings is None:
            raise AssertionError(problem)
        lefs = [os.path.join(LEF_DIR, name) for name in ("asap7sc7p5t_28_R_1x_220121a.lef",
                                                           "asap7sc7p5t_28_L_1x_220121a.lef")]
        cls.masters = read_lefs(lefs)[0]

    def layout(self):
        return Layout(self.settings, self.masters)

    def spare(self, island, kind):
        return f"{self.settings['prefix']}i{island:02d}_{kind}"


# -----------------------------------------------------------------------------
# Spare check
# -----------------------------------------------------------------------------

class SpareCheckTests(LayoutTestCase):
    def assert_fails_only(self, path, item, *options, **settings):
        status, items, output = check_spares(path, *options, **settings)
        print(f"\n{os.path.basename(path)}: {items.get(item, ('', 'no ' + item))[1]}")
        self.assertEqual(status, 1, output)
        self.assertEqual(items.get(item, ("",))[0], "FAIL", output)
        others = sorted(name for name, (verdict, _) in items.items() if verdict == "FAIL" and name != item)
        self.assertEqual(others, [], output)
        return items

    def assert_passes(self, path, *options):
        status, items, output = check_spares(path, *options)
        self.assertEqual(status, 0, output)
        self.assertTrue(items and all(verdict == "PASS" for verdict, _ in items.values()), output)
        return items, output

    def test_good_layout_passes(self):
        items, output = self.assert_passes(self.layout().write("good.def"), "--complete")
        print("\n" + output)
        self.assertEqual(sorted(items), ["island mix", "register distance", "settings", "spare count", "spare ties"])
        self.assertIn("28 spares in 2 islands", items["spare count"][1])
        self.assertIn("SDFHx1_ASAP7_75t_R", output)

    def test_output_with_load(self):
        layout = self.layout()
        layout.move_pin("u_test.bit0_reg", "D", "eco_net")
        layout.move_pin(self.spare(0, "nand0"), "Y", "eco_net")
        items = self.assert_fails_only(layout.write("output_load.def"), "spare ties")
        self.assertIn(f"{self.spare(0, 'nand0')}/Y drives eco_net with 1 other pins", items["spare ties"][1])

    def test_input_on_signal_net(self):
        layout = self.layout()
        layout.move_pin(self.spare(1, "inv0"), "A", "u_test.data")
        items = self.assert_fails_only(layout.write("input_signal.def"), "spare ties")
        self.assertIn(f"{self.spare(1, 'inv0')}/A on u_test.data", items["spare ties"][1])

    def test_input_on_other_tie(self):
        layout = self.layout()
        layout.move_pin(self.spare(0, "nand1"), "B", self.spare(0, "low"))
        items = self.assert_fails_only(layout.write("input_low.def"), "spare ties")
        self.assertIn(f"not {self.spare(0, 'high')}", items["spare ties"][1])

    def test_input_on_other_island(self):
        layout = self.layout()
        layout.move_pin(self.spare(1, "nor0"), "A", self.spare(0, "low"))
        self.assert_fails_only(layout.write("input_island.def"), "spare ties")

    def test_input_open(self):
        layout = self.layout()
        layout.move_pin(self.spare(1, "xor"), "B", None)
        items = self.assert_fails_only(layout.write("input_open.def"), "spare ties")
        self.assertIn("on no net", items["spare ties"][1])

    def test_tie_output_on_signal_net(self):
        layout = self.layout()
        layout.components["u_test.tie"] = ["TIEHIx1_ASAP7_75t_R", 20.0, 22.0]
        layout.move_pin(self.spare(0, "tiehi"), "H", "eco_high")
        layout.move_pin("u_test.tie", "H", self.spare(0, "high"))
        layout.move_pin("u_test.bit0_reg", "D", "eco_high")
        items = self.assert_fails_only(layout.write("tie_output.def"), "spare ties")
        self.assertIn(f"{self.spare(0, 'tiehi')}/H drives eco_high, not {self.spare(0, 'high')}",
                      items["spare ties"][1])

    def test_tie_cell_gone(self):
        layout = self.layout()
        layout.remove(self.spare(0, "tiehi"))
        items = self.assert_fails_only(layout.write("no_tiehi.def"), "spare ties")
        self.assertIn("which no TIEHIx1_ASAP7_75t_R drives", items["spare ties"][1])

    def test_register_far_from_islands(self):
        layout = self.layout()
        layout.components["u_test.bit5_reg"][1:] = [55.0, 30.0]
        path = layout.write("far_register.def")
        items = self.assert_fails_only(path, "register distance")
        self.assertIn("from u_test.bit5_reg", items["register distance"][1])
        self.assertIn("1 registers over 20 um", items["register distance"][1])
        self.assert_passes(path, "--max-distance", "40")

    def test_latch_far_from_islands(self):
        layout = self.layout()
        layout.components["u_test.gate"] = ["ICGx1_ASAP7_75t_R", 55.0, 30.0]
        self.assert_passes(layout.write("far_gate.def"))
        layout.components["u_test.latch"] = ["DLLx1_ASAP7_75t_R", 55.0, 31.0]
        items = self.assert_fails_only(layout.write("far_latch.def"), "register distance")
        self.assertIn("from u_test.latch", items["register distance"][1])

    def test_physical_cells_not_counted(self):
        good = check_spares(self.layout().write("good.def"))[1]["spare count"][1]
        layout = self.layout()
        for index, master in enumerate(["TAPCELL_ASAP7_75t_R", "DECAPx10_ASAP7_75t_R", "FILLER_ASAP7_75t_R"]):
            layout.components[f"physical_{index}"] = [master, 25.0, 25.0 + index]
        status, items, output = check_spares(layout.write("physical.def"))
        self.assertEqual(status, 0, output)
        self.assertEqual(items["spare count"][1], good, output)

    def test_unplaced_spare(self):
        layout = self.layout()
        layout.components[self.spare(1, "oai22")][1:] = [None, None]
        items = self.assert_fails_only(layout.write("unplaced_spare.def"), "spare count")
        self.assertIn(f"1 spares unplaced, as {self.spare(1, 'oai22')}", items["spare count"][1])

    def test_unplaced_register(self):
        layout = self.layout()
        layout.components["u_test.bit7_reg"][1:] = [None, None]
        items = self.assert_fails_only(layout.write("unplaced_register.def"), "register distance")
        self.assertIn("1 registers unplaced, as u_test.bit7_reg", items["register distance"][1])

    def test_island_missing_cell(self):
        layout = self.layout()
        layout.rename(self.spare(1, "xor"), "eco_xor")
        path = layout.write("island_short.def")
        items = self.assert_fails_only(path, "island mix", "--complete")
        self.assertIn("island 01 lacks xor", items["island mix"][1])
        self.assert_passes(path)

    def test_island_missing(self):
        layout = self.layout()
        for index, (x, y) in ((2, (8.0, 30.0)), (3, (30.0, 30.0))):
            layout.add_island(index, x, y)
        for name in [name for name in layout.components if name.startswith(self.spare(2, ""))]:
            layout.remove(name)
        items = self.assert_fails_only(layout.write("island_gap.def"), "island mix", "--complete")
        self.assertIn("no island 02", items["island mix"][1])

    def test_wrong_master(self):
        layout = self.layout()
        layout.components[self.spare(0, "buf1")][0] = "BUFx2_ASAP7_75t_L"
        self.assert_fails_only(layout.write("wrong_master.def"), "island mix", "--complete")

    def test_misnamed_spare(self):
        layout = self.layout()
        layout.rename(self.spare(0, "inv1"), f"{self.settings['prefix']}inv1")
        self.assert_fails_only(layout.write("misnamed.def"), "spare count")

    def test_flop_clock_on_port(self):
        layout = self.layout()
        layout.move_pin(self.spare(0, "flop"), "CLK", "core_clk")
        path = layout.write("clock_port.def")
        items = self.assert_fails_only(path, "spare ties")
        self.assertIn("which the port drives and no clock buffer", items["spare ties"][1])
        self.assert_passes(path, "--stage", "placed")

    def test_flop_clock_open(self):
        layout = self.layout()
        layout.move_pin(self.spare(1, "flop"), "CLK", None)
        items = self.assert_fails_only(layout.write("clock_open.def"), "spare ties", "--stage", "placed")
        self.assertIn("CLK is open", items["spare ties"][1])

    def test_flop_clock_inverted(self):
        layout = self.layout()
        layout.components["clkinv_test"] = ["INVx2_ASAP7_75t_R", 21.0, 20.0]
        layout.nets["clknet_inverted"] = [("clkinv_test", "Y")]
        layout.nets["clknet_0_core_clk"].append(("clkinv_test", "A"))
        layout.move_pin(self.spare(1, "flop"), "CLK", "clknet_inverted")
        self.assert_fails_only(layout.write("clock_inverted.def"), "spare ties")

    def test_no_spares(self):
        layout = self.layout()
        for name in [name for name in layout.components if name.startswith(self.settings["prefix"])]:
            layout.remove(name)
        for name in [name for name in layout.nets if name.startswith(self.settings["prefix"])]:
            del layout.nets[name]
        status, items, output = check_spares(layout.write("no_spares.def"))
        print(f"\nno_spares.def: {items.get('spare count', ('', output))[1]}")
        self.assertEqual(status, 1, output)
        self.assertEqual(items.get("spare count", ("",))[0], "FAIL", output)
        for item in ("register distance", "spare ties"):
            self.assertEqual(items.get(item, ("",))[0], "FAIL", output)

    def test_settings_without_spares(self):
        status, items, output = check_spares(self.layout().write("good.def"),
                                             settings=os.path.join(ROOT, "flow", "settings.tcl"))
        print(f"\n900 MHz settings: {items.get('settings', ('', output))[1]}")
        self.assertEqual(status, 1, output)
        self.assertEqual(items.get("settings", ("",))[0], "FAIL", output)

    def assert_unreadable(self, path):
        status, items, output = check_spares(path)
        print(f"\n{os.path.basename(path)}: {items.get('inputs', ('', output))[1]}")
        self.assertEqual(status, 1, output)
        self.assertEqual(items.get("inputs", ("",))[0], "FAIL", output)
        self.assertNotIn("PASS", output.replace("PASS  settings", ""))

    def test_missing_def(self):
        self.assert_unreadable(os.path.join(WORK, "absent.def"))

    def test_empty_def(self):
        self.assert_unreadable(write("empty.def", ""))

    def test_truncated_def(self):
        text = self.layout().text()
        self.assert_unreadable(write("truncated.def", text[:len(text) // 2]))

    def test_truncated_nets(self):
        text = self.layout().text()
        self.assert_unreadable(write("no_end_nets.def", text[:text.index("END NETS")]))

    def test_miscounted_def(self):
        text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", self.layout().text(),
                      flags=re.M)
        self.assert_unreadable(write("miscounted.def", text))

    def test_unknown_master(self):
        layout = self.layout()
        layout.components["u_test.bit3_reg"][0] = "SDFHx9_NO_SUCH_CELL"
        self.assert_unreadable(layout.write("unknown_master.def"))


# -----------------------------------------------------------------------------
# Spare exclusions of the floorplan check
# -----------------------------------------------------------------------------

class FloorplanExclusionTests(LayoutTestCase):
    def item(self, path, name, *options):
        status, items, output = check_floorplan(path, *options)
        print(f"\n{os.path.basename(path)} {' '.join(options) or 'without prefix'}: "
              f"{items.get(name, ('', 'no ' + name))[1]}")
        self.assertIn(name, items, output)
        return items[name]

    def test_spare_flops_off_chains(self):
        path = self.layout().write("exclusion.def")
        verdict, line = self.item(path, "scan chains")
        self.assertEqual(verdict, "FAIL", line)
        self.assertIn(f"2 scan flops on no chain, as {self.spare(0, 'flop')}", line)
        verdict, line = self.item(path, "scan enable")
        self.assertEqual(verdict, "FAIL", line)
        self.assertIn("reaches 12 of 14 scan flops", line)
        for name in ("scan chains", "scan enable"):
            verdict, line = self.item(path, name, "--spare-prefix", self.settings["prefix"])
            self.assertEqual(verdict, "PASS", line)
            self.assertIn(f"2 spare flops {self.settings['prefix']}* left out", line)

    def test_spare_flop_without_clock(self):
        layout = self.layout()
        layout.move_pin(self.spare(1, "flop"), "CLK", None)
        path = layout.write("exclusion_clock.def")
        verdict, line = self.item(path, "clock gating")
        self.assertEqual(verdict, "FAIL", line)
        self.assertIn(f"as {self.spare(1, 'flop')} (undriven)", line)
        verdict, line = self.item(path, "clock gating", "--spare-prefix", self.settings["prefix"])
        self.assertEqual(verdict, "PASS", line)
        self.assertIn("of 12 flops", line)

    def test_used_spare_flop_counts(self):
        layout = self.layout()
        layout.rename(self.spare(1, "flop"), "eco_flop")
        verdict, line = self.item(layout.write("exclusion_used.def"), "scan chains",
                                  "--spare-prefix", self.settings["prefix"])
        self.assertEqual(verdict, "FAIL", line)
        self.assertIn("1 scan flops on no chain, as eco_flop", line)


# -----------------------------------------------------------------------------
# Spare exclusion of the scan chain trace
# -----------------------------------------------------------------------------

class ScanTraceTests(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        os.makedirs(WORK, exist_ok=True)
        cls.prefix = read_spare_settings(SETTINGS)[0]["prefix"]
        wanted = {FLOP, "TIELOx1_ASAP7_75t_R"}
        paths = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib")) +
                       glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib.gz")))
        library = scan_shift.read_liberty_cells(paths, wanted)
        if set(library) != wanted:
            raise AssertionError(f"no Liberty of {sorted(wanted - set(library))} in {LIB_DIR}")
        cls.roles = {}
        for cell, description in library.items():
            cls.roles[cell] = dict(scan_shift.classify(description), outputs=set(description["outputs"]))

    def netlist(self, name, spare_on_chain=False):
        lines = ["module rri (scan_in, scan_out, scan_en, core_clk);",
                 f"  input [{CHAINS - 1}:0] scan_in;", f"  output [{CHAINS - 1}:0] scan_out;",
                 "  input scan_en;", "  input core_clk;"]
        first_input = "spare_chain" if spare_on_chain else "scan_in[0]"
        for index in range(CHAINS):
            lines.append(f"  {FLOP} \\u_test.bit{index}_reg  (.CLK(core_clk), .D(scan_en), .SE(scan_en), "
                         f".SI({first_input if index == 0 else f'scan_in[{index}]'}), .QN(scan_out[{index}]));")
        for island in range(2):
            prefix = f"{self.prefix}i{island:02d}_"
            lines.append(f"  TIELOx1_ASAP7_75t_R {prefix}tielo (.L({prefix}low));")
            scan_input = "scan_in[0]" if spare_on_chain and island == 0 else f"{prefix}low"
            scan_output = "spare_chain" if spare_on_chain and island == 0 else ""
            lines.append(f"  {FLOP} {prefix}flop (.CLK(core_clk), .D({prefix}low), .SE({prefix}low), "
                         f".SI({scan_input}), .QN({scan_output}));")
        lines.append("endmodule")
        return scan_shift.Netlist(write(name, "\n".join(lines) + "\n"), "rri")

    def test_spare_flops_counted_without_prefix(self):
        with self.assertRaises(scan_shift.CheckError) as caught:
            scan_shift.trace_chains(self.netlist("trace.v"), self.roles)
        print(f"\ntrace.v without prefix: {caught.exception}")
        self.assertIn(f"the chains hold {CHAINS} of {CHAINS + 2} scan flops", str(caught.exception))

    def test_spare_flops_left_out_with_prefix(self):
        chains, count = scan_shift.trace_chains(self.netlist("trace.v"), self.roles, self.prefix)
        print(f"\ntrace.v with prefix: {count} scan flops in {len(chains)} chains")
        self.assertEqual(count, CHAINS)
        self.assertEqual([len(chain["flops"]) for chain in chains], [1] * CHAINS)

    def test_spare_flop_on_chain(self):
        with self.assertRaises(scan_shift.CheckError) as caught:
            scan_shift.trace_chains(self.netlist("trace_spare.v", spare_on_chain=True), self.roles, self.prefix)
        print(f"\ntrace_spare.v with prefix: {caught.exception}")
        self.assertIn(f"passes through the unused spare {self.prefix}i00_flop", str(caught.exception))


if __name__ == "__main__":
    result = unittest.main(verbosity=2, exit=False).result
    failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed or not result.testsRun else 0)
