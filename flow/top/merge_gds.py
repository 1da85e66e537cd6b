"""The top's GDS: its DEF streamed with the platform's layer map, with each
cell's layout from the cell libraries and each bank's from the routed bank."""

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
cell_gds_files = os.environ["GDS_FILES"].split()
block_gds_files = os.environ["BLOCK_GDS_FILES"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# DEF by the platform's technology
# The LEF files are given by absolute path, because the technology file
# names them relative to the DEF's folder, and none is read from that folder,
# which holds the top's copy of the bank's abstract.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Cells from their own layouts
# The LEF shapes of every macro are cleared first. The blocks' GDS files are
# read last and overwrite what they hold, so the standard cells inside a bank
# are not laid twice over the libraries' copies.
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in cell_gds_files:
    layout.read(path)
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds_files:
    layout.read(path, block_options)

used = set(layout.cell(index).name for index in top.called_cells())
empty = sorted(
    name
    for name in used & macros
    if layout.cell(name).is_empty() and not allow_empty.search(name)
)
if empty:
    sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# No dates in the file, so that a layout written again is the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(os.environ["OUTPUT_GDS"], save)
print(f"merge_gds: {top.name} with {len(used)} cells written to {os.environ['OUTPUT_GDS']}")
