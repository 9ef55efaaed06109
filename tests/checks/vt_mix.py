#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
MACROS = {"fakeregfile_64x64", "hbm_mc_phy", "amc_slice"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")


def count_cells(path):
    """Standard cells of one netlist by Vt, without fill and taps; an unknown statement is an error."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    vts = Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split(None, 1)[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot parse '{statement[:80]}'")
        master = match.group(1)
        if master in MACROS or PHYSICAL.match(master):
            continue
        vt = CELL.search(master)
        if not vt:
            raise ValueError(f"{path}: instance {match.group(2)} of unknown master {master}")
        vts[vt.group(1)] += 1
    if not vts:
        raise ValueError(f"{path}: no standard cell")
    return vts


def main():
    failures = 0
    for argument in sys.argv[1:]:
        level, path = argument.split("=", 1)
        try:
            vts = count_cells(path)
        except (OSError, ValueError) as error:
            print(f"FAIL vt mix {level}: could not run: {error}")
            failures += 1
            continue
        total = sum(vts.values())
        share = 100.0 * vts["SL"] / total
        passed = share <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} vt mix {level}: SLVT {share:.1f}% of {total} cells "
              f"(SLVT {vts['SL']}, LVT {vts['L']}, RVT {vts['R']}; at most {LIMIT_PCT:g}%)")
    if len(sys.argv) < 2:
        print("FAIL vt mix: no netlist given")
        failures += 1
    print(f"{'PASS' if failures == 0 else 'FAIL'} vt mix: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
