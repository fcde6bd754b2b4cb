import collections

from netlist import NetlistError, truth_table, variables

# PROGRAMS
# A cell function runs as a list of operations on registers. Registers 0 .. k-1 hold the gate's inputs, and
# operation i writes register k + i. The last register is the output.
NOT, AND, OR, XOR, ZERO, ONE, UNKNOWN, COPY = range(8)
X = 2


def compile_tree(tree, inputs):
    operations = []
    position = {name: index for index, name in enumerate(inputs)}

    def emit(operation, left=0, right=0):
        operations.append((operation, left, right))
        return len(inputs) + len(operations) - 1

    def walk(node):
        kind = node[0]
        if kind == "var":
            if node[1] not in position:
                raise NetlistError(f"function uses {node[1]}, which is not an input")
            return position[node[1]]
        if kind == "const":
            return emit(ONE if node[1] else ZERO)
        if kind == "unknown":
            return emit(UNKNOWN)
        if kind == "not":
            return emit(NOT, walk(node[1]))
        code = {"and": AND, "or": OR, "xor": XOR}[kind]
        result = walk(node[1][0])
        for term in node[1][1:]:
            result = emit(code, result, walk(term))
        return result

    result = walk(tree)
    if not operations or result != len(inputs) + len(operations) - 1:
        emit(COPY, result)
    return tuple(operations)


def contains_unknown(tree):
    if tree[0] == "unknown":
        return True
    if tree[0] == "not":
        return contains_unknown(tree[1])
    if tree[0] in ("and", "or", "xor"):
        return any(contains_unknown(term) for term in tree[1])
    return False


def prime_implicants(table, width):
    """All prime implicants of a function given as a truth table, as (care mask, values) pairs."""
    current = {((1 << width) - 1, row) for row in range(1 << width) if (table >> row) & 1}
    primes = set()
    while current:
        merged = set()
        used = set()
        items = sorted(current)
        for index, (mask, value) in enumerate(items):
            for other_mask, other_value in items[index + 1:]:
                if mask != other_mask:
                    continue
                difference = value ^ other_value
                if difference and difference & (difference - 1) == 0:
                    merged.add((mask & ~difference, value & ~difference))
                    used.add((mask, value))
                    used.add((other_mask, other_value))
        primes |= current - used
        current = merged
    return sorted(primes)


def canonical(tree, inputs):
    """The sum of all prime implicants of a function. It gives the least X that a two-level form can give, so a
    multiplexer with equal data inputs and an unknown select reads as known, as in the cells' simulation models."""
    if contains_unknown(tree) or len(inputs) > 10:
        return tree
    table = truth_table(tree, inputs)
    if table == 0:
        return ("const", 0)
    if table == (1 << (1 << len(inputs))) - 1:
        return ("const", 1)
    terms = []
    for mask, value in prime_implicants(table, len(inputs)):
        literals = []
        for index, name in enumerate(inputs):
            if (mask >> index) & 1:
                literals.append(("var", name) if (value >> index) & 1 else ("not", ("var", name)))
        terms.append(literals[0] if len(literals) == 1 else ("and", literals))
    return terms[0] if len(terms) == 1 else ("or", terms)


def run_program(operations, values):
    """Three-valued evaluation with 0, 1 and X (2)."""
    registers = list(values)
    for operation, left, right in operations:
        if operation == NOT:
            value = registers[left]
            registers.append(X if value == X else 1 - value)
        elif operation == AND:
            a, b = registers[left], registers[right]
            registers.append(0 if a == 0 or b == 0 else (1 if a == 1 and b == 1 else X))
        elif operation == OR:
            a, b = registers[left], registers[right]
            registers.append(1 if a == 1 or b == 1 else (0 if a == 0 and b == 0 else X))
        elif operation == XOR:
            a, b = registers[left], registers[right]
            registers.append(X if X in (a, b) else a ^ b)
        elif operation == ZERO:
            registers.append(0)
        elif operation == ONE:
            registers.append(1)
        elif operation == UNKNOWN:
            registers.append(X)
        else:
            registers.append(registers[left])
    return registers[-1]


def substitute(tree, name, replacement):
    if tree[0] == "var":
        return replacement if tree[1] == name else tree
    if tree[0] == "not":
        return ("not", substitute(tree[1], name, replacement))
    if tree[0] in ("and", "or", "xor"):
        return (tree[0], [substitute(term, name, replacement) for term in tree[1]])
    return tree


# MODEL
class Gate:
    __slots__ = ("program", "inputs", "pins", "output", "instance", "role")

    def __init__(self, program, inputs, pins, output, instance, role):
        self.program = program
        self.inputs = inputs
        self.pins = pins
        self.output = output
        self.instance = instance
        self.role = role


class Flop:
    __slots__ = ("instance", "cell", "state", "pins", "next_gate", "capture_pin", "root", "edge", "gates", "chain",
                 "order", "clock_path")


class Latch:
    __slots__ = ("instance", "cell", "gate", "state_program", "enable_pin", "root", "open_level", "open_root",
                 "clock_path")


class Fault:
    __slots__ = ("instance", "cell", "pin", "value", "sites", "note")

    def __init__(self, instance, cell, pin, value, sites, note=None):
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.value = value
        self.sites = sites
        self.note = note


STEM, PIN = 0, 1


class Model:
    def __init__(self):
        self.net_names = []
        self.net_index = {}
        self.driver = []
        self.readers = []
        self.gates = []
        self.programs = []
        self.program_index = {}
        self.inputs = {}
        self.outputs = {}
        self.captures = {}
        self.flops = []
        self.nonscan = []
        self.latches = []
        self.clock_gates = {}
        self.left_out = collections.Counter()
        self.physical_readers = collections.defaultdict(list)
        self.physical_driver = {}

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.driver.append(None)
            self.readers.append([])
        return index

    def drive(self, net, driver):
        if self.driver[net] is not None:
            raise NetlistError(f"net {self.net_names[net]} has two drivers")
        self.driver[net] = driver

    def program(self, tree, inputs):
        key = (repr(tree), tuple(inputs))
        index = self.program_index.get(key)
        if index is None:
            index = len(self.programs)
            self.programs.append(compile_tree(canonical(tree, inputs), inputs))
            self.program_index[key] = index
        return index

    def add_gate(self, tree, pins, nets, output, instance, role):
        gate = Gate(self.program(tree, pins), list(nets), list(pins), output, instance, role)
        index = len(self.gates)
        self.gates.append(gate)
        self.drive(output, ("gate", index))
        for position, net in enumerate(nets):
            self.readers[net].append((index, position))
        return index


def resolve(netlist):
    aliases = netlist.aliases

    def name_of(name):
        seen = 0
        while name in aliases and seen < 1000:
            name = aliases[name]
            seen += 1
        return name
    return name_of


# BUILD
def build(netlist, cells, scan_cells, clock_ports, dead_clocks=False):
    """scan_cells maps a scan flop's instance name to (chain, order). With dead_clocks, a flop off the chains may have
    its clock pin tied or open, and it then has no clock."""
    model = Model()
    name_of = resolve(netlist)
    for port in netlist.inputs:
        index = model.net(port)
        model.drive(index, ("input", port))
        model.inputs[port] = index
    for port in netlist.outputs:
        model.outputs[port] = model.net(name_of(port))

    constants = {}

    def pin_net(instance, pin):
        name = instance.pins.get(pin)
        if name is None:
            # an open input is unknown
            return model.net(f"{instance.name}/{pin}:open")
        name = name_of(name)
        if name in ("1'b0", "1'b1") and name not in constants:
            constants[name] = model.add_gate(("const", int(name[-1])), [], [], model.net(name), None, "const")
        return model.net(name)

    for port in netlist.outputs:
        model.physical_readers[model.outputs[port]].append(("output", port))
    icg_pending = []
    for instance in netlist.instances:
        cell = cells[instance.cell]
        kind = cell.kind
        if kind == "physical":
            model.left_out[cell.name] += 1
            continue
        for pin in cell.inputs:
            if pin in instance.pins:
                model.physical_readers[pin_net(instance, pin)].append((instance.name, pin))
        for pin in cell.outputs:
            if pin in instance.pins:
                model.physical_driver[pin_net(instance, pin)] = (instance.name, pin)
        if kind == "unsupported":
            raise NetlistError(f"{instance.name}: cell {cell.name} has three-state or bidirectional pins")
        if kind == "macro":
            for pin in cell.outputs:
                if pin in instance.pins:
                    model.drive(pin_net(instance, pin), ("black", instance.name))
            continue
        if kind in ("comb", "pad", "tie"):
            role = {"comb": "cell", "pad": "pad", "tie": "tie"}[kind]
            for output in cell.outputs:
                if output not in instance.pins:
                    continue
                tree = cell.functions[output]
                pins = [pin for pin in cell.inputs if pin in variables(tree)]
                model.add_gate(tree, pins, [pin_net(instance, pin) for pin in pins], pin_net(instance, output),
                               instance.name, role)
            continue
        if kind == "ff":
            add_flop(model, instance, cell, pin_net, scan_cells.get(instance.name))
            continue
        if kind == "latch":
            add_latch(model, instance, cell, pin_net)
            continue
        if kind == "icg":
            icg_pending.append((instance, cell))
            continue
        raise NetlistError(f"{instance.name}: cell {cell.name} of kind {kind}")

    for instance, cell in icg_pending:
        enable_pins = [pin for pin in cell.inputs if pin in variables(cell.icg_enable)]
        enable = model.net(f"{instance.name}/enable")
        model.add_gate(cell.icg_enable, enable_pins, [pin_net(instance, pin) for pin in enable_pins], enable,
                       instance.name, "icg_enable")
        tree = substitute(cell.functions[cell.icg_output], "int_GATE", cell.icg_enable)
        pins = [pin for pin in cell.inputs if pin in variables(tree)]
        gate = model.add_gate(tree, pins, [pin_net(instance, pin) for pin in pins],
                              pin_net(instance, cell.icg_output), instance.name, "icg_clock")
        model.clock_gates[instance.name] = (gate, enable, pins.index(cell.icg_clock))

    missing = set(scan_cells) - {flop.instance for flop in model.flops}
    if missing:
        raise NetlistError(f"{len(missing)} chain elements are not flops of the netlist, e.g. {sorted(missing)[0]}")
    connect_clocks(model, clock_ports, dead_clocks)
    for index, net in enumerate(model.driver):
        if net is None:
            model.drive(index, ("open", None))
    levelize(model)
    return model


def add_flop(model, instance, cell, pin_net, position):
    for output in cell.outputs:
        if output in instance.pins and cell.functions[output] not in (("var", cell.state),):
            raise NetlistError(f"{instance.name}: output {output} of {cell.name} is not the plain state")
    outputs = [output for output in cell.outputs if output in instance.pins]
    state = pin_net(instance, outputs[0]) if outputs else model.net(f"{instance.name}/{cell.state}")
    flop = Flop()
    flop.instance = instance.name
    flop.cell = cell
    flop.state = state
    flop.pins = {pin: pin_net(instance, pin) for pin in cell.inputs}
    flop.gates = []
    flop.root = flop.edge = None
    if position is None:
        # Off the chains the flop is never loaded, so it holds X unless its clear or preset acts.
        tree = ("unknown",)
        if cell.preset is not None:
            tree = ("or", [cell.preset, ("and", [("not", cell.preset), tree])])
        if cell.clear is not None:
            tree = ("and", [("not", cell.clear), tree])
        pins = [pin for pin in cell.inputs if pin in variables(tree)]
        flop.next_gate = model.add_gate(tree, pins, [pin_net(instance, pin) for pin in pins], state, instance.name,
                                        "held")
        flop.chain = flop.order = None
        flop.capture_pin = None
        model.nonscan.append(flop)
        return
    model.drive(state, ("state", len(model.flops)))
    flop.chain, flop.order = position
    tree = ("or", [("and", [("var", "@capture"), cell.next_state]),
                   ("and", [("not", ("var", "@capture")), ("var", "@state")])])
    if cell.preset is not None:
        tree = ("or", [cell.preset, tree])
    if cell.clear is not None:
        tree = ("and", [("not", cell.clear), tree])
    pins = [pin for pin in cell.inputs if pin in variables(tree)]
    nets = [pin_net(instance, pin) for pin in pins]
    capture = model.net(f"{instance.name}/capture")
    next_net = model.net(f"{instance.name}/next")
    flop.next_gate = model.add_gate(tree, pins + ["@capture", "@state"], nets + [capture, state], next_net,
                                    instance.name, "next")
    flop.capture_pin = len(pins)
    model.flops.append(flop)


def add_latch(model, instance, cell, pin_net):
    outputs = [output for output in cell.outputs if output in instance.pins]
    if len(outputs) != 1 or cell.functions[outputs[0]] != ("var", cell.state):
        raise NetlistError(f"{instance.name}: latch {cell.name} must use exactly its plain output")
    capture_tree = ("or", [("and", [cell.enable, cell.data_in]), ("and", [("not", cell.enable), ("unknown",)])])
    shift_tree = ("or", [("and", [cell.enable, cell.data_in]), ("and", [("not", cell.enable), ("var", "@state")])])
    if cell.preset is not None:
        capture_tree = ("or", [cell.preset, capture_tree])
        shift_tree = ("or", [cell.preset, shift_tree])
    if cell.clear is not None:
        capture_tree = ("and", [("not", cell.clear), capture_tree])
        shift_tree = ("and", [("not", cell.clear), shift_tree])
    pins = [pin for pin in cell.inputs if pin in variables(shift_tree)]
    latch = Latch()
    latch.instance = instance.name
    latch.cell = cell
    latch.gate = model.add_gate(capture_tree, pins, [pin_net(instance, pin) for pin in pins],
                                pin_net(instance, outputs[0]), instance.name, "latch")
    latch.state_program = model.program(shift_tree, pins + ["@state"])
    enable_pins = variables(cell.enable)
    if len(enable_pins) != 1:
        raise NetlistError(f"{instance.name}: latch enable {cell.enable} is not one pin")
    latch.enable_pin = enable_pins[0]
    latch.open_level = truth_table(cell.enable, enable_pins) == 0b10
    latch.root = None
    model.latches.append(latch)


# ORDER
def levelize(model):
    count = len(model.gates)
    waiting = [0] * count
    for index, gate in enumerate(model.gates):
        waiting[index] = sum(1 for net in gate.inputs if model.driver[net][0] == "gate")
    level = [0] * count
    ready = collections.deque(index for index in range(count) if waiting[index] == 0)
    order = []
    while ready:
        index = ready.popleft()
        order.append(index)
        for reader, _ in model.readers[model.gates[index].output]:
            level[reader] = max(level[reader], level[index] + 1)
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != count:
        stuck = [model.gates[index].instance for index in range(count) if waiting[index] > 0][:5]
        raise NetlistError(f"combinational loop through {len(model.gates) - len(order)} gates, e.g. {stuck}")
    model.order = order
    model.level = level


# CLOCKS
def single_input_kind(model, gate):
    """Returns 1 for a buffer, -1 for an inverter and 0 otherwise."""
    if len(gate.inputs) != 1 or gate.role not in ("cell", "pad"):
        return 0
    table = truth_table_of(model.programs[gate.program])
    return {0b10: 1, 0b01: -1}.get(table, 0)


def truth_table_of(program):
    return sum(1 << value for value in (0, 1) if run_program(program, [value]) == 1)


def trace_clock(model, net, where):
    """Walks back from a clock pin to an input port. Returns the port, whether the pin is inverted against it, the
    clock gates passed and the gates of the path with the pin each was entered by."""
    inverted = False
    clock_gates = []
    path = []
    for _ in range(10000):
        kind, what = model.driver[net]
        if kind == "input":
            return what, inverted, clock_gates, path
        if kind != "gate":
            raise NetlistError(f"clock of {where} comes from {kind} {what} at net {model.net_names[net]}")
        gate = model.gates[what]
        if gate.role == "icg_clock":
            gate_index, _, clock_pin = model.clock_gates[gate.instance]
            clock_gates.append(gate.instance)
            path.append((what, clock_pin))
            net = gate.inputs[clock_pin]
            continue
        polarity = single_input_kind(model, gate)
        if polarity == 0:
            raise NetlistError(f"clock of {where} passes {gate.instance}, which is neither buffer, inverter nor "
                               f"clock gate")
        path.append((what, 0))
        inverted ^= polarity < 0
        net = gate.inputs[0]
    raise NetlistError(f"clock of {where} does not end")


def edge_of(tree, pin):
    table = truth_table(tree, [pin])
    if table == 0b10:
        return False
    if table == 0b01:
        return True
    raise NetlistError(f"clocked_on {tree} is not one pin")


def constant_driver(model, net):
    """True for a net that a tie cell or a constant drives, or nothing yet."""
    driver = model.driver[net]
    return driver is None or (driver[0] == "gate" and model.gates[driver[1]].role in ("tie", "const"))


def connect_clocks(model, clock_ports, dead_clocks=False):
    """Gives every scan flop its capture net and puts the clock gates' enables in front of it."""
    for flop in model.flops + model.nonscan:
        cell = flop.cell
        clock_pin = variables(cell.clocked_on)[0]
        inverted_pin = edge_of(cell.clocked_on, clock_pin)
        if dead_clocks and flop.chain is None and constant_driver(model, flop.pins[clock_pin]):
            flop.root = flop.edge = None
            flop.gates = []
            flop.clock_path = []
            continue
        root, inverted, gates, path = trace_clock(model, flop.pins[clock_pin], flop.instance)
        flop.root = root
        flop.edge = "fall" if inverted ^ inverted_pin else "rise"
        flop.gates = gates
        flop.clock_path = path
        if flop.chain is None:
            continue
        if root not in clock_ports:
            raise NetlistError(f"scan flop {flop.instance} is clocked from {root}, which is not a scan clock")
        key = f"{root}:{flop.edge}"
        if key not in model.captures:
            net = model.net(f"@capture:{key}")
            model.drive(net, ("capture", key))
            model.captures[key] = net
        capture = model.net(f"{flop.instance}/capture")
        if gates:
            nets = [model.captures[key]] + [model.clock_gates[name][1] for name in gates]
            pins = [f"E{index}" for index in range(len(nets))]
            model.add_gate(("and", [("var", pin) for pin in pins]) if len(pins) > 1 else ("var", pins[0]), pins,
                           nets, capture, flop.instance, "capture")
        else:
            model.add_gate(("var", "E0"), ["E0"], [model.captures[key]], capture, flop.instance, "capture")
    for latch in model.latches:
        gate = model.gates[latch.gate]
        pin_index = gate.pins.index(latch.enable_pin)
        root, inverted, gates, path = trace_clock(model, gate.inputs[pin_index], latch.instance)
        latch.root = root
        # open_level is the pin level that opens the latch, so the latch is open while the root is at this level
        latch.open_root = int(latch.open_level) ^ int(inverted)
        latch.clock_path = path


