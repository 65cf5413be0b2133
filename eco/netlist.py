# =============================================================================
# netlist.py
# Gate-level netlist model, simulation and ABC checks
# =============================================================================

import hashlib
import os
import random
import re
import subprocess
import tempfile


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\'*\[\]]+|[{}():;,]', re.S)


def _lib_tokens(text, path):
    pos = 0
    for match in LIB_TOKEN.finditer(text):
        if match.start() != pos:
            line = text.count('\n', 0, pos) + 1
            raise NetlistError(f'{path}:{line}: cannot read Liberty text {text[pos:pos + 20]!r}')
        pos = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token
    if pos != len(text):
        raise NetlistError(f'{path}: cannot read Liberty text at offset {pos}')


def _lib_groups(tokens):
    """Nested (name, args, attributes, children) tuples of a Liberty file."""
    tokens = list(tokens)
    stack = [('root', [], {}, [])]
    pos = 0
    while pos < len(tokens):
        token = tokens[pos]
        pos += 1
        if token == '}':
            group = stack.pop()
            stack[-1][3].append(group)
            continue
        if token == ';':
            continue
        follow = tokens[pos]
        pos += 1
        if follow == ':':
            # Some macro libraries end an attribute with the line, not a semicolon
            stack[-1][2][token] = tokens[pos].strip('"')
            pos += 1
        elif follow == '(':
            args = []
            depth = 1
            while True:
                item = tokens[pos]
                pos += 1
                depth += (item == '(') - (item == ')')
                if depth == 0:
                    break
                args.append(item)
            args = ''.join(a if a != ',' else '\0' for a in args).split('\0')
            args = [a.strip('"') for a in args if a != '']
            if pos < len(tokens) and tokens[pos] == '{':
                pos += 1
                stack.append((token, args, {}, []))
            else:
                stack[-1][2].setdefault(token + '()', []).append(args)
        else:
            raise NetlistError(f'Liberty: unexpected {follow!r} after {token!r}')
    if len(stack) != 1:
        raise NetlistError('Liberty: unbalanced groups')
    return stack[0]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.widths = {}
        self.sequential = None
        self.state_pins = ()
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clock_pins = set()
        self.observed = []
        self.power_pins = set()
        self.unsupported = None
        self._compiled = {}

    def compiled(self, pin):
        if pin not in self._compiled:
            self._compiled[pin] = compile_function(self.functions[pin], self.inputs)
        return self._compiled[pin]


class Liberty:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            root = _lib_groups(_lib_tokens(text, path))
            for library in root[3]:
                if library[0] != 'library':
                    continue
                types = {}
                for group in library[3]:
                    if group[0] == 'type':
                        low = int(group[2].get('bit_from', 0))
                        high = int(group[2].get('bit_to', 0))
                        types[group[1][0]] = abs(high - low) + 1
                for group in library[3]:
                    if group[0] == 'cell':
                        self._add_cell(group, types)

    def _add_cell(self, group, types):
        cell = Cell(group[1][0])
        latch = None
        for child in group[3]:
            kind, args, attrs = child[0], child[1], child[2]
            if kind in ('pin', 'bus'):
                direction = attrs.get('direction')
                name = args[0]
                if kind == 'bus':
                    cell.widths[name] = types[attrs['bus_type']]
                if direction == 'input':
                    cell.inputs.append(name)
                    if attrs.get('clock') == 'true' or attrs.get('clock_gate_clock_pin') == 'true':
                        cell.clock_pins.add(name)
                elif direction == 'output':
                    cell.outputs.append(name)
                    function = attrs.get('function') or attrs.get('state_function')
                    if function is not None:
                        cell.functions[name] = function
                elif direction == 'inout':
                    cell.unsupported = f'inout pin {name}'
            elif kind == 'pg_pin':
                cell.power_pins.add(args[0])
            elif kind == 'ff':
                cell.sequential = 'ff'
                cell.state_pins = tuple(args)
                cell.next_state = attrs.get('next_state')
                cell.clear = attrs.get('clear')
                cell.preset = attrs.get('preset')
                cell.clock_pins.update(_expr_names(attrs.get('clocked_on', '')))
            elif kind == 'latch':
                cell.sequential = 'latch'
                cell.state_pins = tuple(args)
                cell.next_state = attrs.get('data_in')
                cell.clear = attrs.get('clear')
                cell.preset = attrs.get('preset')
                latch = attrs.get('enable', '')
            elif kind == 'statetable':
                cell.sequential = 'gate'
                cell.state_pins = (args[1],)
        if cell.sequential == 'latch':
            cell.clock_pins.update(_expr_names(latch))
        if cell.sequential == 'gate':
            cell.observed = [pin for pin in cell.inputs if pin not in cell.clock_pins]
        self.cells[cell.name] = cell


def _expr_names(text):
    return set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', text))


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------

def parse_function(text):
    """Liberty boolean expression as nested tuples: ('var', n), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise NetlistError(f'cannot read function {text!r}')
    pos = [0]

    def peek():
        return tokens[pos[0]] if pos[0] < len(tokens) else None

    def take():
        pos[0] += 1
        return tokens[pos[0] - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = expr_or()
            if take() != ')':
                raise NetlistError(f'unbalanced function {text!r}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise NetlistError(f'cannot read function {text!r}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def expr_xor():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def expr_and():
        node = expr_xor()
        while peek() in ('*', '&') or (peek() is not None and (peek() in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', peek()))):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, expr_xor())
        return node

    def expr_or():
        node = expr_and()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, expr_and())
        return node

    tree = expr_or()
    if pos[0] != len(tokens):
        raise NetlistError(f'cannot read function {text!r}')
    return tree


def function_code(tree, names):
    """Python expression on bit-parallel ints; names maps a variable to its code."""
    kind = tree[0]
    if kind == 'var':
        return names[tree[1]]
    if kind == 'const':
        return 'm' if tree[1] else '0'
    if kind == 'not':
        return f'(m^{function_code(tree[1], names)})'
    op = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({function_code(tree[1], names)}{op}{function_code(tree[2], names)})'


def compile_function(text, inputs):
    tree = parse_function(text)
    used = sorted(_expr_names(text) & set(inputs), key=inputs.index)
    names = {pin: f'v[{k}]' for k, pin in enumerate(used)}
    code = function_code(tree, names)
    return used, eval(f'lambda v, m: {code}')


def truth_rows(text, inputs):
    """Input pins used and the on-set rows of a function, for BLIF covers."""
    used, func = compile_function(text, inputs)
    rows = []
    for index in range(1 << len(used)):
        bits = [(index >> (len(used) - 1 - k)) & 1 for k in range(len(used))]
        if func(bits, 1) & 1:
            rows.append(''.join(str(b) for b in bits))
    return used, rows


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------

V_TOKEN = re.compile(r"""(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<attr>\(\*.*?\*\))
    |(?P<escaped>\\\S+)|(?P<ident>[A-Za-z_][A-Za-z0-9_$]*)|(?P<const>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
    |(?P<number>\d+)|(?P<punct>[(),;.{}\[\]:=])""", re.S | re.X)

CONST0 = 0
CONST1 = 1


class Instance:
    __slots__ = ('name', 'cell', 'pins', 'line')

    def __init__(self, name, cell, pins, line):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.line = line


class Netlist:
    """Flat structural Verilog. Nets are ints, 0 and 1 are the constants."""

    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.net_names = ["1'b0", "1'b1"]
        self.escaped = [False, False]
        self.net_index = {}
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.inst_index = {}
        self.module = None
        with open(path) as handle:
            self._parse(handle.read())
        self._connect()

    # names

    def net(self, name, escaped=False):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.escaped.append(escaped)
        elif escaped != self.escaped[index]:
            raise NetlistError(f'{self.path}: net {name} is both an escaped name and a vector bit')
        return index

    def odb_net(self, index):
        name = self.net_names[index]
        return escape_odb(name) if self.escaped[index] else name

    # parser

    def _tokens(self, text):
        pos = 0
        line = 1
        for match in V_TOKEN.finditer(text):
            if match.start() != pos:
                raise NetlistError(f'{self.path}:{line}: unparsed text {text[pos:pos + 40]!r}')
            pos = match.end()
            kind = match.lastgroup
            value = match.group()
            if kind in ('space', 'comment', 'attr'):
                line += value.count('\n')
                continue
            if kind == 'escaped':
                yield 'name', value[1:], line, True
            elif kind == 'ident':
                yield 'name', value, line, False
            else:
                yield kind, value, line, False
        if pos != len(text):
            raise NetlistError(f'{self.path}:{line}: unparsed text {text[pos:pos + 40]!r}')

    def _parse(self, text):
        tokens = list(self._tokens(text))
        self._tok = tokens
        self._pos = 0
        while self._pos < len(tokens):
            kind, value, line, escaped = tokens[self._pos]
            if kind != 'name':
                self._fail('statement')
            if value == 'module' and not escaped:
                self._pos += 1
                self.module = self._take('name')
                self._expect('(')
                while self._peek() != ')':
                    self._take('name')
                    if self._peek() == ',':
                        self._pos += 1
                self._expect(')')
                self._expect(';')
            elif value in ('input', 'output', 'wire', 'inout') and not escaped:
                self._declaration(value)
            elif value == 'assign' and not escaped:
                self._pos += 1
                target = self._expression()
                self._expect('=')
                source = self._expression()
                self._expect(';')
                if len(target) != len(source):
                    self._fail('assign of unequal widths')
                for dst, src in zip(target, source):
                    self._add_instance(f'assign.{self.net_names[dst]}', '$assign', {'A': src, 'X': dst}, line)
            elif value == 'endmodule' and not escaped:
                self._pos += 1
            else:
                self._instance()

    def _peek(self):
        return self._tok[self._pos][1] if self._pos < len(self._tok) else None

    def _fail(self, what):
        kind, value, line, _ = self._tok[min(self._pos, len(self._tok) - 1)]
        raise NetlistError(f'{self.path}:{line}: unparsed {what} at {value!r}')

    def _take(self, kind):
        if self._pos >= len(self._tok) or self._tok[self._pos][0] != kind:
            self._fail(kind)
        self._pos += 1
        return self._tok[self._pos - 1][1]

    def _expect(self, value):
        if self._peek() != value:
            self._fail(f'{value!r}')
        self._pos += 1

    def _declaration(self, kind):
        self._pos += 1
        msb = lsb = None
        if self._peek() == '[':
            self._pos += 1
            msb = int(self._take('number'))
            self._expect(':')
            lsb = int(self._take('number'))
            self._expect(']')
        while True:
            token = self._tok[self._pos]
            name = self._take('name')
            escaped = token[3]
            if msb is None:
                bits = [self.net(name, escaped)]
            else:
                self.vectors[name] = (msb, lsb)
                step = -1 if msb >= lsb else 1
                bits = [self.net(f'{name}[{k}]') for k in range(msb, lsb + step, step)]
            if kind == 'input':
                self.inputs.extend(bits)
            elif kind == 'output':
                self.outputs.extend(bits)
            elif kind == 'inout':
                self._fail('inout port')
            if self._peek() == ',':
                self._pos += 1
                continue
            self._expect(';')
            return

    def _expression(self):
        """Bits of a connection expression, most significant first."""
        if self._peek() == '{':
            self._pos += 1
            bits = []
            while True:
                bits.extend(self._expression())
                if self._peek() == ',':
                    self._pos += 1
                    continue
                self._expect('}')
                return bits
        kind, value, line, escaped = self._tok[self._pos]
        if kind == 'const':
            self._pos += 1
            width, digits = value.split("'")
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[digits[0].lower()]
            if re.search('[xXzZ]', digits):
                self._fail('unknown constant')
            number = int(digits[1:].replace('_', ''), base)
            width = int(width) if width else 32
            return [CONST1 if (number >> k) & 1 else CONST0 for k in range(width - 1, -1, -1)]
        if kind == 'number':
            self._fail('unsized constant')
        name = self._take('name')
        if self._peek() == '[':
            self._pos += 1
            high = int(self._take('number'))
            low = high
            if self._peek() == ':':
                self._pos += 1
                low = int(self._take('number'))
            self._expect(']')
            step = -1 if high >= low else 1
            return [self.net(f'{name}[{k}]') for k in range(high, low + step, step)]
        if name in self.vectors and not escaped:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [self.net(f'{name}[{k}]') for k in range(msb, lsb + step, step)]
        return [self.net(name, escaped)]

    def _instance(self):
        line = self._tok[self._pos][2]
        cell = self._take('name')
        name = self._take('name')
        self._expect('(')
        pins = {}
        while self._peek() != ')':
            self._expect('.')
            pin = self._take('name')
            self._expect('(')
            bits = [] if self._peek() == ')' else self._expression()
            self._expect(')')
            pins[pin] = bits
            if self._peek() == ',':
                self._pos += 1
        self._expect(')')
        self._expect(';')
        if cell not in self.liberty.cells:
            raise NetlistError(f'{self.path}:{line}: cell {cell} of {name} is not in the Liberty files')
        lib = self.liberty.cells[cell]
        if lib.unsupported:
            raise NetlistError(f'{self.path}:{line}: cell {cell} of {name} has an {lib.unsupported}')
        flat = {}
        for pin, bits in pins.items():
            if pin in lib.power_pins:
                continue
            width = lib.widths.get(pin)
            if width is None:
                if pin not in lib.inputs and pin not in lib.outputs:
                    raise NetlistError(f'{self.path}:{line}: {cell} has no pin {pin}')
                if len(bits) > 1:
                    raise NetlistError(f'{self.path}:{line}: {name}/{pin} takes {len(bits)} bits')
                if bits:
                    flat[pin] = bits[0]
            else:
                if bits and len(bits) != width:
                    raise NetlistError(f'{self.path}:{line}: {name}/{pin} takes {len(bits)} of {width} bits')
                for k, bit in enumerate(bits):
                    flat[f'{pin}[{width - 1 - k}]'] = bit
        self._add_instance(name, cell, flat, line)

    def _add_instance(self, name, cell, pins, line):
        if name in self.inst_index:
            raise NetlistError(f'{self.path}:{line}: instance {name} twice')
        self.inst_index[name] = len(self.instances)
        self.instances.append(Instance(name, cell, pins, line))

    # connectivity

    def cell(self, inst):
        if inst.cell == '$assign':
            return ASSIGN
        return self.liberty.cells[inst.cell]

    def is_output(self, cell, pin):
        return pin in cell.outputs or pin.split('[')[0] in cell.outputs

    def _connect(self):
        del self._tok
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ('port', None)
        for index, inst in enumerate(self.instances):
            cell = self.cell(inst)
            for pin, net in inst.pins.items():
                if self.is_output(cell, pin):
                    if net in (CONST0, CONST1):
                        raise NetlistError(f'{self.path}: output {inst.name}/{pin} on a constant')
                    if net in self.driver:
                        raise NetlistError(f'{self.path}: net {self.net_names[net]} has two drivers')
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def topo_order(self, only=None):
        """Combinational instances, each after the drivers of its inputs."""
        state = {}
        order = []
        for start in (only if only is not None else range(len(self.instances))):
            if start in state or self.cell(self.instances[start]).sequential or not self.cell(self.instances[start]).functions:
                continue
            stack = [(start, iter(self._comb_fanin(start)))]
            state[start] = 1
            while stack:
                index, fanin = stack[-1]
                advanced = False
                for child in fanin:
                    if child not in state:
                        state[child] = 1
                        stack.append((child, iter(self._comb_fanin(child))))
                        advanced = True
                        break
                    if state[child] == 1:
                        raise NetlistError(f'{self.path}: combinational loop through {self.instances[child].name}')
                if not advanced:
                    state[index] = 2
                    order.append(index)
                    stack.pop()
        return order

    def _comb_fanin(self, index):
        inst = self.instances[index]
        cell = self.cell(inst)
        for pin in cell.inputs:
            net = inst.pins.get(pin)
            if net is None:
                continue
            driver = self.driver.get(net)
            if driver and driver[0] != 'port':
                dcell = self.cell(self.instances[driver[0]])
                if not dcell.sequential and dcell.functions:
                    yield driver[0]

    def fanin_cone(self, nets):
        """Combinational instances in the fan-in of the nets."""
        seen = set()
        stack = list(nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = self.driver.get(net)
            if not driver or driver[0] == 'port':
                continue
            inst = self.instances[driver[0]]
            cell = self.cell(inst)
            if cell.sequential or not cell.functions or driver[0] in seen:
                continue
            seen.add(driver[0])
            for pin in cell.inputs:
                if pin in inst.pins:
                    stack.append(inst.pins[pin])
        return seen


class _Assign(Cell):
    def __init__(self):
        super().__init__('$assign')
        self.inputs = ['A']
        self.outputs = ['X']
        self.functions = {'X': 'A'}


ASSIGN = _Assign()


def escape_odb(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def register_key(name):
    """Instance name without the Yosys cell suffix, for matching across netlists."""
    return re.sub(r'\$_[A-Z0-9_]+$', '', name)


# -----------------------------------------------------------------------------
# Cut points and observed points
# -----------------------------------------------------------------------------

def state_key(inst, rename=None):
    if rename and inst.name in rename:
        return rename[inst.name]
    return register_key(inst.name)


def cut_points(netlist, rename=None):
    """Net to the key of its free value: ports, sequential outputs, macro outputs."""
    cuts = {}
    owners = {}
    for port in netlist.inputs:
        cuts[port] = ('port:' + netlist.net_names[port], False)
    for inst in netlist.instances:
        cell = netlist.cell(inst)
        if cell.sequential:
            key = 'reg:' + state_key(inst, rename)
            if owners.setdefault(key, inst.name) != inst.name:
                raise NetlistError(f'{netlist.path}: {inst.name} and {owners[key]} share the register name {key}')
            for pin in cell.outputs:
                net = inst.pins.get(pin)
                if net is None:
                    continue
                function = cell.functions.get(pin, '')
                names = _expr_names(function)
                if cell.sequential == 'gate' or len(cell.state_pins) < 2 or function.strip() == cell.state_pins[0]:
                    cuts[net] = (key, False)
                elif function.strip() == cell.state_pins[1]:
                    cuts[net] = (key, True)
                else:
                    raise NetlistError(f'{inst.name}/{pin}: unexpected state function {function}')
        elif not cell.functions:
            for pin, net in inst.pins.items():
                if netlist.is_output(cell, pin):
                    cuts[net] = (f'macro:{inst.name}/{pin}', False)
    return cuts


def observed_points(netlist, rename=None):
    """Key to (instance, expression or pin) of every point compared across netlists."""
    points = {}
    for port in netlist.outputs:
        points['port:' + netlist.net_names[port]] = ('net', port)
    for index, inst in enumerate(netlist.instances):
        cell = netlist.cell(inst)
        if cell.sequential in ('ff', 'latch'):
            key = state_key(inst, rename)
            points['next:' + key] = ('expr', index, cell.next_state)
            if cell.clear:
                points['clear:' + key] = ('expr', index, cell.clear)
            if cell.preset:
                points['preset:' + key] = ('expr', index, cell.preset)
        elif cell.sequential == 'gate':
            for pin in cell.observed:
                points[f'pin:{inst.name}/{pin}'] = ('net', inst.pins.get(pin, CONST0))
        elif not cell.functions:
            for pin, net in inst.pins.items():
                if not netlist.is_output(cell, pin) and cell.outputs:
                    points[f'pin:{inst.name}/{pin}'] = ('net', net)
    return points


# -----------------------------------------------------------------------------
# Bit-parallel simulation
# -----------------------------------------------------------------------------

class Patterns:
    """Random values per cut key, then guided patterns of set bits."""

    def __init__(self, width, seed, ties):
        self.width = width
        self.seed = seed
        self.ties = ties
        self.guided = []
        self.mask = (1 << width) - 1

    @property
    def total(self):
        return self.width + len(self.guided)

    def value(self, key):
        total = self.total
        if key in self.ties:
            return ((1 << total) - 1) if self.ties[key] else 0
        digest = hashlib.sha256(f'{self.seed}:{key}'.encode()).digest()
        value = random.Random(digest).getrandbits(total)
        for k, pattern in enumerate(self.guided):
            bit = pattern.get(key)
            if bit is not None:
                position = self.width + k
                value = (value | (1 << position)) if bit else (value & ~(1 << position))
        return value


def simulate(netlist, patterns, cuts=None, forced=None, values=None, only=None):
    """Signatures of every net (or of the cone of `only`), with cut keys forced to constants."""
    cuts = cuts if cuts is not None else cut_points(netlist)
    forced = forced or {}
    mask = (1 << patterns.total) - 1
    if values is None:
        values = {}
    values[CONST0] = 0
    values[CONST1] = mask
    key_cache = {}
    for net, (key, invert) in cuts.items():
        if key in forced:
            value = mask if forced[key] else 0
        elif values.get(net) is not None and only is not None:
            continue
        else:
            if key not in key_cache:
                key_cache[key] = patterns.value(key)
            value = key_cache[key]
        values[net] = (mask ^ value) if invert else value
    order = netlist.topo_order(only)
    instances = netlist.instances
    for index in order:
        inst = instances[index]
        cell = netlist.cell(inst)
        pins = inst.pins
        for pin in cell.outputs:
            out = pins.get(pin)
            if out is None:
                continue
            used, func = cell.compiled(pin)
            args = []
            for name in used:
                net = pins.get(name)
                if net is None:
                    raise NetlistError(f'{netlist.path}: input {inst.name}/{name} is open')
                value = values.get(net)
                if value is None:
                    raise NetlistError(f'{netlist.path}: net {netlist.net_names[net]} has no driver')
                args.append(value)
            values[out] = func(args, mask)
    return values


def point_value(netlist, point, values, mask):
    if point[0] == 'net':
        value = values.get(point[1])
        if value is None:
            raise NetlistError(f'{netlist.path}: observed net {netlist.net_names[point[1]]} has no driver')
        return value
    _, index, text = point
    inst = netlist.instances[index]
    cell = netlist.cell(inst)
    used, func = compile_function(text, cell.inputs)
    args = []
    for name in used:
        net = inst.pins.get(name)
        if net is None or values.get(net) is None:
            raise NetlistError(f'{netlist.path}: input {inst.name}/{name} is open or undriven')
        args.append(values[net])
    return func(args, mask)


def point_nets(netlist, point):
    if point[0] == 'net':
        return [point[1]]
    inst = netlist.instances[point[1]]
    cell = netlist.cell(inst)
    used, _ = compile_function(point[2], cell.inputs)
    return [inst.pins[name] for name in used if name in inst.pins]


# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

def clock_root(netlist, net):
    """Driver behind buffers and inverters, with the number of inversions."""
    inversions = 0
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None:
            return ('open', netlist.net_names[net]), inversions
        if driver[0] == 'port':
            return ('port', netlist.net_names[net]), inversions
        inst = netlist.instances[driver[0]]
        cell = netlist.cell(inst)
        function = cell.functions.get(driver[1], '')
        if cell.sequential or len(cell.inputs) != 1 or not function:
            return ('cell', register_key(inst.name)), inversions
        tree = parse_function(function)
        if tree[0] == 'not' and tree[1][0] == 'var':
            inversions += 1
        elif tree[0] != 'var':
            return ('cell', register_key(inst.name)), inversions
        net = inst.pins[cell.inputs[0]]
    raise NetlistError(f'{netlist.path}: clock path too deep')


# -----------------------------------------------------------------------------
# BLIF and ABC
# -----------------------------------------------------------------------------

class Blif:
    """Combinational BLIF of netlist cones, cut keys as inputs."""

    def __init__(self, name):
        self.name = name
        self.lines = []
        self.inputs = {}
        self.outputs = []
        self.counter = 0

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f'i{len(self.inputs)}'
        return self.inputs[key]

    def fresh(self):
        self.counter += 1
        return f'w{self.counter}'

    def context(self, netlist, cuts, forced):
        self.counter += 1
        return {'netlist': netlist, 'cuts': cuts, 'forced': dict(forced), 'prefix': f'c{self.counter}_',
                'names': {CONST0: 'const0', CONST1: 'const1'}}

    def cone(self, context, nets):
        """Adds the fan-in cones of nets in a context, returns their BLIF names."""
        netlist, cuts, forced = context['netlist'], context['cuts'], context['forced']
        names, prefix = context['names'], context['prefix']
        todo = [net for net in nets if net not in names]
        if not todo:
            return [names[net] for net in nets]
        cone = netlist.fanin_cone(todo)
        inputs = set(todo)
        for index in cone:
            inst = netlist.instances[index]
            for pin in netlist.cell(inst).inputs:
                if pin in inst.pins:
                    inputs.add(inst.pins[pin])
        for net in inputs:
            if net in names or net not in cuts:
                continue
            key, invert = cuts[net]
            if key in forced:
                names[net] = f'const{forced[key] ^ invert}'
            elif invert:
                name = f'{prefix}n{net}'
                self.lines.append(f'.names {self.input(key)} {name}\n0 1')
                names[net] = name
            else:
                names[net] = self.input(key)
        for index in netlist.topo_order(cone):
            inst = netlist.instances[index]
            cell = netlist.cell(inst)
            for pin in cell.outputs:
                out = inst.pins.get(pin)
                if out is None or out in names:
                    continue
                used, rows = _rows(cell, pin)
                args = []
                for name in used:
                    net = inst.pins.get(name)
                    if net is None or net not in names:
                        raise NetlistError(f'{netlist.path}: input {inst.name}/{name} is open or undriven')
                    args.append(names[net])
                name = f'{prefix}n{out}'
                names[out] = name
                cover = '\n'.join(f'{row} 1' if row else '1' for row in rows)
                self.lines.append(f'.names {" ".join(args)} {name}' + (f'\n{cover}' if rows else ''))
        for net in nets:
            if net not in names:
                raise NetlistError(f'{netlist.path}: net {netlist.net_names[net]} has no driver')
        return [names[net] for net in nets]

    def tree(self, tree, names):
        """Gates of a parsed Liberty function, names maps its variables."""
        kind = tree[0]
        if kind == 'var':
            return names[tree[1]]
        if kind == 'const':
            return f'const{tree[1]}'
        if kind == 'not':
            return self.gate('not', [self.tree(tree[1], names)])
        return self.gate(kind, [self.tree(tree[1], names), self.tree(tree[2], names)])

    def point(self, context, point):
        netlist = context['netlist']
        if point[0] == 'net':
            return self.cone(context, [point[1]])[0]
        inst = netlist.instances[point[1]]
        cell = netlist.cell(inst)
        used, _ = compile_function(point[2], cell.inputs)
        nets = [inst.pins[name] for name in used]
        return self.tree(parse_function(point[2]), dict(zip(used, self.cone(context, nets))))

    def gate(self, kind, args):
        name = self.fresh()
        if kind == 'and':
            self.lines.append(f'.names {" ".join(args)} {name}\n{"1" * len(args)} 1')
        elif kind == 'or':
            rows = '\n'.join('-' * k + '1' + '-' * (len(args) - k - 1) + ' 1' for k in range(len(args)))
            self.lines.append(f'.names {" ".join(args)} {name}\n{rows}')
        elif kind == 'not':
            self.lines.append(f'.names {args[0]} {name}\n0 1')
        elif kind == 'xor':
            self.lines.append(f'.names {args[0]} {args[1]} {name}\n01 1\n10 1')
        else:
            raise NetlistError(f'unknown gate {kind}')
        return name

    def output(self, name, source):
        self.outputs.append(name)
        self.lines.append(f'.names {source} {name}\n1 1')

    def text(self):
        head = [f'.model {self.name}', '.inputs ' + ' '.join(self.inputs.values()),
                '.outputs ' + ' '.join(self.outputs), '.names const0', '.names const1\n1']
        return '\n'.join(head + self.lines + ['.end', ''])


_ROW_CACHE = {}


def _rows(cell, pin):
    key = (cell.name, pin)
    if key not in _ROW_CACHE:
        _ROW_CACHE[key] = truth_rows(cell.functions[pin], cell.inputs)
    return _ROW_CACHE[key]


def run_abc(commands, workdir, timeout=1800):
    result = subprocess.run(['yosys-abc', '-c', commands], cwd=workdir, capture_output=True,
                            text=True, timeout=timeout)
    if result.returncode != 0:
        raise NetlistError(f'yosys-abc failed: {result.stderr[-500:]}')
    return result.stdout


def abc_solve(blif, workdir):
    """Satisfying input values of the single output, or None when unsatisfiable."""
    os.makedirs(workdir, exist_ok=True)
    with tempfile.NamedTemporaryFile('w', suffix='.blif', dir=workdir, delete=False) as handle:
        handle.write(blif.text())
        path = handle.name
    cex = path + '.cex'
    log = run_abc(f'read_blif {path}; strash; sat; write_cex -n {cex}', workdir)
    os.unlink(path)
    if 'UNSATISFIABLE' in log:
        return None
    if 'SATISFIABLE' not in log:
        raise NetlistError(f'ABC gave no SAT answer:\n{log[-800:]}')
    by_name = {name: key for key, name in blif.inputs.items()}
    model = {}
    with open(cex) as handle:
        for line in handle:
            line = line.strip()
            if '=' in line:
                name, value = line.split('=')
                if name in by_name:
                    model[by_name[name]] = int(value)
    os.unlink(cex)
    return model
