# usage: $PYTHON_EXE tests/checks/drc_coverage.py WINDOW_UM RUN_FOLDER [RUN_FOLDER ...]
# Which of the die's DRC windows (as many columns and rows as WINDOW_UM
# squares would need, each an equal share of the die) the sampled
# draws of sign-off runs have judged, and each draw's verdict on the rules it
# judges.

import json
import math
import pathlib
import sys

import klayout.db as db


def fail(message):
    print(f"drc_coverage: {message}", file=sys.stderr)
    sys.exit(1)


def window_of(gds, size):
    """The grid place of one window, or None where its clipped shapes are too
    few to place it (a window over a black box, which holds only its pins)."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    die = top.dbbox()
    columns, rows = math.ceil(die.width() / size - 1e-6), math.ceil(die.height() / size - 1e-6)
    width, height = die.width() / columns, die.height() / rows
    boxes = []
    for info in layout.layer_infos():
        box = db.Region(top.begin_shapes_rec(layout.layer(info))).bbox().to_dtype(layout.dbu)
        # the window's own shapes are clipped to it; the boundary and long
        # straps that stay whole are left out
        if box.empty() or box.width() > 1.5 * width or box.height() > 1.5 * height:
            continue
        boxes.append(box)
    if not boxes:
        fail(f"no clipped shape in {gds}")
    content = db.DBox()
    for box in boxes:
        content += box
    if content.width() < 0.5 * min(width, die.width()) and content.height() < 0.5 * min(height, die.height()):
        return None
    # the clip keeps shapes that cross the window's edge, about 1 um round, and
    # a black box beside it leaves part of the window empty, so the window is
    # the grid place that the clipped layers' boxes overlap most, summed over
    # the layers
    def overlap(column, row):
        cell = db.DBox(die.left + column * width, die.bottom + row * height,
                       die.left + (column + 1) * width, die.bottom + (row + 1) * height)
        return sum((box & cell).area() for box in boxes)
    candidates = [(column, row)
                  for column in range(math.floor((content.left - die.left) / width), math.ceil((content.right - die.left) / width))
                  for row in range(math.floor((content.bottom - die.bottom) / height), math.ceil((content.top - die.bottom) / height))]
    column, row = max(candidates, key=lambda place: overlap(*place))
    return min(column, columns - 1), min(row, rows - 1), columns * rows


def main():
    if len(sys.argv) < 3:
        fail("usage: drc_coverage.py WINDOW_UM RUN_FOLDER [RUN_FOLDER ...]")
    size = float(sys.argv[1])
    totals = set()
    judged = set()
    unplaced = 0
    failed = False
    print(f"{'draw':48s} {'windows':>8s} {'placed':>7s} {'new':>5s} {'verdict':>8s}")
    for folder in sys.argv[2:]:
        drc = pathlib.Path(folder) / "drc"
        windows = sorted(drc.glob("window*.gds"))
        report = pathlib.Path(folder) / "report.json"
        if not windows or not report.exists():
            fail(f"no windows in {drc} or no report.json in {folder}")
        check = json.loads(report.read_text()).get("checks", {}).get("drc")
        if check is None:
            fail(f"{report} has no drc check")
        places = [window_of(gds, size) for gds in windows]
        totals |= {place[2] for place in places if place is not None}
        places = [place and place[:2] for place in places]
        seen = {place for place in places if place is not None}
        if len(seen) != len(places) - places.count(None):
            fail(f"{drc}: {len(places) - places.count(None)} placed windows map to {len(seen)} grid places")
        new = len(seen - judged)
        judged |= seen
        unplaced += places.count(None)
        failed |= check["status"] != "pass"
        print(f"{folder:48s} {len(windows):8d} {len(seen):7d} {new:5d} {check['status']:>8s}")
    if len(totals) != 1:
        fail(f"the draws are of dies of different window counts: {sorted(totals)}")
    total = totals.pop()
    print(f"judged {len(judged)} of {total} windows ({100.0 * len(judged) / total:.1f}%) by place; "
          f"{unplaced} windows too sparse to place (over a black box) not counted")
    if failed:
        fail("a draw's drc check did not pass")


if __name__ == "__main__":
    main()
