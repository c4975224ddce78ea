#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_prove_counts.py  Population-count proof on good and broken netlists
# -----------------------------------------------------------------------------
#
# A three-bit population count in a small library written here: a full adder
# with inverted outputs, inverters into two scan flops, the scan enable from
# a buffer of its port. The proof passes on it and fails on each broken copy.

import contextlib
import io
import os
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "eco"))
sys.path.insert(0, os.path.join(ROOT, "eco", "tests"))

import mutate_driver  # noqa: E402
import prove_counts  # noqa: E402

WORK = os.path.abspath(os.environ.get("COUNT_TEST_WORK", os.path.join(ROOT, "build", "count_tests")))

LIBERTY = """library (small) {
  cell (INV) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
  }
  cell (BUF) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (AND2) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
  cell (OR2) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A + B)";
    }
  }
  cell (FA) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (CI) {
      direction : input;
    }
    pin (CON) {
      direction : output;
      function : "(!((A * B) + (B * CI) + (CI * A)))";
    }
    pin (SN) {
      direction : output;
      function : "(!(A ^ B ^ CI))";
    }
  }
  cell (SDFH) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (MACRO) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
}
"""

# free[0..2] feed the adder through their QN and an inverter each; pop[0]
# takes the sum, pop[1] the carry, both through an inverter
NETLIST = """// small population count
module top(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire [2:0] fq;
  wire [2:0] f;
  wire con, sn, d0, d1, se, q0, q1;
  BUF se_buf (.A(scan_en), .Y(se));
  SDFH \\u.free[0]$_DFF_P_  (.CLK(clk), .D(f[0]), .SE(se), .SI(scan_in), .QN(fq[0]));
  SDFH \\u.free[1]$_DFF_P_  (.CLK(clk), .D(f[1]), .SE(se), .SI(fq[0]), .QN(fq[1]));
  SDFH \\u.free[2]$_DFF_P_  (.CLK(clk), .D(f[2]), .SE(se), .SI(fq[1]), .QN(fq[2]));
  INV i0 (.A(fq[0]), .Y(f[0]));
  INV i1 (.A(fq[1]), .Y(f[1]));
  INV i2 (.A(fq[2]), .Y(f[2]));
  FA add (.A(f[0]), .B(f[1]), .CI(f[2]), .CON(con), .SN(sn));
  INV is (.A(sn), .Y(d0));
  INV ic (.A(con), .Y(d1));
  SDFH \\u.pop[0]$_DFF_P_  (.CLK(clk), .D(d0), .SE(se), .SI(fq[2]), .QN(q0));
  SDFH \\u.pop[1]$_DFF_P_  (.CLK(clk), .D(d1), .SE(se), .SI(q0), .QN(q1));
  assign scan_out = q1;
endmodule
"""


def write(name, text):
    os.makedirs(WORK, exist_ok=True)
    path = os.path.join(WORK, name)
    with open(path, "w") as file:
        file.write(text)
    return path


def run(netlist_text, *extra, liberty=None, width=2, inputs=3, hold=True):
    lib = liberty or write("small.lib", LIBERTY)
    netlist = write("netlist.v", netlist_text)
    arguments = ["--netlist", netlist, "--liberty", lib,
                 "--outputs", r"u\.pop\[{}\]\$_DFF_P_", "--output-width", str(width),
                 "--inputs", r"u\.free\[{}\]\$.*", "--input-width", str(inputs)]
    if hold:
        arguments += ["--hold", "scan_en=0"]
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        code = prove_counts.main(arguments + list(extra))
    return code, output.getvalue()


class ProveCounts(unittest.TestCase):

    def test_good_netlist_passes(self):
        code, out = run(NETLIST)
        self.assertEqual(code, 0, out)
        self.assertIn("PROVED", out)
        self.assertIn("PASS: every one of 1 groups proved", out)

    def test_inverted_sum_fails_with_an_input(self):
        code, out = run(NETLIST.replace("INV is (", "BUF is ("))
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL", out)
        self.assertIn("remainder", out)
        self.assertIn("every cut point at 0", out)      # 0 free: next state 1, count 0

    def test_swapped_adder_outputs_fail(self):
        code, out = run(NETLIST.replace(".CON(con), .SN(sn)", ".CON(sn), .SN(con)"))
        self.assertEqual(code, 1, out)
        self.assertIn("remainder", out)

    def test_and_for_or_fails_on_a_named_input(self):
        # pop[1] from (f0 AND f1) in place of the carry: wrong where f2 = 1
        broken = NETLIST.replace("INV ic (.A(con), .Y(d1));", "AND2 ic (.A(f[0]), .B(f[1]), .Y(d1));")
        code, out = run(broken)
        self.assertEqual(code, 1, out)
        self.assertIn("at 1, the others 0", out)

    def test_free_scan_enable_fails(self):
        code, out = run(NETLIST, hold=False)
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL", out)

    def test_missing_register_fails(self):
        code, out = run(NETLIST, inputs=4, width=3)
        self.assertEqual(code, 1, out)
        self.assertIn("0 instances match", out)

    def test_too_few_output_bits_fail(self):
        code, out = run(NETLIST, width=1)
        self.assertEqual(code, 1, out)
        self.assertIn("cannot count", out)

    def test_unparsed_line_fails(self):
        code, out = run(NETLIST.replace("endmodule", "always @(posedge clk) x <= 1;\nendmodule"))
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL", out)

    def test_unknown_cell_in_cone_fails(self):
        code, out = run(NETLIST.replace("INV i1 (", "XINV i1 ("))
        self.assertEqual(code, 1, out)
        self.assertIn("not in the Liberty", out)

    def test_black_box_in_cone_fails(self):
        code, out = run(NETLIST.replace("INV i1 (", "MACRO i1 ("))
        self.assertEqual(code, 1, out)
        self.assertIn("remainder", out)

    def test_term_budget_fails_as_undecided(self):
        code, out = run(NETLIST, "--terms", "2")
        self.assertEqual(code, 1, out)
        self.assertIn("undecided", out)

    def test_missing_liberty_fails(self):
        code, out = run(NETLIST, liberty=os.path.join(WORK, "none*.lib"))
        self.assertEqual(code, 1, out)
        self.assertIn("no Liberty file", out)

    def test_held_port_must_exist(self):
        code, out = run(NETLIST, "--hold", "test_mode=0")
        self.assertEqual(code, 1, out)
        self.assertIn("not input ports", out)

    def test_missing_netlist_fails(self):
        lib = write("small.lib", LIBERTY)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            code = prove_counts.main(["--netlist", os.path.join(WORK, "none.v"), "--liberty", lib,
                                      "--outputs", "p{}", "--output-width", "2",
                                      "--inputs", "f{}", "--input-width", "3"])
        self.assertEqual(code, 1)
        self.assertIn("FAIL", output.getvalue())


class MutateDriver(unittest.TestCase):

    def test_mutated_adder_fails_the_proof(self):
        lib = write("small.lib", LIBERTY)
        source = write("source.v", NETLIST)
        mutated = os.path.join(WORK, "mutated.v")
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            code = mutate_driver.main(["--netlist", source, "--liberty", lib,
                                       "--register", "u.pop[0]$_DFF_P_", "--out", mutated])
        self.assertEqual(code, 0, output.getvalue())
        self.assertIn("INV -> BUF", output.getvalue())
        with open(mutated) as file:
            code, out = run(file.read())
        self.assertEqual(code, 1, out)


if __name__ == "__main__":
    unittest.main()
