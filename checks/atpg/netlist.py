import re


class NetlistError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.\-+!\[\]*&|^\']+?)(?=\s|[(){};,:]|$)|([(){};,:]))',
                           re.S)


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    length = len(text)
    while position < length:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise NetlistError(f"Liberty: cannot read at {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield ("str", match.group(1))
        elif match.group(2) is not None:
            yield ("word", match.group(2))
        else:
            yield ("punct", match.group(3))


def read_liberty(path):
    with open(path) as source:
        tokens = list(liberty_tokens(source.read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "punct" and value == "}":
            stack.pop()
            index += 1
            continue
        if kind == "punct" and value == ";":
            index += 1
            continue
        name = value
        following = tokens[index + 1] if index + 1 < len(tokens) else ("punct", ";")
        if following == ("punct", ":"):
            # simple attribute, value up to the semicolon or line end
            index += 2
            parts = []
            while index < len(tokens) and tokens[index] not in (("punct", ";"), ("punct", "}")):
                parts.append(tokens[index][1])
                index += 1
                if index < len(tokens) and tokens[index - 1][0] == "str":
                    break
            stack[-1].attrs[name] = " ".join(parts)
            continue
        if following == ("punct", "("):
            index += 2
            args = []
            while tokens[index] != ("punct", ")"):
                if tokens[index] != ("punct", ","):
                    args.append(tokens[index][1])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == ("punct", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(name, args)
            continue
        raise NetlistError(f"Liberty {path}: unexpected {value!r}")
    return root


# FUNCTIONS
# Expressions become tuples: ("var", name), ("const", 0|1), ("not", e), ("and", [e...]), ("or", [e...]),
# ("xor", [e...]).
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise NetlistError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            if peek() in ("*", "&"):
                take()
                terms.append(parse_xor())
            elif peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
                terms.append(parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise NetlistError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise NetlistError(f"trailing tokens in function {text!r}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            variables(term, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def truth_table(tree, inputs):
    """Bit r of the result is the function on row r, where input i has the value of bit i of r."""
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        if evaluate(tree, values):
            table |= 1 << row
    return table


# CELLS
class Cell:
    """kind is comb, ff, latch, icg, tie, pad, macro or physical."""

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.enable = None
        self.data_in = None
        self.icg_enable = None
        self.icg_clock = None
        self.icg_output = None
        self.inouts = []


def expand_bus(group, types):
    name = group.args[0]
    bus_type = group.attrs.get("bus_type", "").strip('"')
    if bus_type not in types:
        raise NetlistError(f"bus {name} of unknown type {bus_type}")
    low, high = types[bus_type]
    return [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]


def statetable_enable(group, inputs):
    """The value a latch-based clock gate holds while its clock is low, as a function of its other inputs."""
    columns = group.args[0].split()
    rows = group.attrs["table"].strip('"').split(",")
    others = [name for name in columns if name != inputs["clock"]]
    terms = []
    for row in rows:
        left, _, result = [part.split() for part in row.split(":")]
        values = dict(zip(columns, left))
        if values[inputs["clock"]] != "L" or result != ["H"]:
            continue
        literals = []
        for name in others:
            if values[name] == "H":
                literals.append(("var", name))
            elif values[name] == "L":
                literals.append(("not", ("var", name)))
        terms.append(("and", literals) if literals else ("const", 1))
    return ("or", terms) if terms else ("const", 0)


def read_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        for library in root.find("library"):
            types = {}
            for bus_type in library.find("type"):
                types[bus_type.args[0]] = (int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"]))
            for group in library.find("cell"):
                cell = read_cell(group, types)
                cells[cell.name] = cell
    return cells


def read_cell(group, types):
    cell = Cell(group.args[0].strip('"'))
    pins = []
    for pin in group.find("pin"):
        pins.append((pin, [pin.args[0].strip('"')]))
    for bus in group.find("bus"):
        pins.append((bus, expand_bus(bus, types)))
    internal = set()
    for pin, names in pins:
        direction = pin.attrs.get("direction", "").strip('"')
        if direction == "internal":
            internal.update(names)
            continue
        if direction == "input":
            cell.inputs.extend(names)
        elif direction == "output":
            cell.outputs.extend(names)
        elif direction == "inout":
            cell.inouts.extend(names)
        three_state = "three_state" in pin.attrs
        pad_output = pin.attrs.get("is_pad", "").strip('"') == "true" and direction == "output"
        if three_state and not pad_output:
            cell.inouts.extend(names)
        if "function" in pin.attrs and direction == "output":
            for name in names:
                cell.functions[name] = parse_function(pin.attrs["function"].strip('"'))
                # A released pad drives nothing the tester may strobe, so it reads as X.
                if three_state and pad_output:
                    released = parse_function(pin.attrs["three_state"].strip('"'))
                    cell.functions[name] = ("or", [("and", [("not", released), cell.functions[name]]),
                                                   ("and", [released, ("unknown",)])])
        if "state_function" in pin.attrs:
            cell.icg_output = names[0]
            cell.functions[names[0]] = parse_function(pin.attrs["state_function"].strip('"'))
        if pin.attrs.get("clock_gate_clock_pin", "").strip('"') == "true":
            cell.icg_clock = names[0]
    flops = group.find("ff")
    latches = group.find("latch")
    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "icg"
        table = group.find("statetable")
        if not table or cell.icg_clock is None or cell.icg_output is None:
            raise NetlistError(f"clock gate {cell.name} without a statetable")
        cell.icg_enable = statetable_enable(table[0], {"clock": cell.icg_clock})
    elif flops:
        ff = flops[0]
        cell.kind = "ff"
        cell.state = ff.args[0].strip('"')
        cell.next_state = parse_function(ff.attrs["next_state"].strip('"'))
        cell.clocked_on = parse_function(ff.attrs["clocked_on"].strip('"'))
        cell.clear = parse_function(ff.attrs["clear"].strip('"')) if "clear" in ff.attrs else None
        cell.preset = parse_function(ff.attrs["preset"].strip('"')) if "preset" in ff.attrs else None
    elif latches:
        latch = latches[0]
        cell.kind = "latch"
        cell.state = latch.args[0].strip('"')
        cell.enable = parse_function(latch.attrs["enable"].strip('"'))
        cell.data_in = parse_function(latch.attrs["data_in"].strip('"'))
        cell.clear = parse_function(latch.attrs["clear"].strip('"')) if "clear" in latch.attrs else None
        cell.preset = parse_function(latch.attrs["preset"].strip('"')) if "preset" in latch.attrs else None
    elif group.find("memory") or cell.name.startswith("RM_"):
        cell.kind = "macro"
    elif any(pin.attrs.get("is_pad", "").strip('"') == "true" for pin, _ in pins):
        cell.kind = "pad"
    elif not cell.outputs:
        cell.kind = "physical"
    elif not cell.inputs and all(tree[0] == "const" for tree in cell.functions.values()):
        cell.kind = "tie"
    elif len(cell.functions) == len(cell.outputs):
        cell.kind = "comb"
    else:
        cell.kind = "macro"
    if cell.inouts:
        cell.kind = "unsupported"
    if cell.kind in ("ff", "latch"):
        for output in cell.outputs:
            if output not in cell.functions:
                raise NetlistError(f"cell {cell.name}: output {output} has no function")
    return cell


# VERILOG
VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = {}


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    length = len(text)
    tokens = []
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise NetlistError(f"Verilog: cannot read at {text[position:position + 60]!r}")
        token = match.group(1)
        tokens.append(token[1:] if token.startswith("\\") else token)
        position = match.end()
    return tokens


def read_verilog(path, cells):
    with open(path) as source:
        tokens = verilog_tokens(source.read())
    netlist = Netlist()
    vectors = {}
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            raise NetlistError(f"{path}: expected {token!r}, found {tokens[index]!r}")
        index += 1

    def read_range():
        nonlocal index
        expect("[")
        high = int(tokens[index])
        expect_at = index + 1
        if tokens[expect_at] != ":":
            raise NetlistError(f"{path}: bad range")
        low = int(tokens[index + 2])
        index += 3
        expect("]")
        return high, low

    def read_net():
        nonlocal index
        token = tokens[index]
        index += 1
        if re.fullmatch(r"\d+'[bB][01]", token):
            return [f"1'b{token[-1]}"]
        if index < len(tokens) and tokens[index] == "[":
            index += 1
            bit = int(tokens[index])
            index += 1
            if tokens[index] == ":":
                low = int(tokens[index + 1])
                index += 2
                expect("]")
                step = -1 if bit >= low else 1
                return [f"{token}[{value}]" for value in range(bit, low + step, step)]
            expect("]")
            return [f"{token}[{bit}]"]
        if token in vectors:
            high, low = vectors[token]
            step = -1 if high >= low else 1
            return [f"{token}[{value}]" for value in range(high, low + step, step)]
        return [token]

    def read_expression():
        nonlocal index
        if tokens[index] == ")":
            return []
        if tokens[index] == "{":
            index += 1
            bits = []
            while True:
                bits.extend(read_expression())
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        return read_net()

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            if netlist.module is not None:
                raise NetlistError(f"{path}: more than one module")
            netlist.module = tokens[index + 1]
            index += 2
            expect("(")
            while tokens[index] != ")":
                index += 1
            index += 1
            expect(";")
        elif token in ("input", "output", "wire", "inout"):
            index += 1
            span = None
            if tokens[index] == "[":
                span = read_range()
            while True:
                name = tokens[index]
                index += 1
                if span:
                    vectors[name] = span
                    high, low = span
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{value}]" for value in range(high, low + step, step)]
                else:
                    bits = [name]
                if token == "input":
                    netlist.inputs.extend(bits)
                elif token == "output":
                    netlist.outputs.extend(bits)
                elif token == "inout":
                    raise NetlistError(f"{path}: inout port {name} is not supported")
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            index += 1
            left = read_expression()
            expect("=")
            right = read_expression()
            expect(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths")
            for target, value in zip(left, right):
                netlist.aliases[target] = value
        elif token == "endmodule":
            index += 1
        else:
            cell = token
            name = tokens[index + 1]
            index += 2
            if cell not in cells:
                raise NetlistError(f"{path}: cell {cell} of {name} is not in the Liberty files")
            expect("(")
            pins = {}
            while tokens[index] != ")":
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                bits = read_expression()
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if tokens[index] == ",":
                    index += 1
            index += 1
            expect(";")
            netlist.instances.append(Instance(name, cell, pins))
    return netlist
