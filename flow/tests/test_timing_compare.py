#!/usr/bin/env python3
"""timing_compare.py on good and broken inputs."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "timing_compare.py")

SIGNOFF_SS = """worst\tmax\t0.040000
slack\tmax\tsetup\t0\t0.040000\tu_a/D\tu_b/QN
slack\tmax\tsetup\t0\t0.050000\tu_c/D\tu_d/QN
slack\tmax\tsetup\t0\t0.090000\tu_e/D\tu_f/QN
slack\tmin\thold\t0\t0.020000\tu_a/D\tu_b/QN
"""
SIGNOFF_FF = """slack\tmin\thold\t0\t0.008000\tu_g/D\tin[0]
slack\tmin\thold\t0\t0.012000\tu_h/D\tin[1]
slack\tmax\tsetup\t0\t0.300000\tu_a/D\tu_b/QN
"""
HEADER = "endpoint\tslack\tarrival\trequired\tlaunch_clock\tcapture_clock\tcrpr\tuncertainty\tstartpoint\n"


def flow_file(rows):
    return HEADER + "".join(f"{pin}\t{slack}\t1.0\t2.0\t3.0\t4.0\t0.0\t-33.0\tstart\n" for pin, slack in rows)


class TimingCompare(unittest.TestCase):
    def setUp(self):
        self.work = tempfile.TemporaryDirectory()
        self.dir = self.work.name
        for corner, text in (("SS", SIGNOFF_SS), ("FF", SIGNOFF_FF)):
            os.makedirs(os.path.join(self.dir, "signoff", corner))
            self.write(f"signoff/{corner}/sta.tsv", text)

    def tearDown(self):
        self.work.cleanup()

    def write(self, name, text):
        with open(os.path.join(self.dir, name), "w") as handle:
            handle.write(text)
        return os.path.join(self.dir, name)

    def compare(self, setup_rows, hold_rows, setup_text=None):
        setup = self.write("setup.tsv", setup_text if setup_text is not None else flow_file(setup_rows))
        hold = self.write("hold.tsv", flow_file(hold_rows))
        return subprocess.run([sys.executable, SCRIPT, "compare", "--signoff", os.path.join(self.dir, "signoff"),
                               "--setup", setup, "--hold", hold], capture_output=True, text=True)

    def test_ends(self):
        result = subprocess.run([sys.executable, SCRIPT, "ends", "--signoff", os.path.join(self.dir, "signoff"),
                                 "--setup", "2", "--hold", "1", "--out-setup", os.path.join(self.dir, "s.txt"),
                                 "--out-hold", os.path.join(self.dir, "h.txt")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(open(os.path.join(self.dir, "s.txt")).read(), "u_a/D\nu_c/D\n")
        self.assertEqual(open(os.path.join(self.dir, "h.txt")).read(), "u_g/D\n")

    def test_agree(self):
        result = self.compare([("u_a/D", 39.0), ("u_c/D", 51.5)], [("u_g/D", 8.3), ("u_h/D", 11.0)])
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("TIMING AGREE", result.stdout)

    def test_difference_over_limit(self):
        result = self.compare([("u_a/D", 34.0), ("u_c/D", 51.5)], [("u_g/D", 8.3)])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("over the limit", result.stdout)

    def test_missing_endpoint(self):
        result = self.compare([("u_a/D", 40.0), ("u_x/D", 50.0)], [("u_g/D", 8.0)])
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("missing", result.stdout)

    def test_unread_line(self):
        result = self.compare([], [("u_g/D", 8.0)], setup_text=HEADER + "u_a/D\tforty\n")
        self.assertEqual(result.returncode, 2, result.stdout)

    def test_no_endpoint(self):
        result = self.compare([], [("u_g/D", 8.0)], setup_text=HEADER)
        self.assertEqual(result.returncode, 2, result.stdout)

    def test_missing_signoff_file(self):
        os.remove(os.path.join(self.dir, "signoff", "FF", "sta.tsv"))
        result = self.compare([("u_a/D", 40.0)], [("u_g/D", 8.0)])
        self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main()
