#!/usr/bin/env python3

import argparse
import json
import math
import os
import sys
from pathlib import Path

import klayout.db as db

KIT_RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
KIT_DEFAULTS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
BOUNDARY = (189, 0)

# name, counted layers, subtracted layers, global rule keys (min, max), window rule keys (min, max, width)
# Counting follows the kit's density deck: drawing and fill, less slits.
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3", "AFil_g_w")),
    ("GatPoly", [(5, 0), (5, 22)], [], ("GFil_g", None), None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], ("M1_j", "M1_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w")),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], ("TM1_c", "TM1_d"), None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], ("TM2_c", "TM2_d"), None),
    ("LBE", [(157, 0)], [], (None, "LBE_i"), None),
]


class Pieces(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


def kit_rules():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    rules = json.loads((root / KIT_DEFAULTS).read_text())["drc_rules"]
    rules.update(json.loads((root / KIT_RULES).read_text())["drc_rules"])
    return rules


def chip_box(top):
    # the kit's deck measures over the boundary shape, and sign-off draws one over the top cell's extent
    index = top.layout().find_layer(*BOUNDARY)
    if index is not None and not top.shapes(index).is_empty():
        return db.Region(top.shapes(index)).bbox()
    return top.bbox()


def window_starts(length, size, step):
    if length <= size:
        return [0]
    count = 1 + math.floor((length - size) / step)
    starts = [k * step for k in range(count)]
    if starts[-1] + size < length:
        starts.append(length - size)
    return starts


def measure(layout, top, counted, subtracted, chip, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = chip.to_dtype(layout.dbu)
    processor.tile_size(200.0, 200.0)
    processor.tile_origin(chip.left * layout.dbu, chip.bottom * layout.dbu)
    # the processor keeps no reference of its own to a region input
    names, empty = [], db.Region()
    for at, (number, datatype) in enumerate(counted + subtracted):
        index = layout.find_layer(number, datatype)
        name = f"layer{at}"
        if index is None:
            processor.input(name, empty)
        else:
            processor.input(name, layout, top.cell_index(), index)
        names.append(name)
    plus = " + ".join(names[:len(counted)])
    minus = "".join(f" - {name}" for name in names[len(counted):])
    pieces = Pieces()
    processor.output("pieces", pieces)
    processor.queue(f"_output(pieces, ((({plus}){minus}) & _tile & _frame).merged)")
    processor.execute("density")
    pieces.region.merged_semantics = False
    return pieces.region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--chip-layers", nargs="*", default=[],
                        help="layers that the chip above fills: reported, not judged")
    parser.add_argument("--json")
    args = parser.parse_args()

    rules = kit_rules()
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        sys.exit(f"density_report: no single top cell {args.top or ''} in {args.gds}")
    top = tops[0]
    known = {name for name, *_ in LAYERS}
    if set(args.chip_layers) - known:
        sys.exit(f"density_report: unknown layers {sorted(set(args.chip_layers) - known)}")

    chip = chip_box(top)
    dbu = layout.dbu
    chip_area = chip.area() * dbu * dbu
    results, failures = [], []
    for name, counted, subtracted, global_keys, window_keys in LAYERS:
        region = measure(layout, top, counted, subtracted, chip, args.threads)
        density = region.area() * dbu * dbu / chip_area
        low, high = (float(rules[key]) if key else None for key in global_keys)
        entry = {"layer": name, "global": density, "min": low, "max": high}
        problems = []
        if low is not None and density < low:
            problems.append(f"global {100 * density:.2f}% < {100 * low:.0f}%")
        if high is not None and density > high:
            problems.append(f"global {100 * density:.2f}% > {100 * high:.0f}%")
        if window_keys:
            window_low, window_high, width = (float(rules[key]) for key in window_keys)
            size = round(width / dbu)
            ratios = []
            for x in window_starts(chip.width(), size, size // 2):
                for y in window_starts(chip.height(), size, size // 2):
                    window = db.Box(chip.left + x, chip.bottom + y, chip.left + x + size, chip.bottom + y + size) & chip
                    ratios.append(region.area(window) / window.area())
            entry.update(window_um=width, windows=len(ratios), window_lowest=min(ratios), window_highest=max(ratios),
                         window_min=window_low, window_max=window_high)
            if min(ratios) < window_low:
                problems.append(f"window {100 * min(ratios):.2f}% < {100 * window_low:.0f}%")
            if max(ratios) > window_high:
                problems.append(f"window {100 * max(ratios):.2f}% > {100 * window_high:.0f}%")
        entry["problems"] = problems
        entry["judged"] = name not in args.chip_layers
        results.append(entry)
        if problems and entry["judged"]:
            failures.append(name)

    def percent(value):
        return "-" if value is None else f"{100 * value:.2f}"

    print(f"density of {top.name} over {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um")
    print(f"{'layer':<10} {'global %':>9} {'rule %':>11} {'windows':>8} {'lowest %':>9} {'highest %':>9} {'rule %':>11}  verdict")
    for entry in results:
        rule = f"{percent(entry['min'])}..{percent(entry['max'])}"
        window_rule = f"{percent(entry.get('window_min'))}..{percent(entry.get('window_max'))}" if "windows" in entry else ""
        verdict = "; ".join(entry["problems"]) or "ok"
        if not entry["judged"]:
            verdict = f"left to the chip ({verdict})"
        elif entry["problems"]:
            verdict = f"FAIL {verdict}"
        print(f"{entry['layer']:<10} {percent(entry['global']):>9} {rule:>11} {entry.get('windows', ''):>8} "
              f"{percent(entry.get('window_lowest')) if 'windows' in entry else '':>9} "
              f"{percent(entry.get('window_highest')) if 'windows' in entry else '':>9} {window_rule:>11}  {verdict}")
    if args.json:
        Path(args.json).write_text(json.dumps({"top": top.name, "gds": args.gds, "layers": results}, indent=1) + "\n")
    if failures:
        print(f"density FAIL: {', '.join(failures)}")
        sys.exit(1)
    print("density PASS")


if __name__ == "__main__":
    main()
