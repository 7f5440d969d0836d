#!/usr/bin/env python3
"""Draw the top's supply straps on TopMetal2 into a partition's GDS.

The top runs its TopMetal2 straps north and south over every partition, and the partition
routes nothing on that layer. The same rectangles drawn here give the partition alone the
layer's density that the kit's rules ask of a block handed over with its fill, and merge
with the top's straps when the top is assembled.
"""
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer", default="134/0", help="TopMetal2, drawing")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--straps", type=float, nargs="+", required=True,
                        help="west and east edge of each strap in a pitch, from the cell's west edge")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        raise SystemExit(f"no cell {args.cell} in {args.gds}")
    number, datatype = (int(value) for value in args.layer.split("/"))
    layer = layout.layer(number, datatype)
    if not cell.begin_shapes_rec(layer).at_end():
        raise SystemExit(f"{args.cell} already has shapes on {args.layer}")
    box = cell.bbox()
    west = box.left * layout.dbu
    width = box.width() * layout.dbu
    count = 0
    start = 0.0
    while start < width:
        for low, high in zip(args.straps[0::2], args.straps[1::2]):
            if start + high <= width:
                cell.shapes(layer).insert(db.DBox(west + start + low, box.bottom * layout.dbu,
                                                  west + start + high, box.top * layout.dbu))
                count += 1
        start += args.pitch
    layout.write(args.gds)
    print(f"{count} straps on {args.layer} in {args.cell}")


if __name__ == "__main__":
    main()
