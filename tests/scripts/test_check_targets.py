#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_check_targets.py : target check on small run folders
# ----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "targets", "check_targets.py")
CASES = os.path.join(ROOT, "tests", "cases", "targets")

# Figures of a candidate that meets every target
CHAN_FIGURES = {"placed_cells": 35000, "power_mw": 23.5, "macro_power_mw": 0.0}
TOP_FIGURES = {"placed_cells": 31000, "power_mw": 351.0, "macro_power_mw": 340.0}
HOLD = {"fde_chan": {"hold_buffers": 350, "scan_input_buffers": 200},
        "fde_top": {"hold_buffers": 2500, "scan_input_buffers": 700}}


def write_json(path, value):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(value, handle)


class CheckTargets(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.build = os.path.join(self.folder, "build")
        self.hold_dir = os.path.join(self.folder, "hold")
        self.gating_dir = os.path.join(self.folder, "gating")
        self.pending = os.path.join(self.folder, "pending")
        write_json(os.path.join(self.build, "signoff", "fde_chan", "report.json"), {"figures": CHAN_FIGURES})
        write_json(os.path.join(self.build, "signoff", "fde_top", "report.json"), {"figures": TOP_FIGURES})
        for level, figures in HOLD.items():
            write_json(os.path.join(self.hold_dir, f"{level}.json"), figures)
            write_json(os.path.join(self.gating_dir, f"{level}.json"), {"verdict": "PASS", "gated_pct": 40.0})
        self.timing("hold_sram.rpt", "hold_flops.rpt")
        with open(self.pending, "w") as handle:
            handle.write("cases_leading  a row of another check\n")

    def timing(self, func_report, shift_report):
        for mode, report in (("func", func_report), ("shift", shift_report)):
            folder = os.path.join(self.build, "signoff", "fde_top", "timing", mode, "FF")
            os.makedirs(folder, exist_ok=True)
            shutil.copy(os.path.join(CASES, report), os.path.join(folder, "hold.rpt"))

    def run_check(self):
        return subprocess.run([sys.executable, SCRIPT, "--build", self.build, "--hold-dir", self.hold_dir,
                               "--gating-dir", self.gating_dir, "--pending", self.pending],
                              capture_output=True, text=True)

    def add_pending(self, line):
        with open(self.pending, "a") as handle:
            handle.write(line + "\n")

    def test_all_met(self):
        self.timing("hold_flops.rpt", "hold_flops.rpt")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("TARGETS PASS", result.stdout)
        self.assertIn("at least +12.4", result.stdout)

    def test_sram_hold_missed(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 1)
        self.assertIn("+8.2", result.stdout)
        self.assertIn("targets: top_sram_hold_ff fails", result.stdout)

    def test_listed_miss(self):
        self.add_pending("targets:top_sram_hold_ff  +8.2 ps at the deskew read address")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("listed miss", result.stdout)
        self.assertIn("TARGETS OPEN, listed misses: top_sram_hold_ff", result.stdout)

    def test_stale_row(self):
        self.timing("hold_flops.rpt", "hold_flops.rpt")
        self.add_pending("targets:top_placed_cells  once 39,644")
        result = self.run_check()
        self.assertEqual(result.returncode, 1)
        self.assertIn("stale pending row", result.stdout)

    def test_power_of_top_cells(self):
        self.timing("hold_flops.rpt", "hold_flops.rpt")
        figures = dict(TOP_FIGURES, power_mw=352.0)
        write_json(os.path.join(self.build, "signoff", "fde_top", "report.json"), {"figures": figures})
        result = self.run_check()
        self.assertEqual(result.returncode, 1)
        self.assertIn("targets: top_cell_power fails", result.stdout)

    def test_gating_failed(self):
        self.timing("hold_flops.rpt", "hold_flops.rpt")
        write_json(os.path.join(self.gating_dir, "fde_top.json"), {"verdict": "FAIL", "gated_pct": 57.3})
        result = self.run_check()
        self.assertEqual(result.returncode, 1)
        self.assertIn("targets: top_gating fails", result.stdout)

    def test_missing_input(self):
        self.timing("hold_flops.rpt", "hold_flops.rpt")
        os.remove(os.path.join(self.hold_dir, "fde_chan.json"))
        result = self.run_check()
        self.assertEqual(result.returncode, 1)
        self.assertIn("not measured", result.stdout)
        self.assertIn("targets: chan_hold_buffers fails", result.stdout)


if __name__ == "__main__":
    unittest.main()
