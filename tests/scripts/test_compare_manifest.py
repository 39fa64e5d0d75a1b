#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_compare_manifest.py : manifest comparison on good and bad sums
# ----------------------------------------------------------------------------

import hashlib
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "release", "compare_manifest.py")


def manifest_text(entries):
    lines = ["Hand-off manifest of test", "", "Commit     0123456789abcdef", "", "Files: SHA-256, size in bytes and name", ""]
    for digest, size, name in entries:
        lines.append(f"{digest}  {size:>10}  {name}")
    return "\n".join(lines) + "\n"


class CompareManifest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.files = {}
        for name, body in (("a.def", b"DESIGN a ;\n"), ("a.gds", b"\x00\x06\x00\x02")):
            path = os.path.join(self.folder, name)
            with open(path, "wb") as handle:
                handle.write(body)
            self.files[name] = (hashlib.sha256(body).hexdigest(), len(body), path)

    def run_compare(self, entries, names):
        manifest = os.path.join(self.folder, "manifest.txt")
        with open(manifest, "w") as handle:
            handle.write(manifest_text(entries))
        command = [sys.executable, SCRIPT, "--manifest", manifest, "--out", os.path.join(self.folder, "out.txt")]
        for name in names:
            command += ["--file", f"{name}={self.files[name][2]}"]
        return subprocess.run(command, capture_output=True, text=True)

    def entries(self):
        return [(digest, size, name) for name, (digest, size, _) in self.files.items()]

    def test_equal(self):
        result = self.run_compare(self.entries(), ["a.def", "a.gds"])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("2 of 2 files equal", result.stdout)

    def test_one_sum_changed(self):
        entries = self.entries()
        digest, size, name = entries[0]
        entries[0] = (("0" if digest[0] != "0" else "1") + digest[1:], size, name)
        result = self.run_compare(entries, ["a.def", "a.gds"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("DIFFERENT", result.stdout)

    def test_missing_entry(self):
        result = self.run_compare(self.entries()[:1], ["a.def", "a.gds"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("not in any manifest", result.stdout)

    def test_unparsed_line(self):
        manifest = os.path.join(self.folder, "bad.txt")
        with open(manifest, "w") as handle:
            handle.write(manifest_text(self.entries()) + "stray line\n")
        result = subprocess.run([sys.executable, SCRIPT, "--manifest", manifest, "--file",
                                 f"a.def={self.files['a.def'][2]}", "--out", os.path.join(self.folder, "out.txt")],
                                capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
