# ============================================================================
# gds.py : GDS of the top, cells and partitions merged in
# ============================================================================
# Run as: klayout -zz -rd design=DEF -rd lefs=... -rd cells=... -rd blocks=...
#         -rd empty=REGEX -rd out=... -r gds.py
# A failure raises, since klayout ends a script's sys.exit with status 0.

import os
import re

import pya

LAYERS = ("BOUNDARY : 100/0;DIEAREA : 235/0;"
          "M1 : 19/0;M1.PIN : 19/251;M1.LABEL : 19/2;M2 : 20/0;M2.PIN : 20/251;M2.LABEL : 20/2;"
          "M3 : 30/0;M3.PIN : 30/251;M3.LABEL : 30/2;M4 : 40/0;M4.PIN : 40/251;M4.LABEL : 40/2;"
          "M5 : 50/0;M5.PIN : 50/251;M5.LABEL : 50/2;M6 : 60/0;M6.PIN : 60/251;M6.LABEL : 60/2;"
          "M7 : 70/0;M7.PIN : 70/251;M7.LABEL : 70/2;M8 : 80/0;M8.PIN : 80/251;M8.LABEL : 80/2;"
          "M9 : 90/0;M9.PIN : 90/251;M9.LABEL : 90/2;"
          "V0 : 18/0;V1 : 21/0;V2 : 25/0;V3 : 35/0;V4 : 45/0;V5 : 55/0;V6 : 65/0;V7 : 75/0;"
          "V8 : 85/0;V9 : 95/0")

# ============================================================================
# Library of cell layouts
# ============================================================================
# Standard cells first. A partition's GDS holds the same cells again, which
# are skipped, and vias of its own, which take the partition's name as a
# prefix so that they never meet the top's vias of the same name. Its empty
# macro cells keep their names.
library = pya.Layout()
for path in cells.split():
    library.read(path)
standard = {cell.name for cell in library.each_cell()}

skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split():
    if not os.path.exists(path):
        raise RuntimeError(f"gds: block layout {path} is missing")
    block_layout = pya.Layout()
    block_layout.read(path)
    top_name = block_layout.top_cell().name
    library.read(path, skip)
    for cell in library.each_cell():
        if (cell.name not in standard and cell.name != top_name and not cell.is_empty()
                and not cell.name.startswith(top_name + "_")):
            cell.name = f"{top_name}_{cell.name}"
    standard.update(cell.name for cell in library.each_cell())

# ============================================================================
# Top from its DEF
# ============================================================================
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = ""
lefdef.layer_map = pya.LayerMap.from_string(LAYERS.replace(";", "\n"))
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "DIEAREA"
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_via_geometry = True
lefdef.via_geometry_datatype = 0
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.pins_datatype = 251
lefdef.produce_labels = True
lefdef.labels_suffix = ".LABEL"
lefdef.labels_datatype = 2
lefdef.produce_routing = True
lefdef.routing_datatype = 0
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.dbu = 0.00025

layout = pya.Layout()
layout.dbu = 0.00025
layout.read(design, options)
top = layout.top_cell()

# Cells that the LEFs made hold only their abstracts: they are emptied and
# take the layouts of the library where it has them.
allowed_empty = re.compile(empty)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name.startswith("via"):
        continue
    if cell.name in standard:
        cell.clear()
    elif not allowed_empty.fullmatch(cell.name):
        if cell.child_instances() == 0:
            missing.append(cell.name)
    else:
        cell.clear()

if missing:
    raise RuntimeError("gds: no layout for " + ", ".join(sorted(missing)))

merged_path = out + ".library.gds"
library.write(merged_path)
layout.read(merged_path)
os.remove(merged_path)

# ============================================================================
# Top cell only
# ============================================================================
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
empty_cells = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed_empty.fullmatch(cell.name)]
if empty_cells:
    raise RuntimeError("gds: empty cells " + ", ".join(sorted(empty_cells)))
result.write(out)
print(f"gds: {out} with {sum(1 for _ in result.each_cell())} cells")
