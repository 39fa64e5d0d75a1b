#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py : release 1.2 area and power targets
# ----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "integration_figures"))
from integration_figures import MissingInput, read_paths  # noqa: E402

# Name, what is measured, release 1.1's figure, bound, and whether the
# figure must stay at or below the bound ("max") or reach it ("min")
TARGETS = (
    ("top_hold_buffers",       "top hold buffers",                    10443, 3000,  "max"),
    ("top_scan_hold_buffers",  "top hold buffers on scan inputs",     5998,  800,   "max"),
    ("chan_hold_buffers",      "partition hold buffers",              1199,  400,   "max"),
    ("top_placed_cells",       "top placed_cells",                    39644, 32000, "max"),
    ("chan_placed_cells",      "partition placed_cells",              36071, 35400, "max"),
    ("top_cell_power",         "top standard-cell power (mW)",        12.38, 11.5,  "max"),
    ("chan_power",             "partition power (mW)",                23.89, 23.89, "max"),
    ("top_sram_hold_ff",       "top worst hold at an SRAM pin, FF (ps)", 6.7, 10.0,  "min"),
    ("chan_gating",            "partition gating check",              None,  None,  "pass"),
    ("top_gating",             "top gating check",                    None,  None,  "pass"),
)

RELEASE_GATING = {"chan_gating": "3.8% gated, no list", "top_gating": "57.3% gated, no list"}


def read_json(path):
    if not path.exists():
        raise MissingInput(f"missing input {path}")
    return json.loads(path.read_text())


def figure(report, name, path):
    if name not in report.get("figures", {}):
        raise MissingInput(f"no figure {name} in {path}")
    return float(report["figures"][name])


# ----------------------------------------------------------------------------
# Worst hold at an SRAM pin
# ----------------------------------------------------------------------------

# The report holds the worst few paths of each group. With no SRAM pin among
# them, every SRAM pin's slack is at least the largest slack listed in any
# group that was cut at that count, which is then given as a bound.
def sram_hold(reports):
    worst = None
    bound = None
    for path in reports:
        paths = read_paths(path)
        on_sram = [entry["slack"] for entry in paths if (entry.get("end_cell") or "").startswith("fakeregfile_")]
        if on_sram:
            worst = min(on_sram) if worst is None else min(worst, min(on_sram))
            continue
        groups = {}
        for entry in paths:
            groups.setdefault(entry["group"], []).append(entry["slack"])
        listed = max(len(slacks) for slacks in groups.values())
        cut = [max(slacks) for slacks in groups.values() if len(slacks) == listed]
        floor = min(cut)
        bound = floor if bound is None else min(bound, floor)
    if worst is not None and (bound is None or worst <= bound):
        return worst * 1000.0, False
    if bound is None:
        raise MissingInput("no hold paths read")
    return bound * 1000.0, True


# ----------------------------------------------------------------------------
# Pending rows of the project's own targets
# ----------------------------------------------------------------------------

def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("targets:"):
            rows[words[0].split(":", 1)[1]] = words[1] if len(words) > 1 else ""
    return rows


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def measure(arguments):
    figures = {}
    problems = {}
    reports = {}
    for level in ("fde_chan", "fde_top"):
        path = arguments.build / "signoff" / level / "report.json"
        try:
            reports[level] = (read_json(path), path)
        except (MissingInput, ValueError) as error:
            reports[level] = None
            problems[level] = str(error)

    def take(name, reader):
        try:
            figures[name] = reader()
        except (MissingInput, KeyError, ValueError, TypeError) as error:
            problems[name] = str(error)

    def signoff_figure(level, name):
        if reports[level] is None:
            raise MissingInput(problems[level])
        return figure(reports[level][0], name, reports[level][1])

    def hold(level, key):
        return read_json(arguments.hold_dir / f"{level}.json")[key]

    take("top_hold_buffers", lambda: hold("fde_top", "hold_buffers"))
    take("top_scan_hold_buffers", lambda: hold("fde_top", "scan_input_buffers"))
    take("chan_hold_buffers", lambda: hold("fde_chan", "hold_buffers"))
    take("top_placed_cells", lambda: signoff_figure("fde_top", "placed_cells"))
    take("chan_placed_cells", lambda: signoff_figure("fde_chan", "placed_cells"))
    take("top_cell_power", lambda: signoff_figure("fde_top", "power_mw") - signoff_figure("fde_top", "macro_power_mw"))
    take("chan_power", lambda: signoff_figure("fde_chan", "power_mw"))
    timing = arguments.build / "signoff" / "fde_top" / "timing"
    take("top_sram_hold_ff", lambda: sram_hold([timing / mode / "FF" / "hold.rpt" for mode in ("func", "shift")]))
    for name, level in (("chan_gating", "fde_chan"), ("top_gating", "fde_top")):
        take(name, lambda level=level: read_json(arguments.gating_dir / f"{level}.json"))
    return figures, problems


def judge(figures, problems, pending):
    rows = []
    failed = []
    listed = []
    for name, label, release, bound, sense in TARGETS:
        if name in problems:
            met, shown = False, f"not measured ({problems[name]})"
        elif sense == "pass":
            gating = figures[name]
            met = gating.get("verdict") == "PASS"
            share = f"{gating['gated_pct']:.1f}% gated" if "gated_pct" in gating else "no figures"
            shown = f"{gating.get('verdict', 'FAIL')}, {share}"
        elif name == "top_sram_hold_ff":
            value, is_bound = figures[name]
            met = value >= bound
            shown = f"at least {value:+.1f}" if is_bound else f"{value:+.1f}"
        else:
            value = figures[name]
            met = value <= bound if sense == "max" else value >= bound
            shown = f"{value:,.2f}" if isinstance(value, float) and not value.is_integer() else f"{int(value):,}"

        if met and name in pending:
            verdict = "stale pending row"
            failed.append(name)
        elif met:
            verdict = "met"
        elif name in pending:
            verdict = "listed miss"
            listed.append(name)
        else:
            verdict = "MISSED"
            failed.append(name)

        if sense == "pass":
            release_text, bound_text = RELEASE_GATING[name], "passes"
        elif name == "top_sram_hold_ff":
            release_text, bound_text = f"{release:+.1f}", f"at least {bound:+.1f}"
        else:
            release_text = f"{release:,}" if isinstance(release, int) else f"{release:.2f}"
            bound_text = f"at most {bound:,}" if isinstance(bound, int) else f"at most {bound:.2f}"
        rows.append((f"{name}: {label}", release_text, shown, bound_text, verdict))
    return rows, failed, listed


def print_table(rows):
    header = ("Target", "Release 1.1", "Candidate", "Bound", "Verdict")
    widths = [max(len(str(row[column])) for row in (header,) + tuple(rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--hold-dir", required=True, type=Path)
    parser.add_argument("--gating-dir", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    arguments = parser.parse_args()

    figures, problems = measure(arguments)
    rows, failed, listed = judge(figures, problems, read_pending(arguments.pending))
    print_table(rows)
    for name in failed:
        print(f"targets: {name} fails")
    if failed:
        print("TARGETS FAIL")
        return 1
    print("TARGETS OPEN, listed misses: " + ", ".join(listed) if listed else "TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
