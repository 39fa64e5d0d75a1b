#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_report.py : cells, nets and wires of a metal patch
# ----------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components and signal nets of a DEF, with each net's pins and wiring."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "components":
                match = COMPONENT.match(whole)
                if not match:
                    raise SystemExit(f"patch report: {path}: unparsed component: {whole[:120]}")
                place = PLACE.search(match.group(3))
                components[unescape(match.group(1))] = (match.group(2), place.groups() if place else None)
            else:
                head, _, wiring = whole.partition("+")
                name = unescape(head.split()[1])
                pins = sorted((unescape(a), b) for a, b in CONNECTION.findall(head))
                nets[name] = (pins, "+" + wiring if wiring else "")
    if units is None:
        raise SystemExit(f"patch report: {path}: no UNITS line")
    return units, components, nets


def wire_geometry(wiring, segments=None):
    """Length and bounding box of a net's routed wires, in DEF units. Each
    segment and via point is added to segments where a list is given."""
    length = 0
    xs, ys = [], []
    for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", wiring):
        last = None
        tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)", path)
        for x, y in tokens:
            if x == "" and y == "":
                continue
            if last is None:
                point = (int(x), int(y))
            else:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            if segments is not None:
                start = point if last is None else last
                segments.append((min(start[0], point[0]), min(start[1], point[1]),
                                 max(start[0], point[0]), max(start[1], point[1])))
            xs.append(point[0])
            ys.append(point[1])
            last = point
    box = (min(xs), min(ys), max(xs), max(ys)) if xs else None
    return length, box


def main():
    parser = argparse.ArgumentParser(description="Compare a patched DEF with its base.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--map", required=True, help="the patch map, for the nets that it touches")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--boxes", required=True, help="every wire segment and via point of the rerouted nets, in um")
    args = parser.parse_args()

    base_units, base_cells, base_nets = read_def(args.base)
    units, cells, nets = read_def(args.patched)
    if units != base_units:
        raise SystemExit("patch report: the two DEFs have different units")

    mapped = set()
    with open(args.map) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                if len(fields) != 5:
                    raise SystemExit(f"patch report: map line with {len(fields)} fields: {line.strip()}")
                mapped.update(name for name in fields[3:5] if name != "-")

    # Cells
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    resized = sorted(name for name in set(cells) & set(base_cells) if cells[name][0] != base_cells[name][0])
    moved = sorted(name for name in set(cells) & set(base_cells) if cells[name][1] != base_cells[name][1])

    # Nets
    joined = sorted(name for name in nets if name not in base_nets)
    dropped = sorted(name for name in base_nets if name not in nets)
    reconnected = sorted(name for name in nets if name in base_nets and nets[name][0] != base_nets[name][0])
    rerouted = sorted(name for name in nets if nets[name][1] != base_nets.get(name, ([], ""))[1])
    neighbours = [name for name in rerouted if name not in mapped]
    unrouted = [name for name in sorted(mapped) if name in nets and len(nets[name][0]) > 1 and not nets[name][1]]

    rows = []
    segments = {}
    added_length = 0
    for name in rerouted:
        before, _ = wire_geometry(base_nets[name][1]) if name in base_nets else (0, None)
        segments[name] = []
        after, box = wire_geometry(nets[name][1], segments[name])
        added_length += after - before
        rows.append((name, before / units, after / units, box))

    lines = [f"Base     {args.base}", f"Patched  {args.patched}", f"Map      {args.map}", ""]
    lines.append(f"Instances: {len(base_cells)} in the base, {len(cells)} patched; "
                 f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    lines.append(f"Nets: {len(joined)} new, {len(dropped)} gone, {len(reconnected)} with other pins, "
                 f"{len(rerouted)} with other wires ({len(neighbours)} of them not named by the map)")
    lines.append(f"Wire added: {added_length / units:.2f} um over the rerouted nets")
    lines.append(f"Nets of the map with two pins or more and no wire: {len(unrouted)}")
    lines.append("")
    lines.append(f"{'net':<28} {'before_um':>10} {'after_um':>10}  {'in map':<6} box_um")
    for name, before, after, box in rows:
        text = "-" if box is None else " ".join(f"{value / units:.3f}" for value in box)
        lines.append(f"{name:<28} {before:10.2f} {after:10.2f}  {'yes' if name in mapped else 'no':<6} {text}")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            lines.append("")
            lines.append(f"Cells {title}: {' '.join(names[:50])}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.boxes, "w") as handle:
        handle.write("net\tx1\ty1\tx2\ty2\n")
        for name in rerouted:
            for box in sorted(set(segments[name])):
                handle.write(name + "\t" + "\t".join(f"{value / units:.3f}" for value in box) + "\n")
    sys.stdout.write(text)
    return 1 if (added or removed or resized or moved or unrouted) else 0


if __name__ == "__main__":
    sys.exit(main())
