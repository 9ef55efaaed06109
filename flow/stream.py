import re
import sys

import pya

# klayout -zz -rd design=TOP -rd def_file=DEF -rd gds_file=GDS -rd technology=LYT
#   -rd lef_files="LEF ..." -rd cell_gds="GDS ..." -rd allow_empty=REGEX -r flow/stream.py

lefs = lef_files.split()
macros = set()
for path in lefs:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

# the technology's LEF paths count from the DEF's folder, so every LEF is named
# by its full path here
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(design):
    sys.exit(f"{def_file} holds no cell {design}")

# the cells' abstracts give way to their layouts
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

allowed = re.compile(allow_empty) if allow_empty else None
faults = []
for cell in final.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        faults.append(f"cell {cell.name} has no layout")
    if cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is placed nowhere")
for fault in faults:
    print(fault)
if faults:
    sys.exit(1)

# no time stamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)
print(f"wrote {gds_file}: {sum(1 for _ in final.each_cell())} cells")
