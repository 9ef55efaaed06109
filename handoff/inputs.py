import hashlib
import json
import os
import subprocess
import sys

# python3 inputs.py FLOW_OUT SIGNOFF_OUT LEVEL... -- FILE...
arguments = sys.argv[1:]
split = arguments.index("--")
flow_out, signoff_out, *levels = arguments[:split]
files = arguments[split + 1:]

failures = 0


def report(passed, name, figure):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    if not passed:
        failures += 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# the runs name the flow's files under build/flow, wherever FLOW_OUT points
def in_flow(path):
    return flow_out + path[len("build/flow"):] if path.startswith("build/flow/") else path


# every input is there
missing = [path for path in files if not os.path.isfile(path)]
report(not missing, "inputs", f"{len(files) - len(missing)} of {len(files)} present"
       + (", missing " + ", ".join(missing) if missing else ""))

# the committed views and constraints are as committed
committed = [path for path in files if not path.startswith((flow_out + "/", signoff_out + "/"))]
changed = subprocess.run(["git", "status", "--porcelain", "--", *committed], capture_output=True, text=True,
                         check=True).stdout.split("\n")
changed = [line[3:] for line in changed if line]
report(not changed, "committed inputs", f"{len(committed)} files" + (", changed " + ", ".join(changed) if changed else ""))

# The sign-off run of each level records the checksum of every file that it
# read. The layout files that the hand-off takes from the flow, and the views
# and constraints, must be the ones that the run judged, or its parasitics
# belong to another layout. Other inputs that changed since are noted.
checksums = {}
for level in levels:
    report_file = f"{signoff_out}/{level}/report.json"
    if not os.path.isfile(report_file):
        report(False, f"sign-off run {level}", f"no {report_file}")
        continue
    with open(report_file) as text:
        run = json.load(text)
    recorded = run.get("inputs", {})
    if not recorded:
        report(False, f"sign-off run {level}", f"{report_file} records no inputs")
        continue
    differ = []
    noted = []
    for name, checksum in sorted(recorded.items()):
        path = in_flow(name)
        if not os.path.isfile(path):
            differ.append(f"{path} (missing)")
            continue
        if path not in checksums:
            checksums[path] = sha256(path)
        if checksums[path] == checksum:
            continue
        if path.startswith((flow_out + "/", "views/", "constraints/")):
            differ.append(path)
        else:
            noted.append(path)
    reported = [name for name in run.get("checks", {}) if name not in run.get("not_run", [])]
    report(not differ, f"sign-off run {level}",
           f"verdict {run.get('verdict')}, {len(reported)} checks reported, {len(recorded)} inputs recorded"
           + (", changed since: " + ", ".join(differ) if differ else ", the layout files and views unchanged"))
    for path in noted:
        print(f"NOTE sign-off run {level}: {path} changed since the run")

# the slice's views were written from the layout and constraints of today
for level in levels:
    stamp = f"{flow_out}/{level}/views.inputs"
    if not os.path.isfile(stamp):
        continue
    stale = []
    with open(stamp) as text:
        for line in text:
            checksum, path = line.split()
            path = in_flow(path)
            if not os.path.isfile(path) or sha256(path) != checksum:
                stale.append(path)
    report(not stale, f"views {level}", f"written from the current inputs of {stamp}"
           if not stale else "inputs changed since: " + ", ".join(stale))

print(f"{'PASS' if failures == 0 else 'FAIL'} hand-off inputs: {failures} failed")
sys.exit(0 if failures == 0 else 1)
