#!/usr/bin/env python3
"""Fill a partition's TopMetal2 in the lanes between the top's supply straps.

The top runs its TopMetal2 straps north and south over every partition, and the partition
routes nothing on that layer. Fill shapes in the lanes between the straps give the partition
alone the layer's density that the kit's rules ask of a block handed over with its fill.
"""
import argparse

import klayout.db as db


def lanes(width, pitch, edges):
    found = []
    start = 0.0
    while start < width:
        for low, high in zip(edges[0::2], edges[1::2]):
            if start + high <= width:
                found.append((start + low, start + high))
        start += pitch
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer", default="134/22", help="TopMetal2, filler")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--lanes", type=float, nargs="+", required=True,
                        help="west and east edge of each fill lane in a pitch, from the cell's west edge")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        raise SystemExit(f"no cell {args.cell} in {args.gds}")
    number, datatype = (int(value) for value in args.layer.split("/"))
    layer = layout.layer(number, datatype)
    if not cell.begin_shapes_rec(layout.layer(number, 0)).at_end() or not cell.begin_shapes_rec(layer).at_end():
        raise SystemExit(f"{args.cell} already has shapes on layer {number}")
    box = cell.bbox()
    west = box.left * layout.dbu
    bottom = box.bottom * layout.dbu
    top = box.top * layout.dbu
    found = lanes(box.width() * layout.dbu, args.pitch, args.lanes)
    for low, high in found:
        cell.shapes(layer).insert(db.DBox(west + low, bottom, west + high, top))
    layout.write(args.gds)
    print(f"{len(found)} fill lanes on {args.layer} in {args.cell}")


if __name__ == "__main__":
    main()
