# usage: $PYTHON_EXE tests/checks/drc_coverage.py COLUMNS ROWS RUN_FOLDER [RUN_FOLDER ...]
# Which of the die's COLUMNS x ROWS DRC windows the sampled draws of sign-off
# runs have judged, and each draw's verdict on the rules it judges.

import json
import pathlib
import statistics
import sys

import klayout.db as db


def fail(message):
    print(f"drc_coverage: {message}", file=sys.stderr)
    sys.exit(1)


def window_of(gds, columns, rows):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    die = top.dbbox()
    width, height = die.width() / columns, die.height() / rows
    places = []
    for info in layout.layer_infos():
        box = db.Region(top.begin_shapes_rec(layout.layer(info))).bbox().to_dtype(layout.dbu)
        # the window's own shapes are clipped to it; the boundary and long
        # straps that stay whole are left out, and the place most layers
        # agree on is taken, since a layer may hold a few shapes at one side
        if box.empty() or box.width() > 2.0 * width or box.height() > 2.0 * height:
            continue
        places.append((int((box.center().x - die.left) / width), int((box.center().y - die.bottom) / height)))
    if not places:
        fail(f"no clipped shape in {gds}")
    column, row = statistics.mode(places)
    return min(column, columns - 1), min(row, rows - 1)


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_coverage.py COLUMNS ROWS RUN_FOLDER [RUN_FOLDER ...]")
    columns, rows = int(sys.argv[1]), int(sys.argv[2])
    judged = set()
    failed = False
    print(f"{'draw':40s} {'windows':>8s} {'new':>5s} {'verdict':>8s}")
    for folder in sys.argv[3:]:
        drc = pathlib.Path(folder) / "drc"
        windows = sorted(drc.glob("window*.gds"))
        report = pathlib.Path(folder) / "report.json"
        if not windows or not report.exists():
            fail(f"no windows in {drc} or no report.json in {folder}")
        check = json.loads(report.read_text()).get("checks", {}).get("drc")
        if check is None:
            fail(f"{report} has no drc check")
        seen = {window_of(gds, columns, rows) for gds in windows}
        if len(seen) != len(windows):
            fail(f"{drc}: {len(windows)} windows map to {len(seen)} grid places")
        new = len(seen - judged)
        judged |= seen
        failed |= check["status"] != "pass"
        print(f"{folder:40s} {len(windows):8d} {new:5d} {check['status']:>8s}")
    total = columns * rows
    print(f"judged {len(judged)} of {total} windows ({100.0 * len(judged) / total:.1f}%)")
    if failed:
        fail("a draw's drc check did not pass")


if __name__ == "__main__":
    main()
