#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

class CheckError(Exception):
    pass


def kit_deck_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    folder = Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    if not (folder / "antenna.drc").is_file():
        raise CheckError(f"no antenna.drc in {folder}")
    return folder


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        raise CheckError(f"kit deck: expected one line with {old!r}, found {count}")
    return text.replace(old, new)


# The kit's deck lets any diffusion on a net raise the limit from Ant_b to Ant_e, even where that
# diffusion joins the gate only through a higher metal. The copy judges every gate against Ant_b
# and Ant_d, and counts a layer's area unless more than the kit's minimum diode area of diffusion
# already joins the gate on that layer or below.
def derive_deck(kit_folder, output):
    text = (kit_folder / "antenna.drc").read_text()

    # rule values beside the kit deck
    text = replace_once(text, "script_dir = File.expand_path(File.dirname(__FILE__))",
                        "script_dir = " + json.dumps(str(kit_folder)))

    # no gate gets the diode limits
    match = re.search(r"put\('has_diode', area\(d\) > ([0-9.]+) \? 1 : 0\)", text)
    if not match:
        raise CheckError("kit deck: no has_diode line with a minimum diode area")
    text = replace_once(text, match.group(0), "put('has_diode', 0)")
    diode_area = match.group(1)

    # diffusion protects only from its own layer up
    text = replace_once(text, "{ var => eval(layer.to_s) }",
                        "{ 'd' => diode, var => eval(layer.to_s) }")
    text = replace_once(text, "put('#{ratio_name}', area(#{var}) / area)",
                        f"put('#{{ratio_name}}', area(d) > {diode_area} ? 0 : area(#{{var}}) / area)")

    deck = output / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def kit_limits(kit_folder):
    rules = json.loads((kit_folder / "sg13g2_tech_default.json").read_text())["drc_rules"]
    return {key: float(rules[key]) for key in ("Ant_a", "Ant_b", "Ant_c", "Ant_d", "Ant_e", "Ant_f")}


def run_klayout(deck, gds, top, output, threads, timeout):
    report = output / "antenna_strict.lyrdb"
    log = output / "antenna_strict.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout did not finish within {timeout} s, see {log}")
    print(f"antenna_strict: klayout ran {time.time() - start:.0f} s")
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode}, see {log}")
    return report


def category_limit(category, limits):
    match = re.fullmatch(r"Ant\.([a-f])(_\w+)?", category)
    if not match:
        return None
    return limits["Ant_" + match.group(1)]


def value_box(text):
    match = re.fullmatch(r"(polygon|box|edge|edge-pair|path): \((.*)\)", text.strip())
    if not match:
        return None
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match.group(2))]
    if len(numbers) < 4 or len(numbers) % 2:
        raise CheckError(f"report: unreadable shape {text!r}")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def parse_report(report, limits):
    if not report.is_file():
        raise CheckError(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {report} is not readable: {error}")

    categories = [element.findtext("name") for element in root.iter("category")]
    expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
    for level in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        expected += [f"Ant.b_{level}", f"Ant.e_{level}"]
    for level in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"):
        expected += [f"Ant.d_{level}", f"Ant.f_{level}"]
    missing = [name for name in expected if name not in categories]
    if missing:
        raise CheckError(f"report {report} lacks rules {' '.join(missing)}, so the deck did not finish")

    top = root.findtext("top-cell")
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        if category not in categories:
            raise CheckError(f"report: item of unknown rule {category!r}")
        if cell != top:
            raise CheckError(f"report: {category} item in cell {cell}, only top-cell items are read")
        box = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = value_box(text)
            if shape:
                box = shape
                continue
            number = re.fullmatch(r"\[#(\w+)\] float: (-?[\d.]+(?:e[-+]?\d+)?|nan|-?inf)", text)
            if not number:
                raise CheckError(f"report: unreadable value {text!r} in {category}")
            values[number.group(1)] = float(number.group(2))
        if box is None:
            raise CheckError(f"report: {category} item without a shape")
        markers.append({"rule": category, "box": box, "values": values, "limit": category_limit(category, limits)})
    return markers


def ratio_of(marker):
    steps = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
             "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
             "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
    step = steps.get(marker["rule"].partition("_")[2])
    return marker["values"].get(step)


def read_def(path):
    components = {}
    connections = {}
    units = 1000
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if section == "COMPONENTS":
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if placed:
                    components[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            else:
                net = words[1]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split(" + ")[0]):
                    connections[(instance, pin)] = net
    return units, components, connections


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class NetFinder:
    layers = [("poly", 5, 0), ("cont", 6, 0), ("m1", 8, 0), ("v1", 19, 0), ("m2", 10, 0), ("v2", 29, 0),
              ("m3", 30, 0), ("v3", 49, 0), ("m4", 50, 0), ("v4", 66, 0), ("m5", 67, 0)]
    labels = [(8, 25, "m1"), (10, 25, "m2"), (30, 25, "m3"), (50, 25, "m4"), (67, 25, "m5")]

    def __init__(self, gds, def_file, lefs):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.read(str(gds))
        self.units, self.components, self.connections = read_def(def_file)
        sizes = read_lef_sizes(lefs)
        self.buckets = {}
        for name, (master, x, y, orient) in self.components.items():
            if master not in sizes:
                continue
            width, height = (round(s * self.units) for s in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
            for column in range(box[0] // 20000, box[2] // 20000 + 1):
                self.buckets.setdefault(column, []).append((box, name, master))
        self.extracted = {}

    def component_at(self, x, y):
        x, y = round(x * self.units), round(y * self.units)
        for box, name, master in self.buckets.get(x // 20000, []):
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name, master
        return None, None

    def extract(self, cell):
        if cell.cell_index() in self.extracted:
            return self.extracted[cell.cell_index()]
        db = self.db
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(self.layout, cell, []))
        regions = {name: netlist.make_layer(self.layout.layer(a, b), name) for name, a, b in self.layers}
        names = [name for name, _, _ in self.layers]
        for name in names:
            netlist.connect(regions[name])
        for lower, upper in zip(names, names[1:]):
            netlist.connect(regions[lower], regions[upper])
        for a, b, metal in self.labels:
            texts = netlist.make_text_layer(self.layout.layer(a, b), f"label{a}")
            netlist.connect(regions[metal], texts)
        netlist.extract_netlist()
        self.extracted[cell.cell_index()] = (netlist, regions["poly"])
        return self.extracted[cell.cell_index()]

    def pin_at(self, master, point):
        cell = self.layout.cell(master)
        if cell is None:
            return []
        netlist, poly = self.extract(cell)
        net = netlist.probe_net(poly, point)
        if net is None:
            return []
        text = net.expanded_name()
        return [name.replace("<", "[").replace(">", "]") for name in re.split(r"[,\s]+", text) if name]

    def locate(self, box):
        db = self.db
        dbu = self.layout.dbu
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        component, master = self.component_at(x, y)
        if component is None:
            return None, None, None
        point = db.DPoint(x, y)
        top = self.layout.top_cell()
        probe = db.Box(round(x / dbu) - 1, round(y / dbu) - 1, round(x / dbu) + 1, round(y / dbu) + 1)
        for instance in top.each_overlapping_inst(probe):
            if instance.cell.name != master:
                continue
            local = instance.dcplx_trans.inverted() * point
            for pin in self.pin_at(master, local):
                if (component, pin) in self.connections:
                    return component, pin, self.connections[(component, pin)]
            return component, None, None
        return component, None, None


def main():
    parser = argparse.ArgumentParser(description="stricter antenna check of a GDS with the kit's rules")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--report", type=Path, help="judge this report and run nothing")
    arguments = parser.parse_args()
    output = arguments.output.resolve()

    try:
        kit = kit_deck_folder()
        limits = kit_limits(kit)
        for path in [arguments.gds, arguments.def_file] + arguments.lef:
            if path and not path.is_file():
                raise CheckError(f"no file {path}")
        output.mkdir(parents=True, exist_ok=True)
        deck = derive_deck(kit, output)
        if arguments.report:
            report = arguments.report
        else:
            report = run_klayout(deck, arguments.gds.resolve(), arguments.top, output,
                                 arguments.threads, arguments.timeout)
        markers = parse_report(report, limits)

        finder = None
        if markers and arguments.def_file:
            libraries = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
            lefs = arguments.lef or sorted(libraries.glob("sg13g2_s*/lef/*.lef"))
            finder = NetFinder(arguments.gds, arguments.def_file, lefs)
    except CheckError as error:
        print(f"antenna_strict: ERROR: {error}")
        return 2

    failed = 0
    nets = set()
    for marker in markers:
        ratio = ratio_of(marker)
        over = ratio is None or marker["limit"] is None or ratio >= marker["limit"]
        failed += over
        box = marker["box"]
        where = f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
        ratio_text = "-" if ratio is None else f"{ratio:.1f}"
        limit_text = "-" if marker["limit"] is None else f"{marker['limit']:g}"
        net_text = ""
        if finder:
            component, pin, net = finder.locate(box)
            net_text = f" {component or '-'}/{pin or '-'} net {net or '-'}"
            if net:
                nets.add(net)
        print(f"{marker['rule']} at {where} ratio {ratio_text} limit {limit_text}{net_text}"
              f"{' FAIL' if over else ''}")

    print(f"antenna_strict: {len(markers)} markers, {failed} over the limit, {len(nets)} nets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
