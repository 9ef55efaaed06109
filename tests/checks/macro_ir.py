#!/usr/bin/env python3
import csv
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.5
NETS = {"VDD": "POWER", "VSS": "GROUND"}


def supply_volts(ir_dir):
    """The supply that the sign-off IR run solved VDD at, from its own log."""
    log = ir_dir / "VDD.log"
    text = log.read_text()
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    if not match or "SCRIPT FINISHED" not in text:
        raise ValueError(f"{log} states no supply voltage or did not finish")
    return float(match.group(1))


def worst_drop(path, instance, kind, supply):
    """The largest drop from the rail at any pin of the instance, in volts, and where it is."""
    worst = None
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        missing = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"} - set(rows.fieldnames or [])
        if missing:
            raise ValueError(f"{path} lacks the columns {', '.join(sorted(missing))}")
        for row in rows:
            if row["Instance"].replace("\\", "") != instance:
                continue
            try:
                volts = float(row["Voltage"])
                place = f"{row['Terminal']} on {row['Layer']} at ({float(row['X location']):g}, {float(row['Y location']):g})"
            except (TypeError, ValueError):
                raise ValueError(f"{path}: cannot parse the row {row}")
            drop = supply - volts if kind == "POWER" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, place)
    if worst is None:
        raise ValueError(f"{path} has no pin of {instance}")
    return worst


def main():
    ir_dir = Path(sys.argv[1])
    instance = sys.argv[2] if len(sys.argv) > 2 else "u_phy"
    failures = 0
    supply = None
    if not ir_dir.is_dir():
        print(f"FAIL macro ir supply: could not run: {ir_dir} does not exist, so the level's sign-off run has not reached its ir check")
        failures += 1
    else:
        try:
            supply = supply_volts(ir_dir)
            print(f"PASS macro ir supply: {supply:g} V, as the sign-off IR run solved VDD")
        except (OSError, ValueError) as error:
            print(f"FAIL macro ir supply: could not run: {error}")
            failures += 1
    for net, kind in NETS.items():
        if supply is None:
            break
        try:
            drop, place = worst_drop(ir_dir / f"{net}.voltage.csv", instance, kind, supply)
        except (OSError, ValueError) as error:
            print(f"FAIL macro ir {net}: could not run: {error}")
            failures += 1
            continue
        share = 100.0 * drop / supply
        passed = share <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} macro ir {net}: {share:.3f}% of {supply:g} V ({1e3 * drop:.2f} mV) "
              f"at {instance} {place} (at most {LIMIT_PCT:g}%)")
    print(f"{'PASS' if failures == 0 else 'FAIL'} macro ir of {instance}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
