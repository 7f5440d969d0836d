#!/usr/bin/env python3
"""Write the manifest of one level's hand-off folder.

A file that none of the names below covers stops the script. An IR report that is named
but missing, or a mode without any, gets a row that says so.
"""

import argparse
import hashlib
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--level", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--tree", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True, help="short:full, such as slow:slow_1p08V_125C")
parser.add_argument("--ir-modes", nargs="*", default=[])
parser.add_argument("--ir-reports", nargs="*", default=[], help="names of the IR reports that the level should hold")
arguments = parser.parse_args()

level = re.escape(arguments.level)
corners = dict(item.split(":", 1) for item in arguments.corners)
corner = "(?P<corner>" + "|".join(corners) + ")"
mode = "(?P<mode>" + "|".join(arguments.modes) + ")"
views = [
    (rf"{level}\.gds", "layout"),
    (rf"{level}\.lef", "abstract"),
    (rf"{level}_{corner}\.lib", "timing"),
    (rf"{level}\.v", "netlist"),
    (rf"{level}_{corner}\.spef", "parasitics"),
    (rf"{level}_{mode}_{corner}\.sdc", "constraints"),
    (r"ir/.+", "ir_drop"),
]

rows = []
ir_modes = set()
for path in sorted(arguments.folder.rglob("*")):
    name = path.relative_to(arguments.folder).as_posix()
    if path.is_dir() or name == "MANIFEST.tsv":
        continue
    for pattern, view in views:
        match = re.fullmatch(pattern, name)
        if match:
            break
    else:
        sys.exit(f"{arguments.folder}: {name} is no hand-off view of {arguments.level}")
    found = match.groupdict()
    file_mode = found.get("mode", "-")
    if view == "ir_drop":
        file_mode = next((item for item in arguments.ir_modes if item in path.name), "-")
        ir_modes.add(file_mode)
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    rows.append([name, view, corners.get(found.get("corner"), "-"), file_mode, digest])

present = {row[0] for row in rows}
for name in arguments.ir_reports:
    if f"ir/{name}" not in present:
        report_mode = next((item for item in arguments.ir_modes if item in name), "-")
        rows.append([f"ir/{name}", "ir_drop", "-", report_mode, "missing"])
        ir_modes.add(report_mode)
for item in arguments.ir_modes:
    if item not in ir_modes:
        rows.append(["-", "ir_drop", "-", item, "missing"])

with open(arguments.folder / "MANIFEST.tsv", "w") as manifest:
    print("file\tview\tcorner\tmode\tsha256\tcommit\ttree\trun", file=manifest)
    for row in rows:
        print("\t".join(row + [arguments.commit, arguments.tree, arguments.run]), file=manifest)
print(f"{arguments.folder}/MANIFEST.tsv: {len(rows)} rows, commit {arguments.commit} ({arguments.tree}), run {arguments.run}")
