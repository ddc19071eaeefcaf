# ==============================================================================
# netlist.py    Gate netlist and Liberty readers for the r133b patch
# ==============================================================================

import hashlib
import re

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False


def read_liberty(paths):
    """Pin directions and output functions of every cell in the files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end() - 1)
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)
                                   or 'clock_gating_integrated_cell' in body)
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                if direction:
                    cell.directions[pin.group(2)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                if function and direction and direction.group(1) == "output":
                    cell.functions[pin.group(2)] = function.group(1)
            cells[cell.name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(text):
    """A Liberty function as a Python expression over pin masks."""
    return compile(translate_function(text, python_ops), text, 'eval')


def verilog_function(text, names):
    """A Liberty function as a Verilog expression over the pins' nets."""
    return translate_function(text, lambda kind, *parts: verilog_ops(kind, names, *parts))


def python_ops(kind, *parts):
    if kind == 'not':
        return '(FULL^%s)' % parts[0]
    if kind in ('and', 'or', 'xor'):
        return '(%s%s%s)' % (parts[0], {'and': '&', 'or': '|', 'xor': '^'}[kind], parts[1])
    if kind == 'const':
        return 'FULL' if parts[0] else '0'
    return 'pins["%s"]' % parts[0]


def verilog_ops(kind, names, *parts):
    if kind == 'not':
        return '(~%s)' % parts[0]
    if kind in ('and', 'or', 'xor'):
        return '(%s %s %s)' % (parts[0], {'and': '&', 'or': '|', 'xor': '^'}[kind], parts[1])
    if kind == 'const':
        return "1'b1" if parts[0] else "1'b0"
    return names[parts[0]]


def translate_function(text, emit):
    tokens = [token for token in re.findall(r"[A-Za-z_]\w*|[01]|\S", text)]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def or_expr():
        out = xor_expr()
        while peek() in ('+', '|'):
            take()
            out = emit('or', out, xor_expr())
        return out

    def xor_expr():
        out = and_expr()
        while peek() == '^':
            take()
            out = emit('xor', out, and_expr())
        return out

    def and_expr():
        out = unary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            out = emit('and', out, unary())
        return out

    def unary():
        token = take()
        if token == '!':
            return emit('not', unary())
        if token == '(':
            out = or_expr()
            if take() != ')':
                raise ValueError("unbalanced function %s" % text)
            return out
        if token in ('0', '1'):
            return emit('const', token == '1')
        if re.match(r'[A-Za-z_]', token):
            return emit('pin', token)
        raise ValueError("unparsed function %s" % text)

    source = or_expr()
    if peek() is not None:
        raise ValueError("unparsed function %s" % text)
    return source


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)(\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)|([{},])")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        text = open(path).read()
        body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
        for statement in body.split(';'):
            self.read_statement(statement.strip())

    def read_statement(self, statement):
        if not statement:
            return
        declaration = re.match(r'(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|[\w$]+)\s*$',
                               statement)
        if declaration:
            name = declaration.group(5).lstrip('\\')
            if declaration.group(2):
                self.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
            if declaration.group(1) == 'input':
                self.inputs.append(name)
            elif declaration.group(1) == 'output':
                self.outputs.append(name)
            return
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=', 1)
            self.assigns.append((left.strip(), right.strip()))
            return
        header = re.match(r'([\w$]+)\s+(\\\S+|[\w$]+)\s*\(', statement)
        if not header:
            raise ValueError("unparsed netlist statement: %s" % statement[:80])
        instance = Instance(header.group(2).lstrip('\\'), header.group(1))
        pin_pattern = re.compile(r'\.([\w$]+)\s*\(')
        position = header.end()
        while True:
            pin = pin_pattern.search(statement, position)
            if pin is None:
                break
            end = matching_paren(statement, pin.end() - 1)
            instance.pins[pin.group(1)] = statement[pin.end():end]
            position = end + 1
        self.instances[instance.name] = instance

    def finish(self):
        """Expand pin expressions and assigns into bit lists, MSB first."""
        for instance in self.instances.values():
            instance.pins = {pin: self.bits(expr) for pin, expr in instance.pins.items()}
        self.assigns = [(self.bits(left), self.bits(right)) for left, right in self.assigns]

    def bits(self, expr):
        out = []
        for match in TOKEN.finditer(expr):
            escaped, name, select, high, low, size, base, digits, punct = match.groups()
            if punct:
                continue
            if escaped:
                out.append(escaped)
            elif name:
                if select is None:
                    if name in self.widths:
                        first, last = self.widths[name]
                        step = -1 if first >= last else 1
                        out.extend('%s[%d]' % (name, index) for index in range(first, last + step, step))
                    else:
                        out.append(name)
                elif low is None:
                    out.append('%s[%s]' % (name, high))
                else:
                    step = -1 if int(high) >= int(low) else 1
                    out.extend('%s[%d]' % (name, index) for index in range(int(high), int(low) + step, step))
            else:
                value = int(digits.replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[base])
                out.extend(str((value >> index) & 1) for index in range(int(size) - 1, -1, -1))
        return out


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '(':
            depth += 1
        elif text[index] == ')':
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------


def leaf_signature(key, width):
    """Random bits drawn from the leaf's name, equal in both netlists."""
    out = b''
    counter = 0
    while len(out) * 8 < width:
        out += hashlib.sha256(('%s/%d' % (key, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(out, 'big') & ((1 << width) - 1)
