#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_hold_causes.py : hold chains of a hand-written netlist
# ----------------------------------------------------------------------------

import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "hold_buffers", "hold_causes.py")
CASES = os.path.join(ROOT, "tests", "cases")
NETLIST = os.path.join(CASES, "hold_causes", "hold_chains.v")
LEF = os.path.join(CASES, "netlist", "cells.lef")

SCAN = "scan input of a flop or lockup latch"
SCAN_AND_LOGIC = "scan input of a flop or lockup latch and logic ahead of a flop"


class HoldCauses(unittest.TestCase):
    def run_causes(self, netlist=NETLIST):
        folder = tempfile.mkdtemp()
        summary = os.path.join(folder, "causes.json")
        result = subprocess.run([sys.executable, SCRIPT, "--netlist", netlist, "--lef", LEF, "--level", "test",
                                 "--report", os.path.join(folder, "causes.txt"), "--json", summary],
                                capture_output=True, text=True)
        if result.returncode != 0:
            return result, None
        with open(summary) as handle:
            return result, json.load(handle)

    def test_counts(self):
        result, summary = self.run_causes()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual((summary["hold_buffers"], summary["chains"], summary["scan_input_buffers"]), (7, 5, 4))
        self.assertEqual(summary["by_delayed_pin"], {SCAN: 3, SCAN_AND_LOGIC: 1, "data input of a flop": 1,
                                                     "SRAM input": 1, "partition input": 1})

    def test_launching_points(self):
        _, summary = self.run_causes()
        launches = {(entry["launch"], entry["delayed_pin"]): entry["buffers"] for entry in summary["by_launch"]}
        self.assertEqual(launches[("flop QN", SCAN)], 2)
        self.assertEqual(launches[("input port", "data input of a flop")], 1)
        self.assertEqual(launches[("partition output", "SRAM input")], 1)
        self.assertEqual(launches[("inverter after flop QN", "partition input")], 1)

    def test_logic_drives_sram(self):
        _, summary = self.run_causes()
        self.assertEqual(summary["logic_registers"],
                         [{"register": "u_c.write_word[i]", "launch": "flop QN",
                           "logic_drives": "INV to fakeregfile_128x64 wdata_in", "buffers": 2}])

    def test_unknown_cell_fails(self):
        folder = tempfile.mkdtemp()
        netlist = os.path.join(folder, "bad.v")
        with open(NETLIST) as handle:
            text = handle.read()
        with open(netlist, "w") as handle:
            handle.write(text.replace("BUFx2_ASAP7_75t_R hold7", "BUFx9_ASAP7_75t_R hold7"))
        result, _ = self.run_causes(netlist)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no cell view of BUFx9_ASAP7_75t_R", result.stderr)


if __name__ == "__main__":
    unittest.main()
