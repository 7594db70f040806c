#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")

# A made-up change: two spares of cluster ahb0, the flop spliced into chain 1 after f2.
USED = ("# made up\n"
        "instance\tcluster\tmaster\tuse\n"
        "spare_ahb0_sdff_0\tahb0\tSDFHx1_ASAP7_75t_L\tscan chain 1 after f2; enable bit\n"
        "spare_ahb0_inv_0\tahb0\tINVx2_ASAP7_75t_L\tenable bit from QN\n")
SPARES = ("instance\tmaster\torient\tx_um\ty_um\n"
          "spare_ahb0_sdff_0\tSDFHx1_ASAP7_75t_L\tR0\t10.000\t20.000\n"
          "spare_ahb0_inv_0\tINVx2_ASAP7_75t_L\tMX\t12.500\t20.000\n")
NETS = ("net\tin_start\tdriver_start\tdriver_change\tpins_start\tpins_change\twire_um_start\twire_um_change\t"
        "layers_changed\n"
        "eco_q\tno\t\tspare_ahb0_sdff_0/QN\t\tspare_ahb0_sdff_0/QN spare_ahb0_inv_0/A\t0.00\t4.00\tM1 M2 V1\n"
        "n_tap\tyes\tu_a/Y\tu_a/Y\tu_a/Y u_b/A\tu_a/Y u_b/A spare_ahb0_sdff_0/SI\t8.00\t10.50\tM2 M3 V2\n"
        "spare_ahb0_lo\tyes\tspare_ahb0_tielo/L\tspare_ahb0_tielo/L\tspare_ahb0_tielo/L spare_ahb0_inv_0/A "
        "spare_ahb0_sdff_0/SI\tspare_ahb0_tielo/L\t6.00\t2.00\tM1 M2 V1\n")
LAYERS = ("layer\ttype\tadded\tremoved\n"
          "M1\trouting\t2\t1\nV1\tcut\t2\t1\nM2\trouting\t3\t2\nV2\tcut\t1\t0\nM3\trouting\t1\t0\n"
          "V3\tcut\t0\t0\nM4\trouting\t0\t0\n")
CHAINS_START = "0 1 1 a1\n0 2 2 a2\n1 1 1 f1\n1 2 2 f2\n1 3 3 f3\n"
CHAINS_CHANGE = "0 1 1 a1\n0 2 2 a2\n1 1 1 f1\n1 2 2 f2\n1 3 3 spare_ahb0_sdff_0\n1 4 4 f3\n"
REPORT = {"checks": {"frozen": {
    "status": "pass",
    "items": [{"name": "ports", "status": "pass", "text": "0 changes"},
              {"name": "base_layers", "status": "pass", "text": "0 changes"}],
    "figures": {"cells_added": {"value": 0}, "cells_removed": {"value": 0}, "cells_resized": {"value": 0},
                "cells_moved": {"value": 0}, "nets_rerouted": {"value": 3}}}}}
CLUSTERS = "cluster\tcells\tx_um\ty_um\nahb0\t27\t11.0\t21.0\ng00\t27\t40.0\t40.0\n"


class Inputs:
    def __init__(self):
        self.folder = tempfile.mkdtemp()
        os.makedirs(self.path("read"))
        self.files = {"used.tsv": USED, "read/spares.tsv": SPARES, "read/nets.tsv": NETS,
                      "read/layers.tsv": LAYERS, "chains_start.txt": CHAINS_START,
                      "chains_change.txt": CHAINS_CHANGE, "report.json": json.dumps(REPORT),
                      "clusters.tsv": CLUSTERS}
        for name, text in self.files.items():
            self.write(name, text)

    def path(self, name):
        return os.path.join(self.folder, name)

    def write(self, name, text):
        with open(self.path(name), "w") as handle:
            handle.write(text)

    def eco_table(self):
        return subprocess.run(
            [sys.executable, os.path.join(SCRIPTS, "eco_table.py"), "--run", "test", "--read", self.path("read"),
             "--used", self.path("used.tsv"), "--chains-start", self.path("chains_start.txt"),
             "--chains-change", self.path("chains_change.txt"), "--signoff", self.path("report.json"),
             "--out", self.path("out.rst")], capture_output=True, text=True)

    def spare_table(self):
        return subprocess.run(
            [sys.executable, os.path.join(SCRIPTS, "spare_table.py"), "--run", "test", "--clusters",
             self.path("clusters.tsv"), "--used", self.path("used.tsv"), "--out", self.path("spares.rst")],
            capture_output=True, text=True)

    def output(self, name):
        with open(self.path(name)) as handle:
            return handle.read()


class EcoTable(unittest.TestCase):
    def setUp(self):
        self.inputs = Inputs()

    def tearDown(self):
        shutil.rmtree(self.inputs.folder)

    def assertFails(self, result, reason):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("eco_table: FAIL", result.stderr)
        self.assertIn(reason, result.stderr)

    def test_complete_inputs(self):
        result = self.inputs.eco_table()
        self.assertEqual(result.returncode, 0, result.stderr)
        text = self.inputs.output("out.rst")
        self.assertIn("``spare_ahb0_sdff_0`` is spliced into scan chain 1 after ``f2``, at position 3", text)
        self.assertIn("grows from 3 to 4 flip-flops", text)
        self.assertIn("the 1 later flip-flops", text)
        self.assertIn("touches 3 nets, 1 of them new and 2 of release 1.5", text)
        self.assertIn("changes on M1, V1, M2, V2 and M3. Nothing changes on V3 and M4.", text)
        self.assertIn("     - enable bit\n     - 10.000\n     - 20.000", text)
        self.assertIn("   * - Nets rerouted\n     - 3", text)

    def test_missing_input(self):
        os.unlink(self.inputs.path("read/layers.tsv"))
        self.assertFails(self.inputs.eco_table(), "no file")

    def test_frozen_not_passed(self):
        report = json.loads(json.dumps(REPORT))
        report["checks"]["frozen"]["status"] = "fail"
        self.inputs.write("report.json", json.dumps(report))
        self.assertFails(self.inputs.eco_table(), "frozen is fail")

    def test_rerouted_count(self):
        report = json.loads(json.dumps(REPORT))
        report["checks"]["frozen"]["figures"]["nets_rerouted"]["value"] = 4
        self.inputs.write("report.json", json.dumps(report))
        self.assertFails(self.inputs.eco_table(), "rerouted 4 nets, the change touched 3")

    def test_later_flop_without_inversion(self):
        self.inputs.write("chains_change.txt", CHAINS_CHANGE.replace("1 4 4 f3", "1 4 3 f3"))
        self.assertFails(self.inputs.eco_table(), "chain 1 position 4")

    def test_other_chain_changed(self):
        self.inputs.write("chains_change.txt", CHAINS_CHANGE.replace("0 2 2 a2", "0 2 2 a3"))
        self.assertFails(self.inputs.eco_table(), "chain 0 differs")

    def test_master_differs(self):
        self.inputs.write("read/spares.tsv", SPARES.replace("INVx2_ASAP7_75t_L", "INVx1_ASAP7_75t_L"))
        self.assertFails(self.inputs.eco_table(), "spare_ahb0_inv_0 is INVx1_ASAP7_75t_L")

    def test_no_layer_changed(self):
        self.inputs.write("read/layers.tsv", "layer\ttype\tadded\tremoved\nM1\trouting\t0\t0\n")
        self.assertFails(self.inputs.eco_table(), "changed no layer")


class SpareTable(unittest.TestCase):
    def setUp(self):
        self.inputs = Inputs()

    def tearDown(self):
        shutil.rmtree(self.inputs.folder)

    def test_used_counted_apart(self):
        result = self.inputs.spare_table()
        self.assertEqual(result.returncode, 0, result.stderr)
        text = self.inputs.output("spares.rst")
        self.assertIn("   * - ``ahb0``\n     - ``hclk``\n     - 11.0\n     - 21.0\n     - 2", text)
        self.assertIn("2 spares are used, and 1 of the 2 clusters are whole.", text)

    def test_cluster_short_of_cells(self):
        self.inputs.write("clusters.tsv", CLUSTERS.replace("ahb0\t27", "ahb0\t26"))
        result = self.inputs.spare_table()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("cluster ahb0 has 26 cells", result.stderr)

    def test_used_cluster_unknown(self):
        self.inputs.write("used.tsv", USED.replace("\tahb0\tINVx2", "\tahb1\tINVx2"))
        result = self.inputs.spare_table()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("spare_ahb0_inv_0 is listed in cluster ahb1", result.stderr)


if __name__ == "__main__":
    unittest.main()
