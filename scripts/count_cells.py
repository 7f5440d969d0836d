#!/usr/bin/env python3
"""Count the placed standard cells of routed levels, without fill, tap, decap and antenna
cells and without macros, and the chip's total over the top and its partition copies."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antennanp)")


def count(path, macros):
    text = open(path).read()
    found = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise SystemExit(f"no COMPONENTS in {path}")
    logic = 0
    physical = 0
    blocks = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", found.group(2), re.M):
        if master in macros or not master.startswith("sg13g2_"):
            blocks[master] = blocks.get(master, 0) + 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            logic += 1
    if logic + physical + sum(blocks.values()) != int(found.group(1)):
        raise SystemExit(f"{path}: counted {logic + physical + sum(blocks.values())} of {found.group(1)} components")
    return logic, physical, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="routed DEF of the partition")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--partition-name", default="tde_glcm")
    parser.add_argument("--estimate", type=int, default=73000)
    args = parser.parse_args()

    partition, partition_physical, partition_blocks = count(args.partition, set())
    top, top_physical, top_blocks = count(args.top, {args.partition_name})
    copies = top_blocks.get(args.partition_name, 0)
    if copies == 0:
        raise SystemExit(f"no {args.partition_name} in {args.top}")
    memories = sum(partition_blocks.values()) * copies + sum(
        number for master, number in top_blocks.items() if master != args.partition_name)
    total = top + copies * partition
    print(f"{args.partition_name}: {partition} standard cells ({partition_physical} fill, tap, decap and antenna cells left out)")
    print(f"tde_top: {top} standard cells ({top_physical} left out), {copies} partition copies")
    print(f"chip: {total} standard cells and {memories} memories, {100.0 * (total - args.estimate) / args.estimate:+.1f}% "
          f"against the estimate of {args.estimate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
