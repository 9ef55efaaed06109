import re
import sys
from collections import Counter

import klayout.db as db

# python gds_contents.py GDS TOP BLOCK BLOCK_GDS NETLIST EMPTY_CELL...
top_gds, design, block, block_gds, netlist, *empty_cells = sys.argv[1:]

failures = 0


def report(passed, name, figure):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    if not passed:
        failures += 1


def finish():
    print(f"{'PASS' if failures == 0 else 'FAIL'} gds contents: {failures} failed")
    sys.exit(0 if failures == 0 else 1)


# instances of each master by module, as the netlist gives them
masters = [block, *empty_cells]
expected = {}
module = None
with open(netlist) as text:
    for line in text:
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            module = match.group(1)
            continue
        match = re.match(r"\s*(\S+)\s+\S+\s*\(", line)
        if module and match and match.group(1) in masters:
            expected[(module, match.group(1))] = expected.get((module, match.group(1)), 0) + 1
if not expected:
    report(False, "netlist", f"no instance of {', '.join(masters)} in {netlist}")
    finish()

layout = db.Layout()
layout.read(top_gds)
tops = [cell.name for cell in layout.top_cells()]
report(tops == [design], "top cell", f"{', '.join(tops)} in {top_gds}")
if tops != [design]:
    finish()

# every cell has layout but the black boxes, which stay empty for their owners' GDS
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
missing = [name for name in masters if not layout.has_cell(name)]
report(not missing, "cells", f"{layout.cells()} cells" + (f", missing {', '.join(missing)}" if missing else ""))
report(empty == sorted(empty_cells), "empty cells", ", ".join(empty) or "none")
if missing:
    finish()

# instances of the block and the black boxes in each module
for (parent, child), count in sorted(expected.items()):
    found = 0
    if layout.has_cell(parent):
        child_index = layout.cell(child).cell_index()
        found = sum(1 for instance in layout.cell(parent).each_inst() if instance.cell_index == child_index)
    report(found == count, f"instances {parent}/{child}", f"{found} in the GDS, {count} in the netlist")


# the merged block against its own GDS: outline, child instances and the
# shapes of its own cell on each layer
def block_summary(source):
    cell = source.cell(block)
    shapes = Counter()
    for index in source.layer_indexes():
        info = source.get_info(index)
        count = cell.shapes(index).size()
        if count:
            shapes[f"{info.layer}/{info.datatype}"] += count
    children = Counter(instance.cell.name for instance in cell.each_inst())
    return cell.dbbox(), shapes, children


block_layout = db.Layout()
block_layout.read(block_gds)
block_tops = [cell.name for cell in block_layout.top_cells()]
if block_tops != [block]:
    report(False, "block", f"{block_gds} has top cells {', '.join(block_tops)}")
    finish()
merged_box, merged_shapes, merged_children = block_summary(layout)
own_box, own_shapes, own_children = block_summary(block_layout)
report(merged_box == own_box, f"{block} outline", f"{merged_box.width():.3f} x {merged_box.height():.3f} um, "
       f"its own GDS {own_box.width():.3f} x {own_box.height():.3f} um")
report(merged_children == own_children, f"{block} instances",
       f"{sum(merged_children.values())} of {len(merged_children)} cells, its own GDS "
       f"{sum(own_children.values())} of {len(own_children)}")
report(merged_shapes == own_shapes, f"{block} shapes",
       f"{sum(merged_shapes.values())} on {len(merged_shapes)} layers, its own GDS "
       f"{sum(own_shapes.values())} on {len(own_shapes)}")

top = layout.cell(design)
box = top.dbbox()
report(True, "outline", f"{box.width():.3f} x {box.height():.3f} um, {len(list(layout.layer_indexes()))} layers")
finish()
