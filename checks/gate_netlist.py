# Structural Verilog netlists and cell models

import os
import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ('input', 'output', 'inout')


def tokens(text, path):
    position = 0
    length = len(text)
    result = []
    match_at = TOKEN.match
    while position < length:
        match = match_at(text, position)
        if match is None:
            line = text.count('\n', 0, position) + 1
            raise NetlistError(f'{path}:{line}: cannot read "{text[position:position + 20]}"')
        if match.lastgroup not in ('space', 'directive'):
            result.append(match.group())
        position = match.end()
    return result


def constant_bits(literal):
    # Expand a sized literal to its bits, MSB first
    if "'" not in literal:
        value = int(literal)
        return [f"1'b{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    size, rest = literal.split("'")
    rest = rest.lstrip('sS')
    base = rest[0].lower()
    digits = rest[1:].replace('_', '').lower()
    width = int(size) if size else 32
    per_digit = {'b': 1, 'o': 3, 'h': 4}.get(base)
    if per_digit is None:
        value = int(digits)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in 'xz':
            bits.extend([f"1'b{digit}"] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend(f"1'b{(value >> bit) & 1}" for bit in range(per_digit - 1, -1, -1))
    bits = bits[-width:]
    fill = bits[0] if bits and bits[0] in ("1'bx", "1'bz") else "1'b0"
    return [fill] * (width - len(bits)) + bits


def is_constant(bit):
    return bit.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits_of(port))
        return result

    def width(self, name):
        return len(self.bits_of(name))


class Parser:
    def __init__(self, words, path):
        self.words = words
        self.index = 0
        self.path = path

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        if self.index >= len(self.words):
            raise NetlistError(f'{self.path}: unexpected end of file')
        word = self.words[self.index]
        if expected is not None and word != expected:
            raise NetlistError(f'{self.path}: expected "{expected}", found "{word}" near token {self.index}')
        self.index += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def net_name(self, word):
        return word.rstrip() if word.startswith('\\') else word

    def range_(self):
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def expression(self, module):
        word = self.peek()
        if word is None:
            raise NetlistError(f'{self.path}: unexpected end of file')
        if word == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == '}':
                    return bits
        if word[0].isdigit() or word[0] == "'":
            return constant_bits(self.take())
        name = self.net_name(self.take())
        if self.peek() == '[':
            self.take('[')
            first = int(self.take())
            if self.peek() == ':':
                self.take(':')
                second = int(self.take())
                self.take(']')
                step = -1 if first >= second else 1
                return [f'{name}[{index}]' for index in range(first, second + step, step)]
            self.take(']')
            return [f'{name}[{first}]']
        return module.bits_of(name)

    def module(self):
        self.take('module')
        module = Module(self.net_name(self.take()))
        if self.peek() == '#':
            raise NetlistError(f'{self.path}: parameters of {module.name} are not supported')
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                word = self.take()
                if word == ',':
                    continue
                if word in DIRECTIONS:
                    raise NetlistError(f'{self.path}: ANSI port lists are not supported ({module.name})')
                module.ports.append(self.net_name(word))
            self.take(')')
        self.take(';')

        while True:
            word = self.take()
            if word == 'endmodule':
                return module
            if word in DIRECTIONS or word in ('wire', 'reg', 'tri', 'supply0', 'supply1'):
                width = self.range_() if self.peek() == '[' else None
                while True:
                    name = self.net_name(self.take())
                    if width is not None:
                        module.ranges[name] = width
                    if word in DIRECTIONS:
                        module.directions[name] = word
                    separator = self.take()
                    if separator == ';':
                        break
            elif word == 'assign':
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                module.assigns.extend(zip(left, right))
            else:
                master = self.net_name(word)
                if self.peek() == '#':
                    raise NetlistError(f'{self.path}: parameter overrides on {master} are not supported')
                name = self.net_name(self.take())
                self.take('(')
                pins = {}
                position = 0
                while self.peek() != ')':
                    if self.peek() == ',':
                        self.take(',')
                        continue
                    if self.peek() == '.':
                        self.take('.')
                        pin = self.net_name(self.take())
                        self.take('(')
                        pins[pin] = [] if self.peek() == ')' else self.expression(module)
                        self.take(')')
                    else:
                        pins[position] = self.expression(module)
                        position += 1
                self.take(')')
                self.take(';')
                module.instances.append((master, name, pins))


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f'{path}: no such netlist')
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokens(text, path), path)
    modules = {}
    try:
        while parser.peek() is not None:
            if parser.peek() == 'module':
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    except (IndexError, ValueError) as error:
        raise NetlistError(f'{path}: cannot read near token {parser.index}: {error}')
    if not modules:
        raise NetlistError(f'{path}: no module')
    return modules


# Cell models

MODULE_HEADER = re.compile(r'^\s*module\s+(\\?\S+?)\s*[(;#]', re.MULTILINE)
PRIMITIVE_BLOCK = re.compile(r'^\s*primitive\b.*?^\s*endprimitive\b[^\n]*\n', re.MULTILINE | re.DOTALL)


def model_directions(paths):
    # Pin directions by cell, from the declarations in the model files
    directions = {}
    declaration = re.compile(r'\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*'
                             r'([^;)]*?)(?=;|\)|\b(?:input|output|inout)\b)')
    for path in paths:
        with open(path) as handle:
            text = PRIMITIVE_BLOCK.sub('', handle.read())
        for body in re.split(r'\bendmodule\b', text):
            header = MODULE_HEADER.search(body)
            if header is None:
                continue
            pins = {}
            for match in declaration.finditer(body[header.start():]):
                for name in match.group(3).split(','):
                    name = name.strip().split('=')[0].strip()
                    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name):
                        pins[name] = match.group(1)
            directions[header.group(1)] = pins
    return directions


STDCELL_FILES = ('asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
                 'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
                 'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v')


def platform_models(flow_home):
    folder = os.path.join(flow_home, 'platforms', 'asap7', 'verilog', 'stdcell')
    paths = [os.path.join(folder, name) for name in STDCELL_FILES]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise NetlistError('missing cell models: ' + ', '.join(missing))
    return paths


def write_lvt_models(rvt_paths, output):
    # The kit ships RVT models only. The LVT and SLVT cells behave alike, so
    # their models are the RVT ones under their names, without the primitives,
    # which the RVT files already define.
    parts = []
    for path in rvt_paths:
        with open(path) as handle:
            text = PRIMITIVE_BLOCK.sub('', handle.read())
        for flavour in ('L', 'SL'):
            parts.append(re.sub(r'_ASAP7_75t_R\b', '_ASAP7_75t_' + flavour, text))
    with open(output, 'w') as handle:
        handle.write('// LVT and SLVT cell models, generated from the RVT models of the kit\n')
        handle.write('\n'.join(parts))
    return output


# Drivers and loads of every net bit of one module
class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        for master, name, pins in module.instances:
            pin_directions = directions.get(master)
            if pin_directions is None:
                self.unknown.add(master)
                continue
            for pin, bits in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise NetlistError(f'{module.name}: {name} ({master}) has no pin {pin}')
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f'{pin}[{width - 1 - offset}]'
                    net = self.find(bit)
                    if direction == 'output':
                        self.drivers.setdefault(net, []).append((name, master, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, master, pin_bit))
        self.port_nets = {}
        for bit in module.port_bits():
            self.port_nets.setdefault(self.find(bit), []).append(bit)
        self.instance_pins = {}
        for master, name, pins in module.instances:
            self.instance_pins[name] = (master, pins)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            following = self.parent[bit]
            self.parent[bit] = root
            bit = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Keep a constant as the name of the joined net
        if is_constant(second):
            first, second = second, first
        self.parent[second] = first

    def pin_net(self, instance, pin_bit):
        master, pins = self.instance_pins[instance]
        match = re.fullmatch(r'(.+)\[(\d+)\]', pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            return self.find(bits[0]) if bits else None
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            offset = len(bits) - 1 - int(match.group(2))
            if 0 <= offset < len(bits):
                return self.find(bits[offset])
        return None


def with_lvt_names(directions):
    result = dict(directions)
    for name, pins in directions.items():
        if name.endswith('_ASAP7_75t_R'):
            result.setdefault(name[:-1] + 'L', pins)
            result.setdefault(name[:-1] + 'SL', pins)
    return result
