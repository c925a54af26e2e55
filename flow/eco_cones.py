#!/usr/bin/env python3
# Functional ECO plan: the patched netlist's changed cones, brought onto the start netlist

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
import time

import numpy as np

ALL = np.uint64(0xFFFFFFFFFFFFFFFF)
NONE = np.uint64(0)
CONSTANTS = {"1'b0": NONE, "1'b1": ALL}
REGISTER_SUFFIX = re.compile(r'\$_\w+_$')


class PlanError(Exception):
    pass


# Liberty

LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|\b(function|direction|next_state|clocked_on|data_in|enable|bus_type|bit_from|bit_to|clock'
    r'|clock_gating_integrated_cell)\s*:\s*("[^"]*"|[^;\n]*?)\s*;'
    r'|(\{)|(\})')


class Master:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.state = None
        self.clock_gate = False

    @property
    def kind(self):
        if self.clock_gate:
            return 'clock_gate'
        if self.state:
            return self.state[0]
        outputs = [pin for pin, direction in self.direction.items() if direction == 'output']
        if outputs and all(pin in self.functions for pin in outputs):
            return 'gate'
        return 'box'

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == 'output']


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)


def read_liberty(paths, wanted):
    # Only the cells in use are read, because the timing tables make up nearly all of a file
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = list(CELL_START.finditer(text))
        if not starts:
            raise PlanError(f'{path}: no cells')
        ends = [match.start() for match in starts[1:]] + [len(text)]
        types = {}
        read_groups(text[:starts[0].start()], [], types, masters, path)
        for match, end in zip(starts, ends):
            if match[1] in wanted:
                read_groups(text[match.start():end], [('library', '')], types, masters, path)
    return masters


def read_groups(text, stack, types, masters, path):
    master = None
    pin = None
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, key, value, opening, closing = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == 'cell':
                master = Master(argument)
            elif group == 'type':
                types[argument] = {}
            elif master and group in ('pin', 'bus') and len(stack) == 3:
                pin = argument
            elif master and group in ('ff', 'latch'):
                master.state = ['flop' if group == 'ff' else 'latch',
                                [name.strip() for name in argument.split(',')], None, None]
        elif key:
            value = value.strip().strip('"')
            top, name = stack[-1] if stack else (None, None)
            if top == 'type':
                types[name][key] = value
            if not master:
                continue
            if key == 'clock_gating_integrated_cell' and top == 'cell':
                master.clock_gate = True
            elif top in ('pin', 'bus') and len(stack) == 3:
                if key == 'direction':
                    master.direction[pin] = value
                elif key == 'function':
                    master.functions[pin] = value
                elif key == 'clock' and value == 'true':
                    master.clock_pins.add(pin)
                elif key == 'bus_type':
                    master.buses[pin] = value
            elif top in ('ff', 'latch'):
                if key in ('next_state', 'data_in'):
                    master.state[2] = value
                elif key in ('clocked_on', 'enable'):
                    master.state[3] = value
        elif opening:
            stack.append(('', ''))
        elif closing:
            if not stack:
                raise PlanError(f'{path}: unbalanced braces')
            group, argument = stack.pop()
            if group == 'cell' and master:
                finish_master(master, types, path)
                masters[master.name] = master
                master = None


def finish_master(master, types, path):
    for bus, type_name in master.buses.items():
        if type_name not in types:
            raise PlanError(f'{path}: {master.name} bus {bus} has unknown type {type_name}')
        first = int(types[type_name]['bit_from'])
        last = int(types[type_name]['bit_to'])
        step = -1 if first > last else 1
        bits = [f'{bus}[{index}]' for index in range(first, last + step, step)]
        direction = master.direction.pop(bus)
        for bit in bits:
            master.direction[bit] = direction
        master.buses[bus] = bits
    if master.state:
        kind, variables, data, clock = master.state
        if data is None or clock is None:
            raise PlanError(f'{path}: {master.name} has a {kind} without data or clock')
        master.clock_pins.update(re.findall(r'[A-Za-z_]\w*', clock))


# Liberty functions as numpy expressions

def python_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise PlanError(f'function "{text}" has characters it can not parse')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = both()
        while peek() in ('+', '|'):
            take()
            left = f'({left} | {both()})'
        return left

    def both():
        left = exclusive()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', "'", '^')):
            if peek() in ('*', '&'):
                take()
            left = f'({left} & {exclusive()})'
        return left

    def exclusive():
        left = unary()
        while peek() == '^':
            take()
            left = f'({left} ^ {unary()})'
        return left

    def unary():
        token = take()
        if token == '!':
            value = f'(~{unary()})'
        elif token == '(':
            value = either()
            if take() != ')':
                raise PlanError(f'function "{text}": missing parenthesis')
        elif token == '1':
            value = 'ALL'
        elif token == '0':
            value = 'NONE'
        elif token is None or not re.match(r'[A-Za-z_]', token):
            raise PlanError(f'function "{text}": unexpected {token}')
        else:
            value = token
        while peek() == "'":
            take()
            value = f'(~{value})'
        return value

    result = either()
    if position != len(tokens):
        raise PlanError(f'function "{text}": trailing {tokens[position:]}')
    names = sorted(set(token for token in tokens if re.match(r'[A-Za-z_]', token)))
    return result, names


FUNCTION_CACHE = {}


def compile_function(text):
    if text not in FUNCTION_CACHE:
        source, names = python_expression(text)
        function = eval(f'lambda {", ".join(names)}: {source}', {'ALL': ALL, 'NONE': NONE})
        FUNCTION_CACHE[text] = (function, names)
    return FUNCTION_CACHE[text]


def register_polarity(master, pin):
    # A register's leaf value is the value it captured from D (scan enable low), so that flops of either
    # polarity pair by name. Returns the output as one of 'same', 'inverted', 0 or 1.
    kind, variables, data, clock = master.state
    data_function, data_names = compile_function(data)
    function, names = compile_function(master.functions[pin])
    results = []
    for captured in (NONE, ALL):
        state = data_function(*[captured if name == 'D' else NONE for name in data_names])
        values = {variables[0]: state, variables[1]: ~state}
        results.append(function(*[values[name] for name in names]))
    if results == [NONE, ALL]:
        return 'same'
    if results == [ALL, NONE]:
        return 'inverted'
    if results[0] == results[1]:
        return int(results[0] == ALL)
    raise PlanError(f'{master.name} pin {pin} is no function of the captured value')


# Verilog

DECLARATION = re.compile(r'^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', re.S)
INSTANCE = re.compile(r'^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.([\w$]+)\s*\(([^()]*)\)')
SELECT = re.compile(r'^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$')
NUMBER = re.compile(r"^(\d+)'([bhdBHD])([0-9a-fA-F_]+)$")


def unescape(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.buses = {}
        self.cells = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            if not expression.endswith('}'):
                raise PlanError(f'{self.path}: bad concatenation {expression[:60]}')
            parts = expression[1:-1].split(',')
        else:
            parts = [expression]
        bits = []
        for part in parts:
            part = part.strip()
            number = NUMBER.match(part)
            if number:
                width, base, digits = int(number[1]), number[2].lower(), number[3].replace('_', '')
                value = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
                bits += ["1'b1" if value >> index & 1 else "1'b0" for index in range(width - 1, -1, -1)]
                continue
            select = SELECT.match(part)
            if not select:
                raise PlanError(f'{self.path}: can not read net {part[:60]}')
            name, first, last = unescape(select[1]), select[2], select[3]
            if first is None and name in self.buses:
                first, last = self.buses[name]
            if first is None:
                bits.append(name)
            elif last is None:
                bits.append(f'{name}[{first}]')
            else:
                first, last = int(first), int(last)
                step = -1 if first > last else 1
                bits += [f'{name}[{index}]' for index in range(first, last + step, step)]
        return bits


def read_verilog(path, masters):
    netlist = Netlist(path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/|//[^\n]*', ' ', text, flags=re.S)
    statements = text.split(';')
    header = re.match(r'\s*module\s+(\\\S+|[\w$]+)', statements[0])
    if not header:
        raise PlanError(f'{path}: no module header')
    netlist.module = unescape(header[1])
    ended = False
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith('endmodule'):
            ended = True
            if statement[len('endmodule'):].strip():
                raise PlanError(f'{path}: a second module follows {netlist.module}; the netlist must be flat')
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, first, last, names = declaration.groups()
            for name in names.split(','):
                name = unescape(name.strip())
                if first is not None:
                    netlist.buses[name] = (first, last)
                if kind != 'wire':
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = kind
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise PlanError(f'{path}: can not read statement {statement[:80]}')
        master_name, name, body = instance[1], unescape(instance[2]), instance[3]
        master = masters.get(master_name)
        if master is None:
            raise PlanError(f'{path}: {name} is a {master_name}, which no Liberty file describes')
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            nets = netlist.bits(expression)
            if not nets:
                continue
            bits = master.buses.get(pin, [pin])
            if len(bits) != len(nets) or bits[0] not in master.direction:
                raise PlanError(f'{path}: {name} pin {pin} takes {len(bits)} bits, given {len(nets)}')
            pins.update(zip(bits, nets))
        if CONNECTION.sub('', body).replace(',', '').strip():
            raise PlanError(f'{path}: can not read the connections of {name}')
        netlist.cells[name] = [master, pins]
    if not ended:
        raise PlanError(f'{path}: no endmodule')
    return netlist


# Connectivity and simulation

class Design:
    """Drivers, sinks, leaves and the evaluation order of one netlist."""

    def __init__(self, netlist, zero_ports):
        self.netlist = netlist
        self.drivers = {}
        self.sinks = {}
        self.leaves = []
        self.evaluations = []
        self.endpoints = {}
        self.registers = {}
        self.unconnected = []
        self.formulas = {}
        for port, direction in netlist.ports.items():
            if direction == 'input':
                self.add_driver(port, ('port', port))
                if port not in zero_ports:
                    self.leaves.append((port, f'port:{port}', 'same'))
            else:
                self.sinks.setdefault(port, []).append(('port', port))
                self.endpoints[f'port:{port}'] = port
        for name, (master, pins) in netlist.cells.items():
            self.add_cell(name, master, pins)
        self.order()

    def add_driver(self, net, driver):
        if net in CONSTANTS:
            raise PlanError(f'{self.netlist.path}: a constant drives nothing')
        if net in self.drivers:
            raise PlanError(f'{self.netlist.path}: net {net} has two drivers, {self.drivers[net]} and {driver}')
        self.drivers[net] = driver

    def add_cell(self, name, master, pins):
        kind = master.kind
        for pin in master.outputs():
            if pin in pins:
                self.add_driver(pins[pin], (name, pin))
        for pin in master.inputs():
            if pin in pins:
                self.sinks.setdefault(pins[pin], []).append((name, pin))
        if kind in ('flop', 'latch'):
            if 'D' not in pins:
                raise PlanError(f'{self.netlist.path}: register {name} has no D')
            register = REGISTER_SUFFIX.sub('', name)
            key = f'register:{register}'
            if key in self.endpoints:
                raise PlanError(f'{self.netlist.path}: two registers are named {register}')
            self.endpoints[key] = pins['D']
            self.registers[register] = name
            for pin in master.outputs():
                if pin in pins:
                    self.leaves.append((pins[pin], key, register_polarity(master, pin)))
        elif kind in ('clock_gate', 'box'):
            for pin in master.outputs():
                if pin in pins:
                    self.leaves.append((pins[pin], f'cell:{name}/{pin}', 'same'))
            for pin in master.inputs():
                if pin in pins and pin not in master.clock_pins:
                    self.endpoints[f'cell:{name}/{pin}'] = pins[pin]
        else:
            for pin in master.outputs():
                if pin not in pins:
                    continue
                function, names = compile_function(master.functions[pin])
                for input_pin in names:
                    if input_pin not in pins:
                        self.unconnected.append(f'{name}/{input_pin}')
                self.evaluations.append((pins[pin], function, [pins.get(input_pin) for input_pin in names], name))
                self.formulas[pins[pin]] = (master.functions[pin], names, [pins.get(input_pin) for input_pin in names])

    def order(self):
        # Kahn's order over the gates; what is left over lies on a loop
        produced = {evaluation[0]: index for index, evaluation in enumerate(self.evaluations)}
        waiting = [0] * len(self.evaluations)
        readers = {}
        for index, (output, function, inputs, name) in enumerate(self.evaluations):
            for net in inputs:
                if net in produced:
                    waiting[index] += 1
                    readers.setdefault(net, []).append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(self.evaluations[index])
            for reader in readers.get(self.evaluations[index][0], ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(ordered) != len(self.evaluations):
            stuck = [self.evaluations[index][3] for index, count in enumerate(waiting) if count][:5]
            raise PlanError(f'{self.netlist.path}: combinational loop through {stuck}')
        self.evaluations = ordered

        self.leaf_keys = {net: (key, polarity) for net, key, polarity in self.leaves}

        # Signature rows: the constants and an open input first, then every net
        nets = sorted((set(self.drivers) | set(self.sinks)) - set(CONSTANTS))
        self.index = {"1'b0": 0, "1'b1": 1, None: 2}
        self.index.update((net, position + 3) for position, net in enumerate(nets))
        self.rows = [(self.index[output], function, [self.index[net] for net in inputs])
                     for output, function, inputs, name in self.evaluations]

    def simulate(self, seed, words, held=None):
        signatures = np.zeros((len(self.index), words), np.uint64)
        signatures[1] = ALL
        for net, key, polarity in self.leaves:
            values = random_words(seed, key, words)
            if held and key in held:
                values = ALL if held[key] else NONE
            if polarity == 'inverted':
                values = ~values
            elif polarity in (0, 1):
                values = ALL if polarity else NONE
            signatures[self.index[net]] = values
        for output, function, inputs in self.rows:
            signatures[output] = function(*signatures[inputs])
        self.signatures = signatures
        return signatures

    def signature(self, net):
        return self.signatures[self.index[net]]

    def smt_cone(self, net, prefix, lines, defined, limit):
        # The cone of net as SMT-LIB definitions over the leaves' keys; False where it passes the limit
        leaves = self.leaf_keys
        stack = [net]
        order = []
        while stack:
            item = stack.pop()
            if item in defined or item in CONSTANTS or item is None:
                continue
            if item in leaves or item not in self.formulas:
                defined[item] = leaf_term(leaves.get(item))
                continue
            if item in order:
                continue
            order.append(item)
            if len(order) > limit:
                return False
            stack.extend(self.formulas[item][2])
        for item in reversed(order):
            self.define(item, prefix, lines, defined)
        return True

    def define(self, net, prefix, lines, defined):
        if net in defined:
            return
        text, names, inputs = self.formulas[net]
        for input_net in inputs:
            if input_net not in defined:
                if input_net in self.formulas and input_net not in self.leaf_keys:
                    self.define(input_net, prefix, lines, defined)
                else:
                    defined[input_net] = constant_term(input_net) or leaf_term(self.leaf_keys.get(input_net))
        source, _ = python_expression(text)
        values = {name: SmtTerm(defined[input_net]) for name, input_net in zip(names, inputs)}
        term = eval(source, {'ALL': SmtTerm('true'), 'NONE': SmtTerm('false')}, values).text
        symbol = f'{prefix}{len(defined)}'
        lines.append(f'(define-fun {symbol} () Bool {term})')
        defined[net] = symbol

    def undriven(self):
        return sorted(net for net in self.sinks if net not in self.drivers and net not in CONSTANTS)


class SmtTerm:
    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return SmtTerm(f'(and {self.text} {other.text})')

    def __or__(self, other):
        return SmtTerm(f'(or {self.text} {other.text})')

    def __xor__(self, other):
        return SmtTerm(f'(xor {self.text} {other.text})')

    def __invert__(self):
        return SmtTerm(f'(not {self.text})')


def smt_symbol(key):
    return '|' + key.replace('|', '_').replace('\\', '_') + '|'


def leaf_term(entry):
    # An undriven net, or a port held at 0, reads 0 as in the simulation
    if entry is None:
        return 'false'
    key, polarity = entry
    if polarity in (0, 1):
        return 'true' if polarity else 'false'
    return f'(not {smt_symbol(key)})' if polarity == 'inverted' else smt_symbol(key)


def constant_term(net):
    return {"1'b0": 'false', "1'b1": 'true'}.get(net)


def proven_equal(patched, patched_net, start, start_net, inverted, limit=4000, seconds=30):
    # Both cones over the same leaves, and an SMT solver asked for an input on which they differ
    lines = []
    patched_defined = {}
    start_defined = {}
    if not patched.smt_cone(patched_net, 'p', lines, patched_defined, limit):
        return False
    if not start.smt_cone(start_net, 's', lines, start_defined, limit):
        return False
    symbols = sorted(set(re.findall(r'\|[^|]*\|', '\n'.join(lines) + patched_defined[patched_net] + start_defined[start_net])))
    header = [f'(declare-const {symbol} Bool)' for symbol in symbols]
    left = patched_defined[patched_net]
    right = start_defined[start_net]
    if inverted:
        right = f'(not {right})'
    text = '\n'.join(header + lines + [f'(assert (not (= {left} {right})))', '(check-sat)']) + '\n'
    try:
        result = subprocess.run(['z3', '-in', f'-T:{seconds}'], input=text, capture_output=True, text=True,
                                timeout=seconds + 10)
    except OSError as error:
        raise PlanError(f'the SMT solver z3 could not run: {error}')
    except subprocess.TimeoutExpired:
        return False
    return result.stdout.strip() == 'unsat'


def random_words(seed, key, words):
    # A quarter of the words each: even, sparse (one in eight), dense (seven in eight), even. Dense and sparse
    # words reach conditions that even ones hardly do, such as an exponent of all ones.
    digest = hashlib.shake_128(f'{seed}:{key}'.encode()).digest(24 * words)
    first, second, third = np.frombuffer(digest, np.uint64).reshape(3, words)
    quarter = words // 4
    values = first.copy()
    values[quarter:2 * quarter] &= second[quarter:2 * quarter] & third[quarter:2 * quarter]
    values[2 * quarter:3 * quarter] |= second[2 * quarter:3 * quarter] | third[2 * quarter:3 * quarter]
    return values


def ones(signature):
    return int(np.unpackbits(signature.view(np.uint8)).sum())


def compare(start, patched):
    changed, new = [], []
    for key, net in patched.endpoints.items():
        if key not in start.endpoints:
            if key.startswith('register:'):
                new.append(key)
            continue
        if not np.array_equal(start.signature(start.endpoints[key]), patched.signature(net)):
            changed.append(key)
    unpaired = sorted(key for key in start.endpoints if key not in patched.endpoints)
    return changed, new, unpaired


# Plan

def clock_nets(design):
    clock_pins = {}
    for name, (master, pins) in design.netlist.cells.items():
        for pin in master.clock_pins:
            if pin in pins:
                clock_pins.setdefault(pins[pin], True)
    roots = [net for net in clock_pins if net in design.drivers]
    found = set()
    while roots:
        net = roots.pop()
        if net in found:
            continue
        found.add(net)
        driver = design.drivers.get(net)
        if driver and driver[0] != 'port':
            master, pins = design.netlist.cells[driver[0]]
            if master.kind == 'gate':
                roots += [pins[pin] for pin in master.inputs() if pin in pins]
    return found


class Planner:
    def __init__(self, start, patched, masters, threshold, reuse_gates, held=()):
        self.start = start
        self.patched = patched
        self.masters = masters
        self.threshold = threshold
        self.reuse_gates = reuse_gates
        self.held = held
        self.refused = set()
        self.proven = 0
        self.flops = {}
        self.cells = {}
        self.nets = []
        self.connections = []
        self.disconnections = []
        self.memo = {}
        self.copies = {}
        self.inverters = {}
        self.reused = set()
        self.inverter = smallest_inverter(masters)
        self.index_start_nets()

    def informative(self, signature):
        count = ones(signature)
        return count >= self.threshold and signature.size * 64 - count >= self.threshold

    def index_start_nets(self):
        # Among start nets of equal signature, the one nearest its source is taken: a register or gate output
        # before a buffer's, then the first by name.
        design = self.start
        clocks = clock_nets(design)
        self.table = {}
        ranked = {}
        for net, driver in design.drivers.items():
            if net in clocks:
                continue
            signature = design.signature(net)
            if not self.informative(signature):
                continue
            buffered = driver[0] != 'port' and design.netlist.cells[driver[0]][0].functions.get(driver[1]) == 'A'
            rank = (buffered, net)
            key = signature.tobytes()
            if key not in ranked or rank < ranked[key]:
                ranked[key] = rank
                self.table[key] = net

    def reference(self, net):
        driver = self.start.drivers[net]
        if driver[0] == 'port':
            return ('port', driver[1])
        return ('pin', driver[0], driver[1])

    def new_net(self):
        name = f'eco_clamp_net_{len(self.nets) + 1}'
        self.nets.append(name)
        return ('new', name)

    def new_cell(self, master):
        name = f'eco_clamp_{len(self.cells) + 1}'
        self.cells[name] = master
        return name

    def map_net(self, net):
        if net in self.memo:
            return self.memo[net]
        design = self.patched
        leaf = self.leaf(net)
        if leaf is not None:
            self.memo[net] = leaf
            return leaf
        signature = design.signature(net)
        if self.reuse_gates and self.informative(signature):
            found = self.table.get(signature.tobytes())
            if found is not None and self.held_equal(net, found, False):
                self.reused.add(found)
                self.memo[net] = self.reference(found)
                return self.memo[net]
            found = self.table.get((~signature).tobytes())
            if found is not None and self.held_equal(net, found, True):
                self.reused.add(found)
                self.memo[net] = self.invert(found)
                return self.memo[net]
        self.memo[net] = self.copy(net)
        return self.memo[net]

    def held_equal(self, net, found, inverted):
        # A reused net must also agree in every held state, where conditions that random words hardly ever meet
        # are true, such as a step that issues only with every pending bit clear.
        for patched_rows, start_rows in self.held:
            patched_value = patched_rows[self.patched.index[net]]
            start_value = start_rows[self.start.index[found]]
            if not np.array_equal(patched_value, ~start_value if inverted else start_value):
                self.refused.add(found)
                return False
        if not proven_equal(self.patched, net, self.start, found, inverted):
            self.refused.add(found)
            return False
        self.proven += 1
        return True

    def leaf(self, net):
        # A register or memory output of the patched netlist is the same pin of the start instance of that name.
        driver = self.patched.drivers.get(net)
        if driver is None or driver[0] == 'port':
            return None
        cell, pin = driver
        master = self.patched.netlist.cells[cell][0]
        if master.kind in ('flop', 'latch'):
            start_cell = self.start.registers.get(REGISTER_SUFFIX.sub('', cell))
        elif master.kind == 'box':
            start_cell = cell if cell in self.start.netlist.cells else None
        else:
            return None
        if start_cell is None:
            return None
        if pin not in self.start.netlist.cells[start_cell][1]:
            raise PlanError(f'start instance {start_cell} has no pin {pin} for {cell}')
        return ('pin', start_cell, pin)

    def invert(self, net):
        if net not in self.inverters:
            name = self.new_cell(self.inverter)
            output = self.new_net()
            self.connections.append((name, 'A', self.reference(net)))
            self.connections.append((name, 'Y', output))
            self.inverters[net] = output
        return self.inverters[net]

    def copy(self, net):
        design = self.patched
        if net in CONSTANTS:
            master = tie_cell(self.masters, net == "1'b1")
            name = self.new_cell(master.name)
            output = self.new_net()
            self.connections.append((name, master.outputs()[0], output))
            return output
        driver = design.drivers.get(net)
        if driver is None:
            raise PlanError(f'patched net {net} has no driver')
        if driver[0] == 'port':
            if self.start.netlist.ports.get(driver[1]) != 'input':
                raise PlanError(f'input {driver[1]} of the patched netlist is no input of the start netlist')
            return ('port', driver[1])
        cell, pin = driver
        master, pins = design.netlist.cells[cell]
        if master.kind == 'flop':
            register = REGISTER_SUFFIX.sub('', cell)
            if register in self.start.registers:
                raise PlanError(f'register {register} is in both netlists, yet its output matches no start net')
            self.new_flop(cell)
            return self.memo[net]
        if master.kind != 'gate':
            raise PlanError(f'the changed cones reach {cell} ({master.name}), which is no gate')
        if cell not in self.copies:
            name = self.new_cell(master.name)
            self.copies[cell] = name
            outputs = {}
            for output_pin in master.outputs():
                if output_pin in pins:
                    outputs[pins[output_pin]] = self.new_net()
                    self.connections.append((name, output_pin, outputs[pins[output_pin]]))
            for output_net, reference in outputs.items():
                self.memo[output_net] = reference
            for input_pin in master.inputs():
                if input_pin in pins:
                    self.connections.append((name, input_pin, self.map_net(pins[input_pin])))
        return self.memo[net]

    def new_flop(self, cell):
        if cell in self.flops:
            return
        master, pins = self.patched.netlist.cells[cell]
        self.flops[cell] = (scan_master(master.name), clock_source(self.patched, pins['CLK']))
        for output_pin in master.outputs():
            if output_pin in pins:
                self.memo[pins[output_pin]] = self.new_net()
                self.connections.append((cell, output_pin, self.memo[pins[output_pin]]))
        self.connections.append((cell, 'D', self.map_net(pins['D'])))

    def endpoint(self, key):
        kind, name = key.split(':', 1)
        patched_net = self.patched.endpoints[key]
        if kind == 'port':
            raise PlanError(f'output {name} changed; the plan can only reconnect cell pins')
        if kind == 'register':
            if name in self.start.registers:
                cell = self.start.registers[name]
                self.disconnections.append((cell, 'D'))
                self.connections.append((cell, 'D', self.map_net(patched_net)))
            else:
                self.new_flop(self.patched.registers[name])
            return
        cell, pin = name.rsplit('/', 1)
        self.disconnections.append((cell, pin))
        self.connections.append((cell, pin, self.map_net(patched_net)))


def smallest_inverter(masters):
    for name in ('INVx1_ASAP7_75t_L', 'INVx1_ASAP7_75t_SL'):
        if name in masters:
            return name
    raise PlanError('no inverter among the Liberty cells read')


def tie_cell(masters, high):
    for master in masters.values():
        if master.kind == 'gate' and not master.inputs() and master.functions.get(master.outputs()[0]) == str(int(high)):
            return master
    raise PlanError('no tie cell among the Liberty cells read')


def scan_master(name):
    # New flops join the scan chains, so they take the scan twin that the layout swaps in for every flop
    match = re.match(r'^DFFHQNx([1-3])_ASAP7_75t_L$', name)
    if not match:
        raise PlanError(f'{name} has no scan twin')
    return f'SDFHx{match[1]}_ASAP7_75t_L'


def clock_source(design, net):
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            raise PlanError(f'clock net {net} has no driver')
        if driver[0] == 'port':
            return driver[1]
        master, pins = design.netlist.cells[driver[0]]
        if master.kind == 'clock_gate':
            return driver[0]
        if master.kind == 'gate' and master.functions.get(driver[1]) == 'A':
            net = pins['A']
            continue
        raise PlanError(f'clock net {net} comes from {driver[0]} ({master.name}), no clock gate or port')


def sweep(start, disconnections, connections):
    clocks = clock_nets(start)
    loads = {net: len(sinks) for net, sinks in start.sinks.items()}
    for cell, pin, reference in connections:
        if reference[0] == 'pin' and reference[1] in start.netlist.cells:
            net = start.netlist.cells[reference[1]][1].get(reference[2])
            loads[net] = loads.get(net, 0) + 1
    candidates = []
    for cell, pin in disconnections:
        net = start.netlist.cells[cell][1].get(pin)
        if net is not None:
            loads[net] -= 1
            candidates.append(net)
    swept = []
    removed = set()
    while candidates:
        net = candidates.pop()
        driver = start.drivers.get(net)
        if driver is None or driver[0] == 'port' or driver[0] in removed:
            continue
        master, pins = start.netlist.cells[driver[0]]
        if master.kind != 'gate' or net in clocks:
            continue
        if any(loads.get(pins[pin], 0) for pin in master.outputs() if pin in pins):
            continue
        removed.add(driver[0])
        swept.append(driver[0])
        for pin in master.inputs():
            if pin in pins:
                loads[pins[pin]] -= 1
                candidates.append(pins[pin])
    return swept


# Plan file

def write_plan(path, start_path, patched_path, planner, swept):
    def braced(items):
        return ''.join(f'  {{{" ".join(item)}}}\n' for item in items)

    def reference(item):
        return f'{{{" ".join(item)}}}'

    with open(path, 'w') as handle:
        handle.write(f'# ECO plan, written by flow/eco_cones.py from {start_path} and {patched_path}\n')
        flops = [(name, master, clock) for name, (master, clock) in planner.flops.items()]
        handle.write(f'set eco_flops {{\n{braced(flops)}}}\n')
        handle.write(f'set eco_cells {{\n{braced(planner.cells.items())}}}\n')
        handle.write('set eco_nets {\n' + ''.join(f'  {name}\n' for name in planner.nets) + '}\n')
        connections = [(cell, pin, reference(target)) for cell, pin, target in planner.connections]
        handle.write(f'set eco_connections {{\n{braced(connections)}}}\n')
        handle.write(f'set eco_disconnections {{\n{braced(planner.disconnections)}}}\n')
        handle.write('set eco_swept {\n' + ''.join(f'  {name}\n' for name in swept) + '}\n')


def tcl_words(text):
    # Nested brace lists as the plan writes them; names hold no braces, quotes or spaces
    words = []
    stack = [words]
    for token in re.findall(r'[{}]|[^\s{}]+', text):
        if token == '{':
            stack[-1].append([])
            stack.append(stack[-1][-1])
        elif token == '}':
            stack.pop()
            if not stack:
                raise PlanError('plan has an unbalanced brace')
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise PlanError('plan has an unbalanced brace')
    return words


def read_plan(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.lstrip().startswith('#')]
    words = tcl_words(''.join(lines))
    plan = {}
    position = 0
    while position < len(words):
        if words[position] != 'set' or position + 2 >= len(words):
            raise PlanError(f'{path}: expected set NAME {{...}}, found {words[position]}')
        name, value = words[position + 1], words[position + 2]
        if not isinstance(value, list):
            raise PlanError(f'{path}: {name} is no list')
        plan[name] = value
        position += 3
    names = ('eco_flops', 'eco_cells', 'eco_nets', 'eco_connections', 'eco_disconnections', 'eco_swept')
    for name in names:
        if name not in plan:
            raise PlanError(f'{path}: no {name}')
    shapes = {'eco_flops': 3, 'eco_cells': 2, 'eco_connections': 3, 'eco_disconnections': 2}
    for name, size in shapes.items():
        for item in plan[name]:
            if not isinstance(item, list) or len(item) != size:
                raise PlanError(f'{path}: {name} entry {item} is not a list of {size}')
    return plan


def apply_plan(netlist, plan, masters):
    cells = {name: [master, dict(pins)] for name, (master, pins) in netlist.cells.items()}
    edited = Netlist(netlist.path + ' with the plan')
    edited.ports = netlist.ports
    edited.cells = cells
    for name in plan['eco_swept']:
        if name not in cells:
            raise PlanError(f'swept cell {name} is not in the start netlist')
        del cells[name]
    for name, master, clock in plan['eco_flops']:
        if name in cells or master not in masters:
            raise PlanError(f'new flop {name} ({master}) clashes with a start cell or has no Liberty view')
        cells[name] = [masters[master], {}]
    for name, master in plan['eco_cells']:
        if name in cells or master not in masters:
            raise PlanError(f'new cell {name} ({master}) clashes with a start cell or has no Liberty view')
        cells[name] = [masters[master], {}]
    new_nets = set(plan['eco_nets'])
    for cell, pin in plan['eco_disconnections']:
        if cell not in cells or pin not in cells[cell][1]:
            raise PlanError(f'disconnection {cell}/{pin} names no connected start pin')
        del cells[cell][1][pin]
    for cell, pin, target in plan['eco_connections']:
        if cell not in cells or pin not in cells[cell][0].direction:
            raise PlanError(f'connection to {cell}/{pin}, which is no pin')
        if pin in cells[cell][1]:
            raise PlanError(f'connection to {cell}/{pin}, which is connected already')
        if target[0] == 'new' and len(target) == 2 and target[1] in new_nets:
            net = target[1]
        elif target[0] == 'port' and len(target) == 2 and target[1] in netlist.ports:
            net = target[1]
        elif target[0] == 'pin' and len(target) == 3 and target[2] in netlist.cells.get(target[1], [None, {}])[1]:
            net = netlist.cells[target[1]][1][target[2]]
        else:
            raise PlanError(f'connection {cell}/{pin} to {target}, which names no net')
        cells[cell][1][pin] = net
    return edited


# Check

def self_check(start_netlist, patched, plan, masters, zero_ports, seeds, words, held_states=()):
    failures = []
    edited = Design(apply_plan(start_netlist, plan, masters), zero_ports)
    original = Design(start_netlist, zero_ports)

    # Structure
    if edited.unconnected:
        failures.append(f'gate inputs without a net: {", ".join(edited.unconnected[:10])}')
    added = {name for name, master in plan['eco_cells']} | {name for name, master, clock in plan['eco_flops']}
    for name in sorted(added):
        master, pins = edited.netlist.cells[name]
        # Clock and scan pins of new flops are left to the layout
        missing = [pin for pin in master.inputs() + master.outputs()
                   if pin not in pins and pin not in master.clock_pins | {'SE', 'SI'}]
        if missing:
            failures.append(f'{name} has open pins {missing}')
    undriven = sorted(set(edited.undriven()) - set(original.undriven()))
    if undriven:
        failures.append(f'nets without a driver: {", ".join(undriven[:10])}')
    for net in plan['eco_nets']:
        if not edited.sinks.get(net):
            failures.append(f'new net {net} drives nothing')
    missing = sorted(key for key in patched.endpoints if key not in edited.endpoints)
    if missing:
        failures.append(f'endpoints missing after the plan: {", ".join(missing[:10])}')

    # Signatures
    # Each net that the plan makes or reads must equal a patched net, or its complement where an inverter
    # follows. Endpoints alone would miss a fault on a new net that random words hardly ever observe.
    touched = {edited.netlist.cells[cell][1][pin] for cell, pin, target in plan['eco_connections']}
    differing = set()
    unmatched = set()
    for seed, state in [(seed, None) for seed in seeds] + [(seeds[0], state) for state in held_states]:
        edited.simulate(seed, words, state)
        patched.simulate(seed, words, state)
        for key, net in patched.endpoints.items():
            if key in edited.endpoints and not np.array_equal(edited.signature(edited.endpoints[key]),
                                                               patched.signature(net)):
                differing.add(key)
        known = {row.tobytes() for row in patched.signatures}
        for net in touched:
            signature = edited.signature(net)
            if signature.tobytes() not in known and (~signature).tobytes() not in known:
                unmatched.add(net)
    if differing:
        failures.append(f'{len(differing)} endpoints differ: {", ".join(sorted(differing)[:10])}')
    if unmatched:
        failures.append(f'{len(unmatched)} nets of the plan equal no patched net: {", ".join(sorted(unmatched)[:10])}')
    return failures


def held_state(text, design):
    # u_kernel.step=91,u_kernel.running=1: each bit of a bus, or a single register, held at its value
    state = {}
    for item in text.split(','):
        name, value = item.split('=')
        value = int(value, 0)
        bits = sorted(int(key[len(name) + 10:-1]) for key in design.endpoints
                      if key.startswith(f'register:{name}[') and key[len(name) + 10:-1].isdigit())
        if bits:
            for bit in bits:
                state[f'register:{name}[{bit}]'] = (value >> bit) & 1
        elif f'register:{name}' in design.endpoints:
            state[f'register:{name}'] = value & 1
        else:
            raise PlanError(f'held register {name} is not in the patched netlist')
    return state


# Main

def main():
    parser = argparse.ArgumentParser(description='Plan a functional ECO from a start and a patched netlist.')
    parser.add_argument('start', help='netlist of the start database')
    parser.add_argument('patched', help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files of every cell, .gz allowed')
    parser.add_argument('--plan', required=True, help='Tcl plan to write, or to check with --check')
    parser.add_argument('--check', action='store_true', help='only check an existing plan')
    parser.add_argument('--zero', nargs='*', default=['scan_en'], help='inputs held at 0')
    parser.add_argument('--words', type=int, default=64, help='64-bit words of each signature')
    parser.add_argument('--threshold', type=int, default=64, help='ones and zeros that make a net reusable')
    parser.add_argument('--reuse-gates', action='store_true',
                        help='also reuse start gate outputs of equal signature, which a rare difference can fool')
    parser.add_argument('--hold', action='append', default=[], metavar='REGISTER=VALUE,...',
                        help='a state of registers (bus names take an integer) for a further simulation')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--check-seeds', type=int, default=4, help='independent seeds of the self-check')
    arguments = parser.parse_args()
    began = time.time()
    sys.setrecursionlimit(100000)

    wanted = set()
    for path in (arguments.start, arguments.patched):
        with open(path) as handle:
            wanted.update(re.findall(r'^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(', handle.read(), re.M))
    masters = read_liberty(arguments.liberty, wanted)
    start_netlist = read_verilog(arguments.start, masters)
    patched_netlist = read_verilog(arguments.patched, masters)
    zero_ports = set(arguments.zero)
    start = Design(start_netlist, zero_ports)
    patched = Design(patched_netlist, zero_ports)
    for design in (start, patched):
        if design.unconnected:
            raise PlanError(f'{design.netlist.path}: gate inputs without a net: {design.unconnected[:10]}')
    print(f'read {len(start_netlist.cells)} start and {len(patched_netlist.cells)} patched cells '
          f'in {time.time() - began:.1f} s')

    held_states = [held_state(text, patched) for text in arguments.hold]
    check_seeds = [arguments.seed + 1000 + index for index in range(arguments.check_seeds)]
    if arguments.check:
        plan = read_plan(arguments.plan)
        failures = self_check(start_netlist, patched, plan, masters, zero_ports, check_seeds, arguments.words, held_states)
        for failure in failures:
            print(f'FAIL {failure}')
        print(f'check of {arguments.plan}: {"failed" if failures else "passed"} in {time.time() - began:.1f} s')
        return 1 if failures else 0

    # Changed endpoints
    start.simulate(arguments.seed, arguments.words)
    patched.simulate(arguments.seed, arguments.words)
    changed, new, unpaired = compare(start, patched)
    print(f'{len(changed)} changed endpoints, {len(new)} new registers, '
          f'{len(unpaired)} start endpoints without a patched one')
    for key in changed + new:
        print(f'  {"changed" if key in changed else "new"} {key}')
    for key in unpaired:
        print(f'  start only {key}')

    # Cones
    held = []
    for state in held_states:
        held.append((patched.simulate(arguments.seed, arguments.words, state).copy(),
                     start.simulate(arguments.seed, arguments.words, state).copy()))
    start.simulate(arguments.seed, arguments.words)
    patched.simulate(arguments.seed, arguments.words)
    planner = Planner(start, patched, masters, arguments.threshold, arguments.reuse_gates, held)
    for key in changed + new:
        planner.endpoint(key)
    swept = sweep(start, planner.disconnections, planner.connections)
    write_plan(arguments.plan, arguments.start, arguments.patched, planner, swept)

    # Self-check of the written plan
    plan = read_plan(arguments.plan)
    failures = self_check(start_netlist, patched, plan, masters, zero_ports, check_seeds, arguments.words, held_states)
    counts = [
        ('changed_endpoints', len(changed)),
        ('new_flops', len(planner.flops)),
        ('new_cells', len(planner.cells)),
        ('new_nets', len(planner.nets)),
        ('reused_nets', len(planner.reused)),
        ('inverted_reuses', len(planner.inverters)),
        ('refused_reuses', len(planner.refused)),
        ('proven_reuses', planner.proven),
        ('swept_cells', len(swept)),
        ('connections', len(planner.connections)),
        ('disconnections', len(planner.disconnections)),
        ('check', 'failed' if failures else 'passed'),
    ]
    summary = re.sub(r'\.tcl$', '', arguments.plan) + '.tsv'
    with open(summary, 'w') as handle:
        handle.write('item\tcount\n')
        handle.writelines(f'{item}\t{count}\n' for item, count in counts)
    for item, count in counts:
        print(f'{item:18} {count}')
    for failure in failures:
        print(f'FAIL {failure}')
    print(f'plan {arguments.plan} and {summary} in {time.time() - began:.1f} s')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (PlanError, OSError) as error:
        print(f'eco_cones: {error}', file=sys.stderr)
        sys.exit(1)
