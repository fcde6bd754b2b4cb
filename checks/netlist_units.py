import os
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$|sg13g2_antennanp$|sg13g2_Filler\d+$|sg13g2_Corner$|trg_bondpad$")


class NetlistError(Exception):
    pass


def fail(reason):
    raise NetlistError(reason)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# LIBERTY
def read_liberty(paths):
    """Cell to (pin directions, clock pins, kind), from the given Liberty files."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(need(path)) as handle:
            for line in handle:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if found:
                    cell = found.group(1)
                    cells[cell] = {"pins": {}, "clocks": set(), "kind": "logic", "library": os.path.basename(path)}
                    continue
                if cell is None:
                    continue
                found = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if found:
                    pin = found.group(2)
                    continue
                if re.match(r"(ff|latch)\s*\(", text):
                    cells[cell]["kind"] = "sequential"
                elif text.startswith("clock_gating_integrated_cell"):
                    cells[cell]["kind"] = "gate"
                elif pin and re.match(r"direction\s*:\s*\"?(\w+)", text):
                    cells[cell]["pins"][pin] = re.match(r"direction\s*:\s*\"?(\w+)", text).group(1)
                elif pin and re.match(r"clock\s*:\s*true", text):
                    cells[cell]["clocks"].add(pin)
    return cells


# NETLIST
STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    header_end = text.find(");")
    if not text.lstrip().startswith("module") or header_end < 0:
        fail(f"{path} is not a flat netlist")
    instances = {}
    for match in STATEMENT.finditer(text, header_end + 2):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            connections[pin] = net.lstrip("\\") if net and not net.startswith("{") else None
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def split_path(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def unit_of(name):
    """Hierarchical unit of a named instance, array indices folded, the clock gate wrappers merged into their unit."""
    parts = split_path(name)[:-1]
    if parts and re.fullmatch(r"u_\w+_gate", parts[-1]):
        parts = parts[:-1]
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts)) if parts else None



class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                fail(f"no Liberty cell {cell} for {name}")
            directions = cells[cell]["pins"]
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.get(pin) == "output":
                    self.driver[net] = name
                elif directions.get(pin) == "input":
                    self.loads[net].append((name, pin))

    def kind(self, name):
        cell = self.instances[name][0]
        if PHYSICAL.match(cell):
            return "physical"
        if name.startswith("spare_"):
            return "spares"
        if cell.startswith("RM_"):
            return "SRAM"
        if "_io_" in self.cells[cell]["library"]:
            return "pads"
        return {"sequential": "flops", "gate": "clock gates"}.get(self.cells[cell]["kind"], "logic")

    def single_path(self, name):
        """Input and output net of a one-input, one-output logic cell, else None."""
        cell, pins = self.instances[name]
        info = self.cells[cell]
        if info["kind"] != "logic":
            return None
        inputs = [pins.get(pin) for pin, way in info["pins"].items() if way == "input"]
        outputs = [pins.get(pin) for pin, way in info["pins"].items() if way == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0]


# CLOCK TREE
def trace_clocks(design):
    """For every clock pin of a flop, latch, gate or macro: its root, its gate and the tree cells on its path."""
    sinks = []
    tree = set()
    for name, (cell, pins) in design.instances.items():
        kind = design.kind(name)
        if kind not in ("flops", "clock gates", "SRAM"):
            continue
        for pin in sorted(design.cells[cell]["clocks"]):
            net = pins.get(pin)
            path = []
            end = None
            while end is None:
                source = design.driver.get(net)
                if source is None:
                    end = ("port", net)
                    break
                through = design.single_path(source)
                if through is None:
                    end = ("gate", source) if design.kind(source) == "clock gates" else \
                        ("root", source) if design.kind(source) == "pads" else ("other", source)
                    break
                path.append(source)
                net = through[0]
            tree.update(path)
            sinks.append({"instance": name, "pin": pin, "kind": kind, "path": path, "end": end})
    roots = {}
    for sink in sinks:
        if sink["kind"] == "clock gates" and sink["pin"] == "CLK":
            roots[sink["instance"]] = sink["end"]
    for sink in sinks:
        end = sink["end"]
        sink["gate"] = end[1] if end[0] == "gate" else None
        if end[0] == "gate":
            end = roots.get(end[1], ("other", end[1]))
        sink["root"] = pad_port(design, end)
    return sinks, tree


def pad_port(design, end):
    kind, name = end
    if kind == "root":
        pins = design.instances[name][1]
        return pins.get("pad") or name
    if kind == "port":
        return name
    return f"{design.instances[name][0]} {name}" if name in design.instances else name


# ATTRIBUTION
def attribute(design, sinks, tree):
    """Unit of each instance, and of each tree cell its branch."""
    unit = {}
    for name in design.instances:
        kind = design.kind(name)
        if kind == "physical":
            unit[name] = "physical cells"
        elif kind == "spares":
            unit[name] = "spare cells"
        elif kind == "pads":
            unit[name] = "pads"
        elif name.startswith("u_core.") and name not in tree:
            unit[name] = unit_of(name)

    # clock tree cells by the units below them
    below = defaultdict(set)
    roots = defaultdict(set)
    for sink in sinks:
        if sink["kind"] == "clock gates" or design.kind(sink["instance"]) == "spares":
            target = unit[sink["instance"]]
        else:
            target = unit.get(sink["instance"]) or "chip top"
        for cell in sink["path"]:
            below[cell].add(target)
            roots[cell].add(sink["root"])
    for cell in tree:
        units = below[cell]
        unit[cell] = next(iter(units)) if len(units) == 1 else \
            f"clock tree shared ({', '.join(sorted(roots[cell]))})"

    # other logic by the units its output reaches, else by the units that drive it
    reach = {}

    def forward(name, seen):
        if name in reach:
            return reach[name]
        if name in seen:
            return set()
        seen.add(name)
        found = set()
        cell, pins = design.instances[name]
        for pin, net in pins.items():
            if net is None or design.cells[cell]["pins"].get(pin) != "output":
                continue
            for load, _ in design.loads.get(net, []):
                # Only named cells and non-logic sinks count, so that the result does not depend on the order.
                named = design.kind(load) != "logic" or load.startswith("u_core.")
                if load in unit and load not in tree and named:
                    found.add(unit[load])
                elif design.kind(load) == "logic" and load not in tree:
                    found |= forward(load, seen)
                if len(found) > 1:
                    break
            if len(found) > 1:
                break
        reach[name] = found
        return found

    sys.setrecursionlimit(100000)
    by_fanout = by_fanin = 0
    for name in design.instances:
        if name in unit:
            continue
        units = forward(name, set())
        if len(units) == 1:
            unit[name] = next(iter(units))
            by_fanout += 1
            continue
        cell, pins = design.instances[name]
        drivers = set()
        for pin, net in pins.items():
            if net is not None and design.cells[cell]["pins"].get(pin) == "input":
                source = design.driver.get(net)
                if source in unit and design.kind(source) in ("flops", "SRAM"):
                    drivers.add(unit[source])
        if len(drivers) == 1:
            unit[name] = next(iter(drivers))
            by_fanin += 1
        else:
            unit[name] = "unattributed logic"
    return unit, by_fanout, by_fanin
