# ============================================================================
# gds.py : stream the final DEF with cell and SRAM layouts
# ============================================================================
# klayout -zz -r flow/gds.py with DEF, OUT, TECH_LYT, LEFS, CELL_GDS,
# MACRO_LEFS and MACRO_GDS in the environment.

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
# config.mk); the sign-off then takes each as a black box of its LEF pins.
# With MACRO_LAYOUT=empty (the default) the SRAM cells stay empty here too.
# Streamed from the LEF instead (MACRO_LAYOUT=pins, the pin shapes on the
# pin purpose and the outline; MACRO_LAYOUT=metal, the pins also as drawn
# metal, as the seventh and eighth builds did), the deck found 8 M4.S.2
# markers between pins and power stripes 24 nm apart inside the kit's
# fakeram_256x128 abstract on every slice build, and 294 to 394 inside the
# slices at the top; with the cell empty the slice's drc and lvs pass
# (runs/top_build9.rst).
macro_layout = os.environ.get("MACRO_LAYOUT", "empty")
if macro_layout not in ("empty", "pins", "metal"):
    sys.exit(f"ERROR: MACRO_LAYOUT={macro_layout}: empty, pins or metal")
macro_options = tech.load_layout_options
macro_options.lefdef_config.lef_files = [os.path.abspath(words("LEFS")[0])]
macros = pya.Layout()
for lef in words("MACRO_LEFS"):
    macros.read(lef, macro_options)
macro_names = {cell.name for cell in macros.each_cell()}
if macro_layout == "metal":
    for index in list(macros.layer_indexes()):
        info = macros.get_info(index)
        if info.datatype != 251:
            continue
        drawn = macros.layer(pya.LayerInfo(info.layer, 0))
        for cell in macros.each_cell():
            cell.shapes(drawn).insert(cell.shapes(index))
if macro_layout == "empty":
    for cell in macros.each_cell():
        cell.clear_shapes()
macros.write(os.environ["MACRO_GDS"])

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top_name = layout.top_cell().name

# Cells come from their GDS, not from the LEF abstracts read with the DEF.
# Vias that the DEF made into cells stay.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in words("CELL_GDS") + [os.environ["MACRO_GDS"]]:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (macro_layout == "empty" and cell.name in macro_names):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(os.environ["OUT"])
print(f"wrote {os.environ['OUT']}: {sum(1 for _ in result.each_cell())} cells")
