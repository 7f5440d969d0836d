#!/usr/bin/env python3
"""Spacing of metal fill to drawn metal on the top metals of the top's merged GDS.

The sign-off command checks the top with each hardened partition as a black box, and the
partition's abstract leaves out its own fill, so neither level's DRC sees the top's
TopMetal1 and TopMetal2 over a partition against the partition's fill on the same layer.
This check reads the top's GDS with the partitions merged in, and holds every fill shape
(datatype 22) on TopMetal1 and TopMetal2 to the kit's 3 um from drawn metal (datatype 0) of
the same layer (TM1Fil.c, TM2Fil.c), fill touching or overlapping drawn metal included.
It stops on a file that it cannot read and on a layer that has no drawn or no fill shape.
"""
import argparse
import sys

import klayout.db as db

# layer, GDS number, least space of fill to drawn metal in um (the kit's design rules)
LAYERS = (("TopMetal1", 126, 3.0), ("TopMetal2", 134, 3.0))
DRAWN = 0
FILL = 22


def fail(message):
    print(f"check_fill_spacing: {message}", file=sys.stderr)
    sys.exit(2)


def region(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    shapes = db.Region(cell.begin_shapes_rec(index))
    shapes.merge()
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the top's GDS with the partitions merged in")
    parser.add_argument("--top", default="tde_top", help="top cell")
    args = parser.parse_args()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if not layout.has_cell(args.top):
        fail(f"{args.gds} has no cell {args.top}")
    cell = layout.cell(args.top)
    dbu = layout.dbu
    misses = 0
    for name, number, space in LAYERS:
        drawn = region(layout, cell, number, DRAWN)
        fill = region(layout, cell, number, FILL)
        if drawn.is_empty() or fill.is_empty():
            fail(f"{name} has {drawn.count()} drawn and {fill.count()} fill shapes in {args.gds}")
        limit = int(round(space / dbu))
        pairs = drawn.separation_check(fill, limit)
        near = fill.interacting(drawn.sized(limit - 1))
        count = near.count()
        print(f"FIGURE tde_top.fill_spacing_{name}_shapes {count}")
        print(f"{name}: {fill.count()} fill shapes, {drawn.count()} drawn shapes; {count} fill shapes "
              f"within {space} um of drawn metal or touching it, {pairs.count()} edge pairs under {space} um")
        if count:
            misses += 1
            where = []
            for polygon in list(near.each())[:3]:
                box = polygon.bbox()
                where.append(f"({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
            print(f"MISS fill: {count} fill shapes on {name} within {space} um of drawn metal, "
                  f"such as those at {', '.join(where)}")
    if misses:
        print("check_fill_spacing: failed")
        sys.exit(1)
    print("check_fill_spacing: passed")


if __name__ == "__main__":
    main()
