#!/usr/bin/env python3
"""Tests of the sign-off power and drop rows that scripts/views_tables.py puts into the
integration notes: a complete report gives both rails, and a report whose power or ir check did
not pass, or whose items cannot be read, stops the generator."""

import copy
import json
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import views_tables  # noqa: E402

# The shape of sign-off's report.json for the two checks, with the figures of a made-up layout.
REPORT = {
    "checks": {
        "power": {"status": "pass", "figures": {"power_mw": {"value": 49.0}}},
        "ir": {
            "status": "pass",
            "figures": {"ir_drop_mv": {"value": 14.0}, "ir_drop_pct": {"value": 2.0}},
            "items": [
                {"name": "drop/VDD", "status": "pass", "text": "2.0000 % (at most 3), 14.0 mV at u_a (1.0, 2.0)"},
                {"name": "drop/VSS", "status": "pass", "text": "1.5000 % (at most 3), 10.5 mV at u_b (3.0, 4.0)"},
            ],
        },
    }
}


class SignoffPowerRows(unittest.TestCase):
    def rows(self, report):
        with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
            json.dump(report, handle)
        try:
            return views_tables.signoff_power_rows(handle.name)
        finally:
            os.unlink(handle.name)

    def test_complete_report(self):
        rows = self.rows(REPORT)
        self.assertEqual([row[0] for row in rows], ["``VDD``", "``VSS``"])
        # 49 mW at 0.7 V is 70 mA; 14 mV is two thirds of the 21 mV limit, 7 mV left.
        self.assertEqual(rows[0][1:6], ["49.0", "70.0", "14.0 (2.00%)", "67% of 3%", "7.0"])
        self.assertEqual(rows[1][3:6], ["10.5 (1.50%)", "50% of 3%", "10.5"])
        self.assertEqual(rows[1][6], "``u_b``")

    def test_power_not_passed(self):
        report = copy.deepcopy(REPORT)
        report["checks"]["power"]["status"] = "open"
        with self.assertRaises(SystemExit):
            self.rows(report)

    def test_ir_missing(self):
        report = copy.deepcopy(REPORT)
        del report["checks"]["ir"]
        with self.assertRaises(SystemExit):
            self.rows(report)

    def test_rail_missing(self):
        report = copy.deepcopy(REPORT)
        report["checks"]["ir"]["items"].pop()
        with self.assertRaises(SystemExit):
            self.rows(report)

    def test_unread_item(self):
        report = copy.deepcopy(REPORT)
        report["checks"]["ir"]["items"][0]["text"] = "2.0 percent"
        with self.assertRaises(SystemExit):
            self.rows(report)


if __name__ == "__main__":
    unittest.main()
