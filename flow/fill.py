#!/usr/bin/env python3

import argparse
import fnmatch
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
TEXT_DATATYPE = 25
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
BOUNDARY = [(189, 0), (189, 4)]
DEVICE_LAYERS = [1, 5, 6, 31]
GRID = 0.005
# added to every spacing, so that no fill lands at exactly the rule's distance
MARGIN = 0.01

# Fill is the free area of each layer, cut into squares of at most "size" by lanes "gap" wide and opened
# to the minimum width. Widths, spaces and keepouts follow the kit's AFil, MFil and TM1Fil tables, except
# that Metal1 to Metal5 keep 0.6 to 1.2 um from their own metal, where the rule asks for 0.42: each
# then ends near 44% against the 35% minimum, with less capacitance added to the routing. The first
# keepout also sets the distance from the die's edge. GatPoly gets no fill, because the cells alone give
# 23% against its 15% minimum.
LAYERS = {
    "Activ": {
        "number": 1, "size": 5.0, "gap": 0.6, "width": 1.0, "space": 0.42, "cells": True,
        "keepouts": [(1, 0.42), (5, 1.1), (6, 1.1), (31, 1.0), (32, 1.0), ((46, 21), 1.5), (TRANS, 1.0)],
    },
    "Metal1": {"number": 8, "size": 5.0, "gap": 0.45, "width": 1.0, "space": 0.42, "keepouts": [(8, 0.8), (TRANS, 1.0)]},
    "Metal2": {"number": 10, "size": 5.0, "gap": 0.45, "width": 1.0, "space": 0.42, "keepouts": [(10, 0.6), (TRANS, 1.0)]},
    "Metal3": {"number": 30, "size": 5.0, "gap": 0.45, "width": 1.0, "space": 0.42, "keepouts": [(30, 0.6), (TRANS, 1.0)]},
    "Metal4": {"number": 50, "size": 5.0, "gap": 0.45, "width": 1.0, "space": 0.42, "keepouts": [(50, 1.0), (TRANS, 1.0)]},
    "Metal5": {"number": 67, "size": 5.0, "gap": 0.45, "width": 1.0, "space": 0.42, "keepouts": [(67, 1.2), (TRANS, 1.0)]},
    "TopMetal1": {"number": 126, "size": 10.0, "gap": 3.05, "width": 5.0, "space": 3.0, "keepouts": [(126, 3.0), (TRANS, 4.9)]},
}


class TileFill(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[ix, iy] = obj.dup()


def to_dbu(value, dbu):
    return round(value / dbu)


def die_box(top):
    layout = top.layout()
    for number, datatype in BOUNDARY:
        index = layout.find_layer(number, datatype)
        if index is not None and not top.shapes(index).is_empty():
            return db.Region(top.shapes(index)).bbox()
    return top.bbox()


def layers_of(layout, spec):
    """Layer indexes for a layer number (every datatype but text) or for one (number, datatype)."""
    found = []
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if isinstance(spec, tuple):
            if (info.layer, info.datatype) == spec:
                found.append(index)
        elif info.layer == spec and info.datatype != TEXT_DATATYPE:
            found.append(index)
    return found


def outlines(top, wanted):
    region = db.Region()
    for instance in top.each_inst():
        if wanted(instance.cell):
            region.insert(instance.bbox())
    return region.merged()


def lanes(die, pitch, gap):
    """Cut lanes on every multiple of the pitch from the die's corner, both ways."""
    region = db.Region()
    half = gap // 2
    for x in range(die.left, die.right + pitch, pitch):
        region.insert(db.Box(x - half, die.bottom - pitch, x + half, die.top + pitch))
    for y in range(die.bottom, die.top + pitch, pitch):
        region.insert(db.Box(die.left - pitch, y - half, die.right + pitch, y + half))
    return region


def fill_layer(layout, top, holder, name, rule, blocked, die, threads, tile_um):
    dbu = layout.dbu
    number = rule["number"]
    gap = to_dbu(rule["gap"], dbu)
    pitch = to_dbu(rule["size"], dbu) + gap
    grid = to_dbu(GRID, dbu)
    if gap % (2 * grid) or rule["gap"] < rule["space"] + MARGIN:
        sys.exit(f"fill: the gap of {name} must be an even number of grid steps and hold the fill spacing")

    # tiles on whole pitches from the die's corner, so that tile edges fall on cut lanes
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = die.to_dtype(dbu)
    tile = pitch * max(1, round(to_dbu(tile_um, dbu) / pitch))
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    reach = max(distance for _, distance in rule["keepouts"]) + MARGIN
    processor.tile_border(reach + 1.0, reach + 1.0)

    # the processor keeps no reference of its own to a region input
    edge = to_dbu(rule["keepouts"][0][1] + MARGIN, dbu)
    inside = db.Region(die.enlarged(-edge, -edge))
    cuts = lanes(die, pitch, gap)
    processor.input("inside", inside)
    processor.input("cuts", cuts)
    processor.input("blocked", blocked)

    # free area: inside the die's margin, off the blocked outlines, clear of every keepout
    terms = []
    for at, (spec, distance) in enumerate(rule["keepouts"]):
        for index in layers_of(layout, spec):
            source = f"keep{at}_{index}"
            processor.input(source, layout, top.cell_index(), index)
            terms.append(f" - ({source} & near).sized({to_dbu(distance + MARGIN, dbu)})")
    exclusions = [(number, 23), (number, 24)] + ([NO_METAL_FILL] if number != 1 else [])
    for spec in exclusions:
        for index in layers_of(layout, spec):
            source = f"exclude_{index}"
            processor.input(source, layout, top.cell_index(), index)
            terms.append(f" - {source}")

    # Opening by just under half the minimum width keeps pieces of exactly that width. Pieces that
    # still break the width or spacing rule after snapping (diagonal necks) are dropped whole.
    opening = to_dbu(rule["width"], dbu) // 2 - 1
    width = to_dbu(rule["width"], dbu)
    space = to_dbu(rule["space"], dbu)
    # keepouts are clipped near the open area first, which spares sizing the inside of every cell
    script = (
        f"var open = (_tile & _frame & inside) - blocked;"
        f"var near = open.sized({to_dbu(reach, dbu)});"
        f"var free = open.is_empty ? open : (open{''.join(terms)}).merged;"
        f"var pieces = (free - cuts).sized(-{opening}).sized({opening}).snapped({grid}, {grid});"
        f"pieces = pieces - pieces.interacting(pieces.width_check({width}).polygons(1));"
        f"pieces = pieces - pieces.interacting(pieces.space_check({space}).polygons(1));"
        f"_output(fill, pieces.rectilinear)"
    )
    receiver = TileFill()
    processor.output("fill", receiver)
    processor.queue(script)
    processor.execute(f"fill {name}")

    # tile order, so that the result does not depend on the threads
    target = holder.shapes(layout.layer(number, FILL_DATATYPE))
    count, area = 0, 0
    for key in sorted(receiver.tiles):
        pieces = receiver.tiles[key]
        target.insert(pieces)
        count += pieces.count()
        area += pieces.area()
    return count, area * dbu * dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top")
    parser.add_argument("--macros", default="RM_IHPSG13_*", help="cell name pattern of the macros, which get no fill")
    parser.add_argument("--layers", nargs="*", default=list(LAYERS))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    args = parser.parse_args()

    started = time.time()
    layout = db.Layout()
    layout.read(args.input)
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        sys.exit(f"fill: no single top cell {args.top or ''} in {args.input}")
    top = tops[0]
    unknown = set(args.layers) - set(LAYERS)
    if unknown:
        sys.exit(f"fill: no fill rule for {sorted(unknown)}")
    holder_name = f"{top.name}_fill"
    if layout.has_cell(holder_name):
        sys.exit(f"fill: {args.input} already holds {holder_name}")
    die = die_box(top)

    # macro outlines, and cell outlines for the front end
    macros = outlines(top, lambda cell: fnmatch.fnmatch(cell.name, args.macros))
    if macros.is_empty():
        sys.exit(f"fill: no instance of a cell named {args.macros} in {top.name}")
    device_indexes = [index for number in DEVICE_LAYERS for index in layers_of(layout, number)]
    cells = outlines(top, lambda cell: any(not cell.bbox(index).empty() for index in device_indexes))
    print(f"fill: {top.name}, die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{macros.count()} macro outlines, {time.time() - started:.0f} s")

    # fill shapes go into one cell, placed once in the top cell
    holder = layout.create_cell(holder_name)
    die_area = die.area() * layout.dbu ** 2
    for name in args.layers:
        rule = LAYERS[name]
        begun = time.time()
        blocked = macros + cells if rule.get("cells") else macros
        count, area = fill_layer(layout, top, holder, name, rule, blocked, die, args.threads, args.tile)
        print(f"fill: {name:<10} {count:8d} shapes, {area:10.0f} um2 ({100 * area / die_area:5.2f}% of the die), "
              f"{time.time() - begun:.0f} s")
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"fill: wrote {args.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
