import itertools
import os
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "atpg"))
import netlist as netlist_module

TAP_PORTS = ("tck", "tms", "tdi", "tdo", "trst_n")


class TraceError(Exception):
    pass


class Cell:
    def __init__(self, flop, port, kind, source):
        self.flop = flop                 # capture-and-shift flop
        self.port = port
        self.kind = kind                 # input, clock or output
        self.source = source             # net the flop captures
        self.buffer = None               # observe buffer of a clock pin
        self.update = None               # update flop of an output pin
        self.multiplexer = None          # EXTEST multiplexer of an output pin


class Graph:
    """Drivers and loads of every net of a flat netlist, with the Liberty function of each cell."""

    def __init__(self, netlist_path, liberty_paths):
        try:
            self.cells = netlist_module.read_cells(liberty_paths)
            design = netlist_module.read_verilog(netlist_path, self.cells)
        except (netlist_module.NetlistError, OSError) as error:
            raise TraceError(str(error))
        self.module = design.module
        self.inputs = design.inputs
        self.outputs = design.outputs
        self.instances = {instance.name: instance for instance in design.instances}
        aliases = design.aliases
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in design.instances:
            cell = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                net = self.resolve(net, aliases)
                instance.pins[pin] = net
                if pin in cell.outputs:
                    self.driver[net] = (instance, pin)
                elif pin in cell.inputs or pin in cell.inouts:
                    self.loads[net].append((instance, pin))

    @staticmethod
    def resolve(net, aliases):
        for _ in range(100):
            if net not in aliases:
                return net
            net = aliases[net]
        raise TraceError(f"assign loop at {net}")

    def cell(self, instance):
        return self.cells[instance.cell]

    def is_flop(self, instance):
        return self.cell(instance).kind == "ff"

    def is_combinational(self, instance):
        return self.cell(instance).kind == "comb"

    def data_pins(self, instance):
        return netlist_module.variables(self.cell(instance).next_state)

    def clock_pins(self, instance):
        cell = self.cell(instance)
        if cell.kind in ("ff", "latch"):
            return netlist_module.variables(cell.clocked_on if cell.kind == "ff" else cell.enable)
        if cell.kind == "icg":
            return [cell.icg_clock]
        return []

    def output_net(self, instance):
        cell = self.cell(instance)
        nets = [instance.pins.get(pin) for pin in cell.outputs if instance.pins.get(pin)]
        if len(nets) != 1:
            raise TraceError(f"{instance.name} has {len(nets)} connected outputs, expected one")
        return nets[0]

    def buffer_input(self, instance):
        """The input net of a non-inverting buffer, or None for any other cell."""
        cell = self.cell(instance)
        if cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        if cell.functions[cell.outputs[0]] != ("var", cell.inputs[0]):
            return None
        return instance.pins.get(cell.inputs[0])

    def through_buffers(self, net):
        """Nets from net back to the first driver that is not a buffer, nearest first."""
        chain = [net]
        for _ in range(100):
            if net not in self.driver:
                return chain
            instance, _ = self.driver[net]
            before = self.buffer_input(instance)
            if before is None:
                return chain
            net = before
            chain.append(net)
        raise TraceError(f"no end to the buffers in front of {chain[0]}")

    def cone(self, net, stops):
        """Leaf nets of the combinational cone that ends at net, with the cell that each was first reached from."""
        leaves = {}
        seen = {net}
        queue = deque([(net, None)])
        while queue:
            current, via = queue.popleft()
            driver = self.driver.get(current)
            if current in stops or driver is None or not self.is_combinational(driver[0]):
                leaves[current] = via
                continue
            instance = driver[0]
            for pin in self.cell(instance).inputs:
                source = instance.pins.get(pin)
                if source and source not in seen:
                    seen.add(source)
                    queue.append((source, instance))
        return leaves

    def data_cone(self, flop, stops):
        leaves = {}
        for pin in self.data_pins(flop):
            if flop.pins.get(pin):
                leaves.update(self.cone(flop.pins[pin], stops))
        return leaves

    def flops_fed_by(self, net):
        """Flops with net in the combinational cone of a data pin."""
        found = []
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for instance, pin in self.loads.get(current, []):
                if self.is_flop(instance):
                    if pin in self.data_pins(instance) and instance not in found:
                        found.append(instance)
                elif self.is_combinational(instance):
                    output = self.output_net(instance)
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    def reaches_clock_pin(self, net):
        """True when net reaches a clock pin through buffers, inverters and clock gates."""
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for instance, pin in self.loads.get(current, []):
                cell = self.cell(instance)
                if pin in self.clock_pins(instance) and cell.kind in ("ff", "latch"):
                    return True
                passes = cell.kind == "icg" and pin == cell.icg_clock
                passes |= cell.kind == "comb" and len(cell.inputs) == 1
                if passes:
                    output = self.output_net(instance)
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return False


# PADS
def pad_of(graph, port):
    pads = [instance for instance, _ in graph.loads.get(port, [])]
    if port in graph.driver:
        pads.append(graph.driver[port][0])
    pads = [instance for instance in pads if graph.cell(instance).kind in ("pad", "unsupported")]
    if len(pads) != 1:
        raise TraceError(f"port {port} reaches {len(pads)} pad cells, expected one")
    return pads[0]


def core_net(graph, port):
    """Core-side net of an input pad."""
    pad = pad_of(graph, port)
    return graph.output_net(pad)


def pad_data_net(graph, port):
    """Net on the data pin of an output pad, the pin that its pad function reads."""
    pad = pad_of(graph, port)
    cell = graph.cell(pad)
    pad_pin = next(pin for pin, net in pad.pins.items() if net == port)
    function = cell.functions.get(pad_pin)
    data = [name for name in netlist_module.variables(function)] if function else []
    if len(data) != 1:
        raise TraceError(f"pad {pad.name} of {port} has no single data pin")
    return pad.pins[data[0]]


def multiplexer_inputs(graph, instance):
    """Data input 0, data input 1 and select of a 2:1 multiplexer cell, or None."""
    cell = graph.cell(instance)
    if cell.kind != "comb" or len(cell.inputs) != 3 or len(cell.outputs) != 1:
        return None
    function = cell.functions[cell.outputs[0]]
    for first, second, select in itertools.permutations(cell.inputs):
        if all(netlist_module.evaluate(function, {first: a, second: b, select: s}) == (b if s else a)
               for a in (0, 1) for b in (0, 1) for s in (0, 1)):
            return first, second, select
    return None


def signal_nets(graph):
    """Nets that a boundary cell may capture: the core side of every input pad and the system value in front of
    every output pad's EXTEST multiplexer, with the buffers before it. Maps each net to its port and the
    multiplexer."""
    signals = {}
    for port in graph.inputs:
        if port in TAP_PORTS:
            continue
        signals[core_net(graph, port)] = (port, None)
    for port in graph.outputs:
        if port in TAP_PORTS:
            continue
        data = graph.through_buffers(pad_data_net(graph, port))
        driver = graph.driver.get(data[-1])
        pins = multiplexer_inputs(graph, driver[0]) if driver else None
        if pins is None:
            continue
        multiplexer = driver[0]
        for net in graph.through_buffers(multiplexer.pins[pins[0]]):
            signals[net] = (port, multiplexer)
    return signals


# CHAIN
def trace_chain(graph):
    """Boundary cells from tdi to tdo. Returns the cells with cell 0, the one nearest tdo, first."""
    signals = signal_nets(graph)
    net = core_net(graph, "tdi")
    chain = []
    visited = set()
    while True:
        found = []
        for flop in graph.flops_fed_by(net):
            if flop.name in visited:
                continue
            leaves = graph.data_cone(flop, signals)
            captured = [leaf for leaf in leaves if leaf in signals and leaf != net]
            if len(captured) > 1:
                raise TraceError(f"{flop.name} after {net} captures {len(captured)} pad signals: "
                                 + ", ".join(signals[leaf][0] for leaf in captured))
            if captured:
                found.append((flop, captured[0], leaves[captured[0]]))
        if not found:
            break
        if len(found) > 1:
            raise TraceError(f"{net} feeds {len(found)} boundary flops: " + ", ".join(f[0].name for f in found))
        flop, source, via = found[0]
        visited.add(flop.name)
        port, multiplexer = signals[source]
        cell = Cell(flop.name, port, "output" if multiplexer else "input", source)
        if multiplexer:
            check_output(graph, cell, flop, multiplexer)
        elif graph.reaches_clock_pin(source):
            cell.kind = "clock"
            cell.buffer = observe_buffer(graph, cell, via)
        chain.append(cell)
        net = graph.output_net(flop)
    if not chain:
        raise TraceError("no boundary flop follows tdi")
    check_tdo_end(graph, net)
    ports = [cell.port for cell in chain]
    twice = sorted({port for port in ports if ports.count(port) > 1})
    if twice:
        raise TraceError("ports with two boundary cells: " + ", ".join(twice))
    return list(reversed(chain))


def check_output(graph, cell, flop, multiplexer):
    """An output cell needs an update flop loaded from its capture flop that drives the multiplexer's data input 1."""
    _, update_input, _ = multiplexer_inputs(graph, multiplexer)
    update_net = graph.through_buffers(multiplexer.pins[update_input])[-1]
    driver = graph.driver.get(update_net)
    if driver is None or not graph.is_flop(driver[0]):
        raise TraceError(f"EXTEST multiplexer {multiplexer.name} of {cell.port} takes no update flop")
    update = driver[0]
    if graph.output_net(flop) not in graph.data_cone(update, set()):
        raise TraceError(f"update flop {update.name} of {cell.port} does not load from {flop.name}")
    cell.update = update.name
    cell.multiplexer = multiplexer.name


def observe_buffer(graph, cell, via):
    """A clock pin is observed behind a buffer of its own, whose output reaches no clock pin."""
    if via is None or graph.buffer_input(via) != cell.source or graph.reaches_clock_pin(graph.output_net(via)):
        name = via.name if via is not None else "nothing"
        raise TraceError(f"clock pin {cell.port} is observed through {name}, not through a buffer of its own")
    return via.name


def check_tdo_end(graph, net):
    """The last cell must feed a flop that drives the tdo pad, through buffers at most."""
    pad = pad_of(graph, "tdo")
    for flop in graph.flops_fed_by(net):
        nets = deque([graph.output_net(flop)])
        while nets:
            current = nets.popleft()
            for instance, _ in graph.loads.get(current, []):
                if instance is pad:
                    return
                if graph.buffer_input(instance) == current:
                    nets.append(graph.output_net(instance))
    raise TraceError(f"the chain ends at {net}, which feeds no flop in front of the tdo pad")
