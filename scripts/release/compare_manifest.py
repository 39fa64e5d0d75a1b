#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_manifest.py : built files against a release manifest's sums
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

ENTRY = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)$")


def read_manifest(path):
    entries = {}
    commit = None
    in_files = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("Commit"):
                commit = text.split()[-1]
            if text.startswith("Files:"):
                in_files = True
                continue
            if not in_files or not text or text.startswith("#"):
                continue
            match = ENTRY.match(text)
            if not match:
                raise SystemExit(f"compare: {path}: unparsed line in the file list: {text}")
            entries[match.group(3)] = (match.group(1), int(match.group(2)))
    if not in_files or not entries:
        raise SystemExit(f"compare: {path}: no file list")
    return commit, entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare built files with the SHA-256 sums of release manifests.")
    parser.add_argument("--manifest", action="append", required=True, help="a release manifest")
    parser.add_argument("--file", action="append", required=True, metavar="NAME=PATH",
                        help="a manifest entry and the built file that must equal it")
    parser.add_argument("--out", required=True, help="comparison table")
    args = parser.parse_args()

    known = {}
    for manifest in args.manifest:
        commit, entries = read_manifest(manifest)
        for name, value in entries.items():
            known.setdefault(name, []).append((value, manifest, commit))

    rows = []
    faults = 0
    for item in args.file:
        if "=" not in item:
            raise SystemExit(f"compare: --file {item} is not NAME=PATH")
        name, path = item.split("=", 1)
        if name not in known:
            rows.append((name, "-", "-", path, "not in any manifest"))
            faults += 1
            continue
        # A name in several manifests, such as each level's scan report,
        # must be named by a file that only one of them holds.
        if len({value for value, _, _ in known[name]}) > 1:
            rows.append((name, "-", "-", path, "ambiguous"))
            faults += 1
            continue
        (want_sum, want_size), manifest, commit = known[name][0]
        if not os.path.isfile(path):
            rows.append((name, want_sum, "-", path, "missing"))
            faults += 1
            continue
        have_sum = sha256(path)
        have_size = os.path.getsize(path)
        verdict = "equal" if (have_sum, have_size) == (want_sum, want_size) else "DIFFERENT"
        if verdict != "equal":
            faults += 1
        rows.append((name, want_sum, have_sum, path, verdict))

    lines = [f"Manifests: {', '.join(args.manifest)}",
             f"Commits:   {', '.join(sorted({entry[2] or '-' for entries in known.values() for entry in entries}))}",
             "",
             f"{'name':<16} {'verdict':<10} {'manifest sha256':<64}  {'built sha256':<64}  file"]
    for name, want, have, path, verdict in rows:
        lines.append(f"{name:<16} {verdict:<10} {want:<64}  {have:<64}  {path}")
    lines.append("")
    lines.append(f"{len(rows) - faults} of {len(rows)} files equal the manifests")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if faults:
        print(f"compare: {faults} of {len(rows)} files differ from the manifests or are missing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
