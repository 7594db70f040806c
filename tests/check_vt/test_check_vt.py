import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_vt.py")


def netlist(counts):
    lines = ["module top ();"]
    number = 0
    for master, count in counts.items():
        for _ in range(count):
            lines.append("  %s cell_%d (.A(a), .Y(y));" % (master, number))
            number += 1
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(counts):
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
        handle.write(netlist(counts))
    try:
        return subprocess.run([sys.executable, SCRIPT, handle.name], capture_output=True, text=True)
    finally:
        os.unlink(handle.name)


class CheckVt(unittest.TestCase):
    def test_share_under_limit(self):
        result = run({"INVx1_ASAP7_75t_SL": 30, "INVx1_ASAP7_75t_L": 70})
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("SLVT share 30.0%", result.stdout)

    def test_fill_does_not_dilute(self):
        # 40% of the logic is SLVT; with the LVT fill and taps the whole netlist would read 20%.
        result = run({"INVx1_ASAP7_75t_SL": 40, "NAND2xp5_ASAP7_75t_L": 60,
                      "FILLER_ASAP7_75t_L": 60, "DECAPx4_ASAP7_75t_L": 30, "TAPCELL_ASAP7_75t_L": 10})
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("SLVT share 40.0% is over 35%", result.stderr)

    def test_slvt_fill_not_counted(self):
        result = run({"INVx1_ASAP7_75t_SL": 30, "INVx1_ASAP7_75t_L": 70, "DECAPx10_ASAP7_75t_SL": 500})
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("filler, decap and tap cells 500", result.stdout)

    def test_fill_only(self):
        result = run({"FILLER_ASAP7_75t_L": 10})
        self.assertNotEqual(result.returncode, 0)

    def test_empty(self):
        result = run({})
        self.assertNotEqual(result.returncode, 0)

    def test_unknown_flavour(self):
        result = run({"INVx1_ASAP7_75t_XL": 1, "INVx1_ASAP7_75t_L": 1})
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unknown cell flavour XL", result.stderr)


if __name__ == "__main__":
    unittest.main()
