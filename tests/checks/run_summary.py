# usage: python3 tests/checks/run_summary.py SLICE_RUN_FOLDER TOP_RUN_FOLDER
# The verdicts, the timing table by mode and corner, and the main figures of a
# whole sign-off run of both levels, as tables for its record in runs/, read
# from each level's report.json. A missing report, check or figure stops it.

import json
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"run_summary: {message}", file=sys.stderr)
    sys.exit(1)


def load(folder):
    path = pathlib.Path(folder) / "report.json"
    if not path.exists():
        fail(f"no {path}")
    report = json.loads(path.read_text())
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            fail(f"{path} has no {key}")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        fail(f"{report['name']} has no figure {name}")
    return value


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    if len(sys.argv) != 3:
        fail("usage: run_summary.py SLICE_RUN_FOLDER TOP_RUN_FOLDER")
    reports = [load(folder) for folder in sys.argv[1:]]

    print("Verdicts by level::\n")
    for report in reports:
        checks = report["checks"]
        failed = sorted(name for name, check in checks.items() if check["status"] not in ("pass", "n/a"))
        skipped = sorted(name for name, check in checks.items() if check["status"] == "n/a")
        passed = sum(check["status"] == "pass" for check in checks.values())
        print(f"    {report['name']}: {report['verdict']}; {passed} passed"
              + (f"; failed: {', '.join(failed)}" if failed else "")
              + (f"; not applicable: {', '.join(skipped)}" if skipped else "")
              + (f"; not run: {', '.join(report['not_run'])}" if report.get("not_run") else ""))
    print()

    rows = []
    for report in reports:
        for mode in MODES:
            for check in ("setup", "hold"):
                cells = []
                for corner in CORNERS:
                    value = 1000.0 * figure(report, f"{check}_slack_{mode}_{corner}_ns")
                    cells.append(f"{value:+.1f}")
                rows.append([report["name"], mode, check] + cells)
    print("Worst slack in ps:\n")
    print(table(["Level", "Mode", "Check"] + list(CORNERS), rows))
    print()

    rows = []
    for name, unit, scale in (("ir_drop_pct", "%", 1.0), ("ir_drop_mv", "mV", 1.0), ("power_mw", "mW", 1.0),
                              ("placed_cells", "", 1.0), ("cell_area_um2", "um2", 1.0),
                              ("utilisation_pct", "%", 1.0), ("wire_length_um", "um", 1.0),
                              ("router_violations", "", 1.0), ("drc_violations", "", 1.0),
                              ("drc_stock_markers", "(not judged)", 1.0)):
        cells = []
        for report in reports:
            value = figure(report, name) * scale
            cells.append(f"{value:,.3f}".rstrip("0").rstrip(".") + (f" {unit}" if unit else ""))
        rows.append([name] + cells)
    print("Figures:\n")
    print(table(["Figure"] + [report["name"] for report in reports], rows))
    print()

    print("Notes of the ir and drc checks::\n")
    for report in reports:
        for check in ("ir", "drc"):
            if check not in report["checks"]:
                fail(f"{report['name']} has no {check} check")
            for note in report["checks"][check].get("notes", []):
                print(f"    {report['name']} {check}: {note}")


if __name__ == "__main__":
    main()
