#!/usr/bin/env python3
"""Functional patch between the routed base netlist and a resynthesized netlist.

Both netlists are simulated on the same random values at every register output, macro output and
input port, matched by name. A net of the new netlist whose values equal those of a net of the base
netlist is taken from the base. The rest of the changed logic is copied gate by gate from the new
netlist. The patch is proved afterwards by the equivalence check, so a false match by simulation
shows there and never reaches a release.
"""
import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

# value patterns
# Sources are drawn in blocks with different chances of a one, so that wide AND and OR terms (a
# field at 255, for example) take both values in some block.
BLOCK_BITS = 512
ONE_CHANCES = [0.5, 0.5, 0.75, 0.25, 0.9, 0.1, 0.97, 0.03]
WIDTH = BLOCK_BITS * len(ONE_CHANCES)
MASK = (1 << WIDTH) - 1

# a fixed cell outweighs a new one in the placement of the new cells
BASE_WEIGHT = 16.0
# A buffer of the patch stands beside the gate that drives it, so that it and not the gate drives the
# long wire to its loads.
DRIVER_WEIGHT = 64.0

# the kit's limit
MAX_FANOUT = 8


def source_value(name):
    generator = random.Random(name)
    value = 0
    for index, chance in enumerate(ONE_CHANCES):
        # a one where the 16-bit draw falls below the chance
        draws = generator.getrandbits(16 * BLOCK_BITS)
        limit = int(chance * 65536)
        block = 0
        for bit in range(BLOCK_BITS):
            if (draws >> (16 * bit)) & 0xFFFF < limit:
                block |= 1 << bit
        value |= block << (index * BLOCK_BITS)
    return value


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = {}
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {'outputs': {}, 'sequential': False, 'inputs': [], 'pins_out': set()}
            continue
        if cell is None:
            continue
        if re.match(r'\s*(ff|latch|statetable)\s*\(', line) or 'clock_gating_integrated_cell' in line:
            cells[cell]['sequential'] = True
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            if match.group(1) == 'input':
                cells[cell]['inputs'].append(pin)
            elif match.group(1) == 'output':
                cells[cell]['pins_out'].add(pin)
            direction[(cell, pin)] = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and pin and direction.get((cell, pin)) == 'output':
            cells[cell]['outputs'][pin] = match.group(1)
    return cells


def python_function(text):
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    return compile(text, text, 'eval')


INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)', re.S)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return text


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        parts = [part.strip() for part in expression[1:-1].split(',')]
        return [net_name(part) for part in parts]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);', text, re.S)
        self.top = module.group(1)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
            for name in [part.strip() for part in names.split(',')]:
                bits = [name]
                if width:
                    high, low = [int(number) for number in width[1:-1].split(':')]
                    bits = [f'{name}[{index}]' for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
        self.aliases = {}
        for left, right in re.findall(r'^\s*assign\s+(.*?)\s*=\s*(.*?);', text, re.M):
            self.aliases[net_name(left)] = net_name(right)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            name = net_name(name)
            pins = {}
            for pin, expression in CONNECTION.findall(body.strip()):
                bits = split_bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{pin}[{index}]'] = bit
            self.instances[name] = (master, pins)
            cell = library.get(master)
            for pin, net in pins.items():
                base_pin = pin.split('[')[0]
                output = cell is None and re.match(r'[AB]_DOUT|.*_DOUT', base_pin) or \
                    cell is not None and base_pin in cell['pins_out']
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def simulate(netlist, library, zero=(), preset=None):
    values = dict(preset or {})
    values.update({"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK})
    sources = {}
    for port in netlist.inputs:
        values[port] = source_value('port ' + port)
    order = []
    pending = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master)
        if cell is None or cell['sequential']:
            for pin, net in pins.items():
                if netlist.driver.get(net) == (name, pin):
                    if pin == 'Q_N':
                        values[net] = MASK if name in zero else MASK ^ source_value('register ' + name)
                    elif pin == 'Q':
                        values[net] = 0 if name in zero else source_value('register ' + name)
                    else:
                        values[net] = source_value(f'pin {name}/{pin}')
                    sources[net] = name
            continue
        pending[name] = [pins[pin] for pin in cell['inputs'] if pin in pins]
        order.append(name)

    def value(net):
        net = netlist.resolve(net)
        return values.get(net)

    # combinational gates in input order
    compiled = {}
    remaining = order
    while remaining:
        left = []
        for name in remaining:
            master, pins = netlist.instances[name]
            cell = library[master]
            known = {}
            ready = True
            for pin in cell['inputs']:
                if pin not in pins:
                    continue
                found = value(pins[pin])
                if found is None:
                    ready = False
                    break
                known[pin] = found
            if not ready:
                left.append(name)
                continue
            for pin, function in cell['outputs'].items():
                if pin not in pins:
                    continue
                code = compiled.setdefault(function, python_function(function))
                values[pins[pin]] = eval(code, {}, known) & MASK
        if len(left) == len(remaining):
            raise SystemExit(f'eco netlist: {len(left)} gates in a loop or undriven, first {left[0]}')
        remaining = left
    for alias in netlist.aliases:
        if value(alias) is not None:
            values[alias] = value(alias)
    return values, sources


def read_def(path):
    locations = {}
    rows = []
    die = None
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS') and int(line.split()[3]) != 1000:
            raise SystemExit('eco netlist: the DEF is not in thousandths of a micron')
        if line.startswith('DIEAREA'):
            die = [int(number) for number in re.findall(r'-?\d+', line)]
        row = re.match(r'ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)', line)
        if row:
            x, y, count, step = [int(value) for value in row.groups()]
            rows.append((x, y, x + count * step))
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                locations[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
    return locations, die, rows


def on_row(point, rows):
    """The nearest place on a row to a point, since rows stop at the macros' halos."""
    x, y = point
    best = None
    for x0, row_y, x1 in rows:
        near = (min(max(x, x0), x1 - 5000), row_y)
        gap = distance(near, point)
        if best is None or gap < best[0]:
            best = (gap, near)
    return best[1]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(netlist, locations, net):
    points = [locations[inst] for inst, pin in netlist.loads[net] if inst in locations]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def clock_leaves(netlist, library, gate):
    """Nets below a clock gate, through buffers and inverters, that reach registers."""
    master, pins = netlist.instances[gate]
    nets = [pins['GCLK']]
    leaves = []
    while nets:
        net = nets.pop()
        registers = False
        for inst, pin in netlist.loads[net]:
            load_master = netlist.instances[inst][0]
            if re.match(r'sg13g2_(buf|inv)_', load_master):
                nets.extend(out for out_pin, out in netlist.instances[inst][1].items()
                            if out_pin in ('X', 'Y'))
            elif pin == 'CLK':
                registers = True
        if registers:
            leaves.append(net)
    return leaves


def scan_chains(netlist):
    """Each scan flip-flop with the scan input port that its chain starts from."""
    previous = {}
    for name, (master, pins) in netlist.instances.items():
        if master.startswith('sg13g2_sdfrbp'):
            previous[name] = pins.get('SCD')
    chain = {}

    def start(name, depth=0):
        if name in chain:
            return chain[name]
        net = previous[name]
        while True:
            if net in netlist.inputs or netlist.resolve(net) in netlist.inputs:
                chain[name] = net
                return net
            owner, pin = netlist.driver[net]
            if owner in previous:
                chain[name] = start(owner, depth + 1) if depth < 5000 else None
                return chain[name]
            master, pins = netlist.instances[owner]
            if master.startswith('sg13g2_tie'):
                chain[name] = None
                return None
            inputs = [pin for pin in pins if pin in ('A', 'D')]
            if len(inputs) != 1:
                raise SystemExit(f'eco netlist: scan path of {name} passes {owner} ({master})')
            net = pins[inputs[0]]

    import sys as system
    system.setrecursionlimit(100000)
    for name in previous:
        start(name)
    return {name: port for name, port in chain.items() if port is not None}


def patched_copy(base, library, cells, substitutions, new, registers):
    """The base netlist with the new cells and the moved loads, for simulation."""
    copy = Netlist.__new__(Netlist)
    copy.top = base.top
    copy.inputs = base.inputs
    copy.outputs = base.outputs
    copy.aliases = base.aliases
    copy.instances = dict(base.instances)
    for name, pin, reference in substitutions:
        master, pins = copy.instances[name]
        pins = dict(pins)
        pins[pin] = 'new:' + reference[1]
        copy.instances[name] = (master, pins)
    for name, master, connections in cells:
        pins = {}
        for pin, (kind, data) in connections.items():
            pins[pin] = data[0] if kind == 'base' else (data if kind == 'const' else 'new:' + data)
        copy.instances['new:' + name] = (master, pins)
    # each new register as the scan flip-flop with both outputs that the layout gets
    for name in registers:
        output = new.resolve(new.instances[name][1]['Q'])
        copy.instances[name] = ('sg13g2_sdfrbp_1', {'Q': 'new:' + output, 'Q_N': 'new:' + output + '_n'})
    copy.driver = {}
    copy.loads = defaultdict(list)
    for name, (master, pins) in copy.instances.items():
        cell = library.get(master)
        for pin, net in pins.items():
            base_pin = pin.split('[')[0]
            output = cell is None and base_pin.endswith('_DOUT') or cell is not None and base_pin in cell['pins_out']
            if output:
                copy.driver[net] = (name, pin)
            else:
                copy.loads[net].append((name, pin))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('new')
    parser.add_argument('liberty')
    parser.add_argument('def_file')
    parser.add_argument('out')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--mapped', help='gate-level netlist of gates written by hand for the new logic')
    parser.add_argument('--inserted', nargs='*', default=[], help='ports that only the base has changed (scan)')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, library)
    new = Netlist(arguments.new, library)
    base_values, base_sources = simulate(base, library)
    new_values, new_sources = simulate(new, library)

    # The gates written by hand may read either output of a new register, so an inverter of the
    # resynthesized netlist on a new register's output becomes that register's Q_N.
    mapped_by_value = {}
    if arguments.mapped:
        mapped = Netlist(arguments.mapped, library)
        registers = {}
        for net in mapped.loads:
            name, slash, pin = net.rpartition('/')
            if pin not in ('Q', 'Q_N'):
                continue
            registers[name + '/Q'] = source_value('register ' + name)
            if name not in base.instances:
                registers[name + '/Q_N'] = MASK ^ registers[name + '/Q']
        mapped_values, _ = simulate(mapped, library, preset=registers)
        for net, value in mapped_values.items():
            if net in mapped.driver or net in registers:
                mapped_by_value.setdefault(value, net)

    # base nets by value, undriven and constant nets left out
    by_value = defaultdict(list)
    for net, value in base_values.items():
        if net in base.driver or net in base.inputs:
            by_value[value].append(net)
    constants = {0: "1'b0", MASK: "1'b1"}

    # targets: register, macro and clock-gate inputs, and output ports
    def is_target(master, pin):
        cell = library.get(master)
        if cell is None:
            return not pin.startswith('A_CLK') and not pin.startswith('B_CLK')
        if not cell['sequential']:
            return False
        return pin not in ('CLK', 'SCD', 'SCE', 'GCLK')

    changed = []
    added = []
    for name, (master, pins) in new.instances.items():
        for pin, net in pins.items():
            if new.driver.get(net) == (name, pin) or not is_target(master, pin):
                continue
            value = new_values.get(new.resolve(net))
            if name in base.instances:
                base_net = base.instances[name][1].get(pin)
                if base_net is not None and base_values.get(base.resolve(base_net)) == value:
                    continue
                changed.append((name, pin, net))
            else:
                added.append((name, pin, net))
    for port in new.outputs:
        if any(fnmatch.fnmatch(port, pattern) for pattern in arguments.inserted):
            continue
        value = new_values.get(new.resolve(port))
        if base_values.get(base.resolve(port)) != value:
            changed.append(('port', port, port))

    # copy of the changed logic
    cells = []
    made = {}

    def realize(net):
        net = new.resolve(net)
        value = new_values[net]
        if net in made:
            return made[net]
        if net in constants.values():
            made[net] = ('const', net)
            return made[net]
        if value in by_value and net not in new_sources:
            made[net] = ('base', by_value[value])
            return made[net]
        if net in new_sources:
            owner = new_sources[net]
            if owner in base.instances:
                base_pins = base.instances[owner][1]
                for pin, base_net in base_pins.items():
                    if base.driver.get(base_net) == (owner, pin) and base_values.get(base_net) == value:
                        # the register's own net or any buffered copy of it
                        copies = by_value.get(value, [])
                        made[net] = ('base', copies if base_net in copies else [base_net])
                        return made[net]
                raise SystemExit(f'eco netlist: no output of {owner} in the base gives {net}')
            made[net] = ('new', net)
            return made[net]
        if value in mapped_by_value:
            made[net] = realize_mapped(mapped_by_value[value])
            return made[net]
        if MASK ^ value in by_value and value not in constants:
            made[net] = invert(by_value[MASK ^ value])
            return made[net]
        owner, output = new.driver[net]
        master, pins = new.instances[owner]
        made[net] = ('new', net)
        connections = {}
        for pin in library[master]['inputs']:
            if pin in pins:
                connections[pin] = realize(pins[pin])
        connections[output] = ('new', net)
        cells.append((owner, master, connections))
        return made[net]

    # a net whose complement the base carries is an inverter of that base net
    inverters = {}

    def invert(nets):
        if nets[0] not in inverters:
            output = f'inverted_{len(inverters) + 1}'
            inverters[nets[0]] = ('new', output)
            cells.append((output + '_gate', 'sg13g2_inv_1', {'A': ('base', nets), 'Y': ('new', output)}))
        return inverters[nets[0]]

    # gates written by hand, taken where they carry a net's logic
    mapped_made = {}
    new_outputs = {}
    for name, (master, pins) in new.instances.items():
        if 'Q' in pins:
            new_outputs[name] = new.resolve(pins['Q'])

    inverted = set()

    def realize_mapped(net):
        if net in mapped_made:
            return mapped_made[net]
        value = mapped_values[net]
        if net.endswith('/Q_N'):
            register = net[:-4]
            if register in base.instances:
                raise SystemExit(f'eco netlist: {net} is an output of a base register')
            inverted.add(register)
            made_reference = ('new', new_outputs[register] + '_n')
        elif net.endswith('/Q'):
            register = net[:-2]
            if register in base.instances:
                made_reference = realize(new_outputs[register])
            else:
                made_reference = ('new', new_outputs[register])
        elif value in by_value and not net.startswith('keep_'):
            made_reference = ('base', by_value[value])
        elif MASK ^ value in by_value and value not in constants and not net.startswith('keep_'):
            made_reference = invert(by_value[MASK ^ value])
        else:
            owner, output = mapped.driver[net]
            master, pins = mapped.instances[owner]
            made_reference = ('new', 'map_' + net)
            mapped_made[net] = made_reference
            connections = {pin: realize_mapped(pins[pin]) for pin in library[master]['inputs'] if pin in pins}
            connections[output] = made_reference
            cells.append(('map_' + owner, master, connections))
        mapped_made[net] = made_reference
        return made_reference

    def cost(net, counted):
        net = new.resolve(net)
        if net in made or net in counted or net in constants.values() or net in new_sources:
            return 0
        if new_values[net] in by_value:
            return 0
        if new_values[net] in mapped_by_value:
            return 1
        counted.add(net)
        owner, output = new.driver[net]
        master, pins = new.instances[owner]
        return 1 + sum(cost(pins[pin], counted) for pin in library[master]['inputs'] if pin in pins)

    def cheapest(candidates):
        scored = [(cost(candidate, set()), candidate) for candidate in candidates[:200]]
        return min(scored)[1] if scored else None

    # cut points
    # With the new registers at zero the revision behaves as the base, so a changed net that then
    # equals a base net is that net's new version. The first such nets after the new registers are
    # built and take over the loads of their base nets, which keeps the base logic behind them. A
    # register input itself is left to the steps below.
    new_registers = {name for name, pin, net in added}
    zero_values, _ = simulate(new, library, zero=new_registers)
    affected = {net for net, value in new_values.items() if zero_values.get(net) != value}
    cuts = {}
    frontier = [new.resolve(new.instances[name][1]['Q']) for name in new_registers]
    seen = set()
    while frontier:
        net = frontier.pop()
        for inst, pin in new.loads[net]:
            master, pins = new.instances[inst]
            cell = library.get(master)
            if cell is None or cell['sequential']:
                continue
            for output in cell['outputs']:
                if output not in pins:
                    continue
                out = new.resolve(pins[output])
                if out in seen or out not in affected:
                    continue
                seen.add(out)
                matches = by_value.get(zero_values[out], [])
                register_input = all(library.get(base.instances[load][0], {}).get('sequential')
                                     for match in matches for load, load_pin in base.loads[match])
                if matches and zero_values[out] not in constants and not register_input:
                    cuts[out] = matches
                else:
                    frontier.append(out)
    flops = []
    for name, pin, net in added:
        flops.append((name, pin, realize(net)))
    print(f'eco netlist: {len(cells)} gates feed the new registers')
    substitutions = []
    for net, matches in list(cuts.items()):
        # a cut that costs more than a gate for each register it would mend is left to those registers
        if cost(net, set()) > 4:
            del cuts[net]
            continue
        before = len(cells)
        built = realize(net)
        owner = new.driver[net][0]
        print(f'eco netlist: cut at {net} ({new.instances[owner][0]}), {len(cells) - before} gates, '
              f'{sum(len(base.loads[match]) for match in matches)} loads of {len(matches)} base nets moved')
        for match in matches:
            for load, pin in base.loads[match]:
                substitutions.append((load, pin, built))

    # changed inputs that the cuts already mend
    patched = patched_copy(base, library, cells, substitutions, new, new_registers)
    patched_values, _ = simulate(patched, library)
    remaining = []
    for name, pin, net in changed:
        reference = patched.instances[name][1][pin] if name != 'port' else pin
        if patched_values.get(patched.resolve(reference)) != new_values[new.resolve(net)]:
            remaining.append((name, pin, net))
    print(f'eco netlist: {len(cells)} gates with the cut points')
    print(f'eco netlist: {len(cuts)} cut points mend {len(changed) - len(remaining)} of {len(changed)} changed inputs')
    changed = remaining

    # a changed input is first tried as its base net ORed or ANDed with one net of the new netlist
    reconnect = []
    for name, pin, net in changed:
        target = new_values[new.resolve(net)]
        reference = base.instances[name][1][pin] if name != 'port' else pin
        old = base_values[base.resolve(reference)]
        choice = None
        if old & ~target & MASK == 0:
            need = target & ~old & MASK
            found = [candidate for candidate, value in new_values.items()
                     if value & need == need and value & ~target & MASK == 0 and candidate in new.driver]
            if found:
                choice = ('or2', cheapest(found))
        elif target & ~old & MASK == 0:
            need = old & ~target & MASK
            found = [candidate for candidate, value in new_values.items()
                     if (MASK ^ value) & need == need and value | ~target & MASK == MASK and candidate in new.driver]
            if found:
                choice = ('and2', cheapest(found))
        if choice:
            gate, candidate = choice
            output = f'{name}_{pin}'
            cells.append((output + '_gate', f'sg13g2_{gate}_1',
                          {'A': ('base', [reference]), 'B': realize(candidate), 'X': ('new', output)}))
            reconnect.append((name, pin, ('new', output)))
        else:
            reconnect.append((name, pin, realize(net)))

    new_flops = sorted({name for name, pin, net in added})

    def plain(name):
        return arguments.prefix + '_' + re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')

    locations, die, rows = read_def(arguments.def_file)

    def driver_point(net):
        if net in base.driver:
            return locations.get(base.driver[net][0])
        return None

    # new cells and registers, with their connections as references
    items = {}
    for name, master, connections in cells:
        items[plain(name)] = {'master': master, 'pins': connections}
    gates = {}
    for name in new_flops:
        master, pins = new.instances[name]
        if name in base.instances:
            raise SystemExit(f'eco netlist: new register {name} is already in the base')
        owner, pin = new.driver[new.resolve(pins['CLK'])]
        if pin != 'GCLK' or owner not in base.instances:
            raise SystemExit(f'eco netlist: the clock of {name} is not a clock gate of the base')
        gates[name] = owner
        connections = {pin: reference for flop, pin, reference in flops if flop == name}
        connections['Q'] = ('new', new.resolve(pins['Q']))
        if name in inverted:
            connections['Q_N'] = ('new', new.resolve(pins['Q']) + '_n')
        items[name] = {'master': 'sg13g2_sdfrbp_1', 'pins': connections}

    # places: each new cell at the middle of what it connects to, a few rounds
    fixed = defaultdict(list)
    for name, pin, reference in reconnect + substitutions:
        if reference[0] == 'new':
            fixed[reference[1]].append(locations[name])
    for name, gate in gates.items():
        leaves = clock_leaves(base, library, gate)
        fixed[new.resolve(new.instances[name][1]['Q'])].extend(
            locations[sink] for leaf in leaves for sink, pin in base.loads[leaf] if sink in locations)
    # a base net pulls a new cell towards the cells that already read it, where its buffered copies
    # end, and not towards its driver
    def load_point(nets):
        points = [locations[load] for net in nets for load, pin in base.loads[net]
                  if load in locations and pin not in ('SCD', 'SCE')]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for item in items.values():
        points = []
        for pin, reference in item['pins'].items():
            if reference[0] == 'base':
                point = load_point(reference[1])
                if point:
                    points.append(point)
        item['anchor'] = points
    # Fixed cells weigh BASE_WEIGHT times a new one. The loads of an output share one weight, so that a
    # gate stays near its inputs and drives its net from there.
    place = {}
    for round_number in range(30):
        drivers = {}
        readers = defaultdict(list)
        for name, item in items.items():
            for pin, reference in item['pins'].items():
                if reference[0] != 'new':
                    continue
                if pin in ('X', 'Y', 'Q', 'Q_N'):
                    drivers[reference[1]] = name
                else:
                    readers[reference[1]].append(name)
        for name, item in items.items():
            points = [(point, BASE_WEIGHT) for point in item["anchor"]]
            buffer = item['master'].startswith('sg13g2_buf_')
            for pin, reference in item['pins'].items():
                if reference[0] != 'new':
                    continue
                if pin in ('X', 'Y', 'Q', 'Q_N'):
                    loads = fixed.get(reference[1], []) + [place[other] for other in readers[reference[1]]
                                                           if other in place]
                    points.extend((point, 1.0 / len(loads)) for point in loads)
                elif reference[1] in drivers and drivers[reference[1]] in place:
                    points.append((place[drivers[reference[1]]], DRIVER_WEIGHT if buffer else 1.0))
            if points:
                total = sum(weight for point, weight in points)
                place[name] = on_row((sum(point[0] * weight for point, weight in points) / total,
                                      sum(point[1] * weight for point, weight in points) / total), rows)
    for name in items:
        if name not in place:
            raise SystemExit(f'eco netlist: no place found for {name}')

    # of the base nets that carry the same logic, the nearest one that stays within the fanout limit
    extra_loads = defaultdict(int)

    def choose(reference, point, load=True):
        kind, data = reference
        if kind != 'base':
            return reference
        known = [net for net in data if driver_point(net) or net in base.inputs]
        if not known:
            raise SystemExit(f'eco netlist: no driver found for any of {data[:3]}')

        # A copy counts as near where its wire already passes, so that a far tap on a buffered read
        # register joins the buffer's net and not the register's own short one.
        def reach(net):
            points = [driver_point(net)] + [locations.get(load) for load, pin in base.loads[net]]
            return min((distance(p, point) for p in points if p), default=distance((0, 0), point))

        def key(net):
            full = len(base.loads[net]) + extra_loads[net] >= MAX_FANOUT
            return (full, reach(net))
        best = min(known, key=key)
        if load:
            extra_loads[best] += 1
        return ('base', best)

    # clock leaves and scan chains for the new registers
    chain_of = scan_chains(base)
    chain_length = defaultdict(int)
    for flop, port in chain_of.items():
        chain_length[port] += 1
    used = set()
    leaf_sinks = {}
    stitched = []
    # scan-enable leaves, by the buffers of the tree's last level
    enable_loads = {net: len(base.loads[net]) for net, (inst, pin) in base.driver.items()
                    if inst.startswith('scan_en_buffer_0_')}
    for name, gate in sorted(gates.items()):
        point = place[name]
        leaves = clock_leaves(base, library, gate)
        for leaf in leaves:
            leaf_sinks.setdefault(leaf, len(base.loads[leaf]))
        open_leaves = [leaf for leaf in leaves if leaf_sinks[leaf] < 8]
        if not open_leaves:
            raise SystemExit(f'eco netlist: every leaf below {gate} has 8 sinks')
        leaf = min(open_leaves, key=lambda leaf: distance(centre(base, locations, leaf), point))
        leaf_sinks[leaf] += 1
        items[name]['pins']['CLK'] = ('base', [leaf])

        # The new flip-flop goes into the shortest chain, ahead of that chain's nearest flip-flop that
        # has not taken one yet, so the chains stay within one flip-flop of each other.
        shortest = min(chain_length.values())
        members = [flop for flop, port in chain_of.items()
                   if chain_length[port] == shortest and flop in locations and flop not in used]
        neighbour = min(members, key=lambda flop: distance(locations[flop], point))
        used.add(neighbour)
        chain_length[chain_of[neighbour]] += 1
        master, pins = base.instances[neighbour]
        items[name]['pins']['SCD'] = ('base', [pins['SCD']])

        # The scan enable comes from the nearest scan-enable leaf with room under the fanout limit.
        open_enables = [net for net, count in enable_loads.items() if count < MAX_FANOUT]
        if not open_enables:
            raise SystemExit('eco netlist: every scan-enable leaf has 8 loads')
        enable = min(open_enables, key=lambda net: distance(centre(base, locations, net), point))
        enable_loads[enable] += 1
        items[name]['pins']['SCE'] = ('base', [enable])
        stitched.append((neighbour, 'SCD', ('new', items[name]['pins']['Q'][1])))
    if max(chain_length.values()) - min(chain_length.values()) > 1:
        raise SystemExit('eco netlist: the scan chains differ by more than one flip-flop')

    # every connection decided, with the places of the new cells
    outputs = ('X', 'Y', 'Q', 'Q_N')
    plan = {}
    for name, item in items.items():
        pins = {pin: choose(reference, place[name], pin not in outputs) for pin, reference in item['pins'].items()}
        plan[name] = [item['master'], place[name], pins]
    connections = [(name, pin, choose(reference, locations[name]))
                   for name, pin, reference in reconnect + substitutions + stitched]

    # nets over the fanout limit get buffers, each for a group of nearby loads
    loads = defaultdict(list)
    for name, (master, point, pins) in plan.items():
        for pin, reference in pins.items():
            if pin not in outputs:
                loads[reference].append((name, pin, point))
    for name, pin, reference in connections:
        loads[reference].append((name, pin, locations[name]))
    buffers = 0
    for reference, readers in list(loads.items()):
        kind, net = reference
        if kind == 'const':
            continue
        have = len(base.loads[net]) if kind == 'base' else 0
        if have + len(readers) <= MAX_FANOUT:
            continue
        # A base net at the limit hands some of its own loads, the nearest to the new ones, to the
        # buffers too.
        middle = (sum(r[2][0] for r in readers) / len(readers), sum(r[2][1] for r in readers) / len(readers))
        groups = 1
        while True:
            kept = min(have, MAX_FANOUT - groups)
            if -(-(have - kept + len(readers)) // groups) <= MAX_FANOUT:
                break
            groups += 1
        if kind == 'base' and kept < have:
            own = sorted((load for load in base.loads[net] if load[0] in locations),
                         key=lambda load: distance(locations[load[0]], middle))
            readers = readers + [(name, pin, locations[name]) for name, pin in own[:have - kept]]
        readers = sorted(readers, key=lambda reader: (reader[2][0], reader[2][1]))
        size = -(-len(readers) // groups)
        for start in range(0, len(readers), size):
            group = readers[start:start + size]
            buffers += 1
            buffer = f'fanout_{buffers}'
            point = on_row((sum(r[2][0] for r in group) / len(group), sum(r[2][1] for r in group) / len(group)), rows)
            plan[buffer] = ['sg13g2_buf_2', point, {'A': reference, 'X': ('new', buffer)}]
            for name, pin, where in group:
                if name in plan and pin in plan[name][2]:
                    plan[name][2][pin] = ('new', buffer)
                elif any((n, p) == (name, pin) for n, p, r in connections):
                    connections = [(n, p, ('new', buffer) if (n, p) == (name, pin) else r) for n, p, r in connections]
                else:
                    connections.append((name, pin, ('new', buffer)))

    def reference_text(reference):
        kind, data = reference
        if kind == 'const':
            return 'const ' + ('1' if data.endswith('1') else '0')
        if kind == 'new':
            return 'new ' + plain(data)
        return 'base {' + data + '}'

    with open(arguments.out, 'w') as stream:
        stream.write('# generated by flow/eco_netlist.py from the base and the resynthesized netlists\n')
        for name, (master, (x, y), pins) in plan.items():
            text = ' '.join(f'{pin} {{{reference_text(reference)}}}' for pin, reference in pins.items())
            stream.write(f'eco_cell {{{name}}} {master} {int(x)} {int(y)} {{{text}}}\n')
        for name, pin, reference in connections:
            stream.write(f'eco_connect {{{name}}} {pin} {{{reference_text(reference)}}}\n')
    print(f'eco netlist: {buffers} buffers keep every net within a fanout of {MAX_FANOUT}')

    print(f'eco netlist: {len(changed)} changed inputs, {len(new_flops)} new registers, '
          f'{len(cells)} gates to add')
    for name, pin, net in changed:
        print(f'  changed {name}/{pin}')
    kinds = defaultdict(int)
    for name, master, connections in cells:
        kinds[master] += 1
    for master, count in sorted(kinds.items()):
        print(f'  {count:4d} {master}')


if __name__ == '__main__':
    main()
