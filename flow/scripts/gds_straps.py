#!/usr/bin/env python3
"""Fill a partition's TopMetal2 in the lanes between the top's supply straps.

The top runs its TopMetal2 straps north and south over every partition, and the partition
routes nothing on that layer. Fill shapes in the lanes between the straps give the partition
alone the layer's density that the kit's rules ask of a block handed over with its fill.
With --lef the same lanes become obstructions of the partition's abstract, so that the top's
own fill keeps out of them; with --gds they are drawn as fill into its GDS.
"""
import argparse
import re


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
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer", default="134/22", help="TopMetal2, filler")
    parser.add_argument("--lef-layer", default="TopMetal2")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--lanes", type=float, nargs="+", required=True,
                        help="west and east edge of each fill lane in a pitch, from the cell's west edge")
    args = parser.parse_args()

    if args.gds:
        import klayout.db as db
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

    if args.lef:
        text = open(args.lef).read()
        size = re.search(r"MACRO " + re.escape(args.cell) + r"\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
        marker = "  OBS\n"
        if size is None or text.count(marker) != 1:
            raise SystemExit(f"no size or no single OBS section for {args.cell} in {args.lef}")
        if f"LAYER {args.lef_layer} ;" in text[text.index(marker):]:
            raise SystemExit(f"{args.lef} already has obstructions on {args.lef_layer}")
        found = lanes(float(size.group(1)), args.pitch, args.lanes)
        rects = "".join(f"      RECT {low:.3f} 0.000 {high:.3f} {float(size.group(2)):.3f} ;\n" for low, high in found)
        open(args.lef, "w").write(text.replace(marker, f"{marker}    LAYER {args.lef_layer} ;\n{rects}"))
        print(f"{len(found)} lanes added to the obstructions of {args.lef}")


if __name__ == "__main__":
    main()
