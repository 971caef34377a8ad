import argparse
import collections
import fnmatch
import json
import math
import os
import re
import sys
import textwrap


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


# Edges of an event at which each register group takes a value that is used, read from the RTL at
# SEEDS = 6. A group whose edges depend on the data says when it loads instead.
RTL_LOADS = {
    'u_input_stage.word_data': 'every edge',
    'u_input_stage.valid_pin': 'every edge',
    'u_input_stage.sof_pin': 'every edge',
    'u_input_stage.cfg_pin': 'every edge',
    'u_input_stage.ready_seen': 'every edge',
    'u_input_stage.in_ready': 'every edge',
    'u_input_stage.prev_word': 'every edge',
    'u_input_stage.sched_q': 'every edge',
    'u_input_stage.window_enable': 'every edge',
    'u_input_stage.slot_edge': 'edges 1 to 21',
    'u_input_stage.slot_broken': 'edge 1, at a break',
    'u_input_stage.slot_bank': 'edge 1',
    'u_input_stage.event_count': 'edge 1',
    'u_input_stage.stage_*': 'at a configuration packet',
    'u_input_stage.cfg_*': 'edge 18',
    'u_window_unit.bin_shift': 'edge 1',
    'u_window_unit.column_sum': 'edges 1 to 18',
    'u_window_unit.column_last': 'edges 2 to 19',
    'u_window_unit.sum_odd': 'edges 3 to 19',
    'u_window_unit.sum_next': 'edges 3 to 19',
    'u_window_unit.bin_odd': 'edges 3 to 19',
    'u_window_unit.bin_next': 'edges 3 to 19',
    'u_window_unit.sum_even': 'edges 4 to 19',
    'u_window_unit.bin_even': 'edges 4 to 19',
    'u_window_unit.bin_prev': 'edges 4 to 19',
    'u_window_unit.prev_*': 'edges 4 to 19',
    'u_window_unit.hist_valid': 'edges 4 to 20',
    'u_window_unit.cand_valid': 'edges 5 to 21',
    'u_window_unit.cand_*': 'edges 5 to 20',
    'u_seed_sorter.list_enable': 'every edge',
    'u_seed_sorter.list_*': 'edge 4, edges 6 to 21',
    'u_seed_sorter.stage_*': 'edge 24',
    'u_density_unit.live_enable': 'every edge',
    'u_density_unit.median_enable': 'every edge',
    'u_density_unit.bin_shift': 'edge 21',
    'u_density_unit.area_*': 'edge 21',
    'u_density_unit.live_count': 'edge 2, edges 5 to 20',
    'u_density_unit.remain': 'edge 22, edges 26 to 31',
    'u_density_unit.window_keep': 'edges 25 to 31',
    'u_density_unit.window_bins': 'edges 25 to 30',
    'u_density_unit.level': 'edges 23 to 32',
    'u_density_unit.product': 'edges 24 to 33',
    'u_density_unit.rho2_region*': 'edge 41',
    'u_density_unit.seed_sub': 'edge 41',
    'u_event_store.read_bank': 'edge 22',
    'u_event_store.mux_bank': 'edge 25',
    'u_event_store.read_data': 'edges 26 to 43',
    'u_event_store.accumulate_enable': 'every edge',
    'u_event_store.band_sum': 'edges 27 to 44',
    'g_seed_*.u_seed_accumulator.seed_*': 'edge 27',
    'g_seed_*.u_seed_accumulator.jet_sum': 'edge 27, 3 of edges 28 to 45',
    'u_jet_builder.threshold': 'edge 28',
    'u_jet_builder.event_number': 'edge 28',
    'u_jet_builder.jet_enable': 'every edge',
    'u_jet_builder.jet_*': 'edge 46',
    'u_jet_builder.list_*': 'edge 47',
    'u_output_stage.queue_word': 'at a message word',
    'u_output_stage.head': 'at a pop',
    'u_output_stage.tail': 'at a message word',
    'u_output_stage.count': 'at a message word or a pop',
    'u_output_stage.out_*': 'every edge of its gate',
    'u_reset_sync.*': 'every edge',
}


def rtl_loads(group):
    for pattern, text in RTL_LOADS.items():
        if fnmatch.fnmatchcase(group, pattern):
            return text
    return ''


def load_count(text):
    edges = 0
    for part in text.split(', '):
        if part in ('every edge', 'every edge of its gate'):
            return 'all'
        if re.fullmatch(r'edge \d+', part):
            edges += 1
            continue
        match = re.fullmatch(r'(?:(\d+) of )?edges (\d+) to (\d+)', part)
        if match:
            edges += int(match.group(1)) if match.group(1) else int(match.group(3)) - int(match.group(2)) + 1
            continue
        return None
    return edges


# liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();,:]|\n|[^\s{}();,:"]+', re.S)


def line_of(tokens, position):
    return sum(token.count('\n') for token in tokens[:position]) + 1


class Group:
    def __init__(self, kind, args, attributes, groups):
        self.kind = kind
        self.args = args
        self.attributes = attributes
        self.groups = groups

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty_args(tokens, position, path):
    args = []
    current = ''
    while True:
        if position >= len(tokens):
            fail(f'{path}: unterminated argument list')
        token = tokens[position]
        position += 1
        if token == ')':
            if current:
                args.append(current)
            return args, position
        if token == ',':
            args.append(current)
            current = ''
        elif token not in ('\n', '\\'):
            current += token.strip('"') if token.startswith('"') else token


def parse_liberty_group(tokens, position, path, nested=True):
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token in ('\n', ';'):
            position += 1
            continue
        if token == '}':
            if not nested:
                fail(f'{path}:{line_of(tokens, position)}: unbalanced braces')
            return attributes, groups, position + 1
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == ':':
            position += 1
            value = []
            while position < len(tokens) and tokens[position] not in (';', '\n', '}'):
                if tokens[position] in ('{', '(', ')', ':'):
                    fail(f'{path}:{line_of(tokens, position)}: cannot parse the value of {name}')
                value.append(tokens[position])
                position += 1
            text = ' '.join(value)
            attributes[name] = text[1:-1] if len(value) == 1 and text.startswith('"') else text
            continue
        if position < len(tokens) and tokens[position] == '(':
            args, position = parse_liberty_args(tokens, position + 1, path)
            look = position
            while look < len(tokens) and tokens[look] == '\n':
                look += 1
            if look < len(tokens) and tokens[look] == '{':
                sub_attributes, sub_groups, position = parse_liberty_group(tokens, look + 1, path)
                if tokens[position - 1] != '}':
                    fail(f'{path}: group {name} ({", ".join(args)}) is not closed')
                groups.append(Group(name, args, sub_attributes, sub_groups))
            else:
                attributes[name] = args
            continue
        fail(f'{path}:{line_of(tokens, position)}: cannot parse liberty statement at {name!r}')
    return attributes, groups, position


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        fail(f'cannot parse expression {text!r}')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = disjunction()
            if take() != ')':
                fail(f'unbalanced expression {text!r}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            fail(f'cannot parse expression {text!r}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        fail(f'cannot parse expression {text!r}')
    return tree


def evaluate(tree, values, mask=1):
    kind = tree[0]
    if kind == 'var':
        if tree[1] not in values:
            fail(f'no value for {tree[1]}')
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def expression_names(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(expression_names(node) for node in tree[1:]))


def numbers(text):
    return [float(value) for value in re.split(r'[\s,]+', text.replace('\\', ' ').strip()) if value]


class Table:
    def __init__(self, group):
        index = group.attributes.get('index_1')
        self.index = numbers(index[0]) if index else []
        values = group.attributes.get('values')
        if values is None:
            fail('power table without values')
        rows = [numbers(row) for row in values]
        self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        if len(self.index or [0]) != len(self.values):
            fail('power table whose values do not match its index')

    def at(self, slew):
        if not self.index:
            return self.values[0]
        index, values = self.index, self.values
        if slew <= index[0]:
            return values[0]
        if slew >= index[-1]:
            return values[-1]
        for upper in range(1, len(index)):
            if slew <= index[upper]:
                share = (slew - index[upper - 1]) / (index[upper] - index[upper - 1])
                return values[upper - 1] + share * (values[upper] - values[upper - 1])


class Power:
    def __init__(self, group):
        when = group.attributes.get('when')
        self.when = parse_expression(when) if when else None
        rise = group.children('rise_power')
        fall = group.children('fall_power')
        self.rise = Table(rise[0]) if rise else None
        self.fall = Table(fall[0]) if fall else None

    def energy(self, slew):
        parts = [table.at(slew) for table in (self.rise, self.fall) if table]
        return sum(parts) / len(parts) if parts else 0.0

    def cycle(self, slew):
        return sum(table.at(slew) for table in (self.rise, self.fall) if table)


class Pin:
    def __init__(self, name, attributes):
        self.name = name
        self.direction = attributes.get('direction', '')
        self.function = parse_expression(attributes['function']) if 'function' in attributes else None
        self.clock = attributes.get('clock') == 'true'
        self.enable = attributes.get('clock_gate_enable_pin') == 'true'
        self.powers = []


class Cell:
    def __init__(self, group, library):
        self.name = group.args[0]
        self.area = float(group.attributes.get('area', 0))
        self.pins = {}
        types = dict(library.types)
        types.update(read_types(group))
        for pin_group in group.children('pin'):
            self.add_pin(pin_group.args[0], pin_group, {})
        for bus in group.children('bus'):
            inherited = dict(bus.attributes)
            bits = bus_bits(bus.args[0], inherited.get('bus_type'), types)
            for pin_group in bus.children('pin'):
                self.add_pin(pin_group.args[0], pin_group, inherited)
            for bit in bits:
                if bit not in self.pins:
                    self.pins[bit] = Pin(bit, inherited)
        flops = group.children('ff')
        self.flop = bool(flops)
        self.state = {}
        if flops:
            names = flops[0].args
            self.state = {names[0]: 1, names[1]: -1} if len(names) > 1 else {names[0]: 1}
        self.gate = 'clock_gating_integrated_cell' in group.attributes
        self.memory = bool(group.children('memory'))
        inputs = [pin for pin in self.pins.values() if pin.direction == 'input']
        outputs = [pin for pin in self.pins.values() if pin.direction == 'output']
        self.inputs = [pin.name for pin in inputs]
        self.outputs = [pin.name for pin in outputs]
        self.kind = 'logic'
        if self.memory:
            self.kind = 'memory'
        elif self.flop:
            self.kind = 'flop'
        elif self.gate:
            self.kind = 'gate'
        elif not outputs:
            self.kind = 'diode' if inputs else 'fill'
        elif len(outputs) == 1 and not inputs and outputs[0].function and outputs[0].function[0] == 'const':
            self.kind = 'tie'
        elif len(outputs) == 1 and len(inputs) == 1 and outputs[0].function is not None:
            function = outputs[0].function
            if function == ('var', inputs[0].name):
                self.kind = 'buffer'
            elif function == ('not', ('var', inputs[0].name)):
                self.kind = 'inverter'

    def add_pin(self, name, group, inherited):
        attributes = dict(inherited)
        attributes.update(group.attributes)
        powers = [Power(power) for power in group.children('internal_power')]
        match = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', name)
        names = [name]
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            names = [f'{match.group(1)}[{bit}]' for bit in range(low, high + 1)]
        for bit in names:
            if bit not in self.pins:
                self.pins[bit] = Pin(bit, attributes)
            elif 'function' in attributes and self.pins[bit].function is None:
                self.pins[bit].function = parse_expression(attributes['function'])
            self.pins[bit].powers.extend(powers)
            if 'direction' in attributes:
                self.pins[bit].direction = attributes['direction']

    def output_pin(self):
        if len(self.outputs) != 1:
            fail(f'{self.name} has {len(self.outputs)} outputs where one was expected')
        return self.outputs[0]


def read_types(group):
    types = {}
    for type_group in group.children('type'):
        attributes = type_group.attributes
        if 'bit_from' in attributes and 'bit_to' in attributes:
            types[type_group.args[0]] = (int(attributes['bit_from']), int(attributes['bit_to']))
    return types


def bus_bits(name, bus_type, types):
    if bus_type not in types:
        return []
    low, high = sorted(types[bus_type])
    return [f'{name}[{bit}]' for bit in range(low, high + 1)]


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.types = {}
        for path in paths:
            text = read_text(path)
            text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group().count('\n'), text, flags=re.S)
            _, groups, _ = parse_liberty_group(LIBERTY_TOKEN.findall(text), 0, path, nested=False)
            libraries = [group for group in groups if group.kind == 'library']
            if len(libraries) != 1:
                fail(f'{path}: expected one library group')
            self.types = read_types(libraries[0])
            units = libraries[0].attributes.get('capacitive_load_unit')
            voltage = libraries[0].attributes.get('voltage_unit', '1V')
            if units is None or units[1].lower() != 'pf' or float(units[0]) != 1 or voltage != '1V':
                fail(f'{path}: expected capacitive_load_unit (1,pf) and voltage_unit 1V, for energies in pJ')
            for group in libraries[0].children('cell'):
                try:
                    self.cells[group.args[0]] = Cell(group, self)
                except ReportError as error:
                    fail(f'{path}: cell {group.args[0]}: {error}')

    def cell(self, name):
        if name not in self.cells:
            fail(f'cell {name} is in no liberty file given')
        return self.cells[name]


# netlists
class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}

    def connect(self, library):
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for port, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == 'input':
                self.drivers[net] = ('', port)
            else:
                self.loads[net].append(('', port))
        for inst, pins in self.pins.items():
            cell = library.cell(self.cells[inst])
            for pin, net in pins.items():
                if pin not in cell.pins:
                    fail(f'{inst} ({cell.name}) has no pin {pin} in the liberty')
                if cell.pins[pin].direction == 'output':
                    if net in self.drivers:
                        fail(f'net {net} has two drivers')
                    self.drivers[net] = (inst, pin)
                elif cell.pins[pin].direction == 'input':
                    self.loads[net].append((inst, pin))

    def output_net(self, inst, library):
        return self.pins[inst].get(library.cell(self.cells[inst]).output_pin())


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                    section = words[0]
                    statement = []
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f'{path}:{number}: unterminated statement in {section}')
                section = None
                continue
            if section == 'NETS' and statement and '+' in statement:
                if line.rstrip().endswith(';'):
                    def_net(netlist, statement, path, number)
                    statement = []
                continue
            statement.extend(words)
            if statement[-1] == ';' or statement[-1].endswith(';'):
                if statement[0] != '-':
                    fail(f'{path}:{number}: cannot parse {section} statement')
                if section == 'COMPONENTS':
                    netlist.cells[unescape(statement[1])] = statement[2]
                elif section == 'PINS':
                    def_pin(netlist, statement, path, number)
                else:
                    def_net(netlist, statement, path, number)
                statement = []
    if not netlist.cells:
        fail(f'{path}: no COMPONENTS section')
    return netlist


def def_pin(netlist, words, path, number):
    name = unescape(words[1])
    fields = dict(zip(words[2:], words[3:]))
    if fields.get('USE') in ('POWER', 'GROUND') or '+ SPECIAL' in ' '.join(words):
        return
    if 'NET' not in fields or 'DIRECTION' not in fields:
        fail(f'{path}:{number}: pin {name} without NET or DIRECTION')
    netlist.ports[name] = (fields['DIRECTION'].lower(), unescape(fields['NET']))


def def_net(netlist, words, path, number):
    net = unescape(words[1])
    position = 2
    while position < len(words) and words[position] == '(':
        if position + 3 >= len(words) or words[position + 3] != ')':
            fail(f'{path}:{number}: cannot parse the connections of net {net}')
        inst, pin = unescape(words[position + 1]), unescape(words[position + 2])
        if inst != 'PIN':
            netlist.pins[inst][pin] = net
        position += 4
    if position < len(words) and words[position] not in ('+', ';'):
        fail(f'{path}:{number}: cannot parse the connections of net {net}')


VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_verilog(path, library, connections=True):
    tokens = [token for token in VERILOG_TOKEN.findall(read_text(path)) if not token.startswith(('//', '/*'))]
    netlist = Netlist()
    directions = {}
    aliases = {}
    position = 0
    modules = 0

    def identifier(token):
        return token[1:] if token.startswith('\\') else token

    def net_reference(position):
        name = identifier(tokens[position])
        position += 1
        if position < len(tokens) and tokens[position] == '[':
            close = tokens.index(']', position)
            name += '[' + ''.join(tokens[position + 1:close]) + ']'
            position = close + 1
        return name, position

    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            modules += 1
            if modules > 1:
                fail(f'{path}: more than one module, a flat netlist was expected')
            position = tokens.index(';', position) + 1
        elif token == 'endmodule':
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            end = tokens.index(';', position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == '[':
                close = words.index(']')
                high, low = int(words[1]), int(words[3])
                width = range(min(high, low), max(high, low) + 1)
                words = words[close + 1:]
            if token != 'wire':
                for word in words:
                    if word == ',':
                        continue
                    name = identifier(word)
                    for bit in ([f'{name}[{index}]' for index in width] if width else [name]):
                        directions[bit] = token
            position = end + 1
        elif token == 'assign':
            left, after = net_reference(position + 1)
            if tokens[after] != '=':
                fail(f'{path}: cannot parse assign to {left}')
            right, after = net_reference(after + 1)
            if tokens[after] != ';':
                fail(f'{path}: cannot parse assign to {left}')
            aliases[left] = right
            position = after + 1
        elif token in library.cells:
            inst = identifier(tokens[position + 1])
            netlist.cells[inst] = token
            if tokens[position + 2] != '(':
                fail(f'{path}: cannot parse instance {inst}')
            position += 3
            cell = library.cell(token)
            first = True
            while tokens[position] != ')':
                if not first:
                    if tokens[position] != ',':
                        fail(f'{path}: cannot parse the pins of {inst}')
                    position += 1
                first = False
                if tokens[position] != '.':
                    fail(f'{path}: cannot parse the pins of {inst}')
                pin = tokens[position + 1]
                if tokens[position + 2] != '(':
                    fail(f'{path}: cannot parse pin {pin} of {inst}')
                position += 3
                nets = []
                if tokens[position] == '{':
                    position += 1
                    while tokens[position] != '}':
                        if tokens[position] == ',':
                            position += 1
                            continue
                        name, position = net_reference(position)
                        nets.append(name)
                    position += 1
                elif tokens[position] != ')':
                    name, position = net_reference(position)
                    nets.append(name)
                if tokens[position] != ')':
                    fail(f'{path}: cannot parse pin {pin} of {inst}')
                position += 1
                if connections:
                    if len(nets) == 1 and pin in cell.pins:
                        netlist.pins[inst][pin] = nets[0]
                    else:
                        bits = sorted((pin_name for pin_name in cell.pins if pin_name.startswith(pin + '[')),
                                      key=lambda name: -int(name[len(pin) + 1:-1]))
                        if len(bits) != len(nets):
                            fail(f'{path}: pin {pin} of {inst} has {len(nets)} nets for {len(bits)} bits')
                        for bit, name in zip(bits, nets):
                            netlist.pins[inst][bit] = name
            if tokens[position + 1] != ';':
                fail(f'{path}: cannot parse instance {inst}')
            position += 2
        else:
            fail(f'{path}: cannot parse {token!r} (unknown cell or statement)')
    if not modules:
        fail(f'{path}: no module')
    if connections:
        for port, direction in directions.items():
            netlist.ports[port] = (direction, port)
        for left, right in aliases.items():
            if left in netlist.ports:
                direction = netlist.ports[left][0]
                netlist.ports[left] = (direction, right)
            else:
                fail(f'{path}: assign to {left}, which is not a port')
        for pins in netlist.pins.values():
            for pin, net in pins.items():
                if re.fullmatch(r"\d+'[bB][01]", net):
                    fail(f'{path}: constant {net} on a pin, tie cells were expected')
    return netlist


def read_netlist(path, library, connections=True):
    if path.endswith('.def'):
        return read_def(path)
    return read_verilog(path, library, connections)


# sign-off results
def read_instances(path):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        fail(f'{path}: unexpected header')
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6:
            fail(f'{path}:{number}: expected 6 fields')
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f'{path}:{number}: cannot parse {line!r}')
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            fail(f'{path}:{number}: parts do not add to the total')
        if fields[0] in rows:
            fail(f'{path}:{number}: instance {fields[0]} listed twice')
        rows[fields[0]] = (fields[1], *values)
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    number = 0
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.fullmatch(line)
        if match:
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f'{path}:{number}: cannot parse {line!r}')
            continue
        if line.startswith('foreach '):
            break
        fail(f'{path}:{number}: cannot parse {line!r}')
    rest = '\n'.join(lines[number - 1:])
    if number and lines[number - 1].startswith('foreach ') and rest.count('{') != rest.count('}'):
        fail(f'{path}: unbalanced block after the activities')
    if any(ACTIVITY_LINE.fullmatch(line) for line in lines[number:]):
        fail(f'{path}: activities after the block that applies them')
    if not activity:
        fail(f'{path}: no activities')
    return activity


def read_workload(path):
    for line in read_text(path).splitlines():
        match = re.search(r'test workload: (\d+) cycles, (\d+) events', line)
        if match:
            return int(match.group(1)), int(match.group(2))
    fail(f'{path}: no line "test workload: N cycles, M events"')


# analysis
# Slew at the flip-flops' clock pins for the Liberty's energy tables. The sign-off's figure for
# flip-flops whose data never changes lies 0.3% to 0.6% above the tables at 0.04 ns.
CLOCK_SLEW = 0.04


class Build:
    def __init__(self, signoff, layout, synthesized, library, clock):
        self.library = library
        self.instances = read_instances(os.path.join(signoff, 'power', 'instances.tsv'))
        self.activity = read_activity(os.path.join(signoff, 'activity', 'activity.tcl'))
        self.cycles, self.events = read_workload(os.path.join(signoff, 'activity', 'run.log'))
        self.netlist = read_netlist(layout, library)
        self.netlist.connect(library)
        self.synthesized = read_netlist(synthesized, library, connections=False).cells
        self.figure = None
        report = os.path.join(signoff, 'report.json')
        if os.path.exists(report):
            try:
                self.figure = json.loads(read_text(report))['figures']['power_mw']
            except (ValueError, KeyError, TypeError):
                fail(f'{report}: no figures.power_mw')
        self.clock = clock
        self.clock_rate = self.toggles(clock)
        if self.clock_rate <= 0:
            fail(f'clock port {clock} has no activity')
        self.check_instances()
        self.trace_clock()
        self.find_hold_muxes()
        self.assign_units()
        self.split_power()

    def toggles(self, name):
        if name not in self.activity:
            fail(f'no activity for {name}')
        return self.activity[name][0]

    def duty(self, name):
        if name not in self.activity:
            fail(f'no activity for {name}')
        return self.activity[name][1]

    def cell(self, inst):
        return self.library.cell(self.netlist.cells.get(inst) or self.instances[inst][0])

    def check_instances(self):
        for inst, cell in self.netlist.cells.items():
            if inst not in self.instances:
                fail(f'{inst} is in the layout but has no power in the sign-off')
            if self.instances[inst][0] != cell:
                fail(f'{inst} is {cell} in the layout and {self.instances[inst][0]} in the sign-off')
        for inst, row in self.instances.items():
            if inst not in self.netlist.cells and self.library.cell(row[0]).kind not in ('fill', 'diode'):
                fail(f'{inst} has power in the sign-off but is not in the layout')

    def trace_clock(self):
        netlist, library = self.netlist, self.library
        if self.clock not in netlist.ports:
            fail(f'no port {self.clock}')
        self.level = {}
        self.sink_gate = {}
        self.sink_pin = {}
        queue = collections.deque([(netlist.ports[self.clock][1], 0, None)])
        while queue:
            net, depth, gate = queue.popleft()
            for inst, pin in netlist.loads.get(net, []):
                if not inst:
                    continue
                cell = library.cell(netlist.cells[inst])
                if cell.kind in ('buffer', 'inverter') or (cell.kind == 'gate' and cell.pins[pin].clock):
                    if inst in self.level:
                        fail(f'clock network reaches {inst} twice')
                    self.level[inst] = depth + 1
                    queue.append((netlist.output_net(inst, library), depth + 1, inst if cell.kind == 'gate' else gate))
                elif cell.pins[pin].clock:
                    self.sink_gate[inst] = gate
                    self.sink_pin[inst] = pin
                else:
                    fail(f'clock reaches {inst}.{pin}, which is not a clock pin')
        self.flops = sorted(inst for inst in netlist.cells if self.cell(inst).kind == 'flop')
        for inst in self.flops:
            if inst not in self.sink_gate:
                fail(f'flip-flop {inst} is not clocked from {self.clock}')

    def flop_outputs(self, inst):
        cell = self.cell(inst)
        outputs = {}
        for pin in cell.outputs:
            function = cell.pins[pin].function
            net = self.netlist.pins[inst].get(pin)
            if net is None or function is None:
                continue
            if function[0] == 'var' and function[1] in cell.state:
                outputs[net] = cell.state[function[1]]
            elif function[0] == 'not' and function[1][0] == 'var' and function[1][1] in cell.state:
                outputs[net] = -cell.state[function[1][1]]
        return outputs

    def find_hold_muxes(self, depth_limit=5, variable_limit=16):
        netlist, library = self.netlist, self.library
        self.hold_cells = set()
        self.held = set()
        for flop in self.flops:
            d_net = netlist.pins[flop].get('D')
            q_nets = self.flop_outputs(flop)
            if d_net is None or not q_nets:
                continue
            # cone of D and the cells in it that Q reaches
            cone = {}
            stack = [(d_net, 0)]
            while stack:
                net, depth = stack.pop()
                driver = netlist.drivers.get(net)
                if driver is None or not driver[0] or net in q_nets:
                    continue
                inst = driver[0]
                cell = self.cell(inst)
                if cell.kind not in ('logic', 'buffer', 'inverter') or inst in self.level:
                    continue
                depth += cell.kind == 'logic'
                if depth > depth_limit or cone.get(inst, depth_limit + 1) <= depth:
                    continue
                cone[inst] = depth
                for pin in cell.inputs:
                    stack.append((netlist.pins[inst][pin], depth))
            reach = set()
            stack = list(q_nets)
            while stack:
                for inst, pin in netlist.loads.get(stack.pop(), []):
                    if inst in cone and inst not in reach:
                        reach.add(inst)
                        stack.append(netlist.output_net(inst, library))
            if not any(self.cell(inst).kind == 'logic' for inst in reach):
                continue

            # D over Q and the side inputs
            variables = {'': 0}
            def root(net):
                polarity = 1
                while net not in q_nets:
                    driver = netlist.drivers.get(net)
                    if driver is None or not driver[0] or driver[0] in reach:
                        break
                    kind = self.cell(driver[0]).kind
                    if kind not in ('buffer', 'inverter'):
                        break
                    polarity ^= kind == 'inverter'
                    net = netlist.pins[driver[0]][self.cell(driver[0]).inputs[0]]
                return net, polarity
            sides = {}
            for inst in reach:
                for pin in self.cell(inst).inputs:
                    net = netlist.pins[inst][pin]
                    driver = netlist.drivers.get(net)
                    if net in q_nets or (driver and driver[0] in reach):
                        continue
                    base, polarity = root(net)
                    if base in q_nets:
                        sides[net] = ('q', polarity if q_nets[base] > 0 else 1 - polarity)
                        continue
                    variables.setdefault(base, len(variables))
                    sides[net] = (base, polarity)
            count = len(variables)
            if count > variable_limit:
                continue
            size = 1 << count
            mask = (1 << size) - 1
            patterns = []
            for index in range(count):
                block = (1 << (1 << index)) - 1
                pattern = 0
                for start in range(1 << index, size, 2 << index):
                    pattern |= block << start
                patterns.append(pattern)
            memo = {}
            def value(net):
                if net in memo:
                    return memo[net]
                if net in q_nets:
                    result = patterns[0] if q_nets[net] > 0 else mask ^ patterns[0]
                elif net in sides:
                    base, polarity = sides[net]
                    result = patterns[0] if base == 'q' else patterns[variables[base]]
                    result = result if polarity else mask ^ result
                else:
                    inst, pin = netlist.drivers[net]
                    cell = self.cell(inst)
                    inputs = {name: value(netlist.pins[inst][name]) for name in cell.inputs}
                    result = evaluate(cell.pins[pin].function, inputs, mask)
                memo[net] = result
                return result
            # A hold multiplexer gives D = Q for some side inputs and a D that does not depend on Q for the
            # others, never D = !Q, which sets it apart from an adder or a toggle.
            d = value(d_net)
            low = d & ~patterns[0] & mask
            high = (d & patterns[0]) >> 1
            first = mask ^ patterns[0]
            inverted = low & ~high & first
            follows = ~low & high & first
            steady = ~(low ^ high) & first
            if not inverted and follows and steady:
                self.held.add(flop)
                self.hold_cells.update(inst for inst in reach if self.cell(inst).kind == 'logic')

    def assign_units(self):
        netlist = self.netlist
        self.added = {inst for inst in netlist.cells if inst not in self.synthesized}
        self.unit = {}
        endpoints = collections.defaultdict(list)
        for inst, cell_name in netlist.cells.items():
            cell = self.library.cell(cell_name)
            if cell.kind in ('flop', 'memory', 'gate'):
                unit = inst.split('.')[0] if '.' in inst else 'top level'
                endpoints[unit].extend(netlist.pins[inst][pin] for pin in cell.inputs if pin in netlist.pins[inst])
        for port, (direction, net) in netlist.ports.items():
            if direction == 'output':
                endpoints['output ports'].append(net)
        reached = collections.defaultdict(set)
        for unit, nets in endpoints.items():
            stack = list(nets)
            seen = set()
            while stack:
                net = stack.pop()
                driver = netlist.drivers.get(net)
                if driver is None or not driver[0]:
                    continue
                inst = driver[0]
                if inst in seen or inst in self.level:
                    continue
                cell = self.cell(inst)
                if cell.kind not in ('logic', 'buffer', 'inverter'):
                    continue
                seen.add(inst)
                reached[inst].add(unit)
                stack.extend(netlist.pins[inst][pin] for pin in cell.inputs)
        for inst in self.instances:
            cell = self.cell(inst)
            if inst in self.level:
                self.unit[inst] = inst.split('.')[0] if cell.kind == 'gate' and '.' in inst else 'clock tree'
            elif cell.kind in ('fill', 'diode', 'tie'):
                self.unit[inst] = 'ties and diodes'
            elif '.' in inst:
                self.unit[inst] = inst.split('.')[0]
            elif re.match(r'scan_en_buffer_', inst):
                self.unit[inst] = 'scan enable tree'
            elif inst in self.added:
                self.unit[inst] = 'repair cells'
            else:
                units = reached.get(inst, set())
                self.unit[inst] = units.pop() if len(units) == 1 else 'shared logic'

    # The sign-off weighs each conditional group of the clock pin by its condition's probability and adds
    # the group without a condition at every toggle, so the same is done here.
    def clock_power(self, flop):
        clock = self.sink_pin[flop]
        energy = 0.0
        default = 0.0
        for power in self.cell(flop).pins[clock].powers:
            energy += power.energy(CLOCK_SLEW) * (self.when_duty(flop, power.when) if power.when else 1.0)
            default += power.energy(CLOCK_SLEW) if power.when is None else 0.0
        toggles = self.toggles(f'{flop}.{clock}')
        return toggles * energy * 1e-12, toggles * default * 1e-12

    def split_power(self):
        self.kind = {}
        self.clock_part = {}
        self.clock_default = {}
        for flop in self.flops:
            self.clock_part[flop], self.clock_default[flop] = self.clock_power(flop)
            if self.clock_part[flop] > self.instances[flop][1] * 1.01:
                fail(f'{flop}: clock power above the sign-off internal power')
        self.sram = {}
        for inst in self.instances:
            if self.cell(inst).kind == 'memory':
                self.sram[inst] = self.sram_model(inst)
        for inst in self.instances:
            self.kind[inst] = self.classify(inst)

    def classify(self, inst):
        cell = self.cell(inst)
        if cell.kind == 'flop':
            return 'register data'
        if cell.kind == 'memory':
            return 'SRAM access'
        if inst in self.level:
            return 'clock gates' if cell.kind == 'gate' else f'clock tree, level {self.level[inst]}'
        if cell.kind == 'gate':
            return 'clock gates'
        if inst in self.hold_cells:
            return 'hold multiplexers'
        if cell.kind in ('tie', 'fill', 'diode'):
            return 'ties and diodes'
        if re.match(r'hold\d+$', inst) or 'dly' in cell.name:
            return 'hold cells'
        if cell.kind == 'buffer' or (cell.kind == 'inverter' and inst in self.added):
            return 'other buffers'
        return 'other logic'

    def when_duty(self, inst, tree):
        names = sorted(expression_names(tree))
        total = 0.0
        for index in range(1 << len(names)):
            values = {name: (index >> position) & 1 for position, name in enumerate(names)}
            if evaluate(tree, values):
                share = 1.0
                for name in names:
                    duty = self.duty(f'{inst}.{name}')
                    share *= duty if values[name] else 1 - duty
                total += share
        return total

    def pin_power(self, inst, pin):
        name = f'{inst}.{pin}'
        if name not in self.activity:
            return 0.0
        cell = self.cell(inst)
        energy = 0.0
        for power in cell.pins[pin].powers:
            duty = self.when_duty(inst, power.when) if power.when else 1.0
            energy += power.energy(CLOCK_SLEW) * duty
        return self.toggles(name) * energy * 1e-12

    def sram_model(self, inst):
        cell = self.cell(inst)
        if inst not in self.sink_pin or not {'A_MEN', 'A_WEN', 'A_REN'} <= set(cell.pins):
            fail(f'{inst}: expected a clock pin on {self.clock} and pins A_MEN, A_WEN and A_REN')
        clock = self.sink_pin[inst]
        # A_REN is the complement of A_WEN, which the sign-off's conditions take as independent, so the
        # edges of each state are counted here from the duties instead.
        enable, write, read = (self.duty(f'{inst}.{pin}') for pin in ('A_MEN', 'A_WEN', 'A_REN'))
        if abs(write + read - 1) > 0.01 or write > enable + 0.01:
            fail(f'{inst}: A_REN is not the complement of A_WEN, or A_WEN is high without A_MEN')

        def state_energy(values):
            return sum(power.cycle(CLOCK_SLEW) for power in cell.pins[clock].powers
                       if power.when is None or evaluate(power.when, values))
        frequency = self.clock_rate / 2
        rates = {'write': write * frequency, 'read': (enable - write) * frequency, 'idle': (1 - enable) * frequency}
        energies = {'write': state_energy({'A_MEN': 1, 'A_WEN': 1, 'A_REN': 0}),
                    'read': state_energy({'A_MEN': 1, 'A_WEN': 0, 'A_REN': 1}),
                    'idle': state_energy({'A_MEN': 0, 'A_WEN': 0, 'A_REN': 1})}
        access = sum(rates[state] * energies[state] for state in rates) * 1e-12
        din = sum(self.pin_power(inst, pin) for pin in cell.inputs if pin.startswith('A_DIN['))
        clock_signoff = self.pin_power(inst, clock)
        pins = sum(self.pin_power(inst, pin) for pin in cell.inputs
                   if pin != clock and not pin.startswith('A_DIN['))
        seconds = self.cycles / frequency
        return {'edges': {state: rates[state] * seconds for state in rates}, 'energies': energies,
                'access': access, 'clock': clock_signoff, 'din': din, 'pins': pins,
                'leakage': self.instances[inst][3], 'total': self.instances[inst][4]}

    def parts(self, inst):
        kind, total = self.kind[inst], self.instances[inst][4]
        if kind == 'register data':
            return [('register clock', self.clock_part[inst]), (kind, total - self.clock_part[inst])]
        if kind == 'SRAM access':
            return [(kind, total - self.sram[inst]['din']), ('SRAM DIN', self.sram[inst]['din'])]
        return [(kind, total)]

    def area(self, inst):
        return self.cell(inst).area

    def counted(self, inst):
        return self.cell(inst).kind != 'fill'

    def groups(self):
        groups = {}
        for flop in self.flops:
            name = re.sub(r'(_\d+)*_reg$', '', flop)
            group = groups.setdefault(name, {'flops': 0, 'power': 0.0, 'clock': 0.0, 'clock toggles': 0.0,
                                             'data toggles': 0.0, 'held': 0, 'gates': set()})
            cell = self.cell(flop)
            clock_pin = self.sink_pin[flop]
            group['flops'] += 1
            group['power'] += self.instances[flop][4]
            group['clock'] += self.clock_part[flop]
            group['clock toggles'] += self.toggles(f'{flop}.{clock_pin}')
            outputs = [pin for pin in cell.outputs if cell.pins[pin].function == ('var', next(iter(cell.state)))]
            group['data toggles'] += self.toggles(f'{flop}.{outputs[0]}') if outputs else 0.0
            group['held'] += flop in self.held
            group['gates'].add(self.sink_gate[flop])
        return groups

    def gate_enable(self, gate):
        cell = self.cell(gate)
        enables = [pin for pin in cell.inputs if cell.pins[pin].enable]
        if len(enables) != 1:
            fail(f'{cell.name} has no single clock gate enable pin')
        return self.duty(f'{gate}.{enables[0]}')

    def cause(self, inst):
        cell = self.cell(inst)
        if cell.kind == 'fill':
            return 'fill'
        if cell.kind == 'tie':
            return 'tie cells'
        if inst in self.level:
            if cell.kind == 'gate':
                return 'clock gates'
            return 'clock tree: trunk and tap padding' if inst.startswith('clock_') else 'clock tree: trees'
        for pattern, cause in ADDED_CAUSES:
            if re.fullmatch(pattern, inst):
                return cause
        return 'unclassified: ' + re.sub(r'\d+', 'N', inst)

    def ties(self):
        loads = collections.Counter()
        pins = collections.Counter()
        for inst, cell_name in self.netlist.cells.items():
            if self.library.cell(cell_name).kind != 'tie':
                continue
            driven = self.netlist.loads.get(self.netlist.output_net(inst, self.library), [])
            loads[len(driven)] += 1
            for load, pin in driven:
                kind = self.cell(load).kind if load else 'port'
                what = {'memory': 'SRAM', 'flop': 'flip-flop'}.get(kind, kind)
                pins[(cell_name, what, re.sub(r'\[\d+\]', '', pin))] += 1
        return loads, pins


ADDED_CAUSES = [
    (r'rebuffer\d+', 'setup repair: buffers'),
    (r'remap\d+', 'setup repair: logic rebuilt'),
    (r'hold\d+', 'hold repair'),
    (r'fanout\d+', 'design repair: fanout'),
    (r'load_slew\d+', 'design repair: slew'),
    (r'(input|output)\d+|scan_out_\d+_buffer', 'port buffers'),
    (r'scan_en_buffer_\d+_\d+', 'scan enable tree'),
    (r'sram_antenna_\d+', 'antenna diodes at the SRAMs'),
    (r'ANTENNA_\d+', 'antenna diodes from the router'),
]

KIND_ORDER = ['register clock', 'register data', 'clock tree', 'clock gates', 'hold multiplexers', 'SRAM access',
              'SRAM DIN', 'hold cells', 'other buffers', 'other logic', 'ties and diodes']

FAMILIES = {'register clock': 'register clock', 'register data': 'register data', 'clock gates': 'clock',
            'hold multiplexers': 'hold mux', 'SRAM access': 'SRAM', 'SRAM DIN': 'SRAM', 'hold cells': 'buffers',
            'other buffers': 'buffers', 'other logic': 'logic', 'ties and diodes': 'logic'}
FAMILY_ORDER = ['register clock', 'register data', 'clock', 'SRAM', 'hold mux', 'buffers', 'logic']


def kind_key(kind):
    if kind.startswith('clock tree, level '):
        return (KIND_ORDER.index('clock tree'), int(kind.split()[-1]))
    return (KIND_ORDER.index(kind), 0)


def family(kind):
    return 'clock' if kind.startswith('clock tree') else FAMILIES[kind]


# summaries
class Summary:
    def __init__(self, build):
        self.total = math.fsum(row[4] for row in build.instances.values())
        self.figure = build.figure
        self.kinds = collections.defaultdict(float)
        self.kind_cells = collections.Counter()
        self.kind_area = collections.defaultdict(float)
        self.units = collections.defaultdict(lambda: collections.defaultdict(float))
        self.unit_cells = collections.Counter()
        self.unit_area = collections.defaultdict(float)
        for inst in build.instances:
            for kind, power in build.parts(inst):
                self.kinds[kind] += power
                self.units[build.unit[inst]][family(kind)] += power
            if build.counted(inst):
                self.kind_cells[build.kind[inst]] += 1
                self.kind_area[build.kind[inst]] += build.area(inst)
                self.unit_cells[build.unit[inst]] += 1
                self.unit_area[build.unit[inst]] += build.area(inst)
        parts = math.fsum(self.kinds.values())
        if abs(parts - self.total) > 1e-12:
            fail(f'the kinds add to {parts * 1e3:.6f} mW against {self.total * 1e3:.6f} mW')
        if self.figure is not None and abs(self.total * 1e3 - self.figure) > 0.0005:
            fail(f'instances add to {self.total * 1e3:.4f} mW, the sign-off reports {self.figure:.4f} mW')

        self.cycles, self.events = build.cycles, build.events
        self.clock_rate = build.clock_rate
        self.groups = build.groups()
        self.gate_enable = {gate: build.gate_enable(gate) for gate in build.level if build.cell(gate).kind == 'gate'}
        steady = []
        for flop in build.flops:
            pins = [pin for pin in build.cell(flop).inputs + build.cell(flop).outputs
                    if pin != build.sink_pin[flop] and f'{flop}.{pin}' in build.activity]
            if all(build.toggles(f'{flop}.{pin}') == 0 for pin in pins):
                steady.append(flop)
        self.steady = (len(steady), math.fsum(build.clock_part[flop] for flop in steady),
                       math.fsum(build.instances[flop][1] for flop in steady))
        self.clock_default = math.fsum(build.clock_default.values())
        self.held = len(build.held)
        self.hold_cells = len(build.hold_cells)

        self.levels = collections.defaultdict(collections.Counter)
        self.level_sinks = collections.Counter()
        self.gate_cells = set()
        for inst, level in build.level.items():
            self.levels[level][build.netlist.cells[inst]] += 1
            if build.cell(inst).kind == 'gate':
                self.gate_cells.add(build.netlist.cells[inst])
        for inst, pin in build.sink_pin.items():
            driver = build.netlist.drivers.get(build.netlist.pins[inst][pin])
            self.level_sinks[build.level.get(driver[0], 0) if driver else 0] += 1

        self.sram = dict(sorted(build.sram.items()))

        self.added = collections.defaultdict(
            lambda: {'cells': 0, 'area': 0.0, 'power': 0.0, 'types': collections.Counter()})
        for inst in build.instances:
            if inst in build.synthesized:
                continue
            entry = self.added[build.cause(inst)]
            entry['cells'] += 1
            entry['area'] += build.area(inst)
            entry['power'] += build.instances[inst][4]
            entry['types'][build.cell(inst).name] += 1
        self.removed = collections.Counter()
        for inst, cell in build.synthesized.items():
            if inst not in build.netlist.cells:
                kind = build.library.cell(cell).kind
                self.removed[kind if kind in ('buffer', 'inverter', 'tie') else 'logic'] += 1
        self.changed = collections.Counter()
        for inst, cell in build.synthesized.items():
            if inst in build.netlist.cells and build.netlist.cells[inst] != cell:
                before, after = build.library.cell(cell), build.cell(inst)
                self.changed['flip-flops swapped for scan flip-flops' if before.kind == 'flop' and 'SCE' in after.pins
                             and 'SCE' not in before.pins else 'cells resized'] += 1
        self.synthesized = len(build.synthesized)
        self.tie_loads, self.tie_pins = build.ties()


# tables
def milliwatts(value):
    return f'{value * 1e3:.3f}'


def count(value):
    return f'{value:,}'


def signed(value):
    return f'{round(value * 1e3, 3) + 0.0:+.3f}'


def table(title, header, rows, note=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(re.fullmatch(r'[-+]?[\d,]*\.?\d*%?', row[column]) for row in rows) for column in range(len(header))]

    def line(cells):
        parts = [cell.rjust(width) if numeric[column] and column else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(cells, widths))]
        return '  '.join(parts).rstrip()
    rule = '  '.join('=' * width for width in widths)
    lines = [title, '~' * len(title), '']
    if note:
        lines += [textwrap.fill(note, 110), '']
    lines += [rule, line(header), rule] + [line(row) for row in rows] + [rule, '']
    print('\n'.join(lines))


def short_gate(gate, group):
    if gate is None:
        return 'none'
    name = re.sub(r'\.u_cell$', '', gate)
    path = group.rsplit('.', 1)[0] + '.'
    return name[len(path):] if name.startswith(path) else name


def group_rows(summary):
    per_event = summary.cycles / summary.events
    rows = []
    unused_total = 0.0
    for name, group in sorted(summary.groups.items(), key=lambda item: (-item[1]['power'], item[0])):
        edges = group['clock toggles'] / group['flops'] / summary.clock_rate
        duty = 2 * group['data toggles'] / group['clock toggles'] if group['clock toggles'] else 0.0
        gates = sorted(group['gates'], key=str)
        gate = ', '.join(short_gate(gate, name) for gate in gates)
        enable = ', '.join('1.000' if gate is None else f'{summary.gate_enable[gate]:.3f}' for gate in gates)
        loads = rtl_loads(name)
        number = load_count(loads) if loads else None
        clocked = edges * per_event
        if number == 'all':
            number = clocked
        unused = '' if number is None else group['clock'] * max(clocked - number, 0.0) / clocked if clocked else 0.0
        unused_total += unused or 0.0
        rows.append([name, count(group['flops']), milliwatts(group['power']),
                     f'{group["power"] / group["flops"] * 1e6:.2f}', milliwatts(group['clock']), f'{edges:.3f}',
                     f'{duty:.3f}', count(group['held']), gate, enable, f'{clocked:.1f}',
                     '' if number is None else f'{number:.1f}' if isinstance(number, float) else str(number),
                     '' if unused == '' else milliwatts(unused), loads])
    return rows, unused_total


def print_single(summary):
    print(f'The sign-off\'s instances add to {summary.total * 1e3:.3f} mW'
          + (f' (its report: {summary.figure:.3f} mW)' if summary.figure is not None else '')
          + f' on {count(summary.cycles)} cycles with {count(summary.events)} events.\n')

    rows = []
    for kind in sorted(summary.kinds, key=kind_key):
        cells = summary.kind_cells.get(kind)
        rows.append([kind, count(cells) if cells else '', count(round(summary.kind_area[kind])) if cells else '',
                     milliwatts(summary.kinds[kind]), f'{summary.kinds[kind] / summary.total * 100:.1f}'])
    rows.append(['total', count(sum(summary.kind_cells.values())), count(round(sum(summary.kind_area.values()))),
                 milliwatts(summary.total), '100.0'])
    table('Power by kind', ['kind', 'cells', 'area (µm²)', 'mW', '%'], rows,
          'The flip-flops are counted in register data and the SRAMs in SRAM access. Fill cells are not counted.')

    rows = []
    for unit in sorted(summary.units, key=lambda unit: (-sum(summary.units[unit].values()), unit)):
        powers = summary.units[unit]
        rows.append([unit, count(summary.unit_cells[unit]), count(round(summary.unit_area[unit]))]
                    + [milliwatts(powers.get(name, 0.0)) for name in FAMILY_ORDER] + [milliwatts(sum(powers.values()))])
    rows.append(['total', count(sum(summary.unit_cells.values())), count(round(sum(summary.unit_area.values())))]
                + [milliwatts(sum(powers.get(name, 0.0) for powers in summary.units.values())) for name in FAMILY_ORDER]
                + [milliwatts(summary.total)])
    table('Power by unit (mW)', ['unit', 'cells', 'area (µm²)'] + FAMILY_ORDER + ['total'], rows,
          'Synthesized logic without a unit in its name is counted with the unit whose registers, SRAM pins or clock '
          'gates it feeds, and as shared logic where it feeds several. Cells that layout added without a unit in '
          'their name are repair cells.')

    rows = []
    for level in sorted(summary.levels):
        cells = {cell: number for cell, number in summary.levels[level].items() if cell not in summary.gate_cells}
        gates = sum(number for cell, number in summary.levels[level].items() if cell in summary.gate_cells)
        types = ', '.join(f'{number} {cell.replace("sg13g2_", "")}' for cell, number in
                          sorted(cells.items(), key=lambda item: (-item[1], item[0])))
        power = summary.kinds.get(f'clock tree, level {level}', 0.0)
        rows.append([str(level), count(sum(cells.values())), types, count(gates) if gates else '',
                     count(summary.level_sinks.get(level, 0)), milliwatts(power)])
    table('Clock tree by level', ['level', 'cells', 'cells by type', 'gates', 'sinks', 'mW'], rows,
          'Level 1 is driven from the clock port, and a clock gate counts as a level. Sinks are the flip-flops and '
          'SRAM clock pins that the level drives. The power of the clock gates is not in this table.')

    energies = next(iter(summary.sram.values()))['energies'] if summary.sram else {}
    rows = []
    for inst, sram in summary.sram.items():
        edges = sram['edges']
        rows.append([inst, f'{edges["read"]:.0f}', f'{edges["write"]:.0f}', f'{edges["idle"]:.0f}',
                     milliwatts(sram['access']), milliwatts(sram['clock']), milliwatts(sram['din']),
                     milliwatts(sram['pins']), milliwatts(sram['total']),
                     signed(sram['access'] - sram['clock'])])
    totals = {key: math.fsum(sram[key] for sram in summary.sram.values())
              for key in ('access', 'clock', 'din', 'pins', 'total')}
    rows.append(['total', '', '', '', milliwatts(totals['access']), milliwatts(totals['clock']),
                 milliwatts(totals['din']), milliwatts(totals['pins']), milliwatts(totals['total']),
                 signed(totals['access'] - totals['clock'])])
    table('SRAM access', ['SRAM', 'reads', 'writes', 'idle', 'edges (mW)', 'sign-off clock (mW)', 'DIN (mW)',
                          'other pins (mW)', 'sign-off (mW)', 'edges - sign-off'], rows,
          f'Edges over the workload from the duty of A_MEN and A_WEN, times the Liberty energy of a clock cycle in '
          f'each state: read {energies.get("read", 0):.2f} pJ, write {energies.get("write", 0):.2f} pJ, idle '
          f'{energies.get("idle", 0):.2f} pJ. The sign-off clock column is the same pin as the sign-off weighs it.')

    rows, unused = group_rows(summary)
    table('Register groups', ['group', 'flops', 'mW', 'µW/flop', 'clock mW', 'edges/cycle', 'data duty', 'held',
                              'gate', 'enable', 'clocked/event', 'loads/event', 'unused mW', 'loads (RTL)'], rows,
          'Clock mW is the register clock of the group, edges/cycle the clock pin\'s edges per cycle of clk, data duty '
          'the Q toggles per clock edge, held the flip-flops with a hold multiplexer, enable the duty of the gate\'s '
          'enable. Loads (RTL) are the edges of an event at which the group takes a value that is used, and unused mW '
          'the share of the register clock spent on the other edges.')
    print(textwrap.fill(f'Register clock on edges without a load, in the groups whose loads are counted: '
                        f'{unused * 1e3:.3f} mW.', 110) + '\n')

    rows = []
    counted = [cause for cause in summary.added if cause != 'fill']
    for cause in sorted(counted, key=lambda cause: (-summary.added[cause]['cells'], cause)):
        entry = summary.added[cause]
        types = ', '.join(f'{number} {cell.replace("sg13g2_", "")}' for cell, number in entry['types'].most_common(3))
        rows.append([cause, count(entry['cells']), count(round(entry['area'])), milliwatts(entry['power']), types])
    rows.append(['total', count(sum(summary.added[cause]['cells'] for cause in counted)),
                 count(round(sum(summary.added[cause]['area'] for cause in counted))),
                 milliwatts(sum(summary.added[cause]['power'] for cause in counted)), ''])
    fill = summary.added.get('fill', {'cells': 0})
    table('Cells added by layout', ['cause', 'cells', 'area (µm²)', 'mW', 'main cell types'], rows,
          f'Instances of the layout that the synthesized netlist ({count(summary.synthesized)} cells) does not have. '
          f'{count(fill["cells"])} fill cells are not counted.')

    rows = [[change, count(number)] for change, number in summary.changed.most_common()]
    rows += [[f'removed: {kind}', count(number)] for kind, number in summary.removed.most_common()]
    table('Synthesized cells changed by layout', ['change', 'cells'], rows)

    rows = [[cell, what, pin, count(number)] for (cell, what, pin), number in
            sorted(summary.tie_pins.items(), key=lambda item: (-item[1], item[0]))]
    table('Pins driven by tie cells', ['tie cell', 'load', 'pin', 'pins'], rows)
    rows = [[str(loads), count(number), count(loads * number)] for loads, number in sorted(summary.tie_loads.items())]
    rows.append(['total', count(sum(summary.tie_loads.values())),
                 count(sum(loads * number for loads, number in summary.tie_loads.items()))])
    table('Pins served by each tie cell', ['pins', 'tie cells', 'pins served'], rows)

    number, model, signoff = summary.steady
    print(textwrap.fill(f'Checks: the kinds add to the sign-off\'s total. {count(number)} flip-flops whose data, scan '
                        f'and reset pins never toggle draw {signoff * 1e3:.3f} mW in the sign-off and '
                        f'{model * 1e3:.3f} mW as register clock. Of the register clock, '
                        f'{summary.clock_default * 1e3:.3f} mW is the clock pin\'s internal power without a '
                        f'condition, which the sign-off adds to that of the conditions at every clock toggle. '
                        f'{count(summary.held)} flip-flops have a hold multiplexer, of {count(summary.hold_cells)} '
                        f'cells.', 110))


def print_compare(before, after):
    print(f'Before {before.total * 1e3:.3f} mW on {count(before.cycles)} cycles with {count(before.events)} events, '
          f'after {after.total * 1e3:.3f} mW on {count(after.cycles)} cycles with {count(after.events)} events.\n')

    kinds = sorted(set(before.kinds) | set(after.kinds), key=kind_key)
    rows = [[kind, milliwatts(before.kinds.get(kind, 0.0)), milliwatts(after.kinds.get(kind, 0.0)),
             signed(after.kinds.get(kind, 0.0) - before.kinds.get(kind, 0.0))] for kind in kinds]
    rows.append(['total', milliwatts(before.total), milliwatts(after.total), signed(after.total - before.total)])
    table('Power by kind', ['kind', 'before (mW)', 'after (mW)', 'difference'], rows)

    def unit_power(summary, unit):
        return sum(summary.units[unit].values()) if unit in summary.units else 0.0
    units = sorted(set(before.units) | set(after.units),
                   key=lambda unit: (-unit_power(before, unit), -unit_power(after, unit), unit))
    rows = [[unit, milliwatts(unit_power(before, unit)), milliwatts(unit_power(after, unit)),
             signed(unit_power(after, unit) - unit_power(before, unit))] for unit in units]
    rows.append(['total', milliwatts(before.total), milliwatts(after.total), signed(after.total - before.total)])
    table('Power by unit', ['unit', 'before (mW)', 'after (mW)', 'difference'], rows)

    def group_value(summary, name, key):
        return summary.groups[name][key] if name in summary.groups else 0

    def edges(summary, name):
        if name not in summary.groups:
            return ''
        group = summary.groups[name]
        return f'{group["clock toggles"] / group["flops"] / summary.clock_rate:.3f}'
    names = sorted(set(before.groups) | set(after.groups),
                   key=lambda name: (-group_value(before, name, 'power'), -group_value(after, name, 'power'), name))
    rows = [[name, count(group_value(before, name, 'flops')), count(group_value(after, name, 'flops')),
             milliwatts(group_value(before, name, 'power')), milliwatts(group_value(after, name, 'power')),
             signed(group_value(after, name, 'power') - group_value(before, name, 'power')),
             edges(before, name), edges(after, name)] for name in names]
    table('Register groups', ['group', 'flops before', 'flops after', 'before (mW)', 'after (mW)', 'difference',
                              'edges/cycle before', 'edges/cycle after'], rows)

    def added(summary, cause):
        return summary.added[cause]['cells'] if cause in summary.added else 0
    causes = sorted((set(before.added) | set(after.added)) - {'fill'}, key=lambda cause: (-added(before, cause), cause))
    rows = [[cause, count(added(before, cause)), count(added(after, cause)),
             f'{added(after, cause) - added(before, cause):+,}'] for cause in causes]
    table('Cells added by layout', ['cause', 'before', 'after', 'difference'], rows)


def main():
    parser = argparse.ArgumentParser(
        description='Power and area of a routed block from its sign-off, by unit, kind and register group. '
                    'Give one build, or two for a before-and-after table.')
    parser.add_argument('builds', nargs='+', metavar='PATH',
                        help='sign-off folder (with power/ and activity/), final DEF or netlist, synthesized netlist; '
                             'three more for the build after')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty file, once for each')
    parser.add_argument('--clock', default='clk', help='clock port (default clk)')
    args = parser.parse_args()
    sys.stdout.reconfigure(encoding='utf-8')
    if len(args.builds) not in (3, 6):
        parser.error('give three paths for one build or six for two')
    try:
        library = Library(args.liberty)
        summaries = []
        for first in range(0, len(args.builds), 3):
            signoff, layout, synthesized = args.builds[first:first + 3]
            if not os.path.isdir(signoff):
                fail(f'no sign-off folder {signoff}')
            summaries.append(Summary(Build(signoff, layout, synthesized, library, args.clock)))
        if len(summaries) == 1:
            print_single(summaries[0])
        else:
            print_compare(*summaries)
    except ReportError as error:
        print(f'power report: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
