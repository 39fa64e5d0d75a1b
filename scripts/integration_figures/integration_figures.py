#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_figures.py : measured tables of the integration guide
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

LEVELS = ("fde_chan", "fde_top")
LEVEL_TITLES = {"fde_chan": "partition", "fde_top": "top"}
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
TT_SUPPLY_V = 0.7
SUPPLY_LIMIT_PCT = 3.0


class MissingInput(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.exists():
        raise MissingInput(f"missing input {path}")
    return path


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def simple_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) if str(value) else "-" for value in row]
                                                 for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    lines = [rule, line(cells[0]), rule]
    lines += [line(row) for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def ps(value_ns):
    return f"{value_ns * 1000.0:.1f}"


def literal(name):
    return f"``{name}``"


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_report(build, level):
    return json.loads(need(build / "signoff" / level / "report.json").read_text())


def check_items(report, check):
    return {item["name"]: item["text"] for item in report["checks"][check]["items"]}


def read_tsv(path):
    rows = []
    for line in need(path).read_text().splitlines():
        if line.strip():
            rows.append(line.split("\t"))
    return rows


# Paths of a sign-off timing report, worst first within each group
def read_paths(path):
    paths = []
    current = None
    lines = need(path).read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            current = {"start": line.split(":", 1)[1].split(" (")[0].strip()}
        elif line.startswith("Endpoint:") and current is not None:
            current["end"] = line.split(":", 1)[1].split(" (")[0].strip()
        elif line.startswith("Path Group:") and current is not None:
            current["group"] = line.split(":", 1)[1].strip()
        elif current is not None and "data arrival time" in line and "arrival" not in current:
            current["arrival"] = index
        elif current is not None and re.match(r"^\s*-?[0-9.]+\s+slack", line):
            current["slack"] = float(line.split()[0])
            body = lines[current.get("first", index):current.get("arrival", index)]
            for key in ("start", "end"):
                current[key] = pin_of(current[key], body, key == "end")
            current["end_cell"] = cell_of(current["end"], body)
            paths.append(current)
            current = None
        if current is not None and "first" not in current:
            current["first"] = index
    if not paths:
        raise MissingInput(f"no paths in {path}")
    return paths


# A macro's pin stands only in the path's own lines. The first line names
# the start pin and the last the end pin.
def pin_of(name, body, last):
    if "/" in name:
        return name
    pins = [word for line in body for word in line.split() if word.startswith(name + "/")]
    if not pins:
        return name
    return pins[-1] if last else pins[0]


# The master that the path's last line gives its end pin
def cell_of(pin, body):
    for line in reversed(body):
        match = re.search(re.escape(pin) + r" \((\S+)\)", line)
        if match:
            return match.group(1)
    return None


def worst_by_group(paths):
    worst = {}
    for path in paths:
        group = path["group"]
        if group not in worst or path["slack"] < worst[group]["slack"]:
            worst[group] = path
    return worst


def read_scan_report(path):
    domains = []
    chains = []
    lockups = []
    for line in need(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "domain":
            domains.append((fields[1], int(fields[2])))
        elif fields[0].isdigit() and len(fields) > 1 and fields[1] == "lockup":
            lockups.append({"chain": int(fields[0]), "name": fields[2], "cell": fields[3],
                            "clock": fields[-1]})
        elif fields[0].isdigit():
            chains.append({"chain": int(fields[0]), "input": fields[1], "flops": int(fields[2]),
                           "lockups": int(fields[3]), "cycles": int(fields[4]), "inversion": fields[5],
                           "first": unescape(fields[7]), "last": unescape(fields[8])})
    if not chains:
        raise MissingInput(f"no chains in {path}")
    return domains, chains, lockups


def read_shift_log(path):
    chains = []
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        match = re.match(r"scan shift: chain (\d+), (\d+) cycles, (\S+)", line)
        if match:
            chains.append((int(match.group(1)), int(match.group(2)), match.group(3)))
    passed = "SCAN SHIFT PASS" in path.read_text()
    return chains, passed


def read_layout(path):
    figures = {"kind": {}, "macro": {}, "outside": [], "hold_target": {}}
    for row in read_tsv(path):
        if row[0] in ("kind", "macro", "hold_target"):
            figures[row[0]][row[1]] = int(row[2])
        elif row[0] == "outside":
            figures["outside"].append((unescape(row[1]), row[2]))
        elif row[0] == "gating":
            figures["gating"] = [int(value) for value in row[1:]]
    if "gating" not in figures or not figures["kind"]:
        raise MissingInput(f"incomplete layout figures in {path}")
    return figures


def read_clock_sessions(figures_dir):
    arrivals = {}
    flop_setup = {}
    for view, mode in (("flat", "func"), ("flat", "shift"), ("partition", "func")):
        for corner in CORNERS:
            for row in read_tsv(figures_dir / f"clock_{view}_{mode}_{corner.lower()}.tsv"):
                if row[0] == "clock":
                    arrivals[(view, mode, corner, row[1], row[2])] = \
                        (int(row[3]), float(row[4]), float(row[5]), float(row[6]))
                elif row[0] == "flop_setup":
                    flop_setup.setdefault(corner, []).append(
                        {"clock": row[1], "slack": float(row[2]), "start": row[3], "end": row[4]})
    return arrivals, flop_setup


def read_power_groups(path):
    groups = {"partitions": 0.0, "srams": 0.0, "cells": 0.0}
    with need(path).open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cell = row["cell"]
            if cell == "fde_chan":
                groups["partitions"] += float(row["total_w"])
            elif cell.startswith("fakeregfile"):
                groups["srams"] += float(row["total_w"])
            else:
                groups["cells"] += float(row["total_w"])
    return {name: watts * 1000.0 for name, watts in groups.items()}


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def section_clocks(reports, arrivals):
    text = ["1 Clocks", "========", ""]
    text += ["1.1 Clock arrivals", "------------------", ""]
    text.append("The arrivals at every clock sink, timed flat across both levels at the "
                "final stage with the flow's parasitics of each corner, are given in the "
                "following table. A sink's latency is the midpoint of its early and late "
                "arrival, measured from the clock's pin on the top, and the insertion is "
                "the latest late arrival. Skew is the spread of the latencies. The SRAM "
                "clock pins rest on the SRAMs' typical-only models and are estimates.")
    text.append("")
    rows = []
    groups = (("core_clk", "func", ("top",), "top registers"),
              ("core_clk", "func", ("partition",), "partition registers"),
              ("core_clk", "func", ("top", "partition"), "all registers"),
              ("core_clk", "func", ("sram",), "SRAM clock pins (estimate)"),
              ("core_clk", "func", ("top", "partition", "sram"), "every sink, SRAM clock pins included"),
              ("rx_fclk_*", "func", ("partition",), "lane registers, worst lane"),
              ("ring_clk", "func", ("top",), "ring bridge registers"),
              ("scan_clk", "shift", ("top", "partition"), "every register, shift mode"))
    for clock, mode, members, label in groups:
        for corner in CORNERS:
            found = [(key, value) for key, value in arrivals.items()
                     if key[0] == "flat" and key[1] == mode and key[2] == corner
                     and re.fullmatch(clock.replace("*", r"\d+"), key[3]) and key[4] in members]
            if not found:
                raise MissingInput(f"no {clock} arrivals in mode {mode} at {corner}")
            if clock == "rx_fclk_*":
                lane = max(found, key=lambda entry: entry[1][3])
                found = [lane]
                name = lane[0][3]
            else:
                name = clock
            sinks = sum(value[0] for _, value in found)
            low = min(value[1] for _, value in found)
            high = max(value[2] for _, value in found)
            insertion = max(value[3] for _, value in found)
            rows.append([literal(name), label, corner, sinks, f"{low:.1f} to {high:.1f}",
                         f"{high - low:.1f}", f"{insertion:.1f}"])
    text.append(simple_table(["Clock", "Sinks", "Corner", "Count", "Latency (ps)", "Skew (ps)",
                              "Insertion (ps)"], rows))
    text.append("")

    text += ["1.2 Port references", "-------------------", ""]
    text.append("Port budgets count from the mean clock arrival at the level's port "
                "registers. The references and the spread of the port registers around "
                "them, as the sign-off command's clock check reads them, are given in the "
                "following table.")
    text.append("")
    rows = []
    for level in LEVELS:
        items = check_items(reports[level], "clocks")
        for name, value in items.items():
            match = re.match(r"port_skew/(\w+)/(\w+)/(\w+)", name)
            if not match:
                continue
            mode, corner, clock = match.groups()
            detail = re.search(r"at ([0-9.]+), mean ([0-9.]+); (\d+) of (\d+)", value)
            skew = float(value.split()[0])
            rows.append([LEVEL_TITLES[level], literal(clock), mode, corner, ps(float(detail.group(2))),
                         detail.group(4), ps(skew)])
    text.append(simple_table(["Level", "Clock", "Mode", "Corner", "Reference (ps)", "Registers",
                              "Largest offset (ps)"], rows))
    text.append("")
    return text


def section_test(build, layouts, figures, reference):
    text = ["2 Test", "======", ""]
    text += ["2.1 Scan chains", "---------------", ""]
    text.append("The chains of each level, as the stitch step wrote them, are given in the "
                "following table. A chain that enters from a partition starts with a lockup "
                "latch. Cycles are the shift cycles of the segment, one fewer than its flops "
                "for each change from a rising-edge to a falling-edge flop.")
    text.append("")
    rows = []
    all_lockups = []
    for level in LEVELS:
        domains, chains, lockups = read_scan_report(build / level / "reports" / "scan_chains.rpt")
        for chain in chains:
            index = chain["chain"]
            if level == "fde_chan":
                scan_in = f"scan_in[{index}]"
            else:
                scan_in = f"u_chan{index}/scan_out[1]"
            rows.append([LEVEL_TITLES[level], index, literal(scan_in), literal(f"scan_out[{index}]"),
                         chain["flops"], chain["lockups"], chain["cycles"], chain["inversion"]])
        all_lockups += [(level, lockup) for lockup in lockups]
        layouts[level]["domains"] = domains
    text.append(simple_table(["Level", "Chain", "Segment input", "Segment output", "Flops",
                              "Lockups", "Cycles", "Parity"], rows))
    text.append("")

    shift = read_shift_log(build / "scan_shift" / "fde_top.log")
    text += ["2.2 Chains at the pins", "----------------------", ""]
    if shift is None or not shift[0]:
        text.append("The scan shift simulation of the top was not found in this build, so the "
                    "whole chains from pin to pin are not given.")
    else:
        chains, passed = shift
        verdict = "passed" if passed else "did not pass"
        text.append(f"The scan shift simulation of the top's routed netlist {verdict}. It shifts "
                    "through each whole chain from ``scan_in[i]`` through both chains of "
                    "``u_chan<i>`` and the top's segment to ``scan_out[i]``, with the lengths "
                    "in the following table.")
        text.append("")
        rows = [[literal(f"scan_in[{index}]"), literal(f"scan_out[{index}]"), cycles, sense]
                for index, cycles, sense in chains]
        text.append(simple_table(["Input", "Output", "Shift cycles", "Output"], rows))
    text.append("")

    text += ["2.3 Lockup latches", "------------------", ""]
    text.append("The lockup latches are listed in the following table with the clock net "
                "that opens them.")
    text.append("")
    rows = [[LEVEL_TITLES[level], lockup["chain"], literal(lockup["name"]), lockup["cell"],
             literal(unescape(lockup["clock"]))] for level, lockup in all_lockups]
    text.append(simple_table(["Level", "Chain", "Latch", "Cell", "Clock net"], rows))
    text.append("")

    text += ["2.4 Registers outside the chains", "--------------------------------", ""]
    text.append("Every register of the final database whose scan input is not connected is "
                "counted in the following table, grouped by its name with indices removed. "
                "Spare-cell flops carry the prefix ``spare_``.")
    text.append("")
    rows = []
    for level in LEVELS:
        groups = {}
        for name, cell in layouts[level]["outside"]:
            pattern = re.sub(r"\[\d+\]", "[i]", name)
            pattern = re.sub(r"^spare_\w*", "spare_*", pattern)
            groups.setdefault((pattern, cell), 0)
            groups[(pattern, cell)] += 1
        for (pattern, cell), count in sorted(groups.items()):
            if pattern.startswith("spare_"):
                reason = "spare cell"
            elif cell.startswith("DFFASRHQN"):
                reason = "asynchronous set or reset, no scan twin"
            else:
                reason = "no reason known"
            rows.append([LEVEL_TITLES[level], literal(pattern), cell, count, reason])
        if not groups:
            rows.append([LEVEL_TITLES[level], "none", "-", 0, "-"])
    text.append(simple_table(["Level", "Registers", "Cell", "Count", "Reason"], rows))
    text.append("")

    text += ["2.5 Clock gating", "----------------", ""]
    text.append("The registers behind a clock gate, found by following every gate's output "
                "through the clock tree, are given in the following table, with the gates "
                "whose test enable traces back to the ``scan_en`` pin." + reference_sentence(reference))
    text.append("")
    rows = []
    for level in LEVELS:
        gating = figures["gating"][level]
        row = [LEVEL_TITLES[level], gating["registers"], gating["gated"], share(gating), gating["gates"],
               gating["gates_on_scan_en"]]
        if reference is not None:
            before = reference["gating"].get(level)
            row += [before["gated"], share(before)] if before else ["-", "-"]
        rows.append(row)
    header = ["Level", "Registers", "Gated", "Share (%)", "Gates", "Test enable on scan_en"]
    if reference is not None:
        header += [f"Gated, {reference_name(reference)}", f"Share, {reference_name(reference)} (%)"]
    text.append(simple_table(header, rows))
    text.append("")
    return text


def share(gating):
    return f"{100.0 * gating['gated'] / gating['registers'] if gating['registers'] else 0.0:.1f}"


# Key, label, decimals of the power and of the share (none for no share)
POWER_LOADS = (
    ("partitions",    "partitions, 8 copies",       1, 1),
    ("srams",         "SRAMs",                      1, 1),
    ("srams_liberty", "SRAMs, Liberty power alone", 1, None),
    ("cells",         "top's own cells",            1, 1),
    ("clock",         "top's own clock network",    1, 1),
    ("leakage",       "top's own leakage",          2, 2),
    ("all",           "all",                        1, 1),
)


def section_power(build, reports, figures, reference):
    text = ["3 Power", "=======", ""]
    text += ["3.1 Power and current", "---------------------", ""]
    text.append("The power of each level at TT on its workload run, as the sign-off command's "
                f"power check reads it, is given in the following table. The current of each "
                f"rail is the power over the TT supply of {TT_SUPPLY_V} V. The top's figure "
                "holds every partition copy at the partition's own power and the SRAMs."
                + reference_sentence(reference))
    text.append("")
    rows = []
    for level in LEVELS:
        power = figures["power"][level]
        total = power["power_mw"]
        row = [LEVEL_TITLES[level], literal(power["run"]), f"{total:.2f}"]
        if reference is not None:
            before = reference["power"].get(level)
            row.append(f"{before['power_mw']:.2f}" if before else "-")
        row += [f"{total / TT_SUPPLY_V:.1f}",
                f"{100.0 * power['clock_power_mw'] / total:.1f}",
                f"{100.0 * power['macro_power_mw'] / total:.1f}",
                f"{100.0 * power['leakage_power_mw'] / total:.2f}"]
        rows.append(row)
    header = ["Level", "Run", "Power (mW)"]
    if reference is not None:
        header.append(f"Power, {reference_name(reference)} (mW)")
    header += ["VDD and VSS current (mA)", "Clock (%)", "Macros (%)", "Leakage (%)"]
    text.append(simple_table(header, rows))
    text.append("")

    loads = figures["power_by_load"]
    total = loads["all"]
    text += ["3.2 Power of the top by load", "----------------------------", ""]
    text.append("The top's power is divided by load in the following table. The partitions "
                "count at their own sign-off power, the SRAMs take the rest of the macro "
                "power, and the SRAMs' Liberty power is given beside for comparison."
                + reference_sentence(reference))
    text.append("")
    rows = []
    for key, label, digits, share_digits in POWER_LOADS:
        value = loads[key]
        row = [label, f"{value:.{digits}f}", "-" if share_digits is None else f"{100.0 * value / total:.{share_digits}f}"]
        if reference is not None:
            before = reference["power_by_load"].get(key)
            row.append(f"{before:.{digits}f}" if before is not None else "-")
        rows.append(row)
    header = ["Load", "Power (mW)", "Share (%)"]
    if reference is not None:
        header.append(f"{reference_name(reference).capitalize()} (mW)")
    text.append(simple_table(header, rows))
    text.append("")

    text += ["3.3 Static drop", "---------------", ""]
    text.append(f"The static drop of each level and rail, and its share of the {SUPPLY_LIMIT_PCT:.0f}% "
                "budget per rail, are given in the following table. The top's analysis "
                "runs from its M9 bump straps to the partitions' pins, and the partition's "
                "from its M6 pins. Adding the two worst drops gives a bound on the summed "
                "drop, which is taken at the same place only by the project's own summed "
                "check.")
    text.append("")
    rows = []
    for rail in ("VDD", "VSS"):
        total_pct = 0.0
        for level in LEVELS:
            item = check_items(reports[level], "ir")[f"drop/{rail}"]
            match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", item)
            drop_pct = float(match.group(1))
            total_pct += drop_pct
            rows.append([LEVEL_TITLES[level], rail, f"{drop_pct:.2f}", match.group(3), match.group(2),
                         f"{100.0 * drop_pct / SUPPLY_LIMIT_PCT:.0f}", literal(unescape(match.group(4)))])
        rows.append(["both, bound", rail, f"{total_pct:.2f}", "-", f"{SUPPLY_LIMIT_PCT:.0f}",
                     f"{100.0 * total_pct / SUPPLY_LIMIT_PCT:.0f}", "-"])
    text.append(simple_table(["Level", "Rail", "Drop (%)", "Drop (mV)", "Limit (%)",
                              "Share of 3% (%)", "Worst node"], rows))
    text.append("")
    return text


def section_timing(build, reports, flop_setup):
    text = ["4 Timing", "========", ""]
    text += ["4.1 Worst path of each group", "----------------------------", ""]
    text.append("The worst path of each path group in every mode and corner, from the "
                "sign-off command's timing reports with extracted parasitics, is given in "
                "the following table. The group ``path delay`` holds the bounded crossings "
                "and reset paths, and ``asynchronous`` the recovery and removal checks.")
    text.append("")
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                for check, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                    path = build / "signoff" / level / "timing" / mode / corner / report
                    for group, worst in sorted(worst_by_group(read_paths(path)).items()):
                        rows.append([LEVEL_TITLES[level], mode, corner, check, group, ps(worst["slack"]),
                                     literal(unescape(worst["start"])), literal(unescape(worst["end"]))])
    text.append(simple_table(["Level", "Mode", "Corner", "Check", "Group", "Slack (ps)", "Start",
                              "End"], rows))
    text.append("")

    text += ["4.2 Other checks", "----------------", ""]
    text.append("The remaining slack items of the sign-off command's timing check are given in "
                "the following table.")
    text.append("")
    rows = []
    for level in LEVELS:
        for name, value in check_items(reports[level], "slack").items():
            kind, mode, corner = name.split("/")
            if kind in ("setup", "hold"):
                continue
            slack = float(value.split()[0])
            where = value.split("), ", 1)[1] if "), " in value else ""
            rows.append([LEVEL_TITLES[level], mode, corner, kind, ps(slack), literal(unescape(where))])
    text.append(simple_table(["Level", "Mode", "Corner", "Check", "Slack (ps)", "Where"], rows))
    text.append("")

    text += ["4.3 Partition setup between flops", "---------------------------------", ""]
    text.append("The partition's setup slack reads 0 at the lockup latches, which borrow "
                "time. The worst setup paths that start and end on edge-triggered flops, "
                "from the timer on the partition alone in ``func`` with the flow's "
                "parasitics, are given in the following table for each clock.")
    text.append("")
    rows = []
    for corner in CORNERS:
        if corner not in flop_setup:
            raise MissingInput(f"no flop setup paths at {corner}")
        for path in sorted(flop_setup[corner], key=lambda entry: entry["slack"]):
            kind = "recovery" if re.search(r"/(SETN|RESETN)$", path["end"]) else "setup"
            rows.append([corner, literal(path["clock"]), kind, f"{path['slack']:.1f}",
                         literal(unescape(path["start"])), literal(unescape(path["end"]))])
    text.append(simple_table(["Corner", "Clock", "Check", "Slack (ps)", "Start", "End"], rows))
    text.append("")
    return text


KIND_ROWS = (
    ("logic", "logic from synthesis"),
    ("flop", "flops from synthesis"),
    ("clock_gate", "clock gates from synthesis"),
    ("remapped", "gates remapped by timing repair"),
    ("clock_tree", "clock tree buffers and clock multiplexer copies"),
    ("hold", "hold buffers"),
    ("repeater", "repeaters of electrical and timing repair"),
    ("port_buffer", "port buffers"),
    ("lockup", "scan lockup latches"),
    ("scan_buffer", "scan output buffers"),
    ("tie", "tie cells"),
    ("tap", "taps"),
    ("endcap", "row end cells"),
    ("spare", "spare cells"),
)

HOLD_ROWS = (
    ("scan", "scan input of a flop or lockup latch"),
    ("data", "data input of a flop"),
    ("logic", "logic ahead of a flop"),
    ("sram", "SRAM input"),
    ("partition", "partition input"),
    ("port", "output port"),
    ("other", "other"),
)


def level_columns(reference):
    header = []
    for level in LEVELS:
        header.append(LEVEL_TITLES[level].capitalize())
        if reference is not None:
            header.append(f"{LEVEL_TITLES[level].capitalize()}, {reference_name(reference)}")
    return header


def count_cells(figures, reference, table, key, text=str):
    cells = []
    for level in LEVELS:
        cells.append(text(figures[table][level].get(key, 0)))
        if reference is not None:
            before = reference[table].get(level)
            cells.append(text(before.get(key, 0)) if before is not None else "-")
    return cells


def section_instances(figures, reference):
    text = ["5 Instances", "===========", ""]
    text += ["5.1 Instances by kind", "---------------------", ""]
    text.append("The standard-cell instances of each level's final database, without fill, "
                "are counted by kind in the following table, from the names that each flow "
                "step gives its cells and from their masters. The top's counts leave out the "
                "partitions' own instances." + reference_sentence(reference))
    text.append("")
    known = {kind for kind, _ in KIND_ROWS} | {"fill", "macro", "placed", "synth_cells"}
    for level in LEVELS:
        for kind in figures["instances"][level]:
            if kind not in known:
                raise MissingInput(f"instance kind {kind} has no row")
    sources = [figures] + ([reference] if reference is not None else [])
    rows = []
    for kind, label in KIND_ROWS:
        counts = [source["instances"].get(level, {}).get(kind, 0) for source in sources for level in LEVELS]
        if kind == "spare" or any(counts):
            rows.append([label] + count_cells(figures, reference, "instances", kind))
    rows.append(["**placed, without fill**"] +
                count_cells(figures, reference, "instances", "placed", lambda value: f"**{value:,}**"))
    rows.append(["cells after synthesis"] +
                count_cells(figures, reference, "instances", "synth_cells", lambda value: f"{value:,}"))
    added = []
    for level in LEVELS:
        for source in sources:
            counts = source["instances"].get(level)
            added.append(f"{counts['placed'] - counts['synth_cells']:+,}" if counts else "-")
    rows.append(["added by the layout"] + added)
    rows.append(["fill cells"] + count_cells(figures, reference, "instances", "fill", lambda value: f"{value:,}"))
    text.append(simple_table(["Kind"] + level_columns(reference), rows))
    text.append("")
    macros = figures["macros"]
    text.append("The top also places " + ", ".join(f"{count} x {literal(master)}"
                                                  for master, count in sorted(macros.items())) + ".")
    text.append("")

    text += ["5.2 Hold buffers", "----------------", ""]
    text.append("Each hold buffer is followed through further buffers to the first pin that "
                "it delays. The buffers are counted by that pin in the following table."
                + reference_sentence(reference))
    text.append("")
    rows = []
    for target, label in HOLD_ROWS:
        counts = [source["hold_buffers"].get(level, {}).get(target, 0) for source in sources for level in LEVELS]
        if any(counts):
            rows.append([label] + count_cells(figures, reference, "hold_buffers", target))
    totals = []
    for level in LEVELS:
        for source in sources:
            counts = source["hold_buffers"].get(level)
            totals.append(sum(counts.values()) if counts is not None else "-")
    rows.append(["all"] + totals)
    text.append(simple_table(["Delayed pin"] + level_columns(reference), rows))
    text.append("")
    return text


# ----------------------------------------------------------------------------
# Figures kept for a later comparison
# ----------------------------------------------------------------------------

# The figures of the tables that a later release shows its own beside
def collect_figures(build, reports, layouts):
    figures = {"gating": {}, "power": {}, "instances": {}, "hold_buffers": {}}
    for level in LEVELS:
        registers, gated, gates, on_scan_en = layouts[level]["gating"]
        figures["gating"][level] = {"registers": registers, "gated": gated, "gates": gates,
                                    "gates_on_scan_en": on_scan_en}

        report_figures = reports[level]["figures"]
        run = check_items(reports[level], "power")["total"]
        workload = re.search(r"on the run (.+?), mode", run)
        if not workload:
            raise MissingInput(f"no workload run named in the power check of {level}")
        figures["power"][level] = {
            "run": workload.group(1).split()[0].split(",")[0].lstrip("+"),
            "power_mw": report_figures["power_mw"],
            "clock_power_mw": report_figures["clock_power_mw"],
            "macro_power_mw": report_figures["macro_power_mw"],
            "leakage_power_mw": report_figures["leakage_power_mw"],
        }

        kinds = dict(layouts[level]["kind"])
        kinds["placed"] = sum(count for kind, count in kinds.items() if kind not in ("fill", "macro"))
        kinds["synth_cells"] = report_figures["synth_cells"]
        kinds.setdefault("fill", 0)
        kinds.pop("macro", None)
        figures["instances"][level] = kinds
        figures["hold_buffers"][level] = dict(layouts[level]["hold_target"])
    figures["macros"] = dict(layouts["fde_top"]["macro"])

    groups = read_power_groups(build / "signoff" / "fde_top" / "power" / "instances.tsv")
    top = reports["fde_top"]["figures"]
    partitions = 8 * reports["fde_chan"]["figures"]["power_mw"]
    figures["power_by_load"] = {
        "partitions": partitions,
        "srams": top["macro_power_mw"] - partitions,
        "srams_liberty": groups["srams"],
        "cells": groups["cells"],
        "clock": top["clock_power_mw"],
        "leakage": top["leakage_power_mw"],
        "all": top["power_mw"],
    }
    return figures


def read_reference(path):
    reference = json.loads(need(path).read_text())
    for key in ("generated_by", "release", "gating", "power", "power_by_load", "instances", "hold_buffers"):
        if key not in reference:
            raise MissingInput(f"no {key} in {path}")
    return reference


def reference_name(reference):
    return f"release {reference['release']}"


def reference_sentence(reference):
    if reference is None:
        return ""
    source = reference["generated_by"]
    return (f" The columns marked {reference_name(reference)} hold the figures of run ``{source['run']}`` "
            f"at commit ``{source['commit']}``.")


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

# Prose is wrapped, tables and comments are left as they are.
def wrap(line):
    if len(line) <= 78 or line.startswith(("=", "..")) or "  " in line:
        return line
    return textwrap.fill(line, width=78, break_long_words=False, break_on_hyphens=False)

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--figures", required=True, type=Path)
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--run-commit", required=True)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--reference", type=Path, help="figures of an earlier release, shown beside")
    parser.add_argument("--save-figures", type=Path, help="write the compared tables' figures as JSON")
    parser.add_argument("--release", help="release that the saved figures belong to")
    arguments = parser.parse_args()
    if arguments.save_figures is not None and not arguments.release:
        parser.error("--save-figures needs --release")

    build = arguments.build
    reports = {level: read_report(build, level) for level in LEVELS}
    for level in LEVELS:
        if reports[level]["verdict"] != "PASS":
            print(f"integration figures: note, {level} sign-off verdict is {reports[level]['verdict']}")
    layouts = {level: read_layout(arguments.figures / f"layout_{level}.tsv") for level in LEVELS}
    arrivals, flop_setup = read_clock_sessions(arguments.figures)
    figures = collect_figures(build, reports, layouts)
    reference = read_reference(arguments.reference) if arguments.reference is not None else None

    run = f"``{arguments.run_name}`` at commit ``{arguments.run_commit}``"
    title = "Hambo-FDE integration figures"
    text = [".. " + "-" * 76,
            ".. integration_figures.rst : measured figures for chip integration",
            ".. " + "-" * 76,
            "",
            f".. Generated by scripts/integration_figures/integration_figures.py from the build",
            f".. of run {arguments.run_name} at commit {arguments.run_commit}. Do not edit by hand.",
            "",
            "=" * len(title), title, "=" * len(title), "",
            f"These tables are generated from the build of run {run}: the final databases "
            "and parasitics of both levels, the scan stitch reports, the scan shift "
            "simulation and the sign-off command's report folders of the partition and the "
            "top. They are written by ``make integration-figures`` and must be regenerated "
            "whenever the layout changes. Timing through the SRAMs rests on their "
            "typical-only models with a 10% derate and is an estimate.",
            ""]
    text += section_clocks(reports, arrivals)
    text += section_test(build, layouts, figures, reference)
    text += section_power(build, reports, figures, reference)
    text += section_timing(build, reports, flop_setup)
    text += section_instances(figures, reference)

    arguments.output.write_text("\n".join(wrap(line) for line in text).rstrip() + "\n")
    print(f"integration figures: {arguments.output} written from run {arguments.run_name}")

    if arguments.save_figures is not None:
        saved = {"generated_by": {"generator": "scripts/integration_figures/integration_figures.py",
                                  "run": arguments.run_name, "commit": arguments.run_commit},
                 "release": arguments.release}
        saved.update(figures)
        arguments.save_figures.parent.mkdir(parents=True, exist_ok=True)
        arguments.save_figures.write_text(json.dumps(saved, indent=2, sort_keys=False) + "\n")
        print(f"integration figures: figures of release {arguments.release} saved in {arguments.save_figures}")


if __name__ == "__main__":
    try:
        main()
    except (MissingInput, KeyError, ValueError, AttributeError) as error:
        print(f"integration figures: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
