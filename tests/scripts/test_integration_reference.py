#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_integration_reference.py : release columns of the integration figures
# ----------------------------------------------------------------------------

import json
import os
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts", "integration_figures"))
import integration_figures as figures_module  # noqa: E402


def figures(hold_buffers, gated):
    return {
        "gating": {level: {"registers": 100, "gated": gated, "gates": 2, "gates_on_scan_en": 2}
                   for level in figures_module.LEVELS},
        "instances": {level: {"logic": 50, "flop": 100, "hold": hold_buffers, "spare": 10, "fill": 7,
                              "placed": 160 + hold_buffers, "synth_cells": 150}
                      for level in figures_module.LEVELS},
        "hold_buffers": {level: {"scan": hold_buffers} for level in figures_module.LEVELS},
        "macros": {"fakeregfile_64x64": 8},
    }


class ReleaseColumns(unittest.TestCase):
    def setUp(self):
        self.candidate = figures(120, 60)
        self.reference = dict(figures(400, 20), release="1.1",
                              generated_by={"generator": "integration_figures.py", "run": "s11_record",
                                            "commit": "ea68545"}, power={}, power_by_load={})

    def test_candidate_columns_unchanged(self):
        alone = "\n".join(figures_module.section_instances(self.candidate, None)).splitlines()
        beside = "\n".join(figures_module.section_instances(self.candidate, self.reference)).splitlines()
        hold_alone = [line.split() for line in alone if line.startswith("hold buffers")][0]
        hold_beside = [line.split() for line in beside if line.startswith("hold buffers")][0]
        self.assertEqual(hold_alone, ["hold", "buffers", "120", "120"])
        self.assertEqual(hold_beside, ["hold", "buffers", "120", "400", "120", "400"])
        self.assertIn("Partition, release 1.1", "\n".join(beside))
        self.assertIn("run ``s11_record`` at commit ``ea68545``", " ".join(beside))

    def test_reference_needs_its_tables(self):
        path = Path(tempfile.mkdtemp()) / "release.json"
        path.write_text(json.dumps({"release": "1.1", "gating": {}}))
        with self.assertRaises(figures_module.MissingInput):
            figures_module.read_reference(path)


if __name__ == "__main__":
    unittest.main()
