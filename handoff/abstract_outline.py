import re
import sys

import klayout.db as db

# python abstract_outline.py BOX_LEF DEF LEF
box_lef, def_file, out_lef = sys.argv[1:]

# the outline, from the header of the DEF
units = None
points = None
with open(def_file) as text:
    for line in text:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("DIEAREA"):
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
        if line.startswith("COMPONENTS"):
            break
if units is None or not points:
    sys.exit(f"no units or die area in the header of {def_file}")
if len(points) == 2:
    (left, bottom), (right, top) = points
    points = [(left, bottom), (left, top), (right, top), (right, bottom)]
outline = db.Polygon([db.Point(x, y) for x, y in points])
box = outline.bbox()


def microns(value):
    return f"{value / units:g}"


def to_box(fields):
    return db.Box(*(round(float(field) * units) for field in fields))


polygon_text = "POLYGON " + " ".join(f"{microns(point.x)} {microns(point.y)}" for point in outline.each_point_hull()) + " ;"

# Each obstruction that covers the bounding box becomes the outline. Any other
# obstruction, and every pin shape, must lie inside the outline already.
lines = open(box_lef).read().split("\n")
section = None
cut = 0
faults = []
for number, line in enumerate(lines):
    fields = line.split()
    if fields[:1] == ["PIN"]:
        section = "pin " + fields[1]
    elif fields[:1] == ["OBS"]:
        section = "obstruction"
    elif fields[:1] == ["LAYER"] and section:
        layer = fields[1]
    elif fields[:1] == ["RECT"] and section:
        shape = to_box(fields[1:5])
        if section == "obstruction" and shape == box:
            lines[number] = line[: len(line) - len(line.lstrip())] + polygon_text
            cut += 1
        elif not (db.Region(shape) - db.Region(outline)).is_empty():
            faults.append(f"{section} shape {' '.join(fields[1:5])} on {layer} lies outside the outline")
    elif fields[:1] == ["POLYGON"] and section:
        faults.append(f"{section} has a polygon on {layer}, which is not checked against the outline")
    elif fields[:1] == ["END"] and len(fields) == 1 and section == "obstruction":
        section = None

if outline.num_points_hull() > 4 and cut == 0:
    faults.append(f"no obstruction of {box_lef} covers the bounding box")
for fault in faults:
    print(f"FAIL outline: {fault}")
if faults:
    sys.exit(1)
with open(out_lef, "w") as lef:
    lef.write("\n".join(lines))
print(f"PASS outline: {out_lef}, {cut} obstructions cut back to an outline of {outline.num_points_hull()} corners, "
      f"{outline.area() / units ** 2:g} um2 of a {microns(box.width())} x {microns(box.height())} um box")
