# GDS of the routed block: the DEF streamed with the platform's layer map, and
# each cell's layout taken from the kit's cell GDS.
#
# klayout -zz -r flow/gds.py -rd def_file=F.def -rd out_file=F.gds
#   -rd platform_dir=DIR -rd lefs="TECH.lef CELLS.lef ..." -rd empty=REGEX
#
# The platform ships no layout of the fakeram macros (its configuration lets
# their cells stay empty), so they stay empty cells of their own names, which
# sign-off reads as black boxes. Any other cell without a layout is an error.

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def parameter(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


def_file = parameter("def_file")
out_file = parameter("out_file")
platform = parameter("platform_dir")
lef_files = parameter("lefs").split()
allowed_empty = re.compile(parameter("empty"))
for path in [def_file] + lef_files:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Layer map and reader settings of the platform's technology. Every LEF is
# named by its full path, since the technology's own paths count from the
# folder that the DEF lies in, and a DEF read from elsewhere loses its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
dbu = config.dbu
options.lefdef_config = config

layout = db.Layout()
layout.dbu = dbu
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gave no top cell")

# Cell layouts from the kit, merged into the empty cells of the same name
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
gds_dir = os.path.join(platform, "gds")
for name in sorted(os.listdir(gds_dir)):
    if name.endswith(".gds"):
        layout.read(os.path.join(gds_dir, name), gds_options)

# Library cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index not in used:
        layout.prune_cell(cell_index, -1)

missing = []
kept_empty = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed_empty.fullmatch(cell.name):
            kept_empty.append(cell.name)
        else:
            missing.append(cell.name)
if missing:
    fail("no layout for " + ", ".join(sorted(missing)))

layout.write(out_file)
print(f"gds: {out_file} from {def_file}, {len(list(top.called_cells()))} cells, "
      f"empty as allowed: {', '.join(sorted(kept_empty)) or 'none'}")
