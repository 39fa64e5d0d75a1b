#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_check_gating.py : gating check on a hand-written netlist
# ----------------------------------------------------------------------------

import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "clock_gating", "check_gating.py")
CASES = os.path.join(ROOT, "tests", "cases")
NETLIST = os.path.join(CASES, "gating", "clock_gates.v")
LIST = os.path.join(CASES, "gating", "ungated.list")
LEF = os.path.join(CASES, "netlist", "cells.lef")


class CheckGating(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        with open(LIST) as handle:
            self.list_text = handle.read()

    def run_check(self, list_text=None, netlist=NETLIST):
        path = os.path.join(self.folder, "ungated.list")
        with open(path, "w") as handle:
            handle.write(self.list_text if list_text is None else list_text)
        report = os.path.join(self.folder, "report.json")
        result = subprocess.run([sys.executable, SCRIPT, "--netlist", netlist, "--list", path, "--lef", LEF,
                                 "--level", "test", "--report", report], capture_output=True, text=True)
        with open(report) as handle:
            return result, json.load(handle)

    def test_good_case(self):
        result, report = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("GATING PASS test", result.stdout)
        self.assertEqual((report["flops"], report["gated"], report["gates"]), (6, 2, 1))
        self.assertEqual(report["ungated_by_kind"]["spare"], 1)
        self.assertEqual(report["ungated_by_kind"]["every_cycle"], 1)

    def test_ungated_flop_not_listed(self):
        text = self.list_text.replace("u_sync.stage*    synchronizer\n", "")
        result, report = self.run_check(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("ungated flop u_sync.stage1 (clock from AO22x2_ASAP7_75t_SL u_clock.u_mux) is not listed",
                      result.stdout)

    def test_unused_pattern(self):
        result, _ = self.run_check(self.list_text + "u_gone.*  narrow\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("pattern u_gone.* matches no flop", result.stdout)

    def test_gated_flop_listed(self):
        result, _ = self.run_check(self.list_text + "u_bank.data*  narrow  listed by mistake\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("pattern u_bank.data* matches gated flop", result.stdout)

    def test_unknown_kind(self):
        result, _ = self.run_check(self.list_text.replace("every_cycle", "always"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unknown kind 'always'", result.stdout)

    def test_line_without_kind(self):
        result, _ = self.run_check(self.list_text + "u_lonely.*\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no kind after", result.stdout)

    def test_unreadable_statement(self):
        netlist = os.path.join(self.folder, "bad.v")
        with open(NETLIST) as handle:
            text = handle.read()
        with open(netlist, "w") as handle:
            handle.write(text.replace(" wire spare_q;", " assign spare_q = d[0] & d[1];"))
        result, report = self.run_check(netlist=netlist)
        self.assertEqual(result.returncode, 1)
        self.assertEqual(report["verdict"], "FAIL")
        self.assertIn("cannot read", result.stdout)

    def test_missing_list(self):
        report = os.path.join(self.folder, "report.json")
        result = subprocess.run([sys.executable, SCRIPT, "--netlist", NETLIST, "--list",
                                 os.path.join(self.folder, "absent.list"), "--lef", LEF, "--level", "test",
                                 "--report", report], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no list of ungated flops", result.stdout)


if __name__ == "__main__":
    unittest.main()
