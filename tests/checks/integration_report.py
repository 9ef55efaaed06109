#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SETUP_PS = 180
HOLD_PS = 30
CLOCK_TO_OUTPUT_PS = 260
WINDOW_PS = 80
LEAD_PS = (30, 60)
LEVEL_SHARE_PCT = {"emory_amc": 2.5, "amc_slice": 0.5}
RAIL_LIMIT_PCT = 3.0

INPUT_GROUPS = [
    ("command", ("cmd_valid", "cmd_write")),
    ("address", ("cmd_addr",)),
    ("write data", ("wr_data",)),
    ("byte mask", ("wr_mask",)),
    ("reset", ("rst_n",)),
]
OUTPUT_GROUPS = [
    ("read data", ("rd_valid", "rd_data")),
    ("ready", ("cmd_ready",)),
]


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


def line_of(text, path, pattern):
    """The groups of the one line of a log that the pattern matches."""
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise InputError(f"{path}: {len(found)} lines match '{pattern}', one expected")
    return found[0]


def pin_group(pin, groups):
    bus = re.sub(r"\[\d+\]$", "", pin)
    for name, buses in groups:
        if bus in buses:
            return name
    raise InputError(f"the pin {pin} belongs to no group of the macro")


def flat_timing(log_dir, corner):
    """Worst setup and hold slack at the macro's inputs and outputs, as the flat timing check logged them."""
    path = Path(log_dir) / f"flat_timing_func_{corner}.log"
    text = read_text(path)
    line_of(text, path, rf"^(PASS|FAIL) flat timing func {corner}: (\d+) failed$")
    figures = {}
    for side, total in (("inputs", 605), ("outputs", 514)):
        for check in ("setup", "hold"):
            verdict, slack, pin, timed, pins = line_of(
                text, path,
                rf"^(PASS|FAIL) func {corner} macro {side} {check}: worst (-?[\d.]+) ps at u_phy/(\S+), (\d+) of (\d+) pins timed$")
            if int(timed) != int(pins) or int(pins) != total:
                raise InputError(f"{path}: {timed} of {pins} {side} timed, {total} expected")
            figures[side, check] = (float(slack), pin, verdict)
    return figures


def reset_paths(log_dir, corner):
    """Recovery and removal slack at the macro's rst_n, where the path report holds them."""
    path = Path(log_dir) / f"flat_timing_func_{corner}.paths.rpt"
    text = read_text(path)
    found = {}
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = re.search(r"^Endpoint: u_phy \((recovery|removal) check", block, re.M)
        if not match:
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise InputError(f"{path}: a {match.group(1)} path at u_phy has no slack line")
        found.setdefault(match.group(1), float(slack.group(1)))
    return found


def clock_window(log_dir, mode, corner):
    """The macro's clock against the facing registers; the own checks name a func log by its corner alone."""
    path = Path(log_dir) / (f"clock_window_{corner}.log" if mode == "func" else f"clock_window_{mode}_{corner}.log")
    text = read_text(path)
    line_of(text, path, rf"^(PASS|FAIL) clock window {mode} {corner}: (\d+) failed$")
    lead_verdict, lead, mean = line_of(
        text, path,
        rf"^(PASS|FAIL) {mode} {corner} macro clock lead: (-?[\d.]+) ps before the facing registers' mean (-?[\d.]+) ps")
    window_verdict, macro, least, most, spread = line_of(
        text, path,
        rf"^(PASS|FAIL) {mode} {corner} macro clock window: macro (-?[\d.]+) ps, facing registers (-?[\d.]+) to "
        rf"(-?[\d.]+) ps, (-?[\d.]+) ps apart at most")
    registers = line_of(text, path, rf"^PASS {mode} {corner} facing registers: (\d+) registers")
    return {"lead": float(lead), "mean": float(mean), "macro": float(macro), "least": float(least),
            "most": float(most), "spread": float(spread), "registers": int(registers),
            "verdict": "PASS" if lead_verdict == window_verdict == "PASS" else "FAIL"}


def macro_ir(log_dir):
    path = Path(log_dir) / "macro_ir.log"
    text = read_text(path)
    line_of(text, path, r"^(PASS|FAIL) macro ir of u_phy: (\d+) failed$")
    supply = float(line_of(text, path, r"^PASS macro ir supply: ([\d.]+) V,"))
    rails = {}
    for net in ("VDD", "VSS"):
        verdict, share, millivolts = line_of(
            text, path, rf"^(PASS|FAIL) macro ir {net}: ([\d.]+)% of [\d.]+ V \(([\d.]+) mV\) at u_phy ")
        rails[net] = (float(share), float(millivolts), verdict)
    return supply, rails


def pin_drops(ir_dir, net, supply):
    """Every drop at a supply pin of the macro in the sign-off IR solve, in mV."""
    path = Path(ir_dir) / f"{net}.voltage.csv"
    drops = []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header is None or header[:1] != ["Instance"] or "Voltage" not in header:
                raise InputError(f"{path}: no header with Instance and Voltage")
            column = header.index("Voltage")
            for row in rows:
                if row and row[0].replace("\\", "") == "u_phy":
                    try:
                        volts = float(row[column])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}: cannot parse the row {row}") from None
                    drops.append(1e3 * (supply - volts if net == "VDD" else volts))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    if not drops:
        raise InputError(f"{path} has no pin of u_phy")
    return drops


def level_ir(report_path):
    """Drop on each rail across one level, from the ir check of its sign-off report."""
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path}: {error}") from None
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise InputError(f"{report_path} holds no ir check that ran")
    rails = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"(-?[\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item.get("text", ""))
        if not figure:
            raise InputError(f"{report_path}: cannot parse the ir item {item}")
        rails[match.group(1)] = (float(figure.group(1)), float(figure.group(2)), float(figure.group(3)),
                                 figure.group(4), item["status"])
    if set(rails) != {"VDD", "VSS"}:
        raise InputError(f"{report_path}: the ir check gives the rails {sorted(rails)}, VDD and VSS expected")
    return report.get("name"), rails


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def reflow(text):
    """Paragraphs of prose wrapped again once the figures are in; tables and titles stay as they are."""
    blocks = []
    for block in text.split("\n\n"):
        lines = block.splitlines()
        if lines and not any(line.startswith(("=", "^", "..")) for line in lines) and len(lines) > 1 or \
                (len(lines) == 1 and len(lines[0]) > 116):
            block = textwrap.fill(" ".join(line.strip() for line in lines), 116, break_on_hyphens=False)
        blocks.append(block)
    return "\n\n".join(blocks)


def slack_cell(value, exact):
    return f"{value:+.2f}" if exact else f"at least {value:+.2f}"


def interface_section(args):
    timing = {corner: flat_timing(args.logs, corner) for corner in CORNERS}
    resets = {corner: reset_paths(args.logs, corner) for corner in CORNERS}
    windows = {(mode, corner): clock_window(args.logs, mode, corner) for mode in MODES for corner in CORNERS}

    # group rows: the logged worst pin gives its own group exactly and bounds the others
    def group_rows(groups, side):
        rows = []
        for name, buses in groups:
            cells = [name, ", ".join(f"``{bus}``" for bus in buses)]
            for corner in CORNERS:
                for check, reset_kind in (("setup", "recovery"), ("hold", "removal")):
                    slack, pin, _ = timing[corner][side, check]
                    if name == "reset" and reset_kind in resets[corner]:
                        cells.append(slack_cell(resets[corner][reset_kind], True))
                    else:
                        cells.append(slack_cell(slack, pin_group(pin, groups) == name))
            rows.append(cells)
        return rows

    header = ["Group", "Pins", "SS setup", "SS hold", "FF setup", "FF hold"]
    inputs = table(header, group_rows(INPUT_GROUPS, "inputs"))
    outputs = table(header, group_rows(OUTPUT_GROUPS, "outputs"))
    worst_pins = table(
        ["Corner", "Inputs setup", "Inputs hold", "Outputs setup", "Outputs hold"],
        [[corner] + [f"{timing[corner][key][0]:+.2f} at ``{timing[corner][key][1]}``"
                     for key in (("inputs", "setup"), ("inputs", "hold"), ("outputs", "setup"), ("outputs", "hold"))]
         for corner in CORNERS])
    clocks = table(
        ["Mode and corner", "Macro clock pin", "Facing registers", "Mean lead", "Farthest register", "Result"],
        [[f"{mode} {corner}", f"{w['macro']:.1f}", f"{w['least']:.1f} to {w['most']:.1f} ({w['registers']})",
          f"{w['lead']:.1f}", f"{w['spread']:.1f}", "met" if w["verdict"] == "PASS" else "missed"]
         for (mode, corner), w in windows.items()])
    missing = [f"``rst_n`` {kind} at {corner}" for corner in CORNERS for kind in ("recovery", "removal")
               if kind not in resets[corner]]
    return f"""Macro interface timing
^^^^^^^^^^^^^^^^^^^^^^

Run: {args.run}, commit {args.commit}. The flat timing check times both levels together with the parasitics of
both, in mode ``func``. The slack at an input pin of ``hbm_mc_phy`` is its setup check ({SETUP_PS} ps) or hold
check ({HOLD_PS} ps) in the macro's view. At an output it is the worst path from the macro's clock pin, with its
{CLOCK_TO_OUTPUT_PS} ps clock-to-output, into the capture registers. All 605 inputs and 514 outputs were timed at
both corners. Slack is in ps.

{worst_pins}

The check logs the worst pin of each side alone. That pin's group has that slack exactly, and every other group
has at least that much, which the tables give as "at least". The worst slack of each group on its own is not
in the logs. ``rst_n`` has recovery and removal checks instead of setup and hold, taken from the check's path
report{"" if not missing else " (missing there: " + ", ".join(missing) + ")"}.

{inputs}

{outputs}

The clock arrivals are in ps, each midway between the early and the late arrival. The lead is the facing
registers' mean arrival less the macro's (target {LEAD_PS[0]} to {LEAD_PS[1]} ps), and the farthest register
is the largest distance from the macro's arrival to any facing register (at most {WINDOW_PS} ps). The number of
facing registers is in parentheses. The own checks time the window in ``func``, and the report runs the same
check in ``shift``.

{clocks}
"""


def ir_section(args):
    supply, macro_rails = macro_ir(args.logs)
    pins = {net: pin_drops(args.ir, net, supply) for net in ("VDD", "VSS")}
    for net, drops in pins.items():
        logged = macro_rails[net][1]
        if abs(max(drops) - logged) > 0.01:
            raise InputError(f"the macro ir log gives {logged} mV on {net}, and {args.ir} gives {max(drops):.2f} mV")
    top_name, top = level_ir(args.top_report)
    slice_name, slices = level_ir(args.slice_report)
    if (top_name, slice_name) != ("emory_amc", "amc_slice"):
        raise InputError(f"the reports are of {top_name} and {slice_name}, emory_amc and amc_slice expected")

    macro_rows = []
    for net in ("VDD", "VSS"):
        drops = pins[net]
        mean = sum(drops) / len(drops)
        macro_rows.append([net, str(len(drops)), f"{max(drops):.2f} mV ({100 * max(drops) / (1e3 * supply):.3f}%)",
                           f"{mean:.2f} mV ({100 * mean / (1e3 * supply):.3f}%)", f"{LEVEL_SHARE_PCT['emory_amc']}%"])
    level_rows = []
    for net in ("VDD", "VSS"):
        total = top[net][0] + slices[net][0]
        level_rows.append([net, f"{top[net][0]:.3f}% ({top[net][2]:.1f} mV)", f"{slices[net][0]:.3f}% ({slices[net][2]:.2f} mV)",
                           f"{total:.3f}%", "met" if total <= RAIL_LIMIT_PCT and top[net][0] <= top[net][1]
                           and slices[net][0] <= slices[net][1] else "missed"])
    for level, rails in (("emory_amc", top), ("amc_slice", slices)):
        for net, (_, limit, *_rest) in rails.items():
            if abs(limit - LEVEL_SHARE_PCT[level]) > 1e-9:
                raise InputError(f"the {level} report limits {net} to {limit}%, its share is {LEVEL_SHARE_PCT[level]}%")
    points = {len(drops) for drops in pins.values()}
    one_point = "The solve gives the macro one load point on each net, so the worst and the mean are one figure. " \
        if points == {1} else ""
    return f"""Static IR drop
^^^^^^^^^^^^^^

Run: {args.run}, commit {args.commit}, for the top and the macro. The slice's figures are from
{args.slice_run}. Sign-off solves the static drop at the typical corner ({supply:g} V) with the workload's power.
The macro's figures are read at its supply pins from the top's solve. {one_point}The macro's pins lie in the top,
so they are held to the top's share.

{table(["Rail", "Points", "Worst", "Mean", "Limit"], macro_rows)}

The drops of the two levels add, so the 3% limit of each rail is shared as {LEVEL_SHARE_PCT['emory_amc']}% for the
top and {LEVEL_SHARE_PCT['amc_slice']}% inside a slice. The top's figure is its worst point, the slice's is the
worst point inside it measured from its own pins.

{table(["Rail", "Top (2.5%)", "Slice (0.5%)", "Sum (3%)", "Result"], level_rows)}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the run that made the figures")
    parser.add_argument("commit")
    parser.add_argument("--logs", default="build/checks/own")
    parser.add_argument("--ir", default="build/signoff/emory_amc/ir")
    parser.add_argument("--top-report", default="build/signoff/emory_amc/report.json")
    parser.add_argument("--slice-report", default="build/signoff/amc_slice/report.json")
    parser.add_argument("--slice-run", help="the run that made the slice's figures, if another")
    parser.add_argument("--out", default="doc/integration_results.rst")
    args = parser.parse_args()
    if not args.run.strip() or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        parser.error("a run name and a commit hash are needed")
    args.slice_run = args.slice_run or args.run
    try:
        text = "\n".join([
            f".. generated by make integration-report (tests/checks/integration_report.py) for commit {args.commit}; do not edit",
            "",
            reflow(interface_section(args)),
            reflow(ir_section(args)),
        ])
    except InputError as error:
        print(f"FAIL integration report: {error}")
        return 1
    Path(args.out).write_text(text.rstrip() + "\n")
    print(f"PASS integration report: {args.out} from {args.logs}, {args.ir} and the reports of both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
