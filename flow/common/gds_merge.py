# ----------------------------------------------------------------------------
# gds_merge.py : final DEF merged with the cells' GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7"))
FLAVOURS = ("R", "L", "SL")

# The SRAMs have no layout in the platform. They stay empty cells, and
# sign-off takes them as black boxes drawn by their LEF pins.
EMPTY_ALLOWED = re.compile(r"^fakeregfile_.*$")

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Merge a DEF with the GDS of its cells.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cells", nargs="*", default=[], help="GDS of hardened blocks")
parser.add_argument("--lefs", nargs="*", default=[], help="LEF of hardened blocks")
args = parser.parse_args()

lef_dir = os.path.join(PLATFORM_DIR, "lef")
gds_dir = os.path.join(PLATFORM_DIR, "gds")
tech = db.Technology()
tech.load(os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt"))

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# LEF paths are given in full, because the technology's own count from the
# DEF's folder and a miss would drop the vias with a warning only.
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] \
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS] \
    + [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeregfile_64x64", "fakeregfile_128x64")] \
    + [os.path.abspath(path) for path in args.lefs]
config.read_lef_with_def = False
config.produce_regions = False
config.produce_placement_blockages = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every master is a ghost cell after the DEF, and each GDS fills those of its
# names. Cells that are already drawn keep their first layout.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
sources = [os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in FLAVOURS] + args.cells
for path in sources:
    layout.read(path, merge)
    print(f"gds_merge: read {path}")

empty, missing = [], []
for cell in layout.each_cell():
    if not cell.is_ghost_cell():
        continue
    if EMPTY_ALLOWED.match(cell.name):
        cell.ghost_cell = False
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
for name in sorted(empty):
    print(f"gds_merge: {name} left empty")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# No timestamps, so that the same layout always gives the same bytes and a
# rebuilt GDS matches the one that sign-off read before.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"gds_merge: wrote {args.out}, {len(list(top.each_inst()))} instances in {args.top}")
