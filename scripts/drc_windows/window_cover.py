# ----------------------------------------------------------------------------
# window_cover.py : DRC windows drawn over several sign-off runs
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import sys

import klayout.db as db


# A window's clip is the same file whichever run drew it, so the boxes of
# its shapes on every layer but the outline name it.
def window_key(path, outline_layer):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == outline_layer:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox()
            boxes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError(f"{path}: no shapes")
    return tuple(sorted(boxes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, required=True, help="windows of the die")
    parser.add_argument("--outline-layer", default="235/0")
    parser.add_argument("folders", nargs="+", help="out folders of the sign-off runs")
    args = parser.parse_args()
    layer, datatype = (int(part) for part in args.outline_layer.split("/"))

    # Window contents are compared, so every run must have read one GDS.
    layouts = set()
    for folder in args.folders:
        with open(os.path.join(folder, "report.json")) as report:
            inputs = json.load(report)["inputs"]
        layouts.add(tuple(sorted(digest for name, digest in inputs.items() if name.endswith(".gds"))))
    if len(layouts) != 1:
        print(f"the runs read {len(layouts)} different layouts", file=sys.stderr)
        return 1

    seen = set()
    print(f"{'run':40s} {'drawn':>6s} {'new':>5s} {'covered':>8s}")
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print(f"{folder}: no window files", file=sys.stderr)
            return 1
        keys = {window_key(path, (layer, datatype)) for path in files}
        if len(keys) != len(files):
            print(f"{folder}: {len(files)} windows but {len(keys)} distinct boxes", file=sys.stderr)
            return 1
        new = keys - seen
        seen |= keys
        print(f"{folder:40s} {len(keys):6d} {len(new):5d} {len(seen):8d}")
    print(f"covered {len(seen)} of {args.windows} windows ({100.0 * len(seen) / args.windows:.1f}%)")
    return 0 if len(seen) <= args.windows else 1


if __name__ == "__main__":
    sys.exit(main())
