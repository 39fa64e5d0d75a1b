#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_causes.py : hold buffer chains by delayed pin and launch
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "netlist"))
from verilog_netlist import (NetlistError, is_clock_gate, is_flop, is_inverter, is_latch,  # noqa: E402
                             is_repeater, read_lefs, read_netlist, register_name)

HOLD_NAME = re.compile(r"hold[0-9]+")
PASSED_NAME = re.compile(r"(rebuffer|load_slew|wire|split|input|output)[0-9]+")

# Delayed pin classes, in the order of the integration figures' table
PIN_CLASSES = (
    ("scan", "scan input of a flop or lockup latch"),
    ("data", "data input of a flop"),
    ("logic", "logic ahead of a flop"),
    ("sram", "SRAM input"),
    ("partition", "partition input"),
    ("port", "output port"),
)


def is_hold(cell):
    return cell is not None and HOLD_NAME.fullmatch(cell.name) is not None


# Repair and port buffers are passed on the way to the delayed pin, as the
# integration figures pass them.
def is_passed(cell):
    return PASSED_NAME.fullmatch(cell.name) is not None


def is_sram(cell):
    return cell.master.block and cell.master.name.startswith("fakeregfile")


def pin_class(cell, pin):
    if cell.master.block:
        return "sram" if is_sram(cell) else "partition"
    if cell.name.startswith("scan_lockup_") or pin == "SI":
        return "scan"
    if is_flop(cell.master) or is_latch(cell.master) or is_clock_gate(cell.master):
        return "data"
    return "logic"


def pin_label(cell, pin):
    if cell is None:
        return "output port"
    if cell.master.block:
        kind = cell.master.name if is_sram(cell) else "partition"
        return f"{kind} {pin.split('[')[0]}"
    if cell.name.startswith("scan_lockup_"):
        return f"lockup latch {pin}"
    if is_flop(cell.master) or is_latch(cell.master):
        return f"flop {pin}"
    return "logic"


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Every non-buffer pin reached from the first buffer's output, through hold,
# repair and port buffers. Output ports stand as (None, port).
def chain_of(netlist, first):
    buffers = []
    ends = []
    pending = [first]
    seen = set()
    while pending:
        cell = pending.pop()
        if cell.name in seen:
            continue
        seen.add(cell.name)
        if is_hold(cell):
            buffers.append(cell)
        for net in netlist.output_nets(cell):
            for sink, pin in netlist.sinks(net):
                if sink is None:
                    ends.append((None, pin))
                elif is_hold(sink) or is_passed(sink):
                    pending.append(sink)
                else:
                    ends.append((sink, pin))
    return buffers, ends


# The cell that launches into the chain, behind any repair or port buffers
def launch_of(netlist, first):
    net = netlist.input_net(first)
    for _ in range(64):
        driver = netlist.driver(net) if net is not None else None
        if driver is None:
            return None, None
        cell, pin = driver
        if cell is None or not is_passed(cell):
            return cell, pin
        net = netlist.input_net(cell)
    return None, None


def launch_label(netlist, cell, pin):
    if cell is None:
        return "input port" if pin is not None else "undriven", pin
    if cell.master.block:
        if is_sram(cell):
            return "SRAM output", None
        return "partition output", pin.split("[")[0]
    if is_flop(cell.master):
        return f"flop {pin}", register_name(cell.name)
    if is_latch(cell.master):
        return "lockup latch", cell.name
    if is_repeater(cell.master):
        behind = netlist.driver(netlist.input_net(cell)) if netlist.input_net(cell) else None
        word = "inverter" if is_inverter(cell.master) else "buffer"
        if behind is not None and behind[0] is not None and is_flop(behind[0].master):
            return f"{word} after flop {behind[1]}", register_name(behind[0].name)
        return f"{word}", None
    return "logic cell", re.sub(r"x[0-9p]+.*", "", cell.master.name)


# Where a delayed logic cell drives next, through buffers and inverters
def logic_next(netlist, logic):
    found = set()
    pending = [logic]
    seen = set()
    while pending:
        cell = pending.pop()
        if cell.name in seen:
            continue
        seen.add(cell.name)
        for net in netlist.output_nets(cell):
            for sink, pin in netlist.sinks(net):
                if sink is not None and (is_hold(sink) or is_passed(sink) or is_repeater(sink.master)):
                    pending.append(sink)
                else:
                    found.add(pin_label(sink, pin) if sink is None or sink.master.block or is_flop(sink.master)
                              or is_latch(sink.master) else "logic")
    kind = re.sub(r"x[0-9p]+_.*$", "", logic.master.name)
    return f"{kind} to " + (" + ".join(sorted(found)) or "nothing")


# Classes of the pins downstream of each buffer of a chain
def buffer_classes(netlist, buffers):
    members = {cell.name for cell in buffers}
    memo = {}

    def downstream(cell, depth=0):
        if cell.name in memo:
            return memo[cell.name]
        if depth > 256:
            raise NetlistError(f"hold chain through {cell.name} is too deep")
        memo[cell.name] = set()
        found = set()
        for net in netlist.output_nets(cell):
            for sink, pin in netlist.sinks(net):
                if sink is None:
                    found.add("port")
                elif sink.name in members or is_passed(sink):
                    found |= downstream(sink, depth + 1)
                elif not is_hold(sink):
                    found.add(pin_class(sink, pin))
        memo[cell.name] = found
        return found

    return [downstream(cell) for cell in buffers]


def ordered(classes):
    return sorted(classes, key=[name for name, _ in PIN_CLASSES].index)


def analyse(netlist):
    chains = []
    for cell in netlist.cells.values():
        if not is_hold(cell):
            continue
        launch, launch_pin = launch_of(netlist, cell)
        if is_hold(launch):
            continue
        buffers, ends = chain_of(netlist, cell)
        classes = ordered({("port" if sink is None else pin_class(sink, pin)) for sink, pin in ends})
        kind, register = launch_label(netlist, launch, launch_pin)
        next_pins = sorted({logic_next(netlist, sink) for sink, pin in ends
                            if sink is not None and pin_class(sink, pin) == "logic"})
        chains.append({
            "first": cell.name,
            "buffers": len(buffers),
            "buffer_classes": [ordered(found) for found in buffer_classes(netlist, buffers)],
            "classes": classes,
            "launch": kind,
            "register": register,
            "logic_next": " / ".join(next_pins) if next_pins else None,
        })
    counted = sum(chain["buffers"] for chain in chains)
    holds = sum(1 for cell in netlist.cells.values() if is_hold(cell))
    if counted != holds:
        raise NetlistError(f"{holds} hold buffers, but {counted} in chains (a loop, or a buffer in two chains)")
    return chains, holds


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def class_label(classes):
    labels = dict(PIN_CLASSES)
    if not classes:
        return "none"
    return " and ".join(labels[name] for name in classes)


def table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def summarize(chains, holds, level, top_registers):
    by_class = Counter()
    chains_by_class = Counter()
    by_launch = Counter()
    registers = Counter()
    logic_next = Counter()
    logic_registers = Counter()
    for chain in chains:
        for classes in chain["buffer_classes"]:
            by_class[class_label(classes)] += 1
        label = class_label(chain["classes"])
        chains_by_class[label] += 1
        by_launch[(chain["launch"], label)] += chain["buffers"]
        if chain["register"] is not None and chain["launch"].startswith(("flop", "inverter", "buffer")):
            registers[(chain["register"], chain["launch"], label)] += chain["buffers"]
        if chain["logic_next"] is not None:
            logic_next[(chain["launch"], chain["logic_next"])] += chain["buffers"]
            logic_registers[(chain["register"] or "-", chain["launch"], chain["logic_next"])] += chain["buffers"]

    lines = [f"Hold buffers of {level}: {holds} in {len(chains)} chains", ""]
    lines.append("Buffers by the pins downstream of each buffer")
    lines.append("")
    lines += table(["Delayed pin", "Buffers"], [[label, count] for label, count in by_class.most_common()])
    lines += ["", "Chains by the pins that the whole chain delays", ""]
    lines += table(["Delayed pin", "Chains", "Buffers"],
                   [[label, count, sum(chain["buffers"] for chain in chains
                                       if class_label(chain["classes"]) == label)]
                    for label, count in chains_by_class.most_common()])
    lines += ["", "Buffers by launching point and the pins that the chain delays", ""]
    lines += table(["Launching point", "Delayed pin", "Buffers"],
                   [[launch, label, count] for (launch, label), count in by_launch.most_common()])
    lines += ["", "Chains ahead of logic by what the logic drives next", ""]
    lines += table(["Launching point", "Logic and what it drives", "Buffers"],
                   [[launch, target, count] for (launch, target), count in logic_next.most_common()] or
                   [["none", "-", 0]])
    lines += ["", f"Registers of the chains ahead of logic (first {top_registers})", ""]
    lines += table(["Register", "Launching point", "Logic and what it drives", "Buffers"],
                   [[name, launch, target, count]
                    for (name, launch, target), count in logic_registers.most_common(top_registers)] or
                   [["none", "-", "-", 0]])
    lines += ["", f"Launching registers with the most buffers (first {top_registers})", ""]
    lines += table(["Register", "Launching point", "Delayed pin", "Buffers"],
                   [[name, launch, label, count]
                    for (name, launch, label), count in registers.most_common(top_registers)] or
                   [["none", "-", "-", 0]])

    on_scan = sum(1 for chain in chains for classes in chain["buffer_classes"] if "scan" in classes)
    summary = {
        "level": level,
        "hold_buffers": holds,
        "chains": len(chains),
        "scan_input_buffers": on_scan,
        "by_delayed_pin": dict(by_class.most_common()),
        "chains_by_delayed_pin": dict(chains_by_class.most_common()),
        "by_launch": [{"launch": launch, "delayed_pin": label, "buffers": count}
                      for (launch, label), count in by_launch.most_common()],
        "logic_next": [{"launch": launch, "logic_drives": target, "buffers": count}
                       for (launch, target), count in logic_next.most_common()],
        "logic_registers": [{"register": name, "launch": launch, "logic_drives": target, "buffers": count}
                            for (name, launch, target), count in logic_registers.most_common(top_registers)],
        "registers": [{"register": name, "launch": launch, "delayed_pin": label, "buffers": count}
                      for (name, launch, label), count in registers.most_common(top_registers)],
    }
    return lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", required=True, action="append", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, type=Path, help="tables as text")
    parser.add_argument("--json", required=True, type=Path, help="figures for the target check")
    parser.add_argument("--registers", type=int, default=15)
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist, read_lefs(arguments.lef))
        chains, holds = analyse(netlist)
    except (NetlistError, OSError) as error:
        print(f"hold causes: {arguments.level}: FAIL, {error}", file=sys.stderr)
        return 1

    lines, summary = summarize(chains, holds, arguments.level, arguments.registers)
    summary["netlist"] = str(arguments.netlist)
    for path in (arguments.report, arguments.json):
        path.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    arguments.json.write_text(json.dumps(summary, indent=2) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
