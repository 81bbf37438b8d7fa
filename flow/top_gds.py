# ============================================================================
# top_gds.py : stream the top with cells, SRAMs and the slice layout
# ============================================================================
# klayout -zz -r flow/top_gds.py with DEF, OUT, TECH_LYT, LEFS, CELL_GDS,
# MACRO_LEFS, MACRO_GDS and BLOCK_GDS in the environment.

import os
import sys

import pya


def words(name):
    return os.environ.get(name, "").split()


tech = pya.Technology()
tech.load(os.environ["TECH_LYT"])
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in words("LEFS")]
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# SRAM layouts
# ----------------------------------------------------------------------------
# The kit ships no layout for its SRAMs, and its own platform leaves their
# cells empty in the GDS (GDS_ALLOW_EMPTY = fakeram.* in the kit's
# config.mk): the sign-off takes each as a black box of its LEF pins. With
# MACRO_LAYOUT=empty (the default) the plane buffer's register file cells
# stay empty, as the slice's SRAM cells do in the slice GDS (flow/gds.py);
# with MACRO_LAYOUT=metal they are streamed from the LEF with the pins as
# drawn metal, as up to the eighth build.
macro_layout = os.environ.get("MACRO_LAYOUT", "empty")
if macro_layout not in ("empty", "metal"):
    sys.exit(f"ERROR: MACRO_LAYOUT={macro_layout}: empty or metal")
macro_options = tech.load_layout_options
macro_options.lefdef_config.lef_files = [os.path.abspath(words("LEFS")[0])]
macros = pya.Layout()
for lef in words("MACRO_LEFS"):
    macros.read(lef, macro_options)
if macro_layout == "metal":
    for index in list(macros.layer_indexes()):
        info = macros.get_info(index)
        if info.datatype != 251:
            continue
        drawn = macros.layer(pya.LayerInfo(info.layer, 0))
        for cell in macros.each_cell():
            cell.shapes(drawn).insert(cell.shapes(index))
else:
    for cell in macros.each_cell():
        cell.clear_shapes()
macros.write(os.environ["MACRO_GDS"])

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top_name = layout.top_cell().name

# Cells come from their GDS, not from the abstracts read with the DEF. The
# hardened blocks come last and replace the empty cells of their names; the
# kit cells inside them are the same layouts as the top's.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in words("CELL_GDS") + [os.environ["MACRO_GDS"]]:
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in words("BLOCK_GDS"):
    layout.read(path, block_options)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# The kit's SRAM cells, the top's and those inside the slices, are empty by
# intent with MACRO_LAYOUT=empty
empty_allowed = {cell.name for cell in macros.each_cell()}
for path in words("BLOCK_GDS"):
    block = pya.Layout()
    block.read(path)
    empty_allowed |= {cell.name for cell in block.each_cell()
                      if cell.is_empty() and cell.name.startswith("fakeram")}

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (macro_layout == "empty" and cell.name in empty_allowed):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(os.environ["OUT"])
print(f"wrote {os.environ['OUT']}: {sum(1 for _ in result.each_cell())} cells")
