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
# The kit ships no layout for its SRAMs. Each is streamed from its LEF: the
# pin shapes and labels and the outline are kept, and the obstructions stay
# out, as in the LEF the router saw. With MACRO_PIN_METAL=1 (the default)
# the pins also become drawn metal; with 0 they stay on the pin purpose
# only, so that the macro is a black box to the deck as the kit's SRAM is.
macro_options = tech.load_layout_options
macro_options.lefdef_config.lef_files = [os.path.abspath(words("LEFS")[0])]
macros = pya.Layout()
for lef in words("MACRO_LEFS"):
    macros.read(lef, macro_options)
if os.environ.get("MACRO_PIN_METAL", "1") == "1":
    for index in list(macros.layer_indexes()):
        info = macros.get_info(index)
        if info.datatype != 251:
            continue
        drawn = macros.layer(pya.LayerInfo(info.layer, 0))
        for cell in macros.each_cell():
            cell.shapes(drawn).insert(cell.shapes(index))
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
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(os.environ["OUT"])
print(f"wrote {os.environ['OUT']}: {sum(1 for _ in result.each_cell())} cells")
