#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gating.py : gated and listed ungated flops of a level
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "netlist"))
from verilog_netlist import NetlistError, is_clock_gate, is_flop, is_repeater, read_lefs, read_netlist  # noqa: E402

KINDS = ("reset", "lane", "synchronizer", "spare", "every_cycle", "narrow")


# ----------------------------------------------------------------------------
# List of ungated flops
# ----------------------------------------------------------------------------

class Pattern:
    def __init__(self, line_number, text, kind, reason):
        self.line_number = line_number
        self.text = text
        self.kind = kind
        self.reason = reason
        self.regex = re.compile(".*".join(re.escape(part) for part in text.split("*")))
        self.ungated = []
        self.gated = []

    def matches(self, name):
        return self.regex.fullmatch(name) is not None


def read_list(path):
    patterns = []
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = re.split(r"(?:^|\s)#", line, maxsplit=1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 2)
        if len(fields) < 2:
            errors.append(f"{path}:{number}: no kind after '{fields[0]}'")
            continue
        if fields[1] not in KINDS:
            errors.append(f"{path}:{number}: unknown kind '{fields[1]}'")
            continue
        patterns.append(Pattern(number, fields[0], fields[1], fields[2] if len(fields) > 2 else ""))
    return patterns, errors


# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------

# The clock pin's net is followed back through buffers and inverters. Only
# a clock gate's output makes the flop gated.
def clock_source(netlist, flop):
    net = flop.pins.get("CLK")
    if net is None:
        return None, "no clock net"
    for _ in range(256):
        driver = netlist.driver(net)
        if driver is None:
            count = len(netlist.drivers.get(net, []))
            return None, "undriven clock net" if count == 0 else "clock net with several drivers"
        cell, pin = driver
        if cell is None:
            return None, f"port {pin}"
        if is_clock_gate(cell.master) and pin == "GCLK":
            return cell.name, "clock gate"
        if is_repeater(cell.master):
            net = netlist.input_net(cell)
            if net is None:
                return None, f"unconnected input of {cell.name}"
            continue
        return None, f"{cell.master.name} {cell.name}"
    return None, "clock trace longer than 256 cells"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(netlist, patterns, level):
    flops = [cell for cell in netlist.cells.values() if is_flop(cell.master)]
    gates = [cell for cell in netlist.cells.values() if is_clock_gate(cell.master)]
    errors = []
    gated = 0
    unlisted = []
    ungated_by_kind = {kind: 0 for kind in KINDS}

    for flop in flops:
        gate, source = clock_source(netlist, flop)
        matching = [pattern for pattern in patterns if pattern.matches(flop.name)]
        if gate is not None:
            gated += 1
            for pattern in matching:
                pattern.gated.append(flop.name)
            continue
        if not matching:
            unlisted.append((flop.name, source))
            continue
        for pattern in matching:
            pattern.ungated.append(flop.name)
        ungated_by_kind[matching[0].kind] += 1

    for pattern in patterns:
        if pattern.gated:
            errors.append(f"line {pattern.line_number}: pattern {pattern.text} matches gated flop {pattern.gated[0]}"
                          + (f" and {len(pattern.gated) - 1} more" if len(pattern.gated) > 1 else ""))
        elif not pattern.ungated:
            errors.append(f"line {pattern.line_number}: pattern {pattern.text} matches no flop")
    for name, source in unlisted:
        errors.append(f"ungated flop {name} (clock from {source}) is not listed")

    return {
        "level": level,
        "flops": len(flops),
        "gated": gated,
        "gated_pct": round(100.0 * gated / len(flops), 2) if flops else 0.0,
        "gates": len(gates),
        "ungated": len(flops) - gated,
        "ungated_by_kind": ungated_by_kind,
        "unlisted": len(unlisted),
        "patterns": [{"line": pattern.line_number, "pattern": pattern.text, "kind": pattern.kind,
                      "ungated": len(pattern.ungated), "gated": len(pattern.gated)} for pattern in patterns],
    }, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--list", required=True, type=Path)
    parser.add_argument("--lef", required=True, action="append", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--show", type=int, default=20, help="errors printed before the count")
    arguments = parser.parse_args()

    figures = {"level": arguments.level, "netlist": str(arguments.netlist), "list": str(arguments.list)}
    errors = []
    try:
        netlist = read_netlist(arguments.netlist, read_lefs(arguments.lef))
        if arguments.list.exists():
            patterns, errors = read_list(arguments.list)
            result, check_errors = check(netlist, patterns, arguments.level)
            errors += check_errors
        else:
            result, _ = check(netlist, [], arguments.level)
            errors.append(f"no list of ungated flops at {arguments.list}")
        figures.update(result)
    except (NetlistError, OSError) as error:
        errors.append(str(error))

    verdict = "FAIL" if errors or "flops" not in figures else "PASS"
    figures["verdict"] = verdict
    figures["errors"] = errors
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text(json.dumps(figures, indent=2) + "\n")

    level = arguments.level
    if "flops" in figures:
        print(f"gating check: {level}: {figures['flops']} flops, {figures['gated']} gated "
              f"({figures['gated_pct']:.1f}%), {figures['gates']} clock gates")
        kinds = ", ".join(f"{kind} {count}" for kind, count in figures["ungated_by_kind"].items())
        print(f"gating check: {level}: {figures['ungated']} ungated, listed by kind: {kinds}; "
              f"{figures['unlisted']} not listed")
    for error in errors[:arguments.show]:
        print(f"gating check: {level}: {error}")
    if len(errors) > arguments.show:
        print(f"gating check: {level}: {len(errors) - arguments.show} more errors in {arguments.report}")
    print(f"GATING {verdict} {level}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
