# ============================================================================
# gds.py : GDS of a routed level from its DEF and the kit's cells
# ============================================================================
# Run in KLayout as klayout -zz -r flow/gds.py -rd def_file=... -rd cell_gds=...
# -rd layer_map=... -rd out_file=..., with the LEF files in the environment.

import os
import re

import klayout.db as db

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The kit's GDS, and that of any hardened block, stands in for each LEF macro,
# so the cells keep their own drawing and stay instances. All are read into
# one layout, in which a kit cell inside a block is the one already read, so
# that every cell is drawn once.
macro_layout = db.Layout()
macro_options = db.LoadLayoutOptions()
macro_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in cell_gds.split():
    macro_layout.read(path, macro_options)
cell_layouts = [macro_layout]

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# The platform's technology file gives the layer map, pins on datatype 251
# and labels on datatype 2. Its LEF paths count from the DEF's folder, so the
# LEF files are given with full paths instead.
technology = db.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in
                    [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["MACRO_LEFS"].split()]
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
config.read_lef_with_def = False

top_layout = db.Layout()
top_layout.read(def_file, options)
top = top_layout.top_cell()

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each port shape from the DEF also goes on the drawn metal (datatype 0), so
# that the wires of the level above land on metal, and its label goes on the
# pin datatype as in the kit's cells.
PIN, LABEL, DRAWN = 251, 2, 0
for index in top_layout.layer_indexes():
    info = top_layout.get_info(index)
    if info.datatype == PIN and top.shapes(index).size():
        drawn = top_layout.layer(info.layer, DRAWN)
        top.shapes(drawn).insert(db.Region(top.shapes(index)))
    if info.datatype == LABEL and top.shapes(index).size():
        pin = top_layout.layer(info.layer, PIN)
        top.shapes(pin).insert(db.Texts(top.shapes(index)))

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------
# A cell with no drawing of its own came from its LEF alone. A level may
# allow that for macros that have no layout (GDS_ALLOW_EMPTY, a regular
# expression of cell names).
allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
empty = sorted(cell.name for cell in top_layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()
               and not (allowed and re.fullmatch(allowed, cell.name)))
if empty:
    raise RuntimeError(f"cells without a drawing: {' '.join(empty[:10])}")

# No time stamps, so that the same DEF gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
top_layout.write(out_file, save_options)
print(f"gds {out_file}: top {top.name}, {sum(1 for _ in top.each_inst())} instances, "
      f"{top_layout.cells()} cells")
