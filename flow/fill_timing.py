#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
CHECKS = ["setup", "hold"]
# the read registers and the buffers that carry their far loads
READ_BUS_DRIVER = re.compile(r"(u_event_store\.read_data_\d+_reg:Q|read_buffer_\d+_\d+:X)$")
# the SPEF's capacitances carry six digits, so smaller changes are rounding
CHANGED_FF = 0.001
TIMEOUT_S = 1800


class CheckError(Exception):
    pass


def run(command, log, environment, expect):
    """Runs one tool session into its log and returns the log's text, which must hold every expected line."""
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{log}: no result after {TIMEOUT_S} s")
    with open(log) as file:
        text = file.read()
    if status:
        tail = "\n".join(text.splitlines()[-10:])
        raise CheckError(f"{log}: exit status {status}\n{tail}")
    for line in expect:
        if line not in text.splitlines():
            raise CheckError(f"{log}: no line '{line}'")
    print(f"fill timing: {os.path.basename(log)} done in {time.time() - started:.0f} s", flush=True)
    return text


def plain(name):
    return name.replace("\\", "")


def read_spef(path, drivers=False):
    """Total capacitance of each net in fF, and with drivers=True the driving pin of each net."""
    names, totals, driven = {}, {}, {}
    unit = None
    net = None
    ends = 0
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with file:
        section = None
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2] != "PF":
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                unit = float(words[1]) * 1000
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or net is not None:
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                net = plain(names.get(words[1], words[1]))
                totals[net] = float(words[2])
                section = "net"
            elif line.startswith("*END"):
                if net is None:
                    raise CheckError(f"{path}: *END outside a net")
                net = None
                ends += 1
            elif section == "names" and line.startswith("*") and not line.startswith("*PORTS"):
                words = line.split()
                if len(words) != 2:
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                names[words[0]] = words[1]
            elif drivers and net is not None and line.startswith("*I "):
                words = line.split()
                if len(words) >= 3 and words[2] == "O":
                    instance, _, pin = words[1].rpartition(":")
                    driven[net] = plain(names.get(instance, instance)) + ":" + pin
            elif line.startswith("*PORTS"):
                section = "ports"
    if unit is None or net is not None or not totals or ends != len(totals):
        raise CheckError(f"{path}: ends early or has no capacitance unit ({len(totals)} nets, {ends} ends)")
    return {name: value * unit for name, value in totals.items()}, driven


def clock_nets(path):
    found, net, inside = set(), None, False
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not inside:
                inside = len(words) >= 2 and words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[:1] == ["-"]:
                net = plain(words[1])
            if net and "USE CLOCK" in " ".join(words):
                found.add(net)
    if not found:
        raise CheckError(f"{path}: no net of USE CLOCK")
    return found


def read_timing(text, log, mode, corner, check):
    header = f"fill timing: {mode} {corner} {check}"
    lines = text.splitlines()
    start = lines.index(header)
    end = lines.index("fill timing: end", start)
    worst, paths = None, []
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) == 2 and words[0] == "worst":
            worst = float(words[1])
        elif len(words) == 4 and words[0] == "path":
            paths.append((float(words[1]), words[2], words[3]))
        else:
            raise CheckError(f"{log}: cannot read '{line}'")
    if worst is None or not paths:
        raise CheckError(f"{log}: no worst slack or no path")
    return worst, paths


def added(without, within, nets):
    changes = {net: within[net] - without[net] for net in nets}
    changed = [net for net, value in changes.items() if abs(value) >= CHANGED_FF]
    worst = max(nets, key=lambda net: changes[net])
    return len(changed), sum(changes.values()), changes[worst], worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="the revision's final layout, without extension")
    parser.add_argument("--stage", required=True, help="the router's final database, without extension")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    router = shlex.split(os.environ.get("ROUTER", ""))
    extractor = shlex.split(os.environ.get("EXTRACTOR", ""))
    if not router or not extractor:
        raise CheckError("ROUTER or EXTRACTOR names no command")
    here = os.path.dirname(os.path.abspath(__file__))
    gds, layout_def, odb = args.final + "_filled.gds", args.final + ".def", args.stage + ".odb"
    sdcs = {mode: os.path.join(args.constraints, f"{mode}.sdc") for mode in MODES}
    for path in [gds, layout_def, odb, args.rules, *sdcs.values()]:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    work = os.path.join(os.path.dirname(args.report), "fill_timing")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    fill = os.path.join(work, "fill.txt")

    def shapes():
        return run([sys.executable, os.path.join(here, "fill_shapes.py"), gds, fill], os.path.join(work, "shapes.log"),
                   {}, [])

    def extract(name, layers, corners):
        environment = {"DEF": layout_def, "FILL": fill if layers else "", "FILL_LAYERS": " ".join(layers),
                       "RCX_RULES": args.rules, "SPEF": os.path.join(work, name), "CORNERS": " ".join(corners),
                       "PLATFORM_DIR": args.platform}
        expect = [f"extract: {corner}, capacitance unit" for corner in corners]
        text = run(extractor + [os.path.join(here, "extract.tcl")], os.path.join(work, f"extract.{name}.log"),
                   environment, [])
        for line in expect:
            if not any(row.startswith(line) for row in text.splitlines()):
                raise CheckError(f"extract.{name}.log: no line '{line}'")

    def timing(mode, corner, name):
        log = os.path.join(work, f"timing.{mode}.{corner}.{name}.log")
        environment = {"STAGE": args.stage, "CORNER": corner, "MODE": mode, "SDC": sdcs[mode],
                       "SPEF": os.path.join(work, f"{name}.{corner}.spef"), "PLATFORM_DIR": args.platform}
        text = run(router + [os.path.join(here, "fill_timing.tcl")], log, environment,
                   [f"fill timing: {mode} {corner} {check}" for check in CHECKS] + ["fill timing: end"])
        return {check: read_timing(text, log, mode, corner, check) for check in CHECKS}

    # fill shapes and the extraction without fill first, then every extraction with fill and the
    # timing without it, then the timing with fill
    started = time.time()
    slacks, paths = {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        first = [pool.submit(shapes), pool.submit(extract, "without", [], CORNERS)]
        shapes_log = first[0].result()
        first[1].result()
        second = [pool.submit(extract, "with", LAYERS, CORNERS)]
        second += [pool.submit(extract, layer, [layer], ["slow"]) for layer in LAYERS]
        runs = {(mode, corner, "without"): pool.submit(timing, mode, corner, "without")
                for mode in MODES for corner in CORNERS}
        for job in second:
            job.result()
        runs.update({(mode, corner, "with"): pool.submit(timing, mode, corner, "with")
                     for mode in MODES for corner in CORNERS})
        for (mode, corner, name), job in runs.items():
            for check, (worst, found) in job.result().items():
                slacks[mode, corner, check, name], paths[mode, corner, check, name] = worst, found

    # capacitance by class and by layer, at the slow corner
    without, drivers = read_spef(os.path.join(work, "without.slow.spef"), drivers=True)
    within, _ = read_spef(os.path.join(work, "with.slow.spef"))
    if set(without) != set(within):
        raise CheckError("the extractions with and without fill hold different nets")
    clocks = clock_nets(layout_def) & set(without)
    read_bus = {net for net, pin in drivers.items() if READ_BUS_DRIVER.match(pin)}
    if not clocks or not read_bus:
        raise CheckError(f"{len(clocks)} clock nets and {len(read_bus)} read bus nets in the extraction")
    classes = [("read bus", read_bus), ("clock", clocks - read_bus),
               ("other", set(without) - read_bus - clocks), ("all", set(without))]
    by_layer = []
    for layer in LAYERS:
        alone, _ = read_spef(os.path.join(work, f"{layer}.slow.spef"))
        if set(alone) != set(without):
            raise CheckError(f"the extraction with {layer} fill holds other nets")
        by_layer.append((layer, added(without, alone, list(without))))

    # report
    counts = re.findall(r"^fill shapes: (\S+) +(\d+) boxes$", shapes_log, re.M)
    if len(counts) != len(LAYERS):
        raise CheckError("shapes.log: no box count for every metal")
    lines = [f"fill timing: {os.path.basename(args.final)}, {args.final}",
             "metal fill as grounded VSS boxes: " + ", ".join(f"{layer} {count}" for layer, count in counts),
             "Activ fill is left out, since the extraction's rules hold no layer below Metal1",
             "",
             f"{'worst slack (ns)':<22} {'without fill':>12} {'with fill':>12} {'change':>10}"]
    failures = []
    for mode, check, corner in [(m, k, c) for m in MODES for k in CHECKS for c in CORNERS]:
        before, after = slacks[mode, corner, check, "without"], slacks[mode, corner, check, "with"]
        lines.append(f"{mode + ' ' + check + ' ' + corner:<22} {before:12.6f} {after:12.6f} {after - before:10.6f}")
        if after < 0:
            failures.append(f"{mode} {check} at {corner} is {after:.6f} ns with fill")
    for check, corner in [(k, c) for k in CHECKS for c in CORNERS]:
        for name in ["without", "with"]:
            lines += ["", f"ten worst {check} paths, func mode, {corner} corner, {name} fill",
                      f"{'slack':>9}  {'endpoint':<52} startpoint"]
            lines += [f"{slack:9.6f}  {end:<52} {start}" for slack, end, start in paths["func", corner, check, name]]
    lines += ["", "capacitance added by all fill, slow corner (fF)",
              f"{'class':<10} {'nets':>6} {'changed':>8} {'total':>10} {'worst':>8}  worst net"]
    for name, nets in classes:
        changed, total, worst, net = added(without, within, nets)
        lines.append(f"{name:<10} {len(nets):6d} {changed:8d} {total:10.1f} {worst:8.3f}  {net}")
    lines += ["", "capacitance added by each fill layer alone, slow corner (fF)",
              f"{'layer':<10} {'changed':>8} {'total':>10} {'worst':>8}  worst net"]
    for layer, (changed, total, worst, net) in by_layer:
        lines.append(f"{layer:<10} {changed:8d} {total:10.1f} {worst:8.3f}  {net}")
    lines += ["", f"run time {time.time() - started:.0f} s"]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("fill timing: " + ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ValueError) as error:
        print(f"fill timing: FAIL {error}")
        sys.exit(1)
