# ----------------------------------------------------------------------------
# patch_windows.py : DRC windows that hold a patch's rerouted wires
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db

# Layers whose shapes run the width of a row or a strap, and so say little
# about where a window's clip lies
WIDE_UM = 13.0


# The clip of a window holds its tile and the shapes that cross its edge, so
# the narrow layers' boxes together lie about the tile, and their centre
# names it.
def window_tile(path, outline_layer, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == outline_layer:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        each = region.bbox()
        if each.width() * layout.dbu > WIDE_UM or each.height() * layout.dbu > WIDE_UM:
            continue
        box = each if box is None else box + each
    if box is None:
        raise ValueError(f"{path}: no narrow layer to place the window by")
    x = (box.left + box.right) / 2 * layout.dbu
    y = (box.bottom + box.top) / 2 * layout.dbu
    return int(x // pitch_x), int(y // pitch_y)


def segment_tiles(x1, y1, x2, y2, pitch_x, pitch_y):
    # A segment on a tile edge counts in the tiles on both sides.
    first_x, last_x = int(math.floor(x1 / pitch_x)), int(math.floor(x2 / pitch_x))
    first_y, last_y = int(math.floor(y1 / pitch_y)), int(math.floor(y2 / pitch_y))
    return {(column, row) for column in range(first_x, last_x + 1) for row in range(first_y, last_y + 1)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", required=True, help="wire segments of the rerouted nets, from the patch report")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--outline-layer", default="235/0")
    parser.add_argument("folders", nargs="+", help="out folders of the sign-off runs")
    args = parser.parse_args()
    layer, datatype = (int(part) for part in args.outline_layer.split("/"))

    # The die is cut into whole windows of about the nominal size, as many
    # as the nominal size gives along each edge.
    units = die = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                values = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:5]]
                die = [value / units for value in values]
                break
    if die is None:
        print(f"{args.def_file}: no DIEAREA", file=sys.stderr)
        return 1
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width / args.window), math.ceil(height / args.window)
    pitch_x, pitch_y = width / columns, height / rows

    wanted = {}
    with open(args.boxes) as handle:
        header = handle.readline().split()
        if header != ["net", "x1", "y1", "x2", "y2"]:
            print(f"{args.boxes}: unexpected header {header}", file=sys.stderr)
            return 1
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                print(f"{args.boxes}: unparsed line {line.strip()}", file=sys.stderr)
                return 1
            for tile in segment_tiles(*(float(value) for value in fields[1:]), pitch_x, pitch_y):
                wanted.setdefault(tile, set()).add(fields[0])
    if not wanted:
        print(f"{args.boxes}: no wire segments", file=sys.stderr)
        return 1

    # Every run must have read one GDS.
    layouts = set()
    for folder in args.folders:
        with open(os.path.join(folder, "report.json")) as report:
            inputs = json.load(report)["inputs"]
        layouts.add(tuple(sorted(digest for name, digest in inputs.items() if name.endswith(".gds"))))
    if len(layouts) != 1:
        print(f"the runs read {len(layouts)} different layouts", file=sys.stderr)
        return 1

    seen = set()
    print(f"{columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um; {len(wanted)} hold rerouted wires")
    print(f"{'run':40s} {'drawn':>6s} {'patch':>6s} {'new':>5s} {'covered':>8s}")
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print(f"{folder}: no window files", file=sys.stderr)
            return 1
        tiles = set()
        for path in files:
            tiles.add(window_tile(path, (layer, datatype), pitch_x, pitch_y))
        if len(tiles) != len(files):
            print(f"{folder}: {len(files)} windows fall on {len(tiles)} tiles", file=sys.stderr)
            return 1
        hits = tiles & set(wanted)
        new = hits - seen
        seen |= hits
        print(f"{folder:40s} {len(files):6d} {len(hits):6d} {len(new):5d} {len(seen):5d}/{len(wanted)}")
    missing = sorted(set(wanted) - seen)
    print(f"windows with rerouted wires never drawn: {len(missing)}")
    for column, row in missing:
        nets = sorted(wanted[(column, row)])
        print(f"  window {column},{row} (x {column * pitch_x:.1f} to {(column + 1) * pitch_x:.1f} um, "
              f"y {row * pitch_y:.1f} to {(row + 1) * pitch_y:.1f} um): {len(nets)} nets "
              f"({', '.join(nets[:4])}{', ...' if len(nets) > 4 else ''})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
