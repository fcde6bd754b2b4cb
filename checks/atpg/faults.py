import collections

from model import PIN, STEM, Fault, run_program, single_input_kind, X
from netlist import NetlistError, evaluate, variables


# CLOCK NETWORK
class ClockNetwork:
    """The buffers, inverters and clock gates between the clock ports and the clock pins, and what a stuck value on
    each of their nets does: scan flops below stop capturing, latches below see the value at their enable."""

    def __init__(self, model):
        self.model = model
        self.gates = set()
        self.flops_on = collections.defaultdict(list)
        for flop in model.flops + model.nonscan:
            if flop.root is None:
                continue
            for gate, _ in flop.clock_path:
                self.gates.add(gate)
            self.flops_on[flop.pins[variables(flop.cell.clocked_on)[0]]].append(flop)
        for latch in model.latches:
            for gate, _ in latch.clock_path:
                self.gates.add(gate)
        self.icg_gates = {gate for gate, _, _ in model.clock_gates.values()}
        self.memo = {}
        self.nets = set()
        for gate in self.gates:
            self.nets.add(model.gates[gate].output)
            for net in model.gates[gate].inputs:
                if model.gates[gate].role != "icg_clock" or net == model.gates[gate].inputs[
                        model.clock_gates[model.gates[gate].instance][2]]:
                    self.nets.add(net)
        self.nets.update(self.flops_on)
        for latch in model.latches:
            gate = model.gates[latch.gate]
            self.nets.add(gate.inputs[gate.pins.index(latch.enable_pin)])
        self.check_data_use()

    def black_box_only(self):
        model = self.model
        only = [False] * len(model.gates)
        for index in reversed(model.order):
            gate = model.gates[index]
            net = gate.output
            readers = model.physical_readers.get(net, [])
            if any(kind == "output" for kind, _ in readers):
                continue
            gates = model.readers[net]
            if not gates and not readers:
                continue
            only[index] = all(only[reader] for reader, _ in gates) and (
                model.driver[net][0] == "gate")
        return only

    def check_data_use(self):
        model = self.model
        only = self.black_box_only()
        self.black_box_gate = only
        for net in self.nets:
            for reader, pin in model.readers[net]:
                gate = model.gates[reader]
                if reader in self.gates:
                    continue
                if gate.role == "icg_clock" and pin == model.clock_gates[gate.instance][2]:
                    continue
                if gate.role == "latch" and gate.pins[pin] == self.latch_enable(gate):
                    continue
                if only[reader]:
                    continue
                raise NetlistError(f"clock net {model.net_names[net]} reaches the data pin {gate.pins[pin]} of "
                                   f"{gate.instance}")

    def latch_enable(self, gate):
        for latch in self.model.latches:
            if self.model.gates[latch.gate] is gate:
                return latch.enable_pin
        return None

    def sites(self, net, value):
        key = (net, value)
        if key in self.memo:
            return self.memo[key]
        model = self.model
        found = []
        for flop in self.flops_on.get(net, []):
            if flop.chain is not None:
                found.append((PIN, flop.next_gate, flop.capture_pin, 0))
        for reader, pin in model.readers[net]:
            gate = model.gates[reader]
            if reader in self.gates and gate.role in ("cell", "pad"):
                polarity = single_input_kind(model, gate)
                found.extend(self.sites(gate.output, value if polarity > 0 else 1 - value))
            elif gate.role == "icg_clock" and pin == model.clock_gates[gate.instance][2]:
                # A stuck clock pin freezes the gated clock, so nothing below sees an edge. Stuck at 1 it holds the
                # enable, which is 1 in shift, where the latches below matter.
                found.extend(self.sites(gate.output, value))
            elif gate.role == "latch" and gate.pins[pin] == self.latch_enable(gate):
                found.append((PIN, reader, pin, value))
        found = sorted(set(found))
        self.memo[key] = found
        return found


# FAULT LIST
def fault_list(model, cells, netlist):
    """Two stuck-at faults on every pin of every standard cell that has a function. Pads, macros and cells without
    a function (fill, decap, antenna diodes) carry none."""
    clocks = ClockNetwork(model)
    gates_of = collections.defaultdict(list)
    for index, gate in enumerate(model.gates):
        if gate.instance is not None:
            gates_of[gate.instance].append(index)
    flops = {flop.instance: flop for flop in model.flops + model.nonscan}
    latches = {latch.instance: latch for latch in model.latches}
    faults = []

    for instance in netlist.instances:
        cell = cells[instance.cell]
        if cell.kind not in ("comb", "tie", "ff", "latch", "icg"):
            continue
        name = instance.name
        for pin in cell.inputs + cell.outputs:
            if pin not in instance.pins and pin in cell.outputs:
                continue
            for value in (0, 1):
                sites, note = pin_sites(model, clocks, cell, instance, pin, value, gates_of[name], flops.get(name),
                                        latches.get(name))
                faults.append(Fault(name, cell.name, pin, value, sites, note))
    return faults, clocks


def pin_sites(model, clocks, cell, instance, pin, value, gates, flop, latch):
    net = model.net_index.get(instance.pins.get(pin, f"{instance.name}/{pin}:open"))
    if cell.kind in ("comb", "tie"):
        gate_index = gates[0] if gates else None
        if gate_index is not None and gate_index in clocks.gates:
            gate = model.gates[gate_index]
            if pin in cell.outputs:
                return clocks.sites(gate.output, value), None
            polarity = single_input_kind(model, gate)
            return clocks.sites(gate.output, value if polarity > 0 else 1 - value), None
        if pin in cell.outputs:
            return [(STEM, net, value)], None
        return [(PIN, index, model.gates[index].pins.index(pin), value) for index in gates
                if pin in model.gates[index].pins], None
    if cell.kind == "ff":
        clock_pin = variables(cell.clocked_on)[0]
        if pin in cell.outputs:
            return [(STEM, flop.state, value)], None
        if flop.chain is None:
            gate = model.gates[flop.next_gate]
            if pin in gate.pins:
                return [(PIN, flop.next_gate, gate.pins.index(pin), value)], None
            return [], "off the chains"
        if pin == clock_pin:
            return [(PIN, flop.next_gate, flop.capture_pin, 0)], None
        gate = model.gates[flop.next_gate]
        if pin in gate.pins:
            return [(PIN, flop.next_gate, gate.pins.index(pin), value)], None
        return [], "pin without function"
    if cell.kind == "latch":
        if pin in cell.outputs:
            return [(STEM, net, value)], None
        gate = model.gates[latch.gate]
        return [(PIN, latch.gate, gate.pins.index(pin), value)], None
    # clock gate
    gate_index, enable, clock_pin = model.clock_gates[instance.name]
    gate = model.gates[gate_index]
    if pin == cell.icg_clock or pin in cell.outputs:
        return clocks.sites(gate.output, value), None
    enable_gate = model.driver[enable][1]
    enable_pins = model.gates[enable_gate].pins
    if pin in enable_pins:
        return [(PIN, enable_gate, enable_pins.index(pin), value)], None
    return [], "pin without function"


# COLLAPSING
class Classes:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)


def collapse(model, cells, faults, clocks):
    """Equivalence: faults with the same effect in the model, faults of one cell with the same faulty function,
    and the two ends of a net with one driver pin and one reader pin."""
    classes = Classes(len(faults))
    key_of = {}
    for index, fault in enumerate(faults):
        key_of[(fault.instance, fault.pin, fault.value)] = index
    by_sites = {}
    for index, fault in enumerate(faults):
        if not fault.sites:
            continue
        key = tuple(fault.sites)
        if key in by_sites:
            classes.join(by_sites[key], index)
        else:
            by_sites[key] = index

    # one cell
    tables = {}
    by_instance = collections.defaultdict(list)
    for index, fault in enumerate(faults):
        by_instance[fault.instance].append(index)
    for instance, indices in by_instance.items():
        cell = cells[faults[indices[0]].cell]
        if cell.kind != "comb" or len(cell.outputs) != 1:
            continue
        if cell.name not in tables:
            tables[cell.name] = cell_fault_tables(cell)
        groups = {}
        for index in indices:
            fault = faults[index]
            key = tables[cell.name].get((fault.pin, fault.value))
            if key is None:
                continue
            if key in groups:
                classes.join(groups[key], index)
            else:
                groups[key] = index

    # one net
    scan_states = {flop.state for flop in model.flops}
    for net, readers in model.physical_readers.items():
        if len(readers) != 1 or net in scan_states or net not in model.physical_driver:
            continue
        driver = model.physical_driver[net]
        reader = readers[0]
        for value in (0, 1):
            a = key_of.get((driver[0], driver[1], value))
            b = key_of.get((reader[0], reader[1], value))
            if a is not None and b is not None:
                classes.join(a, b)
    return classes


def cell_fault_tables(cell):
    output = cell.outputs[0]
    tree = cell.functions[output]
    inputs = [pin for pin in cell.inputs if pin in variables(tree)]
    width = 1 << len(inputs)
    tables = {}
    for value in (0, 1):
        tables[(output, value)] = ((1 << width) - 1) if value else 0
        for position, pin in enumerate(inputs):
            table = 0
            for row in range(width):
                forced = (row & ~(1 << position)) | (value << position)
                values = {name: (forced >> index) & 1 for index, name in enumerate(inputs)}
                if evaluate(tree, values):
                    table |= 1 << row
            tables[(pin, value)] = table
    return tables


# STRUCTURE
def observable_pins(model, constant, roots):
    """A pin is observable when its gate's output is and some values of the gate's other unknown inputs, with the
    constant ones at their values, let the pin change the output."""
    observed_net = bytearray(len(model.net_names))
    for net in roots:
        observed_net[net] = 1
    observed_pin = {}
    memo = {}
    for index in reversed(model.order):
        gate = model.gates[index]
        if not observed_net[gate.output]:
            continue
        values = tuple(constant[net] for net in gate.inputs)
        key = (gate.program, values)
        if key not in memo:
            memo[key] = sensitive_pins(model.programs[gate.program], values)
        for position in memo[key]:
            observed_pin[(index, position)] = True
            observed_net[gate.inputs[position]] = 1
    return observed_net, observed_pin


def sensitive_pins(program, values):
    unknown = [position for position, value in enumerate(values) if value == X]
    found = []
    for position in range(len(values)):
        others = [other for other in unknown if other != position]
        if len(others) > 10:
            found.append(position)
            continue
        for row in range(1 << len(others)):
            trial = list(values)
            for bit, other in enumerate(others):
                trial[other] = (row >> bit) & 1
            trial[position] = 0
            low = run_program(program, trial)
            trial[position] = 1
            if low != run_program(program, trial):
                found.append(position)
                break
    return found


def effective(site, constant, observed_net, observed_pin, model):
    if site[0] == STEM:
        _, net, value = site
        return constant[net] != value and observed_net[net]
    _, gate, position, value = site
    return constant[model.gates[gate].inputs[position]] != value and (gate, position) in observed_pin
