#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        sys.exit(f"fill shapes: no single top cell {args.top or ''} in {args.gds}")
    top = tops[0]

    # Fill pieces are rectilinear polygons, and the extraction takes boxes, so each piece that is
    # not a box is cut into horizontal strips.
    counts = {}
    with open(args.output, "w") as output:
        output.write(f"fill {top.name} units {round(1 / layout.dbu)}\n")
        for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
            if info.datatype != FILL_DATATYPE or info.layer not in METALS:
                continue
            name = METALS[info.layer]
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                polygon = shapes.shape().polygon.transformed(shapes.trans())
                if polygon.is_box():
                    boxes = [polygon.bbox()]
                else:
                    boxes = [piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
                for box in boxes:
                    output.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] = counts.get(name, 0) + len(boxes)
                shapes.next()
        output.write(f"end {sum(counts.values())}\n")

    if set(counts) != set(METALS.values()):
        sys.exit(f"fill shapes: no fill on {sorted(set(METALS.values()) - set(counts))} in {args.gds}")
    for name in METALS.values():
        print(f"fill shapes: {name:<10} {counts[name]:8d} boxes")


if __name__ == "__main__":
    main()
