#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

LIBRARIES = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C", "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C"],
    "typ": ["sg13g2_stdcell_typ_1p20V_25C", "RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C", "RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C"],
}

# sign-off's maximum and minimum RC are the nominal extraction's capacitance scaled by these
CAPACITANCE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# The views give times to 10 fs and the check reads constraint tables at their first points. A
# clock-to-output delay is read at the port load between the first two load points, where the
# delay curve bends by less than 1 ps, so 5 ps leaves margin without hiding a wrong corner or an
# ideal clock (each moves these figures by 100 ps or more). A port delay taken from another corner
# moves a port's slack by the difference of the clock's arrival, 0.4 ns or more.
TOLERANCE_NS = 0.005
CONSTRAINTS = "constraints"


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}():;,])|([^\s{}():;,"]+))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"{path}: cannot read Liberty near '{text[position:position + 40]}'")
            break
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            tokens.append(("value", quoted[1:-1]))
        elif mark is not None:
            tokens.append((mark, mark))
        elif word is not None:
            tokens.append(("value", word))
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def peek():
        if position >= len(tokens):
            raise CheckError(f"{path}: the Liberty ends inside a group")
        return tokens[position][0]

    def expect(kind):
        nonlocal position
        if peek() != kind:
            raise CheckError(f"{path}: expected '{kind}' in Liberty, found '{tokens[position][1]}'")
        position += 1
        return tokens[position - 1][1]

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            name = expect("value")
            if peek() == ":":
                position += 1
                value = expect("value")
                while peek() == "value":
                    value += " " + expect("value")
                expect(";")
                group.attributes[name] = value
                continue
            expect("(")
            args = []
            while peek() != ")":
                if peek() == ",":
                    position += 1
                    continue
                args.append(expect("value"))
            expect(")")
            if position < len(tokens) and tokens[position][0] == "{":
                position += 1
                child = Group(name, args)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.attributes[name] = args

    top = Group("file", [])
    statements(top)
    if position != len(tokens):
        raise CheckError(f"{path}: unbalanced Liberty groups")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{path}: cannot read the numbers '{text}'")


def lookup(table, templates, point, path):
    template = templates.get(table.args[0] if table.args else "scalar")
    rows = [numbers(row, path) for row in table.attributes.get("values", [])]
    if not rows:
        raise CheckError(f"{path}: table {table.kind} has no values")
    if table.args and table.args[0] == "scalar":
        return rows[0][0]
    if template is None:
        raise CheckError(f"{path}: table {table.kind} names an unknown template {table.args}")
    variables = []
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if variable not in point or index is None:
            raise CheckError(f"{path}: cannot read table {table.kind} by {variable}")
        variables.append((numbers(index[0], path), point[variable]))
    if len(variables) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(variables[0][0], values, variables[0][1])
    first, second = variables
    across = [interpolate(second[0], row, second[1]) for row in rows]
    return interpolate(first[0], across, first[1])


def interpolate(index, values, at):
    if len(index) != len(values):
        raise CheckError("a table's index and values differ in length")
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, at), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (at - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def liberty_view(path, top):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {top}")
    pins = {}
    for group in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        pins[group.args[0]] = group
    return templates, pins


# layout

def parse_lef(path, top, scale):
    words = re.sub(r"#[^\n]*", " ", read_text(path)).replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    try:
        while position < len(words) and not (words[position] == "MACRO" and words[position + 1] == top):
            position += 1
        if position >= len(words):
            raise CheckError(f"{path}: no MACRO {top}")
        position += 2
        macro = {"size": None, "pins": {}, "obstructions": {}}

        def shapes(into, owner):
            nonlocal position
            layer = None
            while words[position] != "END":
                found = statement()
                if found[0] == "LAYER":
                    layer = found[1]
                elif found[0] == "RECT" and layer:
                    corners = found[3:] if found[1] == "MASK" else found[1:]
                    if len(corners) != 4:
                        raise CheckError(f"{path}: cannot read RECT of {owner}")
                    x1, y1, x2, y2 = (round(float(value) * scale) for value in corners)
                    rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    into.setdefault(layer, set()).add(rect)
                else:
                    raise CheckError(f"{path}: {owner} holds '{' '.join(found)}', which the check cannot read")
            position += 1

        while True:
            word = words[position]
            if word == "END" and words[position + 1] == top:
                break
            if word == "SIZE":
                found = statement()
                macro["size"] = (round(float(found[1]) * scale), round(float(found[3]) * scale))
            elif word == "ORIGIN":
                found = statement()
                if float(found[1]) or float(found[2]):
                    raise CheckError(f"{path}: MACRO {top} has its origin away from 0 0")
            elif word == "PIN":
                name = words[position + 1]
                position += 2
                pin = {}
                while not (words[position] == "END" and words[position + 1] == name):
                    if words[position] == "PORT":
                        position += 1
                        shapes(pin, f"pin {name}")
                    else:
                        statement()
                position += 2
                macro["pins"][name] = pin
            elif word == "OBS":
                position += 1
                shapes(macro["obstructions"], "OBS")
            else:
                statement()
        return macro
    except (IndexError, ValueError):
        raise CheckError(f"{path}: cannot read the MACRO {top}")


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
WIRING = re.compile(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\w+)|(?:RECT|POLYGON)\s+(\w+)\s*(?=\()|" + POINT)


def parse_def(path):
    design = {"pins": {}, "wiring": {}}
    section = None
    statement = []
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        design["name"] = words[1]
                    elif words[0] == "UNITS":
                        design["scale"] = int(words[3])
                    elif words[0] == "DIEAREA":
                        corners = [int(value) for value in re.findall(r"-?\d+", line)]
                        if len(corners) != 4:
                            raise CheckError(f"{path}: the die is no rectangle")
                        design["die"] = tuple(corners)
                    elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        layer, last = None, (0, 0)
                    continue
                if section == "PINS":
                    statement += words
                    if words[-1] == ";":
                        pin_statement(statement, design, path)
                        statement = []
                    continue
                for match in WIRING.finditer(line):
                    routed, shaped, x, y = match.groups()
                    if routed or shaped:
                        layer = routed or shaped
                        continue
                    if layer is None:
                        continue
                    last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    box = design["wiring"].setdefault(layer, [last[0], last[1], last[0], last[1]])
                    box[:] = [min(box[0], last[0]), min(box[1], last[1]),
                              max(box[2], last[0]), max(box[3], last[1])]
                if words[-1] == ";":
                    layer = None
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for key in ("name", "scale", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key} in the DEF")
    return design


def pin_statement(words, design, path):
    if words[0] != "-":
        raise CheckError(f"{path}: cannot read the pin statement '{' '.join(words[:6])}'")
    name = words[1]
    ports = [[]]
    for word in words[2:]:
        if word == "PORT":
            ports.append([])
        ports[-1].append(word)
    shapes = {}
    for port in ports:
        text = " ".join(port)
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        layers = re.findall(r"\+ LAYER (\w+)((?: [A-Z]+ \d+)*) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            text)
        if re.search(r"\+ (POLYGON|VIA)\b", text):
            raise CheckError(f"{path}: pin {name} has a polygon or via, which the check cannot read")
        if len(layers) != text.count("+ LAYER"):
            raise CheckError(f"{path}: cannot read a layer of pin {name}")
        if layers and not placed:
            raise CheckError(f"{path}: pin {name} is not placed")
        for layer, _, *values in layers:
            x0, y0, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orientation not in ORIENTATIONS:
                raise CheckError(f"{path}: pin {name} has the orientation {orientation}")
            x1, y1 = ORIENTATIONS[orientation](int(values[0]), int(values[1]))
            x2, y2 = ORIENTATIONS[orientation](int(values[2]), int(values[3]))
            rect = (x0 + min(x1, x2), y0 + min(y1, y2), x0 + max(x1, x2), y0 + max(y1, y2))
            shapes.setdefault(layer, set()).add(rect)
    design["pins"][name] = shapes


def covered(box, rectangles):
    xs = sorted({box[0], box[2]} | {x for rect in rectangles for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for rect in rectangles for y in (rect[1], rect[3]) if box[1] < y < box[3]})
    for left, right in zip(xs, xs[1:] or xs):
        for bottom, top in zip(ys, ys[1:] or ys):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rectangles):
                return False
    return True


def check_abstract(lef_path, def_path, top, failures):
    design = parse_def(def_path)
    macro = parse_lef(lef_path, top, design["scale"])
    if design["name"] != top:
        failures.append(f"DEF: design {design['name']}, not {top}")
    scale = design["scale"]
    x0, y0, x1, y1 = design["die"]
    if macro["size"] != (x1 - x0, y1 - y0):
        failures.append(f"LEF: size {macro['size']} against the die {(x1 - x0, y1 - y0)} (database units)")
    for name in sorted(set(design["pins"]) | set(macro["pins"])):
        if name not in macro["pins"]:
            failures.append(f"LEF: pin {name} is missing")
            continue
        if name not in design["pins"]:
            failures.append(f"LEF: pin {name} is not in the DEF")
            continue
        moved = {layer: {(a + x0, b + y0, c + x0, d + y0) for a, b, c, d in rects}
                 for layer, rects in macro["pins"][name].items()}
        if moved != design["pins"][name]:
            failures.append(f"LEF: pin {name} has shapes {sorted(moved.items())[:2]}, the DEF "
                            f"{sorted(design['pins'][name].items())[:2]}")
    for layer, box in sorted(design["wiring"].items()):
        rects = [(a + x0, b + y0, c + x0, d + y0) for a, b, c, d in macro["obstructions"].get(layer, ())]
        if not covered(box, rects):
            failures.append(f"LEF: obstructions on {layer} leave part of the wiring "
                            f"({', '.join(f'{value / scale:g}' for value in box)} um) open")
    print(f"abstract: {len(macro['pins'])} pins against {len(design['pins'])} in the DEF, size "
          f"{macro['size'][0] / scale:g} x {macro['size'][1] / scale:g} um, wiring on "
          f"{' '.join(sorted(design['wiring']))}, obstructions on {' '.join(sorted(macro['obstructions']))}")


# timing

TIMER = """\
foreach library {{{libraries}}} {{ read_liberty {platform}/lib/$library.lib }}
read_db {stage}.odb
read_spef {spef}
read_sdc {sdc}
set clock [lindex [all_clocks] 0]
foreach name {{{clocked}}} {{
  unset_path_exceptions -setup -from [get_ports $name]
  set_input_delay 0 -clock $clock [get_ports $name]
}}
set file [open {result} w]
puts $file "period [get_property $clock period]"
set early {{}}
set late {{}}
foreach pin [all_registers -rise_clock $clock -clock_pins] {{
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}}
puts $file "latency [tcl::mathfunc::min {{*}}$early] [tcl::mathfunc::max {{*}}$late]"
foreach source [get_property $clock sources] {{
  set slews [lmap name {{slew_max_rise slew_max_fall}} {{ get_property $source $name }}]
  puts $file "clock [get_full_name $source] $slews"
}}
foreach port [all_inputs] {{
  set names {{required_max_rise required_max_fall required_min_rise required_min_fall}}
  set times [lmap name $names {{ get_property $port $name }}]
  set slews [lmap name {{slew_max_rise slew_max_fall}} {{ get_property $port $name }}]
  puts $file "input [get_full_name $port] $times $slews"
}}
foreach port [all_outputs] {{
  set names {{arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}}
  set times [lmap name $names {{ get_property $port $name }}]
  puts $file "output [get_full_name $port] $times"
}}
puts $file end
close $file
"""


# Worst setup and hold slack at every port, from the mode's own constraints, whose port delays
# count from a register inside the block, and from the hand-off constraints. The flow's slacks are
# taken with and without the credit of the clock path that the reference shares with the block's
# registers, which no timer outside the block can give.
PORTS = """\
foreach library {{{libraries}}} {{ read_liberty {platform}/lib/$library.lib }}
read_db {stage}.odb
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
set file [open {result} w]
foreach credit {{1 0}} {{
  set sta_crpr_enabled $credit
  foreach port [concat [all_inputs] [all_outputs]] {{
    puts $file "slack $credit [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }}
}}
puts $file end
close $file
"""


def handoff_constraints(path):
    constraints = {"setup": 0.0, "hold": 0.0, "early": 1.0, "late": 1.0, "loads": {}, "delayed": set(), "kept": []}
    for line in read_text(path).splitlines():
        if line.startswith("set_driving_cell"):
            continue
        constraints["kept"].append(line)
        if line.startswith("set_clock_uncertainty"):
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([-0-9.e]+) ", line)
            if not match:
                raise CheckError(f"{path}: cannot read '{line}'")
            constraints[match.group(1)] = float(match.group(2))
        elif line.startswith("set_timing_derate"):
            match = re.match(r"set_timing_derate -(early|late) ([0-9.e]+)$", line)
            if not match:
                raise CheckError(f"{path}: '{line}' is no derate on every delay, which the check needs")
            constraints[match.group(1)] = float(match.group(2))
        elif line.startswith("set_load"):
            match = re.match(r"set_load -pin_load ([0-9.e]+) \[get_ports \{([^}]+)\}\]$", line)
            if not match:
                raise CheckError(f"{path}: cannot read '{line}'")
            constraints["loads"][match.group(2)] = float(match.group(1))
        elif line.startswith("set_input_delay"):
            match = re.search(r"\[get_ports \{([^}]+)\}\]$", line)
            if not match:
                raise CheckError(f"{path}: cannot read '{line}'")
            constraints["delayed"].add(match.group(1))
    return constraints


def run_timer(name, script_text, result, views, corner, stage, work):
    router = shlex.split(os.environ.get("ROUTER", ""))
    if not router:
        raise CheckError("ROUTER names no timer command")
    for path in (f"{stage}.odb", f"{views}.{corner}.spef"):
        if not os.path.exists(path):
            raise CheckError(f"missing {path}")
    with open(f"{views}.{corner}.spef") as file:
        unit = next((line.split()[1] for line in file if line.startswith("*C_UNIT")), None)
    if unit is None or float(unit) != CAPACITANCE[corner]:
        raise CheckError(f"{corner}: the SPEF's capacitance unit is {unit} PF, not {CAPACITANCE[corner]} PF")
    if os.path.exists(result):
        os.remove(result)
    script = os.path.join(work, f"{name}.tcl")
    with open(script, "w") as file:
        file.write(script_text)
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as output:
        try:
            run = subprocess.run(router + [script], stdout=output, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: the timer ran out of time")
    lines = read_text(result).splitlines() if os.path.exists(result) else []
    if run.returncode != 0 or not lines or lines[-1] != "end":
        raise CheckError(f"{name}: the timer failed (exit {run.returncode}), see {log}")
    return lines[:-1]


def block_timing(name, corner, views, stage, platform, constraints, clocked, work):
    sdc = os.path.join(work, f"{name}.sdc")
    with open(sdc, "w") as file:
        file.write("\n".join(constraints["kept"]) + "\n")
    result = os.path.join(work, f"{name}.txt")
    script = TIMER.format(libraries=" ".join(LIBRARIES[corner]), platform=platform, stage=stage,
                          spef=f"{views}.{corner}.spef", sdc=sdc, clocked=" ".join(clocked), result=result)
    timing = {"input": {}, "output": {}, "clock": {}}
    for line in run_timer(name, script, result, views, corner, stage, work):
        words = line.split()
        if words[0] == "period":
            timing["period"] = float(words[1])
        elif words[0] == "latency":
            timing["latency"] = (float(words[1]), float(words[2]))
        elif words[0] in timing:
            timing[words[0]][words[1]] = [None if "INF" in word else float(word) for word in words[2:]]
        else:
            raise CheckError(f"{name}: cannot read the timer's line '{line}'")
    return timing


def port_slacks(name, sdc, corner, views, stage, platform, work):
    result = os.path.join(work, f"{name}.txt")
    script = PORTS.format(libraries=" ".join(LIBRARIES[corner]), platform=platform, stage=stage,
                          spef=f"{views}.{corner}.spef", sdc=os.path.abspath(sdc), result=result)
    slacks = {True: {}, False: {}}
    for line in run_timer(name, script, result, views, corner, stage, work):
        words = line.split()
        if len(words) != 5 or words[0] != "slack" or words[1] not in ("0", "1"):
            raise CheckError(f"{name}: cannot read the timer's line '{line}'")
        try:
            values = [None if "INF" in word else float(word) for word in words[3:]]
        except ValueError:
            raise CheckError(f"{name}: cannot read the timer's line '{line}'")
        slacks[words[1] == "1"][words[2]] = values
    return slacks


def constraint_arcs(pin, kinds):
    return [arc for arc in pin.find("timing") if arc.attributes.get("timing_type") in kinds]


def check_view(mode, corner, views, stage, platform, work):
    lines, failures = [], []
    name = f"{mode}.{corner}"
    sdc_path = f"{views}.{name}.sdc"
    lib_path = f"{views}.{name}.lib"
    for path in (sdc_path, lib_path):
        if not os.path.exists(path):
            raise CheckError(f"{name}: missing view {path}")
    constraints = handoff_constraints(sdc_path)
    templates, pins = liberty_view(lib_path, os.path.basename(views))

    # An input bounded only by set_max_delay gets a clock-relative arc in the view, which cannot hold
    # that bound, so the block times such an input from the clock's edge too.
    clocked = sorted(pin_name for pin_name, pin in pins.items()
                     if pin.attributes.get("direction") == "input" and pin_name not in constraints["delayed"]
                     and constraint_arcs(pin, {"setup_rising", "recovery_rising"}))
    timing = block_timing(f"{name}.model", corner, views, stage, platform, constraints, clocked, work)
    period = timing["period"]
    clock_slews = next(iter(timing["clock"].values()), [0.0, 0.0])
    ports = set(timing["input"]) | set(timing["output"])
    for port in sorted(ports ^ set(pins)):
        failures.append(f"{name}: pin {port} is {'missing from the view' if port in ports else 'not a port'}")
    worst = {}
    compared = 0

    def compare(kind, where, edge, view, block, tolerance=TOLERANCE_NS):
        nonlocal compared
        compared += 1
        difference = view - block
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, f"{where} {edge}", view, block)
        if abs(difference) > tolerance and kind.startswith("port"):
            failures.append(f"{name}: {kind} slack of {where} is {view:.4f} with the hand-off constraints, "
                            f"{block:.4f} with the mode's own")
        elif abs(difference) > tolerance:
            failures.append(f"{name}: {kind} of {where} ({edge}) is {view:.4f} in the view, "
                            f"{block:.4f} in the block")

    for port, values in sorted(timing["input"].items()):
        if port in timing["clock"] or port not in pins:
            continue
        required = {"setup": values[0:2], "hold": values[2:4]}
        slews = values[4:6]
        checks = (("setup", {"setup_rising", "recovery_rising"}), ("hold", {"hold_rising", "removal_rising"}))
        for kind, types in checks:
            arcs = constraint_arcs(pins[port], types)
            if len(arcs) > 1:
                failures.append(f"{name}: {port} has {len(arcs)} {kind} arcs")
                continue
            for number, edge in enumerate(("rise", "fall")):
                block = required[kind][number]
                table = arcs[0].find(f"{edge}_constraint") if arcs else []
                if block is None and not table:
                    continue
                if block is None or not table:
                    failures.append(f"{name}: {kind} of {port} ({edge}) is "
                                    f"{'only in the view' if table else 'missing from the view'}")
                    continue
                point = {"related_pin_transition": clock_slews[0],
                         "constrained_pin_transition": slews[number] or 0.0}

                # the views leave the clock uncertainty to the chip's constraints
                if kind == "setup":
                    block = period - block - constraints["setup"]
                else:
                    block = block - constraints["hold"]
                compare(kind, port, edge, lookup(table[0], templates, point, lib_path), block)

    # The views give delays without the derates, which the chip's timer applies to the block's arcs as
    # to any cell, and their checks with the derates already counted. Early arcs carry an sdf_cond.
    for port, values in sorted(timing["output"].items()):
        if port not in pins:
            continue
        arcs = constraint_arcs(pins[port], {"rising_edge"})
        late = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
        early = [arc for arc in arcs if "sdf_cond" in arc.attributes]
        if len(late) != 1 or len(early) != 1:
            failures.append(f"{name}: {port} has {len(late)} late and {len(early)} early clock-to-output arcs")
            continue
        load = constraints["loads"].get(port, 0.0) + float(pins[port].attributes.get("capacitance", 0))
        point = {"input_net_transition": clock_slews[0], "related_pin_transition": clock_slews[0],
                 "total_output_net_capacitance": load}
        sides = (("late", late[0], constraints["late"], 0), ("early", early[0], constraints["early"], 2))
        for side, arc, derate, offset in sides:
            for number, edge in enumerate(("rise", "fall")):
                block = values[offset + number]
                table = arc.find(f"cell_{edge}")
                if block is None or not table:
                    failures.append(f"{name}: clock-to-output of {port} ({edge}, {side}) is missing")
                    continue
                view = derate * lookup(table[0], templates, point, lib_path)
                compare(f"output {side}", port, edge, view, block)

    # clock latency at the registers
    clock = next(iter(timing["clock"]), None)
    sides = (("early", "min_clock_tree_path", constraints["early"], timing["latency"][0]),
             ("late", "max_clock_tree_path", constraints["late"], timing["latency"][1]))
    for side, kind, derate, block in sides:
        arcs = constraint_arcs(pins[clock], {kind}) if clock in pins else []
        table = arcs[0].find("cell_rise") if arcs else []
        if not table:
            failures.append(f"{name}: the view has no {kind} at {clock}")
            continue
        point = {"related_pin_transition": clock_slews[0], "input_net_transition": clock_slews[0]}
        compare(f"latency {side}", clock, "rise", derate * lookup(table[0], templates, point, lib_path), block)

    # port delays of the hand-off constraints against the mode's own, at this corner
    flow = port_slacks(f"{name}.flow", os.path.join(CONSTRAINTS, f"{mode}.sdc"), corner, views, stage, platform, work)
    handoff = port_slacks(f"{name}.handoff", sdc_path, corner, views, stage, platform, work)
    credit = {}
    for port in sorted(set(flow[False]) | set(handoff[False])):
        if port in timing["clock"]:
            continue
        if port not in flow[False] or port not in handoff[False]:
            failures.append(f"{name}: port {port} is timed in only one of the two constraint sets")
            continue
        for number, side in enumerate(("setup", "hold")):
            own, plain, shared = flow[False][port][number], handoff[False][port][number], flow[True][port][number]
            if own is None and plain is None:
                continue
            if own is None or plain is None:
                failures.append(f"{name}: {side} of port {port} is timed in only one of the two constraint sets")
                continue
            compare(f"port {side}", port, "slack", plain, own)
            if shared is not None:
                group = re.sub(r"\[\d+\]$", "", port)
                low, high = credit.get((side, group), (shared - own, shared - own))
                credit[(side, group)] = (min(low, shared - own), max(high, shared - own))

    timed = f", {' '.join(clocked)} timed from the clock" if clocked else ""
    lines.append(f"{name}: {compared} figures compared{timed}")
    for kind in ("setup", "hold", "output late", "output early", "latency early", "latency late",
                 "port setup", "port hold"):
        if kind in worst:
            difference, where, view, block = worst[kind]
            lines.append(f"  {kind:<13} worst {difference * 1000:+8.2f} ps at {where:<18} "
                         f"view {view:8.4f} block {block:8.4f}")
    for side in ("setup", "hold"):
        found = [(group, low, high) for (kind, group), (low, high) in sorted(credit.items())
                 if kind == side and high > 0.0005]
        if found:
            lines.append(f"  credit        {side} slack of the mode's own constraints over the hand-off's: " +
                         ", ".join(f"{group} {low * 1000:.1f}" + (f" to {high * 1000:.1f}" if high - low > 0.0005 else "")
                                   for group, low, high in found) + " ps")
    return lines, failures


def main():
    global CONSTRAINTS
    parser = argparse.ArgumentParser(description="Holds the hand-off views to the routed block.")
    parser.add_argument("--views", required=True, help="views' path and top name, without the extension")
    parser.add_argument("--stage", required=True, help="final database without the extension")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the modes' own constraints")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", help="folder for the timer's scripts and logs; default check/ beside the views")
    parser.add_argument("view", nargs="+", help="MODE:CORNER of each timing view")
    arguments = parser.parse_args()
    CONSTRAINTS = os.path.abspath(arguments.constraints)
    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.work or os.path.join(os.path.dirname(views), "check"))
    failures = []
    try:
        check_abstract(f"{views}.lef", arguments.def_path, os.path.basename(views), failures)
        os.makedirs(work, exist_ok=True)
        wanted = []
        for view in arguments.view:
            mode, _, corner = view.partition(":")
            if corner not in LIBRARIES or not os.path.exists(os.path.join(CONSTRAINTS, f"{mode}.sdc")):
                raise CheckError(f"no libraries or constraints for the view {view}")
            wanted.append((mode, corner))

        def one(view):
            try:
                return check_view(*view, views, os.path.abspath(arguments.stage), arguments.platform, work)
            except CheckError as error:
                return [], [str(error)]

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
            for lines, found in pool.map(one, wanted):
                print("\n".join(lines))
                failures += found
    except CheckError as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"view check: {'FAILED' if failures else 'passed'} with a tolerance of {TOLERANCE_NS * 1000:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
