import collections
import re

import faults as fault_module
import model as model_module
from netlist import Netlist, NetlistError

# SPARE CELLS
# A spare cell is found by its instance name alone, spare_c<NN>_<what> for cluster NN.
NAME = re.compile(r"spare_c(\d+)_[A-Za-z0-9_]+")
NAME_TEXT = "spare_c<NN>_<what>"
KIT = ("sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_and2_2", "sg13g2_a21oi_2",
       "sg13g2_mux2_2", "sg13g2_xor2_1", "sg13g2_buf_4", "sg13g2_dfrbp_1", "sg13g2_sdfrbp_1")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")


class SpareError(NetlistError):
    def __init__(self, problems):
        super().__init__(f"{len(problems)} problems with the cells named {NAME_TEXT}")
        self.problems = problems


class Spares:
    def __init__(self):
        self.instances = []
        self.clusters = set()
        self.in_use = {}
        self.logic_inputs = 0
        self.faults = []
        self.members = collections.Counter()

    @property
    def collapsed(self):
        return len(self.members)

    @property
    def uncollapsed(self):
        return sum(self.members.values())

    def summary(self):
        if not self.instances and not self.in_use:
            return f"none found (instance names {NAME_TEXT})"
        clusters = f"{len(self.clusters)} cluster{'s' if len(self.clusters) != 1 else ''}"
        text = (f"{self.collapsed} faults after collapsing, {self.uncollapsed} in all, on {len(self.instances)} "
                f"instances of {clusters}")
        if self.in_use:
            text += f", {len(self.in_use)} more in use and counted with the logic"
        return text


def split(netlist, cells, chained):
    """Returns the netlist of the logic and the spare cells. chained maps every instance of the chain table to its
    chain. A spare cell that drives a net of the logic, or of a spare cell in use, stays in the logic."""
    name_of = model_module.resolve(netlist)
    spare = {instance.name: instance for instance in netlist.instances if NAME.fullmatch(instance.name)}
    spares = Spares()
    if not spare:
        return netlist, spares

    problems = []
    for name, instance in spare.items():
        if instance.cell not in KIT + TIES:
            problems.append(f"{name} is a {instance.cell}, which is neither a cell of the spare kit nor a tie cell")
        if name in chained:
            problems.append(f"{name} is on scan chain {chained[name]}")
    if problems:
        raise SpareError(problems)

    # CONNECTIONS
    readers = collections.defaultdict(list)
    drivers = {}
    for port in netlist.inputs:
        drivers[port] = None
    for port in netlist.outputs:
        readers[name_of(port)].append((None, port))
    for instance in netlist.instances:
        cell = cells[instance.cell]
        for pin in cell.inputs + cell.inouts:
            if pin in instance.pins:
                readers[name_of(instance.pins[pin])].append((instance.name, pin))
        for pin in cell.outputs:
            if pin in instance.pins:
                drivers[name_of(instance.pins[pin])] = instance.name

    def outputs(instance):
        for pin in cells[instance.cell].outputs:
            if pin in instance.pins:
                yield pin, name_of(instance.pins[pin])

    # SPARE CELLS IN USE
    for name, instance in spare.items():
        for pin, net in outputs(instance):
            for reader, reader_pin in readers[net]:
                if reader is None:
                    spares.in_use.setdefault(name, f"{pin} drives the output {reader_pin}")
                elif reader not in spare:
                    spares.in_use.setdefault(name, f"{pin} drives {net}, read by {reader}/{reader_pin}")
    changed = True
    while changed:
        changed = False
        for name, instance in spare.items():
            if name in spares.in_use:
                continue
            for pin, net in outputs(instance):
                users = [reader for reader, _ in readers[net] if reader in spares.in_use]
                if users:
                    spares.in_use[name] = f"{pin} drives {net}, read by {users[0]}, a spare cell in use"
                    changed = True
                    break

    # SPLIT
    rest = Netlist()
    rest.module = netlist.module
    rest.aliases = netlist.aliases
    rest.instances = [instance for instance in netlist.instances
                      if instance.name in spare and instance.name not in spares.in_use]
    for instance in rest.instances:
        spares.instances.append(instance.name)
        spares.clusters.add(int(NAME.fullmatch(instance.name).group(1)))
        for pin in cells[instance.cell].inputs:
            net = name_of(instance.pins[pin]) if pin in instance.pins else None
            if net in drivers and (drivers[net] is None or drivers[net] not in spare or drivers[net] in spares.in_use):
                spares.logic_inputs += 1
    logic = Netlist()
    logic.module = netlist.module
    logic.inputs = netlist.inputs
    logic.outputs = netlist.outputs
    logic.aliases = netlist.aliases
    logic.instances = [instance for instance in netlist.instances
                       if instance.name not in spare or instance.name in spares.in_use]

    # FAULTS
    # The spare cells get a model of their own, so they change nothing in the logic's model, and their faults are
    # listed and collapsed by the same rules as the logic's.
    model = model_module.build(rest, cells, {}, (), dead_clocks=True)
    spares.faults, clocks = fault_module.fault_list(model, cells, rest)
    classes = fault_module.collapse(model, cells, spares.faults, clocks)
    spares.members = collections.Counter(classes.find(index) for index in range(len(spares.faults)))
    return logic, spares
