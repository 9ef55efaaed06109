# usage: python3 tests/checks/worst_paths.py SIGNOFF_RUN_FOLDER [COUNT]

import pathlib
import re
import sys

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+[-\d.]+\s+)?[-\d.]+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)")
EDGE_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)")
EXTERNAL_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*(input|output) external delay")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def clock_pin(pin):
    return re.search(r"/(CLK|clk)$", pin) is not None


def parse_path(text, source):
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    halves = re.split(r"^\s+-?\d+\.\d+\s+data arrival time\s*$", text, maxsplit=1, flags=re.M)
    if not (start and end and slack) or len(halves) != 2:
        fail(f"a path in {source} lacks its start, end, slack or arrival line")
    launch_lines, capture_lines = (half.splitlines() for half in halves)

    # launch: the clock edge, the clock path up to the launching clock pin or
    # the input's external delay, then the data path
    launch_edge = None
    launch_clock = None
    in_data = False
    cell = wire = 0.0
    for line in launch_lines:
        edge = EDGE_LINE.match(line)
        if edge and launch_edge is None:
            launch_edge = float(edge.group(2))
            continue
        external = EXTERNAL_LINE.match(line)
        if external:
            launch_clock = float(external.group(2)) - float(external.group(1))
            in_data = True
            continue
        pin = PIN_LINE.match(line)
        if not pin:
            continue
        fanout, delay, time, name = pin.groups()
        if not in_data:
            if clock_pin(name):
                launch_clock = float(time)
                in_data = True
            continue
        if fanout is not None and "(in)" not in line:
            cell += float(delay)
        else:
            wire += float(delay)
    if launch_edge is None:
        # a set_max_delay path has no clock edge of its own
        launch_edge = 0.0

    # capture: the clock edge and the arrival at the capturing clock pin
    capture_edge = None
    capture_clock = None
    for line in capture_lines:
        edge = EDGE_LINE.match(line)
        if edge and capture_edge is None:
            capture_edge = float(edge.group(2))
        pin = PIN_LINE.match(line)
        if pin and clock_pin(pin.group(4)):
            capture_clock = float(pin.group(3))
    skew = None
    if launch_clock is not None and capture_clock is not None and capture_edge is not None:
        skew = (capture_clock - capture_edge) - (launch_clock - launch_edge)
    parts = {"cells": cell, "wires": wire}
    if skew is not None:
        parts["clock skew"] = abs(skew)
    return {
        "start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
        "cell": cell, "wire": wire, "skew": skew, "dominant": max(parts, key=parts.get),
    }


def paths_of(report):
    text = report.read_text()
    blocks = [block for block in re.split(r"(?=^Startpoint: )", text, flags=re.M) if block.startswith("Startpoint:")]
    if not blocks:
        fail(f"no path in {report}")
    return [parse_path(block, report) for block in blocks]


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: worst_paths.py SIGNOFF_RUN_FOLDER [COUNT]")
    timing = pathlib.Path(sys.argv[1]) / "timing"
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 5
    sessions = sorted(path for path in timing.glob("*/*") if path.is_dir())
    if not sessions:
        fail(f"no timing sessions under {timing}")
    for session in sessions:
        for kind in ("setup", "hold"):
            report = session / f"{kind}.rpt"
            if not report.exists():
                fail(f"missing {report}")
            paths = sorted(paths_of(report), key=lambda path: path["slack"])[:count]
            title = f"{session.parent.name} {session.name} {kind}"
            rows = [("Start", "End", "Slack (ps)", "Cells (ps)", "Wires (ps)", "Skew (ps)", "Dominant")]
            for path in paths:
                skew = "port" if path["skew"] is None else f"{path['skew'] * 1000:+.0f}"
                rows.append((f"``{path['start']}``", f"``{path['end']}``", f"{path['slack'] * 1000:+.1f}",
                             f"{path['cell'] * 1000:.0f}", f"{path['wire'] * 1000:.0f}", skew, path["dominant"]))
            print("\n".join([title, "~" * len(title), ""] + table(rows) + [""]))


if __name__ == "__main__":
    main()
