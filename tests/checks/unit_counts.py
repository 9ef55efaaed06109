#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LEVELS = ("amc_slice", "emory_amc")

# unit, module, instance paths, modules left as black boxes
UNITS = {
    "amc_slice": [
        ("ingress", "amc_ingress", ["u_coalescer.u_ingress"], []),
        ("request queue", "amc_request_queue", ["u_coalescer.u_queue"], []),
        ("sort", "amc_sort", ["u_coalescer.u_sort"], []),
        ("neighbour compare", "amc_neighbour_compare", ["u_coalescer.u_compare"], []),
        ("sorted-request FIFO", "amc_sorted_fifo", ["u_coalescer.u_fifo"], []),
        ("merge", "amc_merge", ["u_coalescer.u_merge"], []),
        ("write reorder", "amc_write_reorder", ["u_coalescer.u_reorder"], []),
        ("coalescer, between its units", "amc_coalescer", ["u_coalescer"],
         ["amc_ingress", "amc_request_queue", "amc_sort", "amc_neighbour_compare", "amc_sorted_fifo",
          "amc_merge", "amc_write_reorder"]),
        ("burst queue", "amc_burst_queue", ["u_burst_queue"], []),
        ("read tracker", "amc_read_tracker", ["u_read_tracker"], []),
        ("read reorder", "amc_read_reorder", ["u_read_reorder"], []),
        ("return FIFO", "amc_return_fifo", ["u_return_fifo"], []),
        ("reset pin register and the rest", "amc_slice", [""],
         ["amc_coalescer", "amc_burst_queue", "amc_read_tracker", "amc_read_reorder", "amc_return_fifo"]),
    ],
    "emory_amc": [
        ("arbiter", "amc_arbiter", ["u_hub.u_arbiter"], []),
        ("skid FIFO and command registers", "amc_command_port", ["u_hub.u_command_port"], []),
        ("return order", "amc_return_order", ["u_hub.u_return_order"], []),
        ("return buffer", "amc_return_buffer", ["u_hub.u_return_buffer"], []),
        ("capture and return bus registers", "amc_hub", ["u_hub"],
         ["amc_arbiter", "amc_command_port", "amc_return_order", "amc_return_buffer"]),
        ("pair stages", "amc_pair_stage", ["u_pair_west", "u_pair_east"], []),
        ("return bus spine registers", "amc_spine_register", ["u_return_west", "u_return_east"], []),
        ("ring node", "amc_ring_node", ["u_ring"], []),
        ("reset synchronizers", "amc_reset_sync", ["u_reset_sync", "u_ring_reset_sync"], []),
        ("reset distribution and the rest", "emory_amc", [""],
         ["amc_hub", "amc_pair_stage", "amc_spine_register", "amc_ring_node", "amc_reset_sync"]),
    ],
}

LEVEL_TITLES = {"amc_slice": "Slice", "emory_amc": "Top"}

# stages of the layout flow, each with the checkpoint that it writes
FLOW_STAGES = {
    "amc_slice": [("floorplan", "2_floorplan.def"), ("scan", "3_scan.def"), ("place", "4_place.def"),
                  ("cts", "4_cts.def"), ("route", "final.def")],
    "emory_amc": [("floorplan", "2_floorplan.def"), ("scan", "3_scan.def"), ("place", "4_place.def"),
                  ("cts", "4_cts.def"), ("route", "5_route.def"), ("eco", "final.def")],
}
STAGE_NAMES = {
    "floorplan": "floorplan",
    "scan": "scan",
    "place": "placement",
    "cts": "clock tree",
    "route": "routing",
    "eco": "ECO",
}
KINDS = [
    ("flops", "flops"),
    ("clock_gates", "clock gates"),
    ("logic", "logic"),
    ("ties", "tie cells"),
    ("clock_tree", "clock tree buffers"),
    ("buffers", "other buffers"),
    ("hold", "hold cells"),
]
COUNT_KEYS = ("cells", "logic", "flops", "memories", "clock_gates", "blocks")
INSTANCE_LINE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


class InputError(Exception):
    pass


def slug(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def jobs():
    """Folder, register policy, module and black boxes of each synthesis."""
    rows = []
    for level in LEVELS:
        rows.append((f"{level}/level", "keep", level, []))
        rows.append((f"{level}/level_free", "free", level, []))
        for name, module, _, boxes in UNITS[level]:
            rows.append((f"{level}/{slug(name)}", "keep", module, boxes))
    return rows


def read_counts(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    counts = {}
    for line in lines:
        match = re.fullmatch(r"(\w+) (\d+)", line)
        if not match:
            raise InputError(f"{path}: unparsed line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    missing = [key for key in COUNT_KEYS if key not in counts]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return counts


def kind_of(cell, instance=""):
    if cell.startswith("fakeregfile"):
        return "memories"
    if "_ASAP7_75t_" not in cell:
        return "blocks"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "fill"
    if re.match(r"(DFF|SDF)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock_gates"
    if re.match(r"clk(buf|load)", instance):
        return "clock_tree"
    if cell.startswith("HB"):
        return "hold"
    if cell.startswith("BUF"):
        return "buffers"
    if cell.startswith("TIE"):
        return "ties"
    return "logic"


def flat_cells(path):
    """Kind and instance path of each cell of a flat netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    cells = []
    for line in text.splitlines():
        if not line.endswith("(") or line.lstrip().split(" ", 1)[0] in KEYWORDS:
            continue
        match = INSTANCE_LINE.match(line)
        if not match:
            raise InputError(f"{path}: unparsed instance line '{line.strip()}'")
        instance = match.group(2).lstrip("\\")
        cells.append((kind_of(match.group(1), instance), instance))
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells


def unit_of(instance, prefixes):
    """The unit whose instance path is the longest that holds the cell."""
    best = None
    for prefix, unit in prefixes:
        if prefix == "" or instance == prefix or instance.startswith(prefix + "."):
            if best is None or len(prefix) > len(best[0]):
                best = (prefix, unit)
    return best[1]


def read_figures(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    figures = {}
    for line in lines:
        match = re.fullmatch(r"(\w+) (-?[\d.]+)", line)
        if not match:
            raise InputError(f"{path}: unparsed line '{line}'")
        figures[match.group(1)] = float(match.group(2))
    for key in ("cells", "flops", "buffers", "taps", "cell_area_um2"):
        if key not in figures:
            raise InputError(f"{path}: no {key}")
    return figures


def grid(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,}"


def signed(value):
    return f"{value:+,}" if value else "0"


def level_section(level, build):
    level_counts = read_counts(build / level / "level" / "reports" / "synth.counts")
    cells = flat_cells(build / level / "level" / "1_synth.v")
    if len(cells) != level_counts["cells"]:
        raise InputError(f"{level}: the netlist holds {len(cells)} cells and the counts {level_counts['cells']}")

    prefixes = []
    for name, _, instances, _ in UNITS[level]:
        prefixes += [(instance, name) for instance in instances]
    flat = {name: dict.fromkeys(COUNT_KEYS, 0) for name, *_ in UNITS[level]}
    unnamed = 0
    for kind, instance in cells:
        if kind in ("flops", "clock_gates", "memories", "blocks"):
            flat[unit_of(instance, prefixes)][kind] += 1
        elif re.fullmatch(r"_\d+_", instance):
            unnamed += 1

    rows = []
    total = dict.fromkeys(COUNT_KEYS, 0)
    mismatched = []
    for name, _, instances, _ in UNITS[level]:
        counts = read_counts(build / level / slug(name) / "reports" / "synth.counts")
        alone = {key: counts[key] * len(instances) for key in COUNT_KEYS}
        alone["cells"] -= alone["blocks"]
        for key in COUNT_KEYS:
            total[key] += alone[key]
        if any(alone[key] != flat[name][key] for key in ("flops", "clock_gates", "memories")):
            mismatched.append(name)
        places = ", ".join(f"``{instance}``" if instance else "level" for instance in instances)
        rows.append([name, places, number(alone["cells"]), number(alone["logic"]), number(alone["flops"]),
                     number(alone["clock_gates"]), number(alone["memories"]), number(flat[name]["flops"])])
    flat_flops = sum(unit["flops"] for unit in flat.values())
    if flat_flops != level_counts["flops"]:
        raise InputError(f"{level}: {flat_flops} flops were placed in units, of {level_counts['flops']}")
    rows.append(["sum of the units", "", number(total["cells"]), number(total["logic"]), number(total["flops"]),
                 number(total["clock_gates"]), number(total["memories"]), number(flat_flops)])
    level_cells = level_counts["cells"] - level_counts["blocks"]
    rows.append(["level synthesized whole", "", number(level_cells), number(level_counts["logic"]),
                 number(level_counts["flops"]), number(level_counts["clock_gates"]),
                 number(level_counts["memories"]), number(level_counts["flops"])])
    free_counts = read_counts(build / level / "level_free" / "reports" / "synth.counts")
    free_cells = free_counts["cells"] - free_counts["blocks"]
    rows.append(["level whole, registers free", "", number(free_cells), number(free_counts["logic"]),
                 number(free_counts["flops"]), number(free_counts["clock_gates"]),
                 number(free_counts["memories"]), ""])

    cell_gap = total["cells"] - level_cells
    logic_gap = total["logic"] - level_counts["logic"]
    text = [
        f"The units add up to {number(total['cells'])} cells, {signed(cell_gap)} against the level synthesized "
        f"whole ({100.0 * cell_gap / level_cells:+.1f}%), and {signed(logic_gap)} of that is logic."
    ]
    if mismatched:
        text.append("The flops, clock gates or memories of a unit alone differ from those of its instances in the "
                    "level for: " + ", ".join(mismatched) + ".")
    else:
        text.append("Every unit alone has the same flops, clock gates and memories as its instances in the level.")
    if unnamed:
        text.append(f"The level's {number(unnamed)} logic cells carry no instance path, so logic is counted by unit "
                    "only in the runs of each unit alone.")
    text.append(f"Without the flow's register policy, which keeps every register of the source, the level has "
                f"{number(level_cells - free_cells)} fewer cells ({number(level_counts['flops'] - free_counts['flops'])} "
                "of them flops).")
    blocks = level_counts["blocks"]
    if blocks:
        text.append(f"The level's counts leave out its {blocks} black boxes (the four slices and the macro).")
    header = ["Unit", "Instances", "Cells", "Logic", "Flops", "Clock gates", "Memories", "Flops in level"]
    return grid(header, rows), text, level_counts


def def_kinds(path):
    """Cells of a layout by kind, from the components of its DEF."""
    kinds = dict.fromkeys(dict(KINDS), 0)
    inside = False
    try:
        with open(path) as text:
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return kinds
                elif inside and line.lstrip().startswith("-"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                    if not match:
                        raise InputError(f"{path}: unparsed component line '{line.strip()}'")
                    kind = kind_of(match.group(2), match.group(1).lstrip("\\"))
                    if kind in kinds:
                        kinds[kind] += 1
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    raise InputError(f"{path}: no end of the components")


def netlist_kinds(path):
    kinds = dict.fromkeys(dict(KINDS), 0)
    for kind, _ in flat_cells(path):
        if kind in kinds:
            kinds[kind] += 1
    return kinds


def flow_section(flow, build, level_counts):
    stage_rows = []
    kind_columns = []
    for level in LEVELS:
        synth_cells = level_counts[level]["cells"] - level_counts[level]["memories"] - level_counts[level]["blocks"]
        column = [("synthesis", synth_cells, None, None)]
        before = synth_cells
        for stage, checkpoint in FLOW_STAGES[level]:
            figures = read_figures(flow / level / "reports" / f"{stage}.figures")
            cells = int(figures["cells"])
            column.append((STAGE_NAMES[stage], cells, cells - before, figures["cell_area_um2"]))
            before = cells
        routed = def_kinds(flow / level / FLOW_STAGES[level][-1][1])
        if sum(routed.values()) != before:
            raise InputError(f"{level}: the routed DEF holds {sum(routed.values())} cells and its figures {before}")
        synthesized = netlist_kinds(build / level / "level" / "1_synth.v")
        if sum(synthesized.values()) != synth_cells:
            raise InputError(f"{level}: {sum(synthesized.values())} cells by kind of {synth_cells}")
        column.append(("taps (outside the cells)", int(figures["taps"]), None, None))
        stage_rows.append(column)
        kind_columns.append((synthesized, routed))

    names = [row[0] for row in max(stage_rows, key=len)]
    rows = []
    for name in names:
        row = [name]
        for column in stage_rows:
            found = [entry for entry in column if entry[0] == name]
            if not found:
                row += ["", "", ""]
                continue
            _, cells, added, area = found[0]
            row += [number(cells), "" if added is None else signed(added), "" if area is None else f"{area:,.1f}"]
        rows.append(row)
    stages = grid(["Stage", "Slice cells", "Added", "Area (um2)", "Top cells", "Added", "Area (um2)"], rows)

    rows = []
    for key, name in KINDS:
        rows.append([name] + [number(kinds[key]) for pair in kind_columns for kinds in pair])
    rows.append(["all cells"] + [number(sum(kinds.values())) for pair in kind_columns for kinds in pair])
    kinds = grid(["Kind", "Slice synthesized", "Slice routed", "Top synthesized", "Top routed"], rows)
    return stages, kinds


def commit_of(paths):
    dirty = subprocess.run(["git", "status", "--porcelain", "--", *paths], capture_output=True, text=True)
    if dirty.returncode != 0:
        raise InputError(f"git status failed: {dirty.stderr.strip()}")
    if dirty.stdout.strip():
        raise InputError("the synthesis inputs differ from the commit:\n" + dirty.stdout.rstrip())
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise InputError(f"git rev-parse failed: {head.stderr.strip()}")
    return head.stdout.strip()


def paragraph(text):
    return textwrap.wrap(text, 116, break_on_hyphens=False)


def table(build, flow, flow_run, out):
    commit = commit_of(["rtl", "constraints", "tools/synth.tcl", "tools/unit_counts.tcl", "tests/checks/unit_counts.py"])
    lines = [f".. generated by make -f tools/units.mk unit-counts (tests/checks/unit_counts.py) at commit {commit}; "
             "do not edit", ""]
    counts = {}
    for level in LEVELS:
        title = f"{LEVEL_TITLES[level]} by unit"
        table_lines, text, counts[level] = level_section(level, build)
        lines += [title, "^" * len(title), ""]
        lines += paragraph(f"Run: ``make -f tools/units.mk unit-counts`` at commit {commit}, one synthesis of "
                           f"``{level}`` whole, one without the register policy and one of each unit alone. A unit "
                           "of several instances was synthesized once and is counted for each. Cells include the "
                           "memories and clock gates.")
        lines += [""] + table_lines + [""] + paragraph(" ".join(text)) + [""]

    stages, kinds = flow_section(flow, build, counts)
    title = "Through the layout flow"
    lines += [title, "^" * len(title), ""]
    lines += paragraph(f"Run: {flow_run}. Cells here leave out the memories, the black boxes, taps and fillers, so "
                       "the synthesis row is the level synthesized whole less its memories and black boxes. The "
                       "area is that of the standard cells and taps.")
    lines += [""] + stages + [""]
    lines += paragraph("By kind, from the synthesized netlist and the components of the last checkpoint of each "
                       "level. Clock tree buffers are those that the tree builder named, and hold cells are the "
                       "kit's hold buffers.")
    lines += [""] + kinds
    Path(out).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("jobs")
    write = sub.add_parser("table")
    write.add_argument("--build", required=True)
    write.add_argument("--flow", required=True)
    write.add_argument("--flow-run", required=True)
    write.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "jobs":
        for folder, registers, module, boxes in jobs():
            print(" ".join([folder, registers, module, *boxes]))
        return 0
    if not args.flow_run.strip():
        print("unit-counts: name the layout run of the flow folder (UNIT_FLOW_RUN)", file=sys.stderr)
        return 1
    try:
        table(Path(args.build), Path(args.flow), args.flow_run, args.out)
    except InputError as error:
        print(f"unit-counts: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
