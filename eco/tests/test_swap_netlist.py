#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_swap_netlist.py  Netlist twin swaps on good and broken inputs
# -----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "eco", "swap_netlist.py")
WORK = os.path.abspath(os.environ.get("ECO_TEST_WORK", os.path.join(ROOT, "build", "eco_netlist_tests")))

BANNED = """# banned
DFFHQNx1_ASAP7_75t_SL
ICGx8DC_ASAP7_75t_SL
NAND2xp33_ASAP7_75t_R
"""

LIBERTY = """library (kit) {
  cell (DFFHQNx1_ASAP7_75t_L) { area : 0.29 ; }
  cell (DFFHQNx1_ASAP7_75t_R) { area : 0.29 ; }
  cell (ICGx8DC_ASAP7_75t_L) { area : 0.7 ; }
  cell (INVx1_ASAP7_75t_SL) { area : 0.04 ; }
}
"""

NETLIST = """module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_SL \\u_a.state$_DFF_P_  (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(q));
  ICGx8DC_ASAP7_75t_SL u_gate (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK());
endmodule
"""


def write(name, text):
    path = os.path.join(WORK, name)
    with open(path, "w") as file:
        file.write(text)
    return path


def run(netlist, banned=None, lib_text=LIBERTY):
    lib_dir = os.path.join(WORK, "lib")
    shutil.rmtree(lib_dir, ignore_errors=True)
    os.makedirs(lib_dir)
    write(os.path.join("lib", "kit.lib"), lib_text)
    out = os.path.join(WORK, "out.v")
    if os.path.exists(out):
        os.remove(out)
    command = [sys.executable, SCRIPT, "--netlist", netlist, "--banned", banned or write("banned.txt", BANNED),
               "--lib-dir", lib_dir, "--out", out]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(f"\n{result.stdout.strip()}")
    return result, out


class SwapNetlistTests(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        shutil.rmtree(WORK, ignore_errors=True)
        os.makedirs(WORK)

    def test_twins_taken(self):
        result, out = run(write("good.v", NETLIST))
        self.assertEqual(result.returncode, 0, result.stdout)
        with open(out) as file:
            text = file.read()
        self.assertIn("DFFHQNx1_ASAP7_75t_L \\u_a.state$_DFF_P_", text)
        self.assertIn("ICGx8DC_ASAP7_75t_L u_gate", text)
        self.assertIn("INVx1_ASAP7_75t_SL u_inv", text)
        self.assertNotIn("_ASAP7_75t_SL \\u_a", text)
        self.assertIn("2 of 3 instances swapped", result.stdout)

    def test_no_twin_fails(self):
        netlist = NETLIST.replace("endmodule", "  NAND2xp33_ASAP7_75t_R u_nand (.A(d), .B(d), .Y());\nendmodule")
        result, out = run(write("no_twin.v", netlist))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("NAND2xp33_ASAP7_75t_R (1)", result.stdout)
        self.assertFalse(os.path.exists(out))

    def test_twin_missing_from_liberty_fails(self):
        result, out = run(write("no_lib.v", NETLIST), lib_text=LIBERTY.replace("ICGx8DC_ASAP7_75t_L", "ICGx4_ASAP7_75t_L"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("ICGx8DC_ASAP7_75t_SL (1)", result.stdout)

    def test_empty_netlist_fails(self):
        result, _ = run(write("empty.v", "module top (); endmodule\n"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("no cell instance", result.stdout)

    def test_missing_banned_list_fails(self):
        result, _ = run(write("good2.v", NETLIST), banned=os.path.join(WORK, "no_such_list.txt"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("is missing", result.stdout)


if __name__ == "__main__":
    unittest.main(verbosity=2)
