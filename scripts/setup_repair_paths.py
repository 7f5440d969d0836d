#!/usr/bin/env python3
"""The setup-repair cells of a level by the block of the endpoint of their worst setup path.

Reads the list that setup_repair_paths.tcl writes (cell, endpoint pin or port, slack in ns,
or '-' twice for a cell on no timed path) and prints, for each block, the number of cells
and the worst and median slack of their paths. It stops on a line it cannot read.
"""
import collections
import re
import sys


def block(endpoint):
    name = endpoint.replace("\\", "")
    if "/" not in name:
        return "output port " + re.sub(r"\[.*", "", name)
    instance = name.rsplit("/", 1)[0]
    if "." in instance:
        return instance.split(".")[0]
    if re.match(r"u_glcm\d+$", instance):
        return "partition inputs (u_glcm*)"
    return "top-level registers"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: setup_repair_paths.py LIST")
    groups = collections.defaultdict(list)
    untimed = 0
    with open(sys.argv[1]) as file:
        for number, line in enumerate(file, start=1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{sys.argv[1]}:{number}: unreadable line {line.rstrip()!r}")
            if fields[1:] == ["-", "-"]:
                untimed += 1
                continue
            try:
                slack = float(fields[2])
            except ValueError:
                sys.exit(f"{sys.argv[1]}:{number}: unreadable slack {fields[2]!r}")
            groups[block(fields[1])].append(slack)
    total = sum(len(slacks) for slacks in groups.values()) + untimed
    if total == 0:
        sys.exit(f"{sys.argv[1]}: no setup-repair cell")
    print(f"{'endpoint block':32s} {'cells':>6s} {'worst ns':>9s} {'median ns':>10s} {'under 0.5 ns':>13s}")
    for name, slacks in sorted(groups.items(), key=lambda item: -len(item[1])):
        slacks.sort()
        close = sum(1 for slack in slacks if slack < 0.5)
        print(f"{name:32s} {len(slacks):6d} {slacks[0]:9.3f} {slacks[len(slacks) // 2]:10.3f} {close:13d}")
    print(f"{'on no timed path':32s} {untimed:6d}")
    print(f"{'all':32s} {total:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
