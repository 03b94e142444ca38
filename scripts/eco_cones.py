#!/usr/bin/env python3
"""Edit list of a functional ECO, from the base and patched synthesized netlists."""

import argparse
import fnmatch
import heapq
import itertools
import random
import re
import sys
from collections import defaultdict

EXHAUSTIVE_INPUTS = 16
ENDPOINT_NODES = 50000
ENDPOINT_CONFLICTS = 100000
RANDOM_PATTERNS = 4096
SUBSTITUTIONS = 16
CONE_LIMITS = (None, 48, 24)
EXAMPLE_WEIGHT = 32


# Liberty

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
    r'|(?P<complex>\w+)\s*\((?:[^()]|\([^()]*\))*\)\s*;'
    r'|(?P<close>\})',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.kind = 'logic'
        self.tables = {}


def read_liberty(path, cells):
    text = open(path).read()
    stack = []
    cell = None
    pin = None
    bus_types = {}
    current_type = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group('group'):
            group = match.group('group')
            argument = match.group('args').strip().strip('"')
            stack.append(group)
            if group == 'cell':
                cell = Cell(argument)
                cells[argument] = cell
            elif group == 'type':
                current_type = argument
                bus_types[current_type] = {}
            elif cell and group in ('pin', 'bus') and len(stack) == 3:
                pin = {'name': argument, 'group': group, 'direction': None, 'function': None, 'bus_type': None}
            elif cell and group in ('ff', 'latch') and cell.kind == 'logic':
                cell.kind = 'register'
        elif match.group('attr'):
            name = match.group('attr')
            value = match.group('value').strip().strip('"')
            if stack and stack[-1] == 'type' and current_type:
                bus_types[current_type][name] = value
            elif cell and len(stack) == 2 and name == 'clock_gating_integrated_cell':
                cell.kind = 'clock_gate'
            elif pin is not None and len(stack) == 3:
                if name in ('direction', 'function', 'bus_type'):
                    pin[name] = value
                elif name in ('clock', 'clock_gate_clock_pin') and value == 'true':
                    pin['clock'] = True
        elif match.group('close'):
            if not stack:
                raise SystemExit(f'{path}: unbalanced braces')
            group = stack.pop()
            if group in ('pin', 'bus') and pin is not None and len(stack) == 2:
                add_pin(cell, pin, bus_types)
                pin = None
            elif group == 'cell':
                cell = None
            elif group == 'type':
                current_type = None
    for cell in cells.values():
        if cell.kind == 'logic' and not all(cell.outputs.values()):
            cell.kind = 'macro'
        cell.inputs.sort()


def add_pin(cell, pin, bus_types):
    names = [pin['name']]
    if pin['group'] == 'bus':
        kind = bus_types.get(pin['bus_type'], {})
        first = int(kind.get('bit_from', 0))
        last = int(kind.get('bit_to', 0))
        step = 1 if last >= first else -1
        names = [f"{pin['name']}[{bit}]" for bit in range(first, last + step, step)]
    for name in names:
        if pin['direction'] == 'input':
            cell.inputs.append(name)
            if pin.get('clock'):
                cell.clocks.add(name)
        elif pin['direction'] == 'output':
            cell.outputs[name] = pin['function'] if pin['group'] == 'pin' else None


# Boolean functions of the cells

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^*+()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            node = ('and', node, parse_unary())
        return node

    def parse_unary():
        if peek() == '!':
            take()
            return ('not', parse_unary())
        if peek() == '(':
            take()
            node = parse_or()
            if take() != ')':
                raise ValueError(text)
        else:
            token = take()
            node = ('const', int(token)) if token in ('0', '1') else ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def function_code(tree, index):
    kind = tree[0]
    if kind == 'var':
        return f'x[{index[tree[1]]}]'
    if kind == 'const':
        return 'm' if tree[1] else '0'
    if kind == 'not':
        return f'(m ^ {function_code(tree[1], index)})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({function_code(tree[1], index)} {operator} {function_code(tree[2], index)})'


class Functions:
    """Truth tables of the cells' outputs, with the input positions that may be exchanged."""

    def __init__(self, cells):
        self.evaluate = {}
        self.classes = {}
        for cell in cells.values():
            if cell.kind != 'logic':
                continue
            for output, text in cell.outputs.items():
                tree = parse_function(text)
                index = {name: position for position, name in enumerate(cell.inputs)}
                code = eval(f'lambda x, m: {function_code(tree, index)}')
                count = len(cell.inputs)
                table = 0
                for minterm in range(1 << count):
                    values = [(minterm >> bit) & 1 for bit in range(count)]
                    table |= (code(values, 1) & 1) << minterm
                key = (count, table)
                cell.tables[output] = key
                if key not in self.evaluate:
                    self.evaluate[key] = code
                    self.classes[key] = symmetric_classes(count, table)

    def is_buffer(self, key):
        return key == (1, 0b10)

    def is_inverter(self, key):
        return key == (1, 0b01)


def symmetric_classes(count, table):
    def swapped(i, j):
        result = 0
        for minterm in range(1 << count):
            bit_i = (minterm >> i) & 1
            bit_j = (minterm >> j) & 1
            other = minterm & ~((1 << i) | (1 << j)) | (bit_i << j) | (bit_j << i)
            result |= ((table >> other) & 1) << minterm
        return result

    owner = list(range(count))
    for i in range(count):
        for j in range(i + 1, count):
            if owner[j] == j and swapped(i, j) == table:
                owner[j] = owner[i]
    groups = defaultdict(list)
    for position, root in enumerate(owner):
        groups[root].append(position)
    return [group for group in groups.values() if len(group) > 1]


# Verilog netlists

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},.;:=#])",
    re.S)


def verilog_tokens(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group('escaped'):
            tokens.append(('name', match.group('escaped')[1:]))
        elif match.group('word'):
            tokens.append(('name', match.group('word')))
        elif match.group('number'):
            tokens.append(('number', match.group('number')))
        elif match.group('symbol'):
            tokens.append(('symbol', match.group('symbol')))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
    else:
        width_text, rest = text.split("'")
        rest = rest.lstrip('sS')
        base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[rest[0].lower()]
        digits = rest[1:].replace('_', '')
        if re.search('[xXzZ]', digits):
            raise SystemExit(f'netlist constant {text} holds x or z')
        value, width = int(digits, base), int(width_text)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        widths = {}
        tokens = verilog_tokens(open(path).read())
        position = 0
        modules = 0

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                raise SystemExit(f'{path}: expected {value}, found {tokens[position][1]}')
            position += 1

        def expression():
            nonlocal position
            kind, value = tokens[position]
            if value == '{':
                position += 1
                bits = []
                while True:
                    bits += expression()
                    if tokens[position][1] == ',':
                        position += 1
                        continue
                    expect('}')
                    return bits
            position += 1
            if kind == 'number':
                return constant_bits(value)
            if position < len(tokens) and tokens[position][1] == '[':
                position += 1
                high = int(tokens[position][1])
                position += 1
                low = high
                if tokens[position][1] == ':':
                    low = int(tokens[position + 1][1])
                    position += 2
                expect(']')
                step = -1 if high >= low else 1
                return [f'{value}[{bit}]' for bit in range(high, low + step, step)]
            if value in widths:
                high, low = widths[value]
                step = -1 if high >= low else 1
                return [f'{value}[{bit}]' for bit in range(high, low + step, step)]
            return [value]

        while position < len(tokens):
            word = tokens[position][1]
            if word == 'module':
                modules += 1
                if modules > 1:
                    raise SystemExit(f'{path}: more than one module, the netlist must be flat')
                while tokens[position][1] != ';':
                    position += 1
                position += 1
            elif word == 'endmodule':
                position += 1
            elif word in ('input', 'output', 'inout', 'wire'):
                position += 1
                bounds = None
                if tokens[position][1] == '[':
                    bounds = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    if bounds:
                        widths[name] = bounds
                    if word != 'wire':
                        high, low = bounds if bounds else (None, None)
                        if bounds:
                            step = -1 if high >= low else 1
                            bits = [f'{name}[{bit}]' for bit in range(high, low + step, step)]
                        else:
                            bits = [name]
                        for bit in bits:
                            self.ports[bit] = word
                    if tokens[position][1] == ',':
                        position += 1
                        continue
                    expect(';')
                    break
            elif word == 'assign':
                position += 1
                left = expression()
                expect('=')
                right = expression()
                expect(';')
                if len(left) != len(right):
                    raise SystemExit(f'{path}: assign of unequal widths')
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                master = word
                name = tokens[position + 1][1]
                position += 2
                expect('(')
                pins = {}
                while tokens[position][1] != ')':
                    expect('.')
                    pin = tokens[position][1]
                    position += 1
                    expect('(')
                    bits = expression() if tokens[position][1] != ')' else []
                    expect(')')
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f'{pin}[{len(bits) - 1 - offset}]'] = bit
                    if tokens[position][1] == ',':
                        position += 1
                expect(')')
                expect(';')
                self.instances[name] = (master, pins)
        self.resolve_aliases()
        self.connect(cells)

    def resolve_aliases(self):
        def root(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net
        self.alias_root = {net: root(net) for net in self.aliases}

    def net(self, name):
        return self.alias_root.get(name, name)

    def connect(self, cells):
        for name, direction in self.ports.items():
            if direction == 'input':
                self.drivers[name] = ('port', name)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f'{self.path}: no Liberty view of {master} ({name})')
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                if net.startswith("1'b"):
                    continue
                if pin in cell.outputs:
                    if net in self.drivers:
                        raise SystemExit(f'{self.path}: net {net} has several drivers')
                    self.drivers[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
                else:
                    raise SystemExit(f'{self.path}: {master} has no pin {pin} ({name})')


INSTANCE_HEADER = re.compile(r'^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)


def instance_masters(path):
    """Instance names and masters of a large netlist, without its connections."""
    masters = {}
    for match in INSTANCE_HEADER.finditer(open(path).read()):
        master, name = match.groups()
        if master != 'module':
            masters[name[1:] if name.startswith('\\') else name] = master
    return masters


# Register names

FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9]+_(?:[A-Z0-9]+_)?$')


def register_key(name):
    return FLOP_SUFFIX.sub('', name)


# Signatures

class Signatures:
    """Interned cone structure. Two nets get the same number exactly when their cones are the
    same gates over the same cut points, after buffers and inverter pairs are taken out and
    the exchangeable inputs of each gate are sorted."""

    def __init__(self, functions):
        self.functions = functions
        self.number = {}
        self.key = []

    def intern(self, key):
        found = self.number.get(key)
        if found is None:
            found = len(self.key)
            self.number[key] = found
            self.key.append(key)
        return found

    def gate(self, table, children):
        if self.functions.is_buffer(table):
            return children[0]
        if self.functions.is_inverter(table):
            below = self.key[children[0]]
            if below[0] == 'logic' and self.functions.is_inverter(below[1]):
                return below[2][0]
        children = list(children)
        for group in self.functions.classes[table]:
            ordered = sorted(children[position] for position in group)
            for position, number in zip(group, ordered):
                children[position] = number
        return self.intern(('logic', table, tuple(children)))


class Design:
    """One synthesized netlist with a signature for every net."""

    def __init__(self, netlist, cells, signatures, override=None):
        self.netlist = netlist
        self.cells = cells
        self.signatures = signatures
        self.override = override or {}
        self.registers = {}
        for name, (master, _) in netlist.instances.items():
            if cells[master].kind == 'register':
                key = register_key(name)
                if key in self.registers:
                    raise SystemExit(f'{netlist.path}: registers {self.registers[key]} and {name} share the name {key}')
                self.registers[key] = name
        self.net_signature = {}
        self.producers = defaultdict(list)
        self.example = {}
        for net in list(netlist.drivers):
            self.signature(net)

    def cut(self, net):
        if net in self.override:
            return self.override[net]
        driver = self.netlist.drivers.get(net)
        if net.startswith("1'b"):
            return self.signatures.intern(('const', int(net[-1])))
        if driver is None:
            raise SystemExit(f'{self.netlist.path}: net {net} has no driver')
        if driver[0] == 'port':
            return self.signatures.intern(('port', driver[1]))
        name, pin = driver
        master = self.netlist.instances[name][0]
        cell = self.cells[master]
        if cell.kind == 'register':
            return self.signatures.intern(('register', register_key(name), pin))
        if cell.kind in ('clock_gate', 'macro'):
            return self.signatures.intern((cell.kind, name, pin))
        if cell.tables[pin][0] == 0:
            return self.signatures.intern(('const', cell.tables[pin][1] & 1))
        return None

    def signature(self, start):
        found = self.net_signature.get(start)
        if found is not None:
            return found
        stack = [start]
        active = set()
        while stack:
            net = stack[-1]
            if net in self.net_signature:
                stack.pop()
                continue
            number = self.cut(net)
            if number is not None:
                self.net_signature[net] = number
                stack.pop()
                continue
            name, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = [pins.get(input_pin) for input_pin in cell.inputs]
            if None in inputs:
                raise SystemExit(f'{self.netlist.path}: {name} leaves an input open')
            waiting = [child for child in inputs if child not in self.net_signature]
            if waiting:
                if net in active:
                    raise SystemExit(f'{self.netlist.path}: combinational loop through {net}')
                active.add(net)
                stack.extend(waiting)
                continue
            active.discard(net)
            stack.pop()
            table = cell.tables[pin]
            number = self.signatures.gate(table, [self.net_signature[child] for child in inputs])
            self.net_signature[net] = number
            key = self.signatures.key[number]
            if key[0] == 'logic':
                self.producers[number].append((name, pin))
                if key[1] == table:
                    self.example.setdefault(number, master)
        return self.net_signature[start]

    def endpoints(self):
        """Every register, clock gate and macro input and every output port, with its net."""
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell.kind == 'logic':
                continue
            owner = ('register', register_key(name)) if cell.kind == 'register' else (cell.kind, name)
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None:
                    points[owner + (pin,)] = net
        for name, direction in self.netlist.ports.items():
            if direction == 'output':
                points[('output', name)] = self.netlist.net(name)
        return points


# Satisfiability

class Solver:
    """A small conflict-driven clause-learning solver for miters of a few thousand gates."""

    def __init__(self):
        self.assigns = []
        self.level = []
        self.reason = []
        self.activity = []
        self.phase = []
        self.watches = []
        self.clauses = []
        self.trail = []
        self.limits = []
        self.head = 0
        self.heap = []
        self.increment = 1.0
        self.empty = False

    def new_variable(self):
        variable = len(self.assigns)
        self.assigns.append(-1)
        self.level.append(0)
        self.reason.append(None)
        self.activity.append(0.0)
        self.phase.append(1)
        self.watches.append([])
        self.watches.append([])
        heapq.heappush(self.heap, (0.0, variable))
        return variable

    def literal_value(self, literal):
        value = self.assigns[literal >> 1]
        return -1 if value < 0 else value ^ (literal & 1)

    def add_clause(self, literals):
        if self.empty:
            return
        clause = []
        for literal in set(literals):
            if literal ^ 1 in clause:
                return
            value = self.literal_value(literal)
            if value == 1:
                return
            if value == -1:
                clause.append(literal)
        if not clause:
            self.empty = True
        elif len(clause) == 1:
            self.assign(clause[0], None)
            if self.propagate() is not None:
                self.empty = True
        else:
            self.watch(clause)

    def watch(self, clause):
        index = len(self.clauses)
        self.clauses.append(clause)
        self.watches[clause[0] ^ 1].append(index)
        self.watches[clause[1] ^ 1].append(index)
        return index

    def assign(self, literal, reason):
        variable = literal >> 1
        self.assigns[variable] = 1 - (literal & 1)
        self.level[variable] = len(self.limits)
        self.reason[variable] = reason
        self.trail.append(literal)

    def propagate(self):
        clauses = self.clauses
        assigns = self.assigns
        while self.head < len(self.trail):
            literal = self.trail[self.head]
            self.head += 1
            false_literal = literal ^ 1
            watching = self.watches[literal]
            kept = []
            position = 0
            count = len(watching)
            while position < count:
                index = watching[position]
                position += 1
                clause = clauses[index]
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], clause[0]
                first = clause[0]
                value = assigns[first >> 1]
                if value >= 0 and value ^ (first & 1) == 1:
                    kept.append(index)
                    continue
                for other in range(2, len(clause)):
                    candidate = clause[other]
                    value = assigns[candidate >> 1]
                    if value < 0 or value ^ (candidate & 1) == 1:
                        clause[1], clause[other] = candidate, false_literal
                        self.watches[candidate ^ 1].append(index)
                        break
                else:
                    kept.append(index)
                    value = assigns[first >> 1]
                    if value >= 0:
                        kept.extend(watching[position:])
                        self.watches[literal] = kept
                        return index
                    self.assign(first, index)
            self.watches[literal] = kept
        return None

    def analyze(self, conflict):
        seen = set()
        learnt = [0]
        counter = 0
        literal = None
        index = len(self.trail) - 1
        current = len(self.limits)
        while True:
            clause = self.clauses[conflict]
            for other in (clause if literal is None else clause[1:]):
                variable = other >> 1
                if variable in seen or self.level[variable] == 0:
                    continue
                seen.add(variable)
                self.bump(variable)
                if self.level[variable] == current:
                    counter += 1
                else:
                    learnt.append(other)
            while self.trail[index] >> 1 not in seen:
                index -= 1
            literal = self.trail[index]
            index -= 1
            conflict = self.reason[literal >> 1]
            counter -= 1
            if counter == 0:
                break
            clause = self.clauses[conflict]
            if clause[0] != literal:
                position = clause.index(literal)
                clause[0], clause[position] = clause[position], clause[0]
        learnt[0] = literal ^ 1
        if len(learnt) == 1:
            return learnt, 0
        best = max(range(1, len(learnt)), key=lambda position: self.level[learnt[position] >> 1])
        learnt[1], learnt[best] = learnt[best], learnt[1]
        return learnt, self.level[learnt[1] >> 1]

    def bump(self, variable):
        self.activity[variable] += self.increment
        if self.activity[variable] > 1e100:
            self.activity = [value * 1e-100 for value in self.activity]
            self.increment *= 1e-100
            self.heap = [(-self.activity[item], item) for item in range(len(self.assigns))]
            heapq.heapify(self.heap)
        elif self.assigns[variable] < 0:
            heapq.heappush(self.heap, (-self.activity[variable], variable))

    def cancel(self, level):
        if len(self.limits) <= level:
            return
        stop = self.limits[level]
        for literal in self.trail[stop:]:
            variable = literal >> 1
            self.phase[variable] = 1 - (literal & 1)
            self.assigns[variable] = -1
            self.reason[variable] = None
            heapq.heappush(self.heap, (-self.activity[variable], variable))
        del self.trail[stop:]
        del self.limits[level:]
        self.head = stop

    def decide(self):
        while self.heap:
            _, variable = heapq.heappop(self.heap)
            if self.assigns[variable] < 0:
                return variable
        return None

    def solve(self, budget):
        """True when satisfiable, False when not, None when the conflict budget runs out."""
        if self.empty:
            return False
        if self.propagate() is not None:
            return False
        conflicts = 0
        restart = 100
        while True:
            conflict = self.propagate()
            if conflict is not None:
                conflicts += 1
                if not self.limits:
                    return False
                if conflicts > budget:
                    return None
                learnt, level = self.analyze(conflict)
                self.cancel(level)
                if len(learnt) == 1:
                    self.assign(learnt[0], None)
                else:
                    self.assign(learnt[0], self.watch(learnt))
                self.increment *= 1.05
                if conflicts >= restart:
                    restart = int(restart * 1.5) + conflicts
                    self.cancel(0)
            else:
                variable = self.decide()
                if variable is None:
                    return True
                self.limits.append(len(self.trail))
                self.assign(2 * variable + (1 - self.phase[variable]), None)


# Functional matching

class Matching:
    """Classes of nets proved equal, or equal up to an inversion, across the two netlists.

    Every net of both netlists is simulated on random values of the cut points. Nodes are
    taken in the order in which they were made, so children come first, and a node that only
    one netlist holds is tried against earlier nodes with the same simulated value. The proof
    cuts both cones at nets that are already matched, which then stand for free inputs, and
    compares them on every value of those inputs. That is sound, so a proof is never wrong,
    but a window with more than EXHAUSTIVE_INPUTS inputs is left unproved."""

    def __init__(self, signatures, functions, base, patched):
        self.signatures = signatures
        self.functions = functions
        in_base = set(base.net_signature.values())
        in_patched = set(patched.net_signature.values())
        self.side = {}
        for number in in_base | in_patched:
            self.side[number] = (number in in_base) + 2 * (number in in_patched)
        self.parent = {}
        self.matched = set()
        self.members = {}
        self.value = {}
        self.mask = (1 << RANDOM_PATTERNS) - 1
        self.generator = random.Random(1)
        self.seen = {}
        self.proved = 0
        self.counterexamples = []
        self.cover_cache = {}
        for number in sorted(self.side):
            self.settle(number)

    def add(self, number):
        """Takes in a node made after the classes were formed, such as a base gate over a
        substituted net."""
        if number in self.side:
            self.side[number] |= 1
            if self.side[number] == 3:
                self.matched.add(self.find(number)[0])
            return
        key = self.signatures.key[number]
        if key[0] == 'logic':
            for child in key[2]:
                self.add(child)
        self.side[number] = 1
        self.settle(number)

    def settle(self, number):
        """Simulates a new node and joins it to the first earlier node of the other netlist
        that it is proved equal to."""
        key = self.signatures.key[number]
        if key[0] == 'const':
            self.value[number] = self.mask if key[1] else 0
        elif key[0] != 'logic':
            self.value[number] = self.generator.getrandbits(RANDOM_PATTERNS)
        else:
            children = [self.value[child] for child in key[2]]
            self.value[number] = self.functions.evaluate[key[1]](children, self.mask) & self.mask
        value = self.value[number]
        flipped = value & 1
        normal = value ^ self.mask if flipped else value
        self.parent[number] = (number, 0)
        self.members[number] = [(number, 0)]
        if self.side[number] == 3:
            self.matched.add(number)
        else:
            others = [other for other in self.seen.get(normal, []) if self.side[other] != self.side[number]]
            for other in others[:4]:
                parity = flipped ^ (self.value[other] & 1)
                if self.prove(number, other, parity):
                    self.join(number, other, parity)
                    self.proved += 1
                    break
        self.seen.setdefault(normal, []).append(number)

    def find(self, number):
        if number not in self.parent:
            return number, 0
        parity = 0
        while True:
            parent, step = self.parent[number]
            if parent == number:
                return number, parity
            parity ^= step
            number = parent

    def join(self, first, second, parity):
        root_one, parity_one = self.find(first)
        root_two, parity_two = self.find(second)
        if root_one != root_two:
            step = parity_one ^ parity_two ^ parity
            self.parent[root_one] = (root_two, step)
            self.members[root_two] += [(member, flip ^ step) for member, flip in self.members.pop(root_one)]
        self.matched.add(root_two)

    def is_leaf(self, number):
        return self.signatures.key[number][0] != 'logic' or self.find(number)[0] in self.matched

    def window(self, first, second, whole=False, limit=EXHAUSTIVE_INPUTS):
        """Leaves of both cones, cut at matched nets or only at cut points, or None past the
        input limit."""
        leaves = {}
        classes = set()
        seen = set()
        stack = [(first, True), (second, True)]
        while stack:
            number, root = stack.pop()
            if number in seen:
                continue
            seen.add(number)
            logic = self.signatures.key[number][0] == 'logic'
            if not logic or not whole and self.is_leaf(number) and not (root and number == first):
                if self.signatures.key[number][0] != 'const':
                    leaves[number] = self.find(number)
                    classes.add(leaves[number][0])
                    if len(classes) > limit:
                        return None
                continue
            stack.extend((child, False) for child in self.signatures.key[number][2])
        return leaves

    def prove(self, first, second, parity, nodes=400, budget=200):
        """True when the two nodes are proved equal, or inverse with parity set."""
        for whole in (False, True):
            if self.enumerate(first, second, parity, whole):
                return True
        for whole in (False, True):
            if self.satisfy(first, second, parity, whole, nodes, budget) is False:
                return True
        return False

    def enumerate(self, first, second, parity, whole):
        leaves = self.window(first, second, whole, EXHAUSTIVE_INPUTS)
        if leaves is None:
            return False
        classes = sorted({root for root, _ in leaves.values()})
        mask, patterns = exhaustive(len(classes))
        variable = dict(zip(classes, patterns))
        values = {}
        for number, (root, flip) in leaves.items():
            values[number] = variable[root] ^ (mask if flip else 0)
        one = self.evaluate(first, values, mask)
        two = self.evaluate(second, values, mask)
        return one == two ^ (mask if parity else 0)

    def satisfy(self, first, second, parity, whole, nodes, budget):
        """Looks for inputs on which the nodes differ: True if found, False if there are
        none, None past the size or conflict limit. Matched nets share one variable. With
        whole set, cones run down to the cut points, so the answer is exact; otherwise
        matched nets are free inputs and only False is meaningful."""
        solver = Solver()
        variables = {}
        true = solver.new_variable()
        solver.add_clause([2 * true])
        literals = {}
        stack = [first, second]
        while stack:
            number = stack[-1]
            if number in literals:
                stack.pop()
                continue
            key = self.signatures.key[number]
            if key[0] == 'const':
                literals[number] = 2 * true + (1 - key[1])
                stack.pop()
                continue
            root, flip = self.find(number)
            if root in variables:
                literals[number] = 2 * variables[root] + flip
                stack.pop()
                continue
            free = key[0] != 'logic' or not whole and self.is_leaf(number) and number not in (first, second)
            if not free:
                waiting = [child for child in key[2] if child not in literals]
                if waiting:
                    stack.extend(waiting)
                    continue
            stack.pop()
            if len(variables) >= nodes:
                return None
            variables[root] = solver.new_variable()
            literals[number] = 2 * variables[root] + flip
            if not free:
                output = literals[number]
                inputs = [literals[child] for child in key[2]]
                for cube, value in self.covers(key[1]):
                    clause = [inputs[position] ^ bit for position, bit in cube]
                    clause.append(output ^ (1 - value))
                    solver.add_clause(clause)
        one = literals[first]
        two = literals[second] ^ parity
        solver.add_clause([one, two])
        solver.add_clause([one ^ 1, two ^ 1])
        found = solver.solve(budget)
        if found and whole:
            example = {}
            for number, literal in literals.items():
                if self.signatures.key[number][0] not in ('logic', 'const'):
                    value = solver.assigns[literal >> 1]
                    example[number] = max(value, 0) ^ (literal & 1)
            self.counterexamples.append(example)
        return found

    def covers(self, table):
        """Clauses of a gate: cubes of its inputs, each with the output value it forces."""
        found = self.cover_cache.get(table)
        if found is None:
            count, bits = table
            found = []
            for value in (1, 0):
                minterms = [term for term in range(1 << count) if (bits >> term) & 1 == value]
                for cube in prime_cover(count, minterms):
                    found.append((cube, value))
            self.cover_cache[table] = found
        return found

    def evaluate(self, root, values, mask):
        stack = [root]
        while stack:
            number = stack[-1]
            if number in values:
                stack.pop()
                continue
            key = self.signatures.key[number]
            if key[0] == 'const':
                values[number] = mask if key[1] else 0
                stack.pop()
                continue
            waiting = [child for child in key[2] if child not in values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            values[number] = self.functions.evaluate[key[1]]([values[child] for child in key[2]], mask) & mask
        return values[root]

    def compare(self, first, second):
        """Returns 'equal', 'differs' or 'undecided'."""
        root_one, parity_one = self.find(first)
        root_two, parity_two = self.find(second)
        if root_one == root_two and parity_one == parity_two:
            return 'equal'
        if self.value[first] != self.value[second]:
            return 'differs'
        if self.prove(first, second, 0, ENDPOINT_NODES, ENDPOINT_CONFLICTS):
            return 'equal'
        if self.satisfy(first, second, 0, True, ENDPOINT_NODES, ENDPOINT_CONFLICTS):
            return 'differs'
        return 'undecided'

    def equals(self, number):
        """Members of the node's class, with their inversion relative to the node."""
        root, parity = self.find(number)
        return [(member, flip ^ parity) for member, flip in self.members.get(root, [(number, 0)])]


def prime_cover(count, minterms):
    """Prime implicants that cover the minterms, as (input, value) pairs, chosen greedily."""
    cubes = {(term, 0) for term in minterms}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for value, free in cubes:
            for bit in range(count):
                if free >> bit & 1 or value >> bit & 1:
                    continue
                partner = (value | 1 << bit, free)
                if partner in cubes:
                    merged.add((value, free | 1 << bit))
                    used.add((value, free))
                    used.add(partner)
        primes |= cubes - used
        cubes = merged
    left = set(minterms)
    chosen = []
    while left:
        best = max(primes, key=lambda cube: sum(1 for term in left if term & ~cube[1] == cube[0]))
        chosen.append(best)
        left = {term for term in left if term & ~best[1] != best[0]}
    return [[(bit, value >> bit & 1) for bit in range(count) if not free >> bit & 1] for value, free in chosen]


def exhaustive(count):
    size = 1 << count
    patterns = []
    for bit in range(count):
        pattern = ((1 << (1 << bit)) - 1) << (1 << bit)
        length = 1 << (bit + 1)
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns.append(pattern)
    return (1 << size) - 1, patterns


# Gates changed in place

class InPlace:
    """Base gates that can take the patched function by new input wires alone.

    From each changed endpoint the base and patched cones are walked down together while
    their gates have the same function. Such a base gate keeps its cell and gets new
    nets on the pins whose inputs differ, where the walk stops. A gate qualifies only if
    it is the one driver of its function and every load of its output (through buffers)
    wants the new function: a changed endpoint, or another gate changed in place with
    that pin paired to the same patched net. Gates that fail the test are removed until
    none does, and the cone above them is copied instead."""

    def __init__(self, base, patched, matching, final, cells, changed):
        self.base = base
        self.matching = matching
        self.cells = cells
        self.signatures = matching.signatures
        self.pairs = {}
        self.by_instance = {}
        conflicts = set()
        stack = [(base.signature(base_net), patched.signature(patched_net)) for base_net, patched_net in changed.values()]
        while stack:
            first, second = stack.pop()
            if self.same(first, second):
                continue
            key_one = self.signatures.key[first]
            key_two = self.signatures.key[second]
            if key_one[0] != 'logic' or key_two[0] != 'logic' or key_one[1] != key_two[1]:
                continue
            if first in self.pairs:
                if not self.same(self.pairs[first][0], second):
                    conflicts.add(first)
                continue
            producer = self.producer(first, final)
            if producer is None:
                continue
            pins = self.pair_pins(producer[0], second)
            self.pairs[first] = (second, producer, pins)
            stack.extend((child, partner) for _, child, partner in pins)
        for first in conflicts:
            self.pairs.pop(first, None)
        self.endpoints = {}
        for point, (base_net, patched_net) in changed.items():
            self.endpoints[point] = patched.signature(patched_net)
        while True:
            self.by_instance = {producer[0]: first for first, (_, producer, _) in self.pairs.items()}
            failing = [first for first in self.pairs if not self.loads_agree(first)]
            if not failing:
                break
            for first in failing:
                del self.pairs[first]

    def same(self, first, second):
        return self.matching.find(first) == self.matching.find(second)

    def producer(self, number, final):
        table = self.signatures.key[number][1]
        direct = []
        for name, pin in self.base.producers.get(number, []):
            master = self.base.netlist.instances[name][0]
            if self.cells[master].tables.get(pin) == table:
                direct.append((name, pin))
        if len(direct) != 1:
            return None
        name, pin = direct[0]
        master = final.get(name)
        if master is None or self.cells.get(master) is None or self.cells[master].tables.get(pin) != table:
            return None
        return direct[0]

    def pair_pins(self, name, second):
        """(pin, base input, patched input) for each input of the base gate. Inputs that
        may be exchanged are paired so that equal ones meet."""
        master, pins = self.base.netlist.instances[name]
        cell = self.cells[master]
        key = self.signatures.key[second]
        bases = [self.base.signature(pins[pin]) for pin in cell.inputs]
        partners = list(key[2])
        for group in self.matching.functions.classes[key[1]]:
            left = [partners[position] for position in group]
            chosen = {}
            for position in group:
                for index, partner in enumerate(left):
                    if partner is not None and self.same(bases[position], partner):
                        chosen[position] = partner
                        left[index] = None
                        break
            remaining = [partner for partner in left if partner is not None]
            for position in group:
                if position not in chosen:
                    chosen[position] = remaining.pop(0)
            for position in group:
                partners[position] = chosen[position]
        return list(zip(cell.inputs, bases, partners))

    def loads_agree(self, first):
        wanted = self.pairs[first][0]
        name, pin = self.pairs[first][1]
        nets = [self.base.netlist.instances[name][1][pin]]
        while nets:
            net = nets.pop()
            if self.base.netlist.ports.get(net) == 'output':
                if not self.same(self.endpoints.get(('output', net), -1), wanted):
                    return False
            for load, load_pin in self.base.netlist.loads.get(net, []):
                master = self.base.netlist.instances[load][0]
                cell = self.cells[master]
                if cell.kind == 'logic' and self.matching.functions.is_buffer(next(iter(cell.tables.values()), None)):
                    nets.extend(self.base.netlist.instances[load][1][output] for output in cell.outputs)
                    continue
                if cell.kind == 'logic':
                    owner = self.by_instance.get(load)
                    if owner is None:
                        return False
                    partner = next(partner for pin_name, _, partner in self.pairs[owner][2] if pin_name == load_pin)
                    if not self.same(partner, wanted):
                        return False
                    continue
                owner = ('register', register_key(load)) if cell.kind == 'register' else (cell.kind, load)
                if not self.same(self.endpoints.get(owner + (load_pin,), -1), wanted):
                    return False
        return True


# Substituted nets

class Substitution:
    """Base nets that take a new function from a new driver, so that their loads, buffers
    and wiring stay as they are.

    A change at the root of a wide cone (a select that many multiplexers share, say) is
    rebuilt differently by each synthesis, so copying the changed cones duplicates most of
    the fan-out. Instead, a base net is given the function of a patched net that equals it
    while every new register holds its reset value, which is how a feature added behind
    new state usually looks. Candidates are judged by simulation, on the random values
    and on the counterexamples of the endpoint proofs, and taken greedily while they bring
    the base endpoints closer to the patched ones. The proofs that follow decide what is
    still changed, so a poor choice costs cells but never correctness."""

    def __init__(self, base, patched, matching, final, cells, base_points, patched_points, changed, new_registers,
                 cone_limit=None):
        self.base = base
        self.patched = patched
        self.matching = matching
        self.signatures = matching.signatures
        self.functions = matching.functions
        self.cells = cells
        self.chosen = []
        if not changed:
            return
        self.width = RANDOM_PATTERNS + len(matching.counterexamples)
        self.mask = (1 << self.width) - 1
        self.random_mask = matching.mask
        self.values = {}
        self.generator = random.Random(2)
        self.example_bits = self.examples(matching.counterexamples)
        in_base = set(base.net_signature.values())

        # targets
        common = sorted(set(base_points) & set(patched_points))
        self.target = {point: self.value(patched.signature(patched_points[point])) for point in common}
        self.points_of = defaultdict(list)
        for point in common:
            self.points_of[base.signature(base_points[point])].append(point)
        self.parents = defaultdict(list)
        for number in in_base:
            key = self.signatures.key[number]
            if key[0] == 'logic':
                for child in set(key[2]):
                    self.parents[child].append(number)

        # candidates
        resets = {}
        for key in new_registers:
            name = patched.registers[key]
            resets[key] = 1 if 'SET_B' in patched.netlist.instances[name][1] else 0
        neutral = {}
        base_cone = self.cone([base.signature(base_points[point]) for point in changed], lambda number: number in in_base)
        new_cone = self.cone([patched.signature(patched_points[point]) for point in changed],
                             lambda number: not any(member in in_base for member, _ in matching.equals(number)))
        by_value = defaultdict(list)
        for number in base_cone:
            if self.signatures.key[number][0] == 'logic' and self.driver(number, final) is not None:
                by_value[self.value(number)].append((number, 0))
                by_value[self.value(number) ^ self.mask].append((number, 1))
        self.candidates = []
        for number in sorted(new_cone):
            if self.signatures.key[number][0] != 'logic':
                continue
            if cone_limit is not None and len(self.cone([number], lambda node: node in new_cone)) > cone_limit:
                continue
            for base_number, flip in by_value.get(self.neutral(number, resets, neutral), []):
                self.candidates.append((base_number, number, flip))

        # greedy choice
        self.current = {}
        for _ in range(SUBSTITUTIONS):
            best = None
            for base_number, number, flip in self.candidates:
                if any(base_number == chosen[0] for chosen in self.chosen):
                    continue
                gain, _ = self.trial(base_number, self.value(number) ^ (self.mask if flip else 0))
                if gain > 0 and (best is None or gain > best[0]):
                    best = (gain, base_number, number, flip)
            if best is None:
                break
            gain, base_number, number, flip = best
            _, changes = self.trial(base_number, self.value(number) ^ (self.mask if flip else 0))
            self.current.update(changes)
            self.chosen.append((base_number, number, flip) + self.driver(base_number, final))

    def examples(self, counterexamples):
        bits = defaultdict(int)
        known = defaultdict(int)
        for position, example in enumerate(counterexamples):
            for number, value in example.items():
                bits[number] |= value << position
                known[number] |= 1 << position
        return bits, known

    def value(self, number):
        """Simulated value on the random patterns, then on the counterexamples."""
        found = self.values.get(number)
        if found is not None:
            return found
        count = self.width - RANDOM_PATTERNS
        extra_mask = (1 << count) - 1
        stack = [number]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.signatures.key[top]
            if key[0] == 'logic':
                waiting = [child for child in key[2] if child not in self.values]
                if waiting:
                    stack.extend(waiting)
                    continue
                evaluate = self.functions.evaluate[key[1]]
                extra = evaluate([self.values[child] >> RANDOM_PATTERNS for child in key[2]], extra_mask)
                plain = self.matching.value.get(top)
                if plain is None:
                    plain = evaluate([self.values[child] & self.random_mask for child in key[2]], self.random_mask)
            elif key[0] == 'const':
                extra = extra_mask if key[1] else 0
                plain = self.random_mask if key[1] else 0
            else:
                bits, known = self.example_bits
                extra = (self.generator.getrandbits(count) if count else 0) & ~known.get(top, 0) | bits.get(top, 0)
                plain = self.matching.value[top]
            self.values[top] = (plain & self.random_mask) | ((extra & extra_mask) << RANDOM_PATTERNS)
            stack.pop()
        return self.values[number]

    def neutral(self, number, resets, memo):
        """Value of a patched node with every new register at its reset value."""
        stack = [number]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            key = self.signatures.key[top]
            if key[0] == 'register' and key[1] in resets:
                memo[top] = self.mask if resets[key[1]] else 0
            elif key[0] != 'logic':
                memo[top] = self.value(top)
            else:
                waiting = [child for child in key[2] if child not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[top] = self.functions.evaluate[key[1]]([memo[child] for child in key[2]], self.mask) & self.mask
            stack.pop()
        return memo[number]

    def cone(self, roots, keep):
        found = set()
        stack = list(roots)
        while stack:
            number = stack.pop()
            if number in found or not keep(number):
                continue
            found.add(number)
            key = self.signatures.key[number]
            if key[0] == 'logic':
                stack.extend(key[2])
        return found

    def driver(self, number, final):
        """The one base gate that drives this function, and its output net."""
        table = self.signatures.key[number][1]
        direct = []
        for name, pin in self.base.producers.get(number, []):
            master = self.base.netlist.instances[name][0]
            if self.cells[master].tables.get(pin) == table:
                direct.append((name, pin))
        if len(direct) != 1:
            return None
        name, pin = direct[0]
        master = final.get(name)
        if master is None or self.cells.get(master) is None or self.cells[master].tables.get(pin) != table:
            return None
        return name, pin, self.base.netlist.instances[name][1][pin]

    def distance(self, value, point):
        difference = value ^ self.target[point]
        return (difference & self.random_mask).bit_count() + \
            EXAMPLE_WEIGHT * (difference >> RANDOM_PATTERNS).bit_count()

    def trial(self, start, value):
        """Gain in endpoint distance if the base node took this value, with the new values."""
        reached = {start}
        stack = [start]
        while stack:
            for parent in self.parents[stack.pop()]:
                if parent not in reached:
                    reached.add(parent)
                    stack.append(parent)
        changes = {start: value}
        for number in sorted(reached - {start}):
            key = self.signatures.key[number]
            inputs = [changes.get(child, self.current.get(child)) for child in key[2]]
            inputs = [self.value(child) if found is None else found for child, found in zip(key[2], inputs)]
            changes[number] = self.functions.evaluate[key[1]](inputs, self.mask) & self.mask
        gain = 0
        for number in reached:
            before = self.current.get(number, self.value(number))
            for point in self.points_of.get(number, []):
                gain += self.distance(before, point) - self.distance(changes[number], point)
        return gain, changes


# Edit list

def driver_source(design, cells, functions, name, pin):
    """The base driver of an instance input, through buffers, as an edit reference."""
    net = design.netlist.instances[name][1][pin]
    while True:
        if net.startswith("1'b"):
            return reference('const', net[-1])
        driver = design.netlist.drivers[net]
        if driver[0] == 'port':
            return reference('port', driver[1])
        master, pins = design.netlist.instances[driver[0]]
        table = cells[master].tables.get(driver[1])
        if cells[master].kind == 'logic' and table and functions.is_buffer(table):
            net = pins[cells[master].inputs[0]]
            continue
        if cells[master].kind == 'logic' and table and table[0] == 0:
            return reference('const', str(table[1] & 1))
        return reference('pin', driver[0], driver[1])


def tcl(word):
    return '{' + word + '}'


def reference(kind, *words):
    return '{' + ' '.join([kind] + [tcl(word) for word in words]) + '}'


class Edits:
    def __init__(self, base, patched, final, cells, signatures, matching):
        self.base = base
        self.patched = patched
        self.final = final
        self.cells = cells
        self.signatures = signatures
        self.matching = matching
        self.lines = []
        self.made = {}
        self.new_registers = {}
        self.created_cells = 0
        self.reused = 0
        self.partner = {}
        self.modified = set()
        self.avoid = set()

    def final_master(self, name):
        found = self.final.get(name)
        if found is None:
            raise SystemExit(f'{name} is not in the final netlist')
        return found

    def existing(self, number):
        """A reference to a net of the final database with this node's function, if any."""
        key = self.signatures.key[number]
        kind = key[0]
        if kind == 'const':
            return reference('const', str(key[1]))
        if kind == 'port':
            return reference('port', key[1])
        if kind == 'register':
            if key[1] in self.new_registers:
                return reference('new', self.new_registers[key[1]])
            if key[1] in self.base.registers:
                name = self.base.registers[key[1]]
                self.final_master(name)
                return reference('pin', name, key[2])
            raise SystemExit(f'register {key[1]} is in neither netlist')
        if kind in ('macro', 'clock_gate'):
            self.final_master(key[1])
            return reference('pin', key[1], key[2])
        if number in self.made:
            return self.made[number]
        if number in self.partner:
            return self.partner[number]
        for name, pin in self.base.producers.get(number, []):
            if name in self.modified or name in self.avoid:
                continue
            master = self.final.get(name)
            if master is None:
                continue
            cell = self.cells.get(master)
            base_cell = self.cells[self.base.netlist.instances[name][0]]
            if cell and cell.kind == 'logic' and cell.tables.get(pin) == base_cell.tables[pin]:
                return reference('pin', name, pin)
        return None

    def net(self, number):
        if number in self.made:
            return self.made[number]
        found = self.existing(number)
        if found is None:
            inverted = None
            for member, flip in self.matching.equals(number):
                if member == number:
                    continue
                candidate = self.existing(member)
                if candidate is None:
                    continue
                if not flip:
                    found = candidate
                    break
                inverted = inverted or candidate
            if found is None and inverted is not None:
                found = self.add_cell('sky130_fd_sc_hd__inv_1', 'Y', [('A', inverted)])
            if found is not None:
                self.reused += 1
        if found is None:
            found = self.create(number)
        self.made[number] = found
        return found

    def substitute(self, chosen, fanout):
        """New drivers of the substituted nets. Their cones never read a gate behind a
        substituted net, which would close a loop."""
        records = []
        self.avoid = fanout
        for _, number, flip, name, pin, _ in chosen:
            if flip:
                found = self.add_cell('sky130_fd_sc_hd__inv_1', 'Y', [('A', self.net(number))])
            else:
                found = self.create(number)
                self.made[number] = found
            records.append(f'substitute {tcl(name)} {tcl(pin)} {found}')
        self.avoid = set()
        return records

    def create(self, number):
        _, table, children = self.signatures.key[number]
        master = self.patched.example[number]
        cell = self.cells[master]
        output = next(pin for pin, found in cell.tables.items() if found == table)
        pins = [(pin, self.net(child)) for pin, child in zip(cell.inputs, children)]
        return self.add_cell(master, output, pins)

    def add_cell(self, master, output, pins):
        self.created_cells += 1
        instance = f'eco_cell_{self.created_cells}'
        net = f'eco_net_{self.created_cells}'
        self.lines.append(f'net {tcl(net)}')
        connections = ' '.join(f'{tcl(pin)} {found}' for pin, found in pins)
        self.lines.append(f'cell {tcl(instance)} {tcl(master)} {tcl(output)} {tcl(net)} {{{connections}}}')
        return reference('new', net)


def scan_twin(master, cells):
    twin = re.sub(r'^sky130_fd_sc_hd__(df[a-z]+_\d+)$', r'sky130_fd_sc_hd__s\1', master)
    if twin == master or twin not in cells:
        raise SystemExit(f'{master} has no scan twin')
    return twin


def flop_kind(master):
    return re.sub(r'_\d+$', '', master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help="the base's synthesized netlist")
    parser.add_argument('--patched', required=True, help='the patched RTL synthesized by the same script')
    parser.add_argument('--final', required=True, help="the base's final netlist, written from its database")
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--scope', action='append', default=[],
                        help='names that the patch may change (glob); a change elsewhere stops the script')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    functions = Functions(cells)
    signatures = Signatures(functions)
    base = Design(Netlist(options.base, cells), cells, signatures)
    patched = Design(Netlist(options.patched, cells), cells, signatures)
    final = instance_masters(options.final)
    matching = Matching(signatures, functions, base, patched)

    # endpoints
    base_points = base.endpoints()
    patched_points = patched.endpoints()
    added_points = sorted(set(patched_points) - set(base_points))
    removed_points = sorted(set(base_points) - set(patched_points))
    verdicts = compare_points(base, patched, matching, base_points, patched_points)

    new_registers = sorted(set(patched.registers) - set(base.registers))
    removed_registers = sorted(set(base.registers) - set(patched.registers))
    unknown = [point for point in added_points if point[0] != 'register' or point[1] not in new_registers]
    unknown += [point for point in removed_points if point[0] != 'register' or point[1] not in removed_registers]
    changed = sorted(point for point, verdict in verdicts.items() if verdict != 'equal')
    problems = []
    for point in unknown:
        problems.append(f'{point_name(point)} is in one netlist only')

    # register kinds and clocks
    for key in sorted(set(base.registers) & set(patched.registers)):
        base_master = base.netlist.instances[base.registers[key]][0]
        patched_master = patched.netlist.instances[patched.registers[key]][0]
        if flop_kind(base_master) != flop_kind(patched_master):
            problems.append(f'register {key} changes from {base_master} to {patched_master}')
    for point in changed:
        if point[0] != 'output':
            master = patched.netlist.instances[patched.registers.get(point[1], point[1])][0]
            if point[2] in cells[master].clocks:
                problems.append(f'{point_name(point)} changes its clock, and the clock tree is frozen')

    if options.scope:
        names = sorted({point[1] for point in changed} | set(new_registers) | set(removed_registers))
        for name in names:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in options.scope):
                problems.append(f'{name} changes outside {" ".join(options.scope)}')

    report = open(options.report, 'w')
    counts = defaultdict(int)
    for verdict in verdicts.values():
        counts[verdict] += 1
    report.write(f'endpoints compared: {len(set(base_points) & set(patched_points))}\n')
    report.write(f'structurally different: {len(verdicts)}\n')
    report.write(f'  equal by function: {counts["equal"]}\n')
    report.write(f'  different by function: {counts["differs"]}\n')
    report.write(f'  undecided, taken as changed: {counts["undecided"]}\n')
    report.write(f'new registers: {len(new_registers)}\n')
    report.write(f'removed registers: {len(removed_registers)}\n')
    for point in changed:
        report.write(f'changed {point_name(point)} ({verdicts[point]})\n')
    for key in new_registers:
        report.write(f'new {key}\n')
    for key in removed_registers:
        report.write(f'removed {key}\n')
    for point, verdict in sorted(verdicts.items()):
        if verdict == 'equal':
            report.write(f'restructured {point_name(point)}\n')
    for problem in problems:
        report.write(f'error: {problem}\n')
    if problems:
        report.close()
        for problem in problems:
            print(f'eco_cones: {problem}', file=sys.stderr)
        sys.exit(1)

    # substituted nets
    # The greedy choice weighs what a substituted net brings to the endpoints, not what its
    # new cone costs, and one net with a wide cone can cost more than it saves. So the
    # edit list is built once for each limit on the candidates' new cones, and the one
    # with the fewest new gates is written.
    trials = []
    for cone_limit in CONE_LIMITS:
        trial = edit_list(base, patched, matching, final, cells, signatures, functions, base_points,
                          patched_points, verdicts, changed, new_registers, removed_registers, cone_limit)
        print(f'eco_cones: new cones of at most {cone_limit or "any size"}: {trial["edits"].created_cells} gates, '
              f'{len(trial["substitution"].chosen)} nets substituted')
        trials.append(trial)
    best = min(trials, key=lambda trial: (trial['edits'].created_cells, len(trial['in_place'].pairs)))
    substitution = best['substitution']
    changed = best['changed']
    edits = best['edits']
    in_place = best['in_place']
    substitutes, flops, rewires, connections, removals = (best[name] for name in
                                                          ('substitutes', 'flops', 'rewires', 'connections', 'removals'))
    report.write(''.join(best['notes']))
    report.write(f'substitution trials: {" ".join(str(trial["edits"].created_cells) for trial in trials)} gates '
                 f'at cone limits {" ".join(str(trial["cone_limit"]) for trial in trials)}\n')

    lines, absorbed = absorb_inverters(substitutes + edits.lines + flops + rewires + connections + removals, cells)
    edits.created_cells -= absorbed
    report.write(f'inverters absorbed: {absorbed}\n')
    with open(options.edits, 'w') as out:
        for key in new_registers:
            out.write(f'net {tcl(key)}\n')
        for line in lines:
            out.write(line + '\n')

    summary = (f'nets substituted: {len(substitutes)}; '
               f'cells to create: {edits.created_cells} gates, {len(new_registers)} registers; '
               f'nets reused: {edits.reused}; gates changed in place: {len(in_place.pairs)} '
               f'with {len(rewires)} pins; endpoint pins to reconnect: {len(connections)}; '
               f'registers to remove: {len(removed_registers)}')
    report.write(summary + '\n')
    report.close()
    print(f'eco_cones: {counts["differs"] + counts["undecided"]} changed endpoints ({counts["undecided"]} undecided), '
          f'{len(changed)} after {len(substitution.chosen)} substituted nets, {counts["equal"]} restructured but equal, '
          f'{len(new_registers)} new and {len(removed_registers)} removed registers')
    print(f'eco_cones: {summary}')


def edit_list(base, patched, matching, final, cells, signatures, functions, base_points, patched_points,
              verdicts, changed, new_registers, removed_registers, cone_limit):
    """Substituted nets, the proofs again, and the edits, for one limit on the new cones."""
    notes = []
    # The base is compared again with each chosen net standing for its new function. Its
    # old driver keeps its function for any load that still needs it.
    substitution = Substitution(base, patched, matching, final, cells, base_points, patched_points,
                                changed, new_registers, cone_limit)
    if substitution.chosen:
        override = {}
        for _, number, flip, _, _, net in substitution.chosen:
            override[net] = signatures.gate((1, 0b01), [number]) if flip else number
        base = Design(base.netlist, cells, signatures, override)
        for number in sorted(set(base.net_signature.values())):
            matching.add(number)
        for base_number, _, _, name, pin, _ in substitution.chosen:
            base.producers[base_number].append((name, pin))
        verdicts = compare_points(base, patched, matching, base_points, patched_points)
        changed = sorted(point for point, verdict in verdicts.items() if verdict != 'equal')
    for base_number, number, flip, name, pin, net in substitution.chosen:
        notes.append(f'substituted {name}/{pin} ({net}){" inverted" if flip else ""}\n')
    notes.append(f'changed after substitution: {len(changed)}\n')
    for point in changed:
        notes.append(f'still changed {point_name(point)} ({verdicts[point]})\n')

    # edits
    # Gates changed in place are known before any net is reused, so that no copy reads a
    # gate whose function changes.
    edits = Edits(base, patched, final, cells, signatures, matching)
    for key in new_registers:
        edits.new_registers[key] = key
    in_place = InPlace(base, patched, matching, final, cells,
                       {point: (base_points[point], patched_points[point]) for point in changed})
    for first, (second, (name, pin), _) in in_place.pairs.items():
        edits.modified.add(name)
    substitutes = edits.substitute(substitution.chosen,
                                   fanout_instances(base.netlist, cells, [chosen[5] for chosen in substitution.chosen]))
    for first, (second, (name, pin), _) in in_place.pairs.items():
        edits.partner[second] = reference('pin', name, pin)
    flops = []
    for key in new_registers:
        name = patched.registers[key]
        master, pins = patched.netlist.instances[name]
        cell = cells[master]
        data = edits.net(patched.signature(pins['D']))
        clock_anchors = anchor_registers(base, patched, name, final, ('CLK',))
        reset_anchors = anchor_registers(base, patched, name, final, ('RESET_B', 'SET_B'))
        if not clock_anchors or not reset_anchors:
            raise SystemExit(f'no register of the base shares the clock or the reset of {key}')
        if not {'RESET_B', 'SET_B'} & set(pins):
            reset_anchors = []
        outputs = [pin for pin in cell.outputs if pins.get(pin)]
        if outputs != ['Q']:
            raise SystemExit(f'{key} uses outputs {outputs}; only Q is handled')
        flops.append(f'flop {tcl(name)} {tcl(scan_twin(master, cells))} {tcl(key)} {data} '
                     f'{{{" ".join(tcl(anchor) for anchor in clock_anchors)}}} '
                     f'{{{" ".join(tcl(anchor) for anchor in reset_anchors)}}}')
    rewires = []
    for first, (second, (name, _), pins) in sorted(in_place.pairs.items()):
        for pin, child, partner in pins:
            if in_place.same(child, partner):
                continue
            if child in in_place.pairs and in_place.same(in_place.pairs[child][0], partner):
                continue
            source = driver_source(base, cells, functions, name, pin)
            rewires.append(f'rewire {tcl(name)} {tcl(pin)} {source} {edits.net(partner)}')
    connections = []
    for point in changed:
        first = base.signature(base_points[point])
        if first in in_place.pairs and in_place.same(in_place.pairs[first][0], patched.signature(patched_points[point])):
            continue
        net = edits.net(patched.signature(patched_points[point]))
        if point[0] == 'register':
            connections.append(f'connect {tcl(base.registers[point[1]])} {tcl(point[2])} {net}')
        elif point[0] == 'output':
            connections.append(f'port {tcl(point[1])} {net}')
        else:
            edits.final_master(point[1])
            connections.append(f'connect {tcl(point[1])} {tcl(point[2])} {net}')
    removals = [f'remove {tcl(base.registers[key])}' for key in removed_registers]
    for key in removed_registers:
        edits.final_master(base.registers[key])

    return {'cone_limit': cone_limit, 'substitution': substitution, 'changed': changed, 'edits': edits,
            'in_place': in_place, 'substitutes': substitutes, 'flops': flops, 'rewires': rewires,
            'connections': connections, 'removals': removals, 'notes': notes}


def absorb_inverters(lines, cells):
    """Inverters that the copied cones leave on new nets: an inverter of an inverter gives
    way to the first one's input, and a gate whose only load is an inverter becomes its
    complement. Returns the lines without them."""
    cell_line = re.compile(r'^cell \{(\S+)\} \{(\S+)\} \{(\S+)\} \{(\S+)\} \{(.*)\}$')
    complements = {}
    for cell in cells.values():
        if cell.kind == 'logic' and len(cell.outputs) == 1:
            (output, _), = cell.outputs.items()
            count, table = cell.tables[output]
            complements.setdefault((tuple(cell.inputs), count, table ^ ((1 << (1 << count)) - 1)), []).append(cell.name)

    def complement(master):
        cell = cells[master]
        (output, _), = cell.outputs.items()
        count, table = cell.tables[output]
        found = complements.get((tuple(cell.inputs), count, table), [])
        if not found:
            return None
        drive = re.search(r'_(\d+)$', master)
        same = [name for name in found if drive and name.endswith('_' + drive.group(1))]
        return sorted(same or found)[0]

    # gates by function, for an inverter taken into the input of its one load
    by_count = defaultdict(list)
    for cell in cells.values():
        if cell.kind == 'logic' and len(cell.outputs) == 1 and 2 <= len(cell.inputs) <= 4 \
                and not re.search(r'probe|lpflow|dly|clk|mux', cell.name):
            by_count[len(cell.inputs)].append(cell)

    def with_inverted_input(master, pin):
        cell = cells[master]
        (output, _), = cell.outputs.items()
        count, table = cell.tables[output]
        flip = 1 << cell.inputs.index(pin)
        wanted = sum(((table >> (minterm ^ flip)) & 1) << minterm for minterm in range(1 << count))
        drive = re.search(r'_(\d+)$', master).group(1)
        found = []
        for other in by_count[count]:
            (other_output, _), = other.outputs.items()
            other_table = other.tables[other_output][1]
            for order in itertools.permutations(range(count)):
                if all(((other_table >> sum(((minterm >> order[bit]) & 1) << bit for bit in range(count))) & 1)
                       == ((wanted >> minterm) & 1) for minterm in range(1 << count)):
                    found.append((not other.name.endswith('_' + drive), not other.name.endswith('_1'), other.name,
                                  other_output, order))
                    break
        return min(found) if found else None

    changed = True
    removed = 0
    while changed:
        changed = False
        gates = {}
        for position, line in enumerate(lines):
            match = cell_line.match(line)
            if match:
                gates[match.group(4)] = (position,) + match.groups()
        text = '\n'.join(lines)
        loads = defaultdict(int)
        for net in re.findall(r'\{new \{(eco_net_\d+)\}\}', text):
            loads[net] += 1
        for net, (position, name, master, output, _, pins) in gates.items():
            if not cells[master].tables.get(output) == (1, 0b01):
                continue
            source = re.fullmatch(r'\{\S+\} (\{new \{(eco_net_\d+)\}\}|\{pin \{[^{}]*\} \{[^{}]*\}\}|\{port \{[^{}]*\}\}|\{const \{[01]\}\})', pins)
            if not source or not source.group(2) or source.group(2) not in gates:
                continue
            inner = source.group(2)
            inner_position, inner_name, inner_master, inner_output, _, inner_pins = gates[inner]
            if cells[inner_master].tables.get(inner_output) == (1, 0b01):
                replacement = re.fullmatch(r'\{\S+\} (.*)', inner_pins).group(1)
            elif loads[inner] == 1 and complement(inner_master):
                other = complement(inner_master)
                (other_output, _), = cells[other].outputs.items()
                lines[inner_position] = (f'cell {{{inner_name}}} {{{other}}} {{{other_output}}} {{{inner}}} '
                                         f'{{{inner_pins}}}')
                replacement = f'{{new {{{inner}}}}}'
            else:
                continue
            lines = [line.replace(f'{{new {{{net}}}}}', replacement) for line in lines]
            lines[position] = None
            lines = [line for line in lines if line is not None and line != f'net {{{net}}}']
            removed += 1
            changed = True
            break
        if not changed:
            # an inverter whose loads are all gates that have a form with that input inverted
            for net, (position, name, master, output, _, pins) in gates.items():
                if cells[master].tables.get(output) != (1, 0b01):
                    continue
                source = re.fullmatch(r'\{\S+\} (.*)', pins).group(1)
                reference_text = f'{{new {{{net}}}}}'
                users = [(index, line) for index, line in enumerate(lines) if reference_text in line]
                if len(users) != loads[net] or not all(cell_line.match(line) for _, line in users):
                    continue
                rewritten = {}
                for index, line in users:
                    _, user_name, user_master, _, user_net, user_pins = (None,) + cell_line.match(line).groups()
                    pairs = re.findall(r'\{(\S+)\} (\{new \{[^{}]*\}\}|\{pin \{[^{}]*\} \{[^{}]*\}\}|'
                                       r'\{port \{[^{}]*\}\}|\{const \{[01]\}\})', user_pins)
                    hits = [pin for pin, found in pairs if found == reference_text]
                    if len(hits) != 1 or len(pairs) != len(cells[user_master].inputs):
                        break
                    choice = with_inverted_input(user_master, hits[0])
                    if choice is None:
                        break
                    _, _, other, other_output, order = choice
                    inputs = cells[user_master].inputs
                    sources = {pin_name: (source if found == reference_text else found) for pin_name, found in pairs}
                    other_inputs = cells[other].inputs
                    connections = ' '.join(f'{{{other_inputs[bit]}}} {sources[inputs[order[bit]]]}'
                                           for bit in range(len(other_inputs)))
                    rewritten[index] = (f'cell {{{user_name}}} {{{other}}} {{{other_output}}} {{{user_net}}} '
                                        f'{{{connections}}}')
                else:
                    for index, line in rewritten.items():
                        lines[index] = line
                    lines = [line for line_index, line in enumerate(lines)
                             if line_index != position and line != f'net {{{net}}}']
                    removed += 1
                    changed = True
                    break
        if not changed:
            # a gate left without loads by the double inversions
            for net, (position, name, master, output, _, pins) in gates.items():
                if loads[net] == 0:
                    lines = [line for index, line in enumerate(lines) if index != position and line != f'net {{{net}}}']
                    removed += 1
                    changed = True
                    break
    return lines, removed


def compare_points(base, patched, matching, base_points, patched_points):
    verdicts = {}
    for point in sorted(set(base_points) & set(patched_points)):
        first = base.signature(base_points[point])
        second = patched.signature(patched_points[point])
        if first == second:
            continue
        verdicts[point] = matching.compare(first, second)
    return verdicts


def fanout_instances(netlist, cells, nets):
    """Instances reached from the nets through logic gates."""
    found = set()
    stack = list(nets)
    while stack:
        for name, _ in netlist.loads.get(stack.pop(), []):
            if name in found:
                continue
            found.add(name)
            master, pins = netlist.instances[name]
            if cells[master].kind == 'logic':
                stack.extend(pins[output] for output in cells[master].outputs if output in pins)
    return found


def point_name(point):
    if point[0] == 'output':
        return point[1]
    return f'{point[1]}/{point[2]}'


def anchor_registers(base, patched, name, final, pins_wanted):
    """Base registers whose pins of pins_wanted carry the same signals as the new
    register's. The OpenROAD script takes the nearest one that suits."""
    pins = patched.netlist.instances[name][1]
    wanted = {pin: patched.signature(pins[pin]) for pin in pins_wanted if pin in pins}
    matches = []
    for other in base.registers.values():
        if other not in final:
            continue
        other_pins = base.netlist.instances[other][1]
        if set(wanted) != {pin for pin in pins_wanted if pin in other_pins}:
            continue
        if all(base.signature(other_pins[pin]) == number for pin, number in wanted.items()):
            matches.append(other)
    return sorted(matches)


if __name__ == '__main__':
    main()
