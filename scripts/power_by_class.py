#!/usr/bin/env python3
"""Sign-off's power of each instance, summed by the cell classes of count_cells.py.

Reads the per-instance table that the sign-off command's power check writes
(power/instances.tsv in its run folder) and the stage DEFs of both levels, and prints
the power of each class of standard cells, of the memories and of the physical cells
(fill, decap, antenna) for each level. It stops on a row that it cannot read and on a
standard cell that is in the table but not in the level's final layout.
"""
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_cells  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    print(f"power_by_class: {message}", file=sys.stderr)
    sys.exit(1)


def level_power(level, table):
    classes = {}
    for key, cells in level.classes().items():
        for cell in cells:
            classes[cell.replace("\\", "")] = key
    physical = {master for masters in level.physical.values() for master in masters}
    sums = collections.Counter()
    with open(table) as file:
        reader = csv.DictReader(file, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            fail(f"{table}: columns {reader.fieldnames}, expected {list(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{table}:{number}: unreadable power {row.get('total_w')!r}")
            name = row["instance"].replace("\\", "")
            master = row["cell"]
            if name in classes:
                key = classes[name]
            elif master in physical:
                key = "physical"
            elif master in level.macros:
                key = master
            else:
                fail(f"{table}:{number}: {name} ({master}) is not in {level.name}'s final layout")
            sums[key] += watts
    return sums


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--top-ecos", nargs="+", default=["eco"], metavar="FOLDER",
                        help="the top's ECO folders under --top-dir, in the order the ECOs were made")
    parser.add_argument("--partition-power", required=True, help="power/instances.tsv of the partition's run")
    parser.add_argument("--top-power", required=True, help="power/instances.tsv of the top's run")
    parser.add_argument("--lef", default=os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()
    for path in (args.partition_power, args.top_power):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    sizes = count_cells.read_sizes(args.lef)
    partition = count_cells.Level("tde_glcm", count_cells.level_stages(args.partition_dir, None), sizes, set())
    top = count_cells.Level("tde_top", count_cells.level_stages(args.top_dir, None, args.top_ecos), sizes, {"tde_glcm"})
    titles = {key: title for key, title, rule in count_cells.CLASSES}
    for level, table in ((partition, args.partition_power), (top, args.top_power)):
        sums = level_power(level, table)
        print(f"{level.name}: {sum(sums.values()) * 1e3:.4f} mW")
        for key, watts in sorted(sums.items(), key=lambda item: -item[1]):
            print(f"  {titles.get(key, key):40s} {watts * 1e3:8.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
