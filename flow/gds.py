# ============================================================================
# gds.py : partition GDS from its DEF and the cell layouts
# ============================================================================

import re
import sys

import pya

lef_files = lefs.split()
layout_files = layouts.split()

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here with its full path, or the vias would be lost.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in the DEF")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The cells that the LEF abstracts gave are emptied and filled again from the
# kit's layouts. Vias and the top cell stay as the DEF made them.
macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))

for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

for layout_file in layout_files:
    layout.read(layout_file)

# A cell left empty has no layout in the kit. Only the register files may be
# so, and they stay as empty instances for the checks to treat as black boxes.
allowed = re.compile(empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + " ".join(sorted(missing)))

# ----------------------------------------------------------------------------
# Top cell and what it calls, alone
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out)
print(f"gds: wrote {out} with {len(list(result.each_cell()))} cells")
