# ============================================================================
# stream_gds.py  Routed DEF and the kit's cell layouts as one GDS
# ============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cells' layouts")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks, one top cell each")
parser.add_argument("--empty", nargs="*", default=[], help="macros that the kit ships without a layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the technology's layer map
# ----------------------------------------------------------------------------
# The LEF files are named in full here: the technology file gives them
# relative to the DEF's folder, and a DEF read from elsewhere would lose
# its vias with only a warning. A relative path would count from there too.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: the DEF has no cell {args.top}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Each cell that the DEF places takes the kit's drawing in place of its
# LEF abstract.
macros = set()
for path in args.lef[1:]:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {layout.cell(index).name for index in top.called_cells()} & macros
filled = set()
for path in args.cells:
    library = db.Layout()
    library.read(path)
    for name in sorted(placed - filled):
        if not library.has_cell(name):
            continue
        cell = layout.cell(name)
        cell.clear()
        cell.copy_tree(library.cell(name))
        filled.add(name)

# ----------------------------------------------------------------------------
# Hardened blocks and empty macros
# ----------------------------------------------------------------------------
# The block's GDS is read into the layout as it is, so that its cell stays
# exactly as drawn in its library. Its kit cells and vias take the names,
# and so the drawings, that the top already holds.
for path in args.blocks:
    library = db.Layout()
    library.read(path)
    name = library.top_cell().name
    if name not in placed:
        sys.exit(f"stream_gds: the DEF places no {name} from {path}")
    abstract = layout.cell(name).cell_index()
    layout.rename_cell(abstract, f"{name}_abstract")
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)
    block = layout.cell(name).cell_index()
    copies = [inst for inst in layout.cell(args.top).each_inst() if inst.cell_index == abstract]
    for inst in copies:
        inst.cell_index = block
    layout.delete_cell(abstract)
    filled.add(name)
    print(f"stream_gds: {len(copies)} copies of {name} from {path}")

# The macros without a layout stay as empty cells, so that the checks see
# them as black boxes at their places.
for name in sorted(placed - filled):
    if any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
        layout.cell(name).clear()
        filled.add(name)

missing = sorted(placed - filled)
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells, first {missing[0]}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Port shapes come on the pin datatype alone. They are drawn on the metal
# datatype too, so that the checks see the metal under each port label.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

# No time stamps, so that the same layout streams to the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"stream_gds: {len(filled)} cell layouts, {copied} pin shapes, top {args.top} -> {args.out}")
