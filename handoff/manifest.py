import datetime
import fnmatch
import hashlib
import json
import os
import subprocess
import sys

# python3 manifest.py HANDOFF_OUT FLOW_OUT SIGNOFF_OUT FOLDER...
handoff_out, flow_out, signoff_out, *folders = sys.argv[1:]

# what made each file, by its path in the hand-off
makers = [
    ("gds/emory_amc.gds", f"flow stage gds of the top ({flow_out}/emory_amc/final.gds), slices merged"),
    ("netlist/emory_amc.v", f"{flow_out}/amc_slice/final.v (route stage of the slice) and "
                            f"{flow_out}/emory_amc/final.v (ECO stage of the top), joined"),
    ("parasitics/amc_slice_*.spef", "sign-off run amc_slice, parasitics/CORNER.spef"),
    ("parasitics/emory_amc_*.spef", "sign-off run emory_amc, parasitics/CORNER.spef"),
    ("views/hbm_mc_phy*", "views/ as committed, written by views/make_phy_views.tcl"),
    ("views/amc_slice*", f"flow stage views of the slice ({flow_out}/amc_slice/views, flow/slice/views.tcl)"),
    ("views/emory_amc.lef", "handoff/top_views.tcl (abstract) on the ECO stage's database, cut back to the "
                            "outline by handoff/abstract_outline.py"),
    ("views/emory_amc_*.lib", "handoff/top_views.tcl, one corner a session, on the ECO stage's database and "
                              "sign-off run emory_amc's parasitics of the corner"),
    ("constraints/*.sdc", "constraints/ as committed"),
    ("budgets/*", "make handoff-budgets-reports"),
    ("timing/*", "make handoff-timing-reports"),
    ("reports/view_constraints/*.sdc", "constraints/ without set_driving_cell, for the top's views"),
    ("reports/*", "checks and logs of make handoff"),
]


def maker(path):
    for pattern, text in makers:
        if fnmatch.fnmatch(path, pattern):
            return text
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


commit = git("rev-parse", "--short", "HEAD")
changed = [line for line in git("status", "--porcelain", "--untracked-files=no").split("\n") if line]
tree = "clean" if not changed else f"{len(changed)} tracked files changed"

rows = []
unknown = []
for folder in folders:
    root = os.path.join(handoff_out, folder)
    if not os.path.isdir(root):
        sys.exit(f"no folder {root}")
    for directory, _, names in sorted(os.walk(root)):
        for name in sorted(names):
            path = os.path.join(directory, name)
            relative = os.path.relpath(path, handoff_out)
            text = maker(relative)
            if text is None:
                unknown.append(relative)
                continue
            rows.append((relative, os.path.getsize(path), sha256(path), text))
if unknown:
    sys.exit("files of no known origin: " + ", ".join(unknown))
if not rows:
    sys.exit(f"no files in {', '.join(folders)} under {handoff_out}")

runs = []
for level in ("amc_slice", "emory_amc"):
    with open(f"{signoff_out}/{level}/report.json") as text:
        run = json.load(text)
    not_run = run.get("not_run", [])
    reported = [name for name in run.get("checks", {}) if name not in not_run]
    failed = [name for name in reported if run["checks"][name].get("status") == "fail"]
    checks = ", ".join(reported) if len(reported) < 5 else f"{len(reported)} checks"
    runs.append((level, f"signoff {run.get('version')}", run.get("verdict"),
                 f"{checks} reported, failed: {', '.join(failed) or 'none'}, {len(not_run)} not run"))

# the result lines of the budgets and the flat paths, which the manifest
# repeats whatever they say; a report folder without them is no hand-off
results = []
for folder in ("budgets", "timing"):
    if folder not in folders:
        continue
    path = os.path.join(handoff_out, folder, "result.log")
    if not os.path.isfile(path):
        sys.exit(f"no result lines in {path}")
    with open(path) as text:
        found = [line.strip() for line in text if line.startswith(("PASS ", "FAIL "))]
    if not found:
        sys.exit(f"no result lines in {path}")
    results += found

time = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
lines = [
    "Emory-AMC hand-off",
    "==================",
    "",
    f"Written at commit {commit} (tree {tree}) on {time}, from the flow outputs in",
    f"``{flow_out}`` and the sign-off runs in ``{signoff_out}``.",
    "",
    "Sign-off runs",
    "-------------",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Level",
    "     - Command",
    "     - Verdict",
    "     - Checks",
]
for level, command, verdict, checks in runs:
    lines += [f"   * - ``{level}``", f"     - {command}", f"     - {verdict}", f"     - {checks}"]
if results:
    lines += ["", "Budgets and flat timing", "-----------------------", "",
              "The result lines of ``budgets/result.log`` and ``timing/result.log``, as written:", "", "::", ""]
    lines += [f"    {line}" for line in results]
lines += [
    "",
    "Files",
    "-----",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - File",
    "     - Bytes",
    "     - SHA-256",
    "     - Made by",
]
for relative, size, checksum, text in rows:
    lines += [f"   * - ``{relative}``", f"     - {size}", f"     - ``{checksum}``", f"     - {text}"]

with open(os.path.join(handoff_out, "MANIFEST.rst"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print(f"wrote {handoff_out}/MANIFEST.rst: {len(rows)} files, "
      f"{sum(row[1] for row in rows) / 1e9:.2f} GB, commit {commit}, tree {tree}")
