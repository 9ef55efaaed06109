import re
import sys

import pya

# klayout -zz -rd design=TOP -rd def_file=DEF -rd gds_file=GDS -rd technology=LYT -rd lef_files="LEF ..."
#   -rd cell_gds="GDS ..." -rd block_gds="GDS ..." -rd allow_empty=REGEX -r flow/top/finish.py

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

# the cells' and blocks' abstracts give way to their layouts
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# The top's via cells take the design's name ahead of theirs: a block's GDS
# holds via cells of the same names with other shapes (VIA_VIA45_1_2_58_58),
# and the first of two cells of one name is kept, so the block would be drawn
# with the top's vias.
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"

# A hardened block's GDS holds its own copies of the kit's cells, which are
# the same as those just read: the block's cell fills its empty abstract, and
# a kit cell that is there already keeps its one copy of each shape.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
blocks = {}
for path in block_gds.split():
    block_layout = pya.Layout()
    block_layout.read(path)
    tops = [cell.name for cell in block_layout.top_cells()]
    if len(tops) != 1 or tops[0] not in macros:
        sys.exit(f"{path} has top cells {tops}, not one block of the design")
    blocks[tops[0]] = path
    abstract = layout.cell(tops[0])
    abstract.name = tops[0] + "_abstract"
    layout.read(path, block_options)
    for instance in list(abstract.each_parent_inst()):
        instance.child_inst().cell_index = layout.cell(tops[0]).cell_index()
    abstract.delete()

# Each block instance must cover the box that the DEF gives it. KLayout places
# a mirrored (FN) instance of a foreign block with its origin at the DEF point,
# one block width west of its box, so every instance is moved onto its box.
placements = {}
with open(def_file) as def_text:
    for line in def_text:
        fields = line.split()
        if len(fields) > 2 and fields[0] == "-" and fields[2] in blocks:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                sys.exit(f"no placement for block instance {fields[1]} in {def_file}")
            placements[(int(match.group(1)), int(match.group(2)))] = (fields[1], match.group(3))
def_units = 1000
with open(def_file) as def_text:
    for line in def_text:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            def_units = int(match.group(1))
            break
top_cell = layout.cell(design)
placed = set()
for instance in list(top_cell.each_inst()):
    name = instance.cell.name
    if name not in blocks:
        continue
    origin = instance.dcplx_trans.disp
    key = (round(origin.x * def_units), round(origin.y * def_units))
    if key not in placements:
        sys.exit(f"block {name} at {origin.x:.3f}, {origin.y:.3f} um matches no DEF placement")
    box = instance.dbbox()
    instance.transform(pya.DCplxTrans(origin.x - box.left, origin.y - box.bottom))
    placed.add(placements[key][0])
missing = {placement[0] for placement in placements.values()} - placed
if missing:
    sys.exit(f"block instances of the DEF not found in the layout: {sorted(missing)}")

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
for name in blocks:
    if not final.has_cell(name) or final.cell(name).is_empty():
        faults.append(f"block {name} has no layout")
for fault in faults:
    print(fault)
if faults:
    sys.exit(1)

# no time stamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)
print(f"wrote {gds_file}: {sum(1 for _ in final.each_cell())} cells, blocks from {', '.join(blocks.values())}")
