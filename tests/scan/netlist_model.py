import re

X = 2


class ParseError(Exception):
    pass


# liberty

def _function_tokens(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", token):
            raise ParseError(f"liberty function {text!r}: unexpected {token!r}")
    return tokens


def compile_function(text):
    tokens = _function_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in ("+", "|", "^", ")"):
                return node
            node = ("and", node, parse_unary())

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ParseError(f"liberty function {text!r}: unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            raise ParseError(f"liberty function {text!r}: unexpected {token!r}")
        return ("pin", token)

    tree = parse_or()
    if position != len(tokens):
        raise ParseError(f"liberty function {text!r}: trailing {tokens[position]!r}")
    return tree


def _evaluate_tree(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - _evaluate_tree(node[1], values)
    left = _evaluate_tree(node[1], values)
    right = _evaluate_tree(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def _tree_pins(node, pins):
    if node[0] == "pin":
        pins.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            _tree_pins(child, pins)


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False

    def truth_tables(self):
        # each combinational output becomes (input pins, table indexed by the input bits)
        tables = {}
        for pin, text in self.functions.items():
            tree = compile_function(text)
            used = set()
            _tree_pins(tree, used)
            unknown = used - set(self.inputs)
            if unknown:
                raise ParseError(f"cell {self.name}: function of {pin} reads {sorted(unknown)}")
            pins = sorted(used)
            table = []
            for word in range(1 << len(pins)):
                values = {name: (word >> bit) & 1 for bit, name in enumerate(pins)}
                table.append(_evaluate_tree(tree, values))
            tables[pin] = (pins, table)
        return tables


def _drop_groups(body, kind):
    while True:
        match = re.search(r"\b" + kind + r"\s*\([^)]*\)\s*\{", body)
        if match is None:
            return body
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = body[:match.start()] + body[index:]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise ParseError(f"{path}: cell {match.group(1)} is not closed")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = _drop_groups(text[start:index], "test_cell")
        cell = CellType(match.group(1))
        cell.sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body))
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            pin_index = pin_start
            while depth:
                brace = re.compile(r"[{}]").search(body, pin_index)
                depth += 1 if brace.group() == "{" else -1
                pin_index = brace.end()
            pin_body = body[pin_start:pin_index]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                cell.outputs.append(pin.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and not cell.sequential:
                    cell.functions[pin.group(1)] = function.group(1)
        cells[cell.name] = cell
    if not cells:
        raise ParseError(f"{path}: no cells")
    return cells


# verilog netlists as written by openroad

_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                    re.S)


def _tokens(text, path):
    tokens = []
    for match in _TOKEN.finditer(text):
        escaped, name, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", int(number)))
        else:
            tokens.append(("sym", symbol))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def _constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "x" * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + ("x" if bit in "xXzZ" else bit) for bit in bits]


class _Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        near = " ".join(str(token[1]) for token in self.tokens[self.index:self.index + 8])
        raise ParseError(f"{self.path}: {message} near '{near}'")

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            self.fail(f"expected {value or kind}")
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.peek()[1] != symbol:
            if self.peek()[0] is None:
                self.fail(f"missing {symbol}")
            self.index += 1
        self.index += 1

    def range(self):
        self.take("sym", "[")
        msb = self.take("num")[1]
        self.take("sym", ":")
        lsb = self.take("num")[1]
        self.take("sym", "]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if kind == "sym" and value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("sym", "}")
                return bits
        if kind == "const":
            self.take()
            return _constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                if self.peek(2)[1] == ":":
                    msb, lsb = self.range()
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                self.take("sym", "[")
                index = self.take("num")[1]
                self.take("sym", "]")
                return [f"{value}[{index}]"]
            return module.bits(value)
        if kind == "sym" and value == ")":
            return []
        self.fail("unexpected expression")


def parse_verilog(path, modules):
    with open(path) as handle:
        tokens = _tokens(handle.read(), path)
    reader = _Reader(tokens, path)
    while reader.peek()[0] is not None:
        kind, value = reader.take()
        if value != "module":
            reader.fail("expected module")
        module = Module(reader.take("id")[1])
        if reader.peek()[1] == "(":
            reader.take()
            while reader.peek()[1] != ")":
                kind, value = reader.take()
                if kind == "id":
                    module.ports.append(value)
            reader.take()
        reader.take("sym", ";")
        while True:
            kind, value = reader.peek()
            if kind is None:
                reader.fail("missing endmodule")
            if value == "endmodule":
                reader.take()
                break
            if value in ("input", "output", "inout", "wire"):
                reader.take()
                span = reader.range() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.take("id")[1]
                    if span:
                        module.ranges[name] = span
                    if value != "wire":
                        module.directions[name] = value
                    if reader.peek()[1] == ",":
                        reader.take()
                        continue
                    reader.take("sym", ";")
                    break
            elif value == "assign":
                reader.take()
                left = reader.expression(module)
                reader.take("sym", "=")
                right = reader.expression(module)
                reader.take("sym", ";")
                if len(left) != len(right):
                    reader.fail("assign of unequal widths")
                module.assigns.extend(zip(left, right))
            elif kind == "id":
                cell = reader.take()[1]
                if reader.peek()[1] == "#":
                    reader.fail("parameterised instance")
                name = reader.take("id")[1]
                reader.take("sym", "(")
                pins = {}
                while reader.peek()[1] != ")":
                    reader.take("sym", ".")
                    pin = reader.take("id")[1]
                    reader.take("sym", "(")
                    pins[pin] = reader.expression(module)
                    reader.take("sym", ")")
                    if reader.peek()[1] == ",":
                        reader.take()
                reader.take("sym", ")")
                reader.take("sym", ";")
                module.instances.append((cell, name, pins))
            else:
                reader.fail("unexpected statement")
        modules[module.name] = module
    return modules


class Design:
    # flattened netlist, every pin bit on a canonical net

    def __init__(self, modules, top, library):
        self.library = library
        self.parent = {}
        self.leaves = []
        self.blackboxes = []
        self.top = modules[top]
        self._flatten(modules, self.top, "", {})
        self.nets = {}
        for leaf in self.leaves:
            leaf[2] = {pin: [self.find(net) for net in bits] for pin, bits in leaf[2].items()}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants and top-level names win, so that the root reads well
        if second.startswith("1'b") or (not first.startswith("1'b") and len(second) < len(first)):
            first, second = second, first
        if first.startswith("1'b") and second.startswith("1'b"):
            raise ParseError(f"constants {first} and {second} shorted")
        self.parent[second] = first

    def _flatten(self, modules, module, prefix, portmap):
        def local(net):
            if net.startswith("1'b"):
                return net
            if net in portmap:
                return portmap[net]
            return prefix + net

        for left, right in module.assigns:
            self.union(local(left), local(right))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                childmap = {}
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise ParseError(f"{path}: {cell} has no port {pin}")
                    targets = child.bits(pin)
                    if len(targets) != len(bits):
                        raise ParseError(f"{path}: port {pin} is {len(targets)} bits, connected to {len(bits)}")
                    for target, bit in zip(targets, bits):
                        childmap[target] = local(bit)
                self._flatten(modules, child, path + "/", childmap)
            elif cell in self.library:
                self.leaves.append([cell, path, {pin: [local(bit) for bit in bits] for pin, bits in pins.items()}])
            else:
                self.blackboxes.append((cell, path))


class Evaluator:
    # three-valued evaluation between flops

    def __init__(self, design):
        self.design = design
        library = design.library
        tables = {name: cell.truth_tables() for name, cell in library.items() if not cell.sequential}
        self.driver = {}
        self.flops = {}
        for cell, path, pins in design.leaves:
            kind = library[cell]
            for pin in kind.outputs:
                for net in pins.get(pin, []):
                    if net.startswith("1'b"):
                        continue
                    if net in self.driver:
                        raise ParseError(f"net {net} has two drivers ({path} and {self.driver[net][0]})")
                    if kind.sequential:
                        self.driver[net] = (path, None, None)
                    else:
                        inputs, table = tables[cell][pin]
                        self.driver[net] = (path, [pins[name][0] if name in pins else "1'bx" for name in inputs],
                                            table)
            if kind.sequential and "SCD" in pins:
                self.flops[path] = {pin: bits[0] for pin, bits in pins.items()}

    def evaluate(self, fixed, wanted):
        values = dict(fixed)
        values["1'b0"] = 0
        values["1'b1"] = 1
        values["1'bx"] = X
        for target in wanted:
            if target in values:
                continue
            stack = [target]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                driver = self.driver.get(net)
                if driver is None or driver[1] is None:
                    values[net] = X
                    stack.pop()
                    continue
                missing = [source for source in driver[1] if source not in values]
                if missing:
                    if len(stack) > 4 * len(self.driver) + 10:
                        raise ParseError(f"combinational loop through {net}")
                    stack.extend(missing)
                    continue
                stack.pop()
                values[net] = _lookup(driver[2], [values[source] for source in driver[1]])
        return values


def _lookup(table, inputs):
    unknown = [bit for bit, value in enumerate(inputs) if value == X]
    base = 0
    for bit, value in enumerate(inputs):
        if value == 1:
            base |= 1 << bit
    if not unknown:
        return table[base]
    result = None
    for word in range(1 << len(unknown)):
        index = base
        for position, bit in enumerate(unknown):
            if (word >> position) & 1:
                index |= 1 << bit
        if result is None:
            result = table[index]
        elif table[index] != result:
            return X
    return result
