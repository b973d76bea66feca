"""Flat gate-level netlists, Liberty functions and word-parallel simulation for the ECO scripts."""
import gzip
import random
import re
import sys


# LIBERTY FUNCTIONS
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # output pin: function text
        self.sequential = False
        self.clock_pins = set()
        self.buses = {}            # bus: direction

    def is_output(self, pin):
        return pin in self.outputs or self.buses.get(pin.split('[')[0]) == 'output'


def _open(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with _open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find('{', index)
                close = text.find('}', index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            cell = Cell(match.group(1))
            if re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|\bmemory\s*\(', body):
                cell.sequential = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                name, pin_body = pin.groups()
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if not direction:
                    continue
                if re.search(r'\bclock\s*:\s*"?true', pin_body):
                    cell.clock_pins.add(name)
                if direction.group(1) == 'input':
                    cell.inputs.append(name)
                elif direction.group(1) == 'output':
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    cell.outputs[name] = function.group(1) if function else None
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\bdirection\s*:\s*"?(\w+)', body, re.S):
                cell.sequential = True
                cell.buses[bus.group(1)] = bus.group(3)
            cells[cell.name] = cell
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over words; returns (expression, pins used)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|[01]", text)
    position = 0
    used = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('+', '|'):
            take()
            left = f'({left} | {parse_xor()})'
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = f'({left} ^ {parse_and()})'
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            left = f'({left} & {parse_unary()})'
        return left

    def parse_unary():
        token = take()
        if token == '!':
            value = f'(~{parse_unary()} & M)'
        elif token == '(':
            value = parse_or()
            if take() != ')':
                raise ValueError(f'bad function {text}')
        elif token in ('0', '1'):
            value = '0' if token == '0' else 'M'
        else:
            if token not in inputs:
                raise ValueError(f'function {text} names {token}')
            used.add(token)
            value = f'v[{token!r}]'
        while peek() == "'":
            take()
            value = f'(~{value} & M)'
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f'bad function {text}')
    return expression, used


# NETLISTS
class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins           # pin: net (None when open)


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}          # net: net or constant it equals

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def _bits(width, name):
    if not width:
        return [name]
    high, low = (int(value) for value in re.findall(r'-?\d+', width))
    step = 1 if high >= low else -1
    return [f'{name}[{index}]' for index in range(low, high + step, step)]


def _name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].split()[0] if ' ' in token[1:] else token[1:]
    return token


def _constant(token):
    token = token.replace(' ', '')
    match = re.fullmatch(r"1'b([01])", token)
    return ('1' if match.group(1) == '1' else '0') if match else None


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
    if not start:
        raise ValueError(f'{path}: no module {top}')
    end = text.find('endmodule', start.end())
    body = text[text.find(';', start.end()) + 1:end]
    netlist = Netlist()
    # Escaped names may hold ';', so statements are split outside them.
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == '\\':
            stop = index
            while stop < len(body) and not body[stop].isspace():
                stop += 1
            current.append(body[index:stop])
            index = stop
            continue
        if char == ';':
            statements.append(''.join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    for statement in statements:
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ('input', 'output', 'wire', 'inout'):
            match = re.match(r'(input|output|wire|inout)\s*(\[[^\]]*\])?\s*(.*)', statement, re.S)
            kind, width, names = match.groups()
            for name in re.split(r',\s*', names.strip()):
                if not name:
                    continue
                bits = _bits(width, _name(name))
                if kind == 'input':
                    netlist.inputs += bits
                elif kind == 'output':
                    netlist.outputs += bits
            continue
        if keyword == 'assign':
            match = re.match(r'assign\s+(.*?)\s*=\s*(.*)', statement, re.S)
            left, right = _name(match.group(1)), match.group(2).strip()
            value = _constant(right)
            netlist.aliases[left] = value if value else _name(right)
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError(f'{path}: cannot read statement: {statement[:120]}')
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', connections):
            token = pin.group(2).strip()
            if not token:
                pins[pin.group(1)] = None
                continue
            if token.startswith('{'):
                parts = [part.strip() + ' ' for part in token[1:-1].split(',')]
                for index, part in enumerate(parts):
                    value = _constant(part)
                    pins[f'{pin.group(1)}[{len(parts) - 1 - index}]'] = value if value else _name(part)
                continue
            value = _constant(token)
            pins[pin.group(1)] = value if value else _name(token)
        netlist.instances[_name(name)] = Instance(_name(name), cell, pins)
    return netlist


# SIMULATION
def word(seed_text, width, blocks=64):
    """Random bits in blocks of their own density (1/32 to 31/32), so that conditions that need many
    inputs at one level are met in some blocks."""
    generator = random.Random(seed_text)
    size = width // blocks
    value = 0
    for block in range(blocks):
        depth = generator.randint(0, 4)
        bits = generator.getrandbits(size)
        for _ in range(depth):
            bits &= generator.getrandbits(size)
        if generator.random() < 0.5:
            bits ^= (1 << size) - 1
        value |= bits << (block * size)
    return value


class Simulator:
    """Word-parallel values of every net. Sequential cells and macros cut the logic: their outputs
    are free variables named INSTANCE/PIN, as are the primary inputs, unless held."""

    def __init__(self, netlist, cells, width=8192, held=None, variable_name=None):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held or {}
        self.variable_name = variable_name or (lambda instance, pin: f'{instance}/{pin}')
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise ValueError(f'no Liberty cell {instance.cell} for {instance.name}')
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = netlist.net(net)
                if cell.is_output(pin):
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        self.values = {}
        self.overrides = {}

    def reset(self, overrides=None):
        self.overrides = dict(overrides or {})
        self.values = dict(self.overrides)

    def variable(self, key):
        return word(key, self.width)

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            cell = self.cells[cell_name]
            expression, _ = compile_function(cell.outputs[pin], cell.inputs)
            self.functions[key] = eval('lambda v, M: ' + expression)
        return self.functions[key]

    def is_cut(self, instance):
        return self.cells[instance.cell].sequential

    def value(self, net):
        net = self.netlist.net(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == '0':
                self.values[current] = 0
                stack.pop()
                continue
            if current == '1':
                self.values[current] = self.mask
                stack.pop()
                continue
            if current in self.held:
                self.values[current] = self.mask if self.held[current] else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = self.variable(current)
                stack.pop()
                continue
            instance = self.netlist.instances[driver[0]]
            if self.is_cut(instance) or self.cells[instance.cell].outputs.get(driver[1]) is None:
                self.values[current] = self.variable(self.variable_name(instance.name, driver[1]))
                stack.pop()
                continue
            missing = []
            for pin in self.cells[instance.cell].inputs:
                source = instance.pins.get(pin)
                source = '0' if source is None else self.netlist.net(source)
                if source not in self.values:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for pin in self.cells[instance.cell].inputs:
                source = instance.pins.get(pin)
                inputs[pin] = self.values['0' if source is None else self.netlist.net(source)]
            self.values[current] = self.function(instance.cell, driver[1])(inputs, self.mask)
            stack.pop()
        return self.values[net]


HELD = {'scan_en': 0, 'test_mode': 0}


def fail(message):
    print(f'FAIL eco_map: {message}')
    sys.exit(1)


# DESIGN READING
def read_hierarchy(path, top, cells):
    """A netlist whose top holds instances of kept modules, flattened with dotted names."""
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r'\bmodule\s+(\\\S+|\w+)', text)
    top_netlist = read_netlist(path, top)
    kept = {}
    for name in modules:
        name = name.lstrip('\\')
        if name != top:
            kept[name] = read_netlist(path, name)
    flat = Netlist()
    flat.inputs = top_netlist.inputs
    flat.outputs = top_netlist.outputs
    flat.aliases = dict(top_netlist.aliases)
    boundaries = {}
    for instance in top_netlist.instances.values():
        module = kept.get(instance.cell)
        if module is None:
            flat.instances[instance.name] = instance
            continue
        prefix = instance.name + '.'
        ports = {}
        for pin, net in instance.pins.items():
            ports[pin] = top_netlist.net(net) if net else '0'

        def inner(net):
            if net is None:
                return None
            net = module.net(net)
            if net in ('0', '1'):
                return net
            if net in module.inputs or net in module.outputs:
                return ports.get(net, '0')
            return prefix + net

        for cell_instance in module.instances.values():
            flat.instances[prefix + cell_instance.name] = Instance(
                prefix + cell_instance.name, cell_instance.cell,
                {pin: inner(net) for pin, net in cell_instance.pins.items()})
        boundaries[instance.name] = {
            'module': instance.cell,
            'inputs': {port: ports.get(port, '0') for port in module.inputs},
            'outputs': {port: ports.get(port, '0') for port in module.outputs},
        }
    return flat, boundaries


def endpoints(netlist, cells):
    found = {}
    for instance in netlist.instances.values():
        cell = cells[instance.cell]
        if not cell.sequential:
            continue
        for pin, net in instance.pins.items():
            if cell.is_output(pin) or pin in cell.clock_pins or pin in ('SE', 'SI', 'CLK'):
                continue
            found[(instance.name, pin)] = netlist.net(net) if net else '0'
    for port in netlist.outputs:
        found[('port', port)] = netlist.net(port)
    return found


def support(simulator, net, limit=4000):
    """The free variables under a net, or None where the cone is larger than the limit."""
    seen = set()
    variables = set()
    stack = [simulator.netlist.net(net)]
    while stack:
        current = stack.pop()
        if current in seen or current in ('0', '1'):
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        if current in simulator.held:
            continue
        driver = simulator.driver.get(current)
        if driver is None:
            variables.add(current)
            continue
        instance = simulator.netlist.instances[driver[0]]
        if simulator.is_cut(instance):
            variables.add(simulator.variable_name(instance.name, driver[1]))
            continue
        for pin in simulator.cells[instance.cell].inputs:
            stack.append(simulator.netlist.net(instance.pins.get(pin) or '0'))
    return variables


def fanout_endpoints(simulator, start_pins, cells):
    """Endpoints reached from load pins through combinational cells."""
    reached = set()
    seen = set()
    stack = list(start_pins)
    while stack:
        name, pin = stack.pop()
        if (name, pin) in seen:
            continue
        seen.add((name, pin))
        if name == 'port':
            reached.add((name, pin))
            continue
        instance = simulator.netlist.instances[name]
        cell = cells[instance.cell]
        if cell.sequential:
            if pin not in cell.clock_pins and pin not in ('SE', 'SI', 'CLK'):
                reached.add((name, pin))
            continue
        for out_pin in cell.outputs:
            net = instance.pins.get(out_pin)
            if not net:
                continue
            net = simulator.netlist.net(net)
            stack.extend(simulator.loads.get(net, []))
            if net in simulator.netlist.outputs:
                stack.append(('port', net))
    return reached


def load_design(config):
    libraries = config['liberty']
    cells = read_liberty(libraries)
    base = read_netlist(config['base_netlist'], config['top'])
    return cells, base
