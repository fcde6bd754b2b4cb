import argparse
import collections
import os
import random
import sys
import textwrap
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import engine as engine_module  # noqa: E402
import faults as fault_module  # noqa: E402
import generate  # noqa: E402
import model as model_module  # noqa: E402
import netlist as netlist_module  # noqa: E402
import patterns as pattern_module  # noqa: E402
import spares as spare_module  # noqa: E402
from generate import ALL, Log, Pattern, fail, pack  # noqa: E402
from model import PIN, STEM, X  # noqa: E402
from netlist import variables  # noqa: E402

# PROTOCOL
# Both pulses of the pair are core_clk rising edges with the clocks otherwise stopped, scan_enable low and the inputs
# held, so each frame is the stuck-at generator's core procedure. The launch frame starts from the loaded state, and
# the capture frame from the state after the launch edge.
PROCEDURE = "loc"
FRAME = "core"
LAUNCH_CAPTURE_NS = 8.51
PULSES = "core_clk rise 10 fall 14.255 rise 18.51 fall 22.765"
DIRECTION = {0: "rise", 1: "fall"}
# Share of the core_clk flops that change in an average core cycle of the workload, from the activity of the
# sign-off power run of release 1.3. Random patterns may change twice that at the launch edge.
WORKLOAD_TOGGLES = 0.117

# Reasons, in the order of the report.
DETECTED = "by launch on capture patterns"
NOT_LAUNCHED = "not testable by launch on capture, only an adc_clk flop or an input changes it"
NOT_LAUNCHED_SAT = "not testable by launch on capture, SAT proves no launch from a loaded state reaches it"
CLOCK = "clock network, an inverted branch, not graded"
CLOCK_MISSED = "clock pin, no pattern makes a flop below it capture a new value"
ADC_CLOCK = "not testable by launch on capture, on the adc_clk tree, which the pair does not pulse"
OUTPUTS_ONLY = "reaches only output ports, which the pair does not strobe"


# FAULT LIST
class Transition:
    """One slow-to-rise (value 0) or slow-to-fall (value 1) fault: in the capture frame its sites hold the value
    they had before the launch edge, which a detecting pattern must give them."""
    __slots__ = ("instance", "cell", "pin", "value", "sites", "net", "kind", "note", "flops", "plain")


def flop_output_sites(model, flop, value):
    """A late Q reaches the logic that reads it, but the flop still captures its own D and shifts it out, so the
    fault sits on every reader pin except the flop's own hold path."""
    sites = []
    for reader, position in model.readers[flop.state]:
        if reader == flop.next_gate and model.gates[reader].pins[position] == "@state":
            continue
        sites.append((PIN, reader, position, value))
    return sites


def clock_flops(model, clocks, net, inverted=False, memo=None):
    """The scan flops below a clock net, and whether every one of them is reached without inversion."""
    memo = {} if memo is None else memo
    key = (net, inverted)
    if key in memo:
        return memo[key]
    found = set()
    plain = True
    for flop in clocks.flops_on.get(net, []):
        if flop.chain is not None:
            found.add(model.flops.index(flop) if not hasattr(model, "flop_number") else model.flop_number[flop.instance])
            plain = plain and not inverted
    for reader, pin in model.readers[net]:
        gate = model.gates[reader]
        if reader in clocks.gates and gate.role in ("cell", "pad"):
            polarity = model_module.single_input_kind(model, gate)
            below, straight = clock_flops(model, clocks, gate.output, inverted ^ (polarity < 0), memo)
        elif gate.role == "icg_clock" and pin == model.clock_gates[gate.instance][2]:
            below, straight = clock_flops(model, clocks, gate.output, inverted, memo)
        else:
            continue
        found |= below
        plain = plain and straight
    memo[key] = (frozenset(found), plain)
    return memo[key]


def transition_list(design, cells):
    model = design.model
    faults, clocks = fault_module.fault_list(model, cells, design.netlist)
    flops = {flop.instance: flop for flop in model.flops}
    gates_of = collections.defaultdict(list)
    for index, gate in enumerate(model.gates):
        if gate.instance is not None:
            gates_of[gate.instance].append(index)
    model.flop_number = {flop.instance: index for index, flop in enumerate(model.flops)}
    memo = {}
    result = []
    for fault in faults:
        item = Transition()
        item.instance, item.cell, item.pin, item.value = fault.instance, fault.cell, fault.pin, fault.value
        item.note = fault.note
        item.kind = "logic"
        item.sites = list(fault.sites)
        cell = cells[fault.cell]
        if cell.kind == "ff" and fault.pin == variables(cell.clocked_on)[0]:
            item.kind = "clock"
        elif cell.kind == "icg" and (fault.pin == cell.icg_clock or fault.pin in cell.outputs):
            item.kind = "clock"
        elif cell.kind in ("comb", "tie") and any(gate in clocks.gates for gate in gates_of[fault.instance]):
            item.kind = "clock"
        elif cell.kind == "ff" and fault.pin in cell.outputs and fault.instance in flops:
            item.sites = flop_output_sites(model, flops[fault.instance], fault.value)
        item.flops, item.plain = frozenset(), True
        if item.kind == "clock":
            # An input pin's delay reaches only what lies behind its own cell, an output pin's the whole net.
            net = model.net_index.get(design.netlist_pins.get((fault.instance, fault.pin)))
            if net is not None and cell.kind == "ff":
                flop = flops.get(fault.instance)
                item.flops = frozenset([model.flop_number[fault.instance]]) if flop is not None else frozenset()
            elif net is not None and fault.pin in cell.inputs:
                gates = [gate for gate in gates_of[fault.instance] if model.gates[gate].role in
                         ("cell", "pad", "icg_clock")]
                below, plain = set(), True
                for gate in gates:
                    inverted = model_module.single_input_kind(model, model.gates[gate]) < 0
                    found, straight = clock_flops(model, clocks, model.gates[gate].output, inverted, memo)
                    below |= found
                    plain = plain and straight
                item.flops, item.plain = frozenset(below), plain
            elif net is not None:
                item.flops, item.plain = clock_flops(model, clocks, net, False, memo)
            item.net = net
            item.sites = []
            result.append(item)
            continue
        nets = set()
        for site in item.sites:
            nets.add(site[1] if site[0] == STEM else model.gates[site[1]].inputs[site[2]])
        if item.kind == "logic" and len(nets) > 1:
            fail(f"{fault.instance}/{fault.pin}: its sites lie on {len(nets)} nets")
        item.net = nets.pop() if nets else None
        result.append(item)
    return result, clocks


def collapse(design, cells, faults):
    """Transition faults are equal only across a net with one driver and one reader, along buffers and inverters,
    and where the model gives two pins the same sites. The stuck-at rule that joins a cell's input and output faults
    of equal function does not hold for transitions."""
    model = design.model
    classes = fault_module.Classes(len(faults))
    key_of = {(fault.instance, fault.pin, fault.value): index for index, fault in enumerate(faults)}
    by_sites = {}
    for index, fault in enumerate(faults):
        if not fault.sites or fault.kind != "logic":
            continue
        key = tuple(fault.sites)
        if key in by_sites:
            classes.join(by_sites[key], index)
        else:
            by_sites[key] = index
    for net, readers in model.physical_readers.items():
        if len(readers) != 1 or net not in model.physical_driver:
            continue
        driver = model.physical_driver[net]
        for value in (0, 1):
            a = key_of.get((driver[0], driver[1], value))
            b = key_of.get((readers[0][0], readers[0][1], value))
            if a is not None and b is not None and faults[a].kind == faults[b].kind:
                classes.join(a, b)
    for gate in model.gates:
        if gate.instance is None or gate.role != "cell":
            continue
        polarity = model_module.single_input_kind(model, gate)
        if not polarity:
            continue
        cell = cells[design.netlist_cells[gate.instance]]
        output = cell.outputs[0]
        for value in (0, 1):
            a = key_of.get((gate.instance, gate.pins[0], value))
            b = key_of.get((gate.instance, output, value if polarity > 0 else 1 - value))
            if a is not None and b is not None and faults[a].kind == faults[b].kind:
                classes.join(a, b)
    return classes


# STRUCTURE
def launch_reach(design):
    """Nets that a core_clk scan flop can change at the launch edge."""
    model = design.model
    reach = bytearray(len(model.net_names))
    for flop in model.flops:
        if (flop.root, flop.edge) == ("core_clk", "rise"):
            reach[flop.state] = 1
    for index in model.order:
        gate = model.gates[index]
        if any(reach[net] for net in gate.inputs):
            reach[gate.output] = 1
    return reach


def capture_reach(design):
    """Nets with a path to a scan flop's next state, and nets with a path to an output port only."""
    model = design.model
    flop_reach = bytearray(len(model.net_names))
    port_reach = bytearray(len(model.net_names))
    for net in model.outputs.values():
        port_reach[net] = 1
    for index in reversed(model.order):
        gate = model.gates[index]
        to_flop = gate.role == "next" or flop_reach[gate.output]
        to_port = port_reach[gate.output]
        for net in gate.inputs:
            if to_flop:
                flop_reach[net] = 1
            if to_port:
                port_reach[net] = 1
    return flop_reach, port_reach


def classify_structure(design, engine, faults, representatives, log):
    model = design.model
    constant = generate.mode_constants(design, engine, FRAME)
    tied = generate.mode_constants_free(design)
    roots = [model.gates[flop.next_gate].output for flop in model.flops]
    observed_net, observed_pin = fault_module.observable_pins(model, constant, roots)
    reach = generate.forward_reach(design)
    launched = launch_reach(design)
    flop_reach, port_reach = capture_reach(design)
    port_seen, _ = fault_module.observable_pins(model, constant, list(model.outputs.values()))
    status = {}
    core = {index for index, flop in enumerate(model.flops) if (flop.root, flop.edge) == ("core_clk", "rise")}
    for representative in representatives:
        fault = faults[representative]
        if fault.kind == "clock":
            if not fault.flops:
                status[representative] = ("untestable", "TAP domain, off the chains" if fault.note == "off the chains"
                                          else "unobservable, clock of SRAMs or of flops off the chains only")
            elif not fault.plain:
                status[representative] = ("not detected", CLOCK)
            elif not fault.flops & core:
                status[representative] = ("not detected", ADC_CLOCK)
            continue
        if not fault.sites:
            status[representative] = ("untestable", "TAP domain, off the chains" if fault.note == "off the chains"
                                      else "unobservable, clock of SRAMs or of flops off the chains only")
            continue
        net = fault.net
        if tied[net] != X:
            status[representative] = ("untestable", "tied by a constant cell")
            continue
        if constant[net] != X:
            status[representative] = ("untestable", "held constant by the test-mode pins")
            continue
        if not any(fault_module.effective(site, constant, observed_net, observed_pin, model) for site in fault.sites):
            # A path to an output that the frame's constants block, as the EXTEST select blocks an update flop's,
            # is no path the pair could strobe.
            if not flop_reach[net] and port_reach[net] and port_seen[net]:
                status[representative] = ("not detected", OUTPUTS_ONLY)
            else:
                status[representative] = ("untestable", {
                    "black": "unobservable, reaches only SRAM inputs",
                    "tap": "TAP domain, reaches only flops off the chains",
                    "scan": "unobservable, blocked by the test-mode pins"}[reach[net]])
            continue
        if not launched[net]:
            status[representative] = ("not detected", NOT_LAUNCHED)
    counts = collections.Counter(reason for _, reason in status.values())
    log("structural classes: " + ", ".join(f"{reason} {count}" for reason, count in sorted(counts.items())))
    return status


# TWO FRAMES
def differ(a, b):
    return (a[0] & b[1]) | (a[1] & b[0])


class Frames:
    """Good simulation of both frames for up to 64 patterns, and fault simulation in the capture frame. A slow
    clock pin is graded as a gross delay: slow to rise, the flops below it see neither pulse and keep the loaded
    state; slow to fall, the pulses merge and the flops keep the launched state. A slow fall acts only where the pin
    pulses at the launch edge, so every clock gate above the pin must be enabled in the launch frame."""

    def __init__(self, design, engine, faults, indices, engine_of):
        self.design = design
        self.engine = engine
        self.faults = faults
        self.engine_of = engine_of
        model = design.model
        self.next_nets = [model.gates[flop.next_gate].output for flop in model.flops]
        self.core = {index for index, flop in enumerate(model.flops) if (flop.root, flop.edge) == ("core_clk", "rise")}
        self.site_net = {index: faults[index].net for index in indices if faults[index].kind == "logic"}
        self.clock_flops = {index: sorted(faults[index].flops & self.core) for index in indices
                            if faults[index].kind == "clock"}
        self.launch_enables = {}
        for index in self.clock_flops:
            fault = faults[index]
            _, _, gates, _ = model_module.trace_clock(model, fault.net, fault.instance)
            self.launch_enables[index] = [model.clock_gates[name][1] for name in gates]
        enable_nets = {net for nets in self.launch_enables.values() for net in nets}
        self.all_site_nets = sorted(set(self.site_net.values()) | enable_nets)

    def run(self, patterns, sources=None, nets=None):
        """Loaded, launched and captured states as (h, l) words, and the site values before the launch edge."""
        design = self.design
        engine = self.engine
        if sources is None:
            inputs, states = pack(design, patterns)
            first = design.capture_sources([FRAME] * len(patterns), inputs, states)
        else:
            first, inputs, states = sources
        engine.good(first)
        high, low = engine.values(self.next_nets)
        launch = list(zip(high, low))
        if nets is None:
            nets = self.all_site_nets
        site_high, site_low = engine.values(nets)
        before = {net: (h, l) for net, h, l in zip(nets, site_high, site_low)}
        second = design.capture_sources([FRAME] * max(len(patterns), 1), inputs, launch)
        engine.good(second)
        high, low = engine.values(self.next_nets)
        captured = list(zip(high, low))
        return states, launch, captured, before

    def detect(self, patterns, todo, sources=None, valid=None):
        """Detection words of the faults in todo for one batch, the engine's good values left on the capture
        frame."""
        nets = None
        if len(todo) <= 64:
            nets = {self.site_net[fault] for fault in todo if fault in self.site_net}
            nets = sorted(nets | {net for fault in todo for net in self.launch_enables.get(fault, [])})
        states, launch, captured, before = self.run(patterns, sources, nets)
        if valid is None:
            valid = (1 << len(patterns)) - 1
        logic = [fault for fault in todo if fault in self.site_net]
        words = dict(zip(logic, self.engine.simulate([self.engine_of[fault] for fault in logic], valid)))
        if len(logic) < len(todo):
            loaded_change = [differ(captured[index], states[index]) if states[index] is not None else 0
                             for index in range(len(captured))]
            launched_change = [differ(captured[index], launch[index]) for index in range(len(captured))]
        result = []
        for fault in todo:
            if fault in words:
                h, l = before[self.site_net[fault]]
                result.append(words[fault] & (h if self.faults[fault].value else l))
                continue
            change = launched_change if self.faults[fault].value else loaded_change
            word = 0
            for flop in self.clock_flops[fault]:
                word |= change[flop]
            if self.faults[fault].value:
                for net in self.launch_enables[fault]:
                    word &= before[net][0]
            result.append(word & valid)
        return result, (states, launch, captured)

    def expected(self, patterns):
        """Captured states per pattern as 0, 1 or 2 for X, and the core flops that change at the launch edge."""
        states, launch, captured, _ = self.run(patterns)
        result = []
        toggles = []
        core = sorted(self.core)
        for lane in range(len(patterns)):
            result.append([1 if (h >> lane) & 1 else (0 if (l >> lane) & 1 else 2) for h, l in captured])
            toggles.append(sum(1 for index in core if differ(states[index], launch[index]) >> lane & 1))
        return result, toggles


# FILL
def random_pattern(design, generator, flip):
    """Random values in runs along each chain: each flop differs from the one before it with the given
    probability, so 0.5 is a plain random load."""
    inputs = {port: generator.getrandbits(1) for port in design.free_inputs}
    if flip >= 0.5:
        return Pattern(PROCEDURE, inputs, generator.getrandbits(len(design.model.flops)))
    states = 0
    for chain in design.chain_flops:
        value = generator.getrandbits(1)
        for index in chain:
            if generator.random() < flip:
                value ^= 1
            if value:
                states |= 1 << index
    return Pattern(PROCEDURE, inputs, states)


def lane_toggles(frames, states, launch, lanes):
    """Core flops that change at the launch edge, per lane."""
    counts = [0] * lanes
    for index in frames.core:
        word = differ(states[index], launch[index])
        while word:
            low = word & -word
            counts[low.bit_length() - 1] += 1
            word ^= low
    return counts


def random_phase(design, frames, active, generator, log, words, stop_below, cap, flip):
    """Random patterns, each kept only if its launch toggles stay within the cap."""
    kept = []
    remaining = set(active)
    dropped = 0
    for word in range(words):
        batch = [random_pattern(design, generator, flip) for _ in range(64)]
        todo = sorted(remaining)
        states, launch, _, _ = frames.run(batch, nets=[])
        toggles = lane_toggles(frames, states, launch, len(batch))
        valid = 0
        for lane, count in enumerate(toggles):
            if count <= cap:
                valid |= 1 << lane
        dropped += len(batch) - bin(valid).count("1")
        detected, _ = frames.detect(batch, todo, valid=valid)
        useful = collections.defaultdict(list)
        found = 0
        for fault, bits in zip(todo, detected):
            if bits:
                useful[(bits & -bits).bit_length() - 1].append(fault)
                remaining.discard(fault)
                found += 1
        for lane in sorted(useful):
            kept.append(batch[lane])
        log(f"random word {word + 1}: {found} faults detected, {len(useful)} patterns kept, {len(remaining)} left")
        if found < stop_below:
            break
    log(f"random patterns: {dropped} over the cap of {cap} launch toggles dropped")
    return kept, remaining


def grade(frames, patterns, active):
    detected = {}
    for start in range(0, len(patterns), 64):
        batch = patterns[start:start + 64]
        todo = [fault for fault in active if fault not in detected]
        words, _ = frames.detect(batch, todo)
        for fault, word in zip(todo, words):
            if word:
                detected[fault] = start + ((word & -word).bit_length() - 1)
    return detected


def compact(frames, patterns, active, log):
    reverse = list(reversed(patterns))
    detected = grade(frames, reverse, sorted(active))
    used = sorted(set(detected.values()))
    kept = [reverse[index] for index in reversed(used)]
    log(f"compaction: {len(patterns)} patterns, {len(kept)} kept")
    return kept


# SAT
# The capture frame's CNF holds the good machine and the faulty cone, as for stuck-at. Its state variables are tied
# to the next states of a good copy of the launch frame, whose sources are the loaded state and the held inputs,
# and the launch frame must give the site its value before the edge.
class Deterministic:
    def __init__(self, design, engine, frames, faults, generator, budget, tries):
        from pysat.solvers import Solver
        self.Solver = Solver
        self.design = design
        self.engine = engine
        self.frames = frames
        self.faults = faults
        self.generator = generator
        self.budget = budget
        self.tries = tries
        model = design.model
        self.input_nets = {model.inputs[port] for port in design.free_inputs}
        self.state_flop = {flop.state: index for index, flop in enumerate(model.flops)}
        self.free_nets = self.input_nets | set(self.state_flop)
        sources = design.capture_sources([FRAME], {}, [None] * len(model.flops))
        self.fixed = {net: (1 if word[0] & 1 else 0) for net, word in sources.items()}
        self.next_nets = frames.next_nets

    def solve(self, clauses, assumptions, solver=None):
        if solver is not None:
            solver.conf_budget(self.budget)
            result = solver.solve_limited(assumptions=assumptions)
            return result, (solver.get_model() if result else None)
        with self.Solver(name="m22", bootstrap_with=clauses) as solver:
            solver.conf_budget(self.budget)
            result = solver.solve_limited(assumptions=assumptions)
            return result, (solver.get_model() if result else None)

    def capture_frame(self, fault, limit):
        """The capture frame's CNF alone, with the state free: None when nothing can observe the fault."""
        status, variables, clauses, sources = self.engine.cnf(self.frames.engine_of[fault], limit)
        if status == -1:
            return None
        for net, variable in sources.items():
            if net in self.fixed:
                clauses.append([variable if self.fixed[net] else -variable])
        return status, variables, clauses, sources

    def cnf(self, fault, limit):
        built = self.capture_frame(fault, limit)
        if built is None:
            return None
        limited, offset, clauses, second = built
        states = [net for net in second if net in self.state_flop]
        roots = [self.next_nets[self.state_flop[net]] for net in states] + [self.faults[fault].net]
        count, launch_clauses, first, root_vars = self.engine.good_cnf(roots, offset)
        clauses.extend(launch_clauses)
        for net, root in zip(states, root_vars):
            a = second[net]
            clauses.append([-a, root])
            clauses.append([a, -root])
        clauses.append([root_vars[-1] if self.faults[fault].value else -root_vars[-1]])
        cube_vars = {}
        for net, variable in first.items():
            if net in self.fixed:
                clauses.append([variable if self.fixed[net] else -variable])
            elif net in self.input_nets and net in second:
                clauses.append([-variable, second[net]])
                clauses.append([variable, -second[net]])
                cube_vars[net] = variable
            elif net in self.free_nets:
                cube_vars[net] = variable
        for net, variable in second.items():
            if net in self.input_nets and net not in cube_vars:
                cube_vars[net] = variable
        return limited, clauses, cube_vars

    def sources(self, cube, lanes_without=()):
        """Launch-frame sources of a cube, with lane i + 1 leaving out lanes_without[i]."""
        design = self.design
        model = design.model
        first = design.capture_sources([FRAME], {}, [None] * len(model.flops))
        position = {net: index + 1 for index, net in enumerate(lanes_without)}
        inputs = {}
        for net, value in cube.items():
            mask = ALL
            if net in position:
                mask &= ~(1 << position[net])
            word = (mask, 0) if value else (0, mask)
            first[net] = word
            if net in self.input_nets:
                inputs[model.driver[net][1]] = word
        return first, inputs, [None] * len(model.flops)

    def detects(self, fault, cube, lanes_without=()):
        words, _ = self.frames.detect([None], [fault], self.sources(cube, lanes_without), ALL)
        return words[0]

    def minimize(self, fault, cube, keep):
        names = sorted(net for net in cube if net not in keep)
        for start in range(0, len(names), 63):
            chunk = [net for net in names[start:start + 63] if net in cube]
            word = self.detects(fault, cube, chunk)
            if not word & 1:
                return None
            drop = [net for index, net in enumerate(chunk) if (word >> (index + 1)) & 1]
            while drop:
                trial = {net: value for net, value in cube.items() if net not in drop}
                if self.detects(fault, trial) & 1:
                    cube = trial
                    break
                drop = drop[:len(drop) // 2]
        return cube

    def test(self, fault, open_cubes):
        """Returns detected, redundant (the capture frame alone cannot detect it), not launched (no launch from a
        loaded state can), aborted or x-dependent."""
        built = self.cnf(fault, self.observations)
        if built is None:
            return "redundant"
        limited, clauses, cube_vars = built
        with self.Solver(name="m22", bootstrap_with=clauses) as incremental:
            for entry in list(reversed(open_cubes))[:self.tries]:
                cube = entry
                assumptions = [cube_vars[net] if cube[net] else -cube_vars[net] for net in cube if net in cube_vars]
                result, solution = self.solve(None, assumptions, incremental)
                if not result:
                    continue
                values = {abs(literal): literal > 0 for literal in solution}
                merged = dict(cube)
                for net, variable in cube_vars.items():
                    merged.setdefault(net, int(values.get(variable, False)))
                smaller = self.minimize(fault, merged, set(cube))
                if smaller is not None:
                    cube.clear()
                    cube.update(smaller)
                    return "detected"
            result, solution = self.solve(None, [], incremental)
        if result is None:
            return "aborted"
        if not result and limited:
            built = self.cnf(fault, 0)
            limited, clauses, cube_vars = built
            result, solution = self.solve(clauses, [])
            if result is None:
                return "aborted"
        if not result:
            alone = self.capture_frame(fault, 0)
            if alone is None:
                return "redundant"
            verdict, _ = self.solve(alone[2], [])
            if verdict is None:
                return "aborted"
            return "not launched" if verdict else "redundant"
        values = {abs(literal): literal > 0 for literal in solution}
        cube = {net: int(values.get(variable, False)) for net, variable in cube_vars.items()}
        smaller = self.minimize(fault, cube, set())
        if smaller is None:
            return "x-dependent"
        open_cubes.append(smaller)
        return "detected"


def fill(design, cube, generator, kind):
    """A pattern from a cube. Adjacent fill gives each free flop the value of the nearest specified flop before it
    in its chain, which keeps both the shift and the launch switching low; free inputs take 0."""
    model = design.model
    inputs = {port: 0 for port in design.free_inputs}
    for port in design.free_inputs:
        net = model.inputs[port]
        if net in cube:
            inputs[port] = cube[net]
    states = 0
    for chain in design.chain_flops:
        value = 0
        for index in chain:
            net = model.flops[index].state
            if net in cube:
                value = cube[net]
            elif kind == "random":
                value = generator.getrandbits(1)
            if value:
                states |= 1 << index
    return Pattern(PROCEDURE, inputs, states)


def deterministic_phase(design, frames, solver, remaining, generator, log, args):
    outcome = {}
    patterns = []
    open_cubes = []
    pending = []
    remaining = set(remaining)
    order = sorted(remaining)
    generator.shuffle(order)
    start = time.monotonic()
    tried = 0

    def close(count):
        nonlocal pending
        while len(open_cubes) > count:
            pending.append(fill(design, open_cubes.pop(0), generator, args.fill))
        if len(pending) >= 64 or (count == 0 and pending):
            detected = grade(frames, pending, sorted(remaining))
            for fault in detected:
                remaining.discard(fault)
                outcome.setdefault(fault, "detected")
            patterns.extend(pending)
            pending = []

    for fault in order:
        if fault not in remaining:
            continue
        if args.deterministic_seconds and time.monotonic() - start > args.deterministic_seconds:
            outcome[fault] = "not tried"
            continue
        if frames.faults[fault].kind != "logic":
            outcome[fault] = "clock"
            continue
        if args.deterministic_faults and tried >= args.deterministic_faults:
            outcome[fault] = "over the limit"
            continue
        tried += 1
        result = solver.test(fault, open_cubes)
        if result != "detected":
            outcome[fault] = result
            remaining.discard(fault)
        close(args.open_cubes)
        if tried % 500 == 0:
            log(f"deterministic: {tried} faults tried, {len(patterns) + len(pending) + len(open_cubes)} patterns, "
                f"{len(remaining)} left")
    close(0)
    for fault in remaining:
        outcome.setdefault(fault, "not detected")
    return patterns, outcome


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", nargs="+", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-words", type=int, default=256)
    parser.add_argument("--random-stop", type=int, default=20)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--merge-tries", type=int, default=4)
    parser.add_argument("--open-cubes", type=int, default=8)
    parser.add_argument("--deterministic-seconds", type=float, default=0)
    parser.add_argument("--deterministic-faults", type=int, default=3000, help="try at most this many faults by SAT, "
                        "the rest count as not tried")
    parser.add_argument("--observations", type=int, default=8, help="observed next states in the first SAT try")
    parser.add_argument("--fill", choices=("adjacent", "random"), default="adjacent")
    parser.add_argument("--run-flip", type=float, default=0.1)
    parser.add_argument("--toggle-cap", type=float, default=2 * WORKLOAD_TOGGLES, help="random patterns may change at most this "
                        "share of the core_clk flops at the launch edge")
    parser.add_argument("--quick", action="store_true", help="bounded run for CI: 16 random words and 50 faults "
                        "by SAT")
    args = parser.parse_args()
    if args.quick:
        args.random_words = min(args.random_words, 16)
        args.deterministic_faults = min(args.deterministic_faults, 50)
    args.lib = args.lib or generate.default_libraries()
    for path in [args.netlist, args.chains] + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)
    log = Log(os.path.join(args.out, "atpg.log"))
    started = time.monotonic()
    generator = random.Random(args.seed)

    try:
        design = generate.Design(args, log)
    except spare_module.SpareError as error:
        fail(str(error))
    except netlist_module.NetlistError as error:
        fail(str(error))
    design.netlist_cells = {instance.name: instance.cell for instance in design.netlist.instances}
    name_of = model_module.resolve(design.netlist)
    design.netlist_pins = {(instance.name, pin): name_of(net) for instance in design.netlist.instances
                           for pin, net in instance.pins.items()}
    model = design.model
    faults, _ = transition_list(design, design.cells)
    classes = collapse(design, design.cells, faults)
    representative_of = [classes.find(index) for index in range(len(faults))]
    members = collections.Counter(representative_of)
    representatives = sorted(members)
    log(f"transition faults: {len(faults)} on {len({fault.instance for fault in faults})} cells, "
        f"{len(representatives)} after collapsing")

    engine = engine_module.Engine(model, os.path.join(args.out, "lib"), args.threads)
    engine.set_faults([faults[index].sites for index in representatives])
    engine_of = {fault: index for index, fault in enumerate(representatives)}
    status = classify_structure(design, engine, faults, representatives, log)
    active = [fault for fault in representatives if fault not in status]
    frames = Frames(design, engine, faults, active, engine_of)

    cap = int(args.toggle_cap * len(frames.core))
    random_patterns, left = random_phase(design, frames, active, generator, log, args.random_words,
                                         args.random_stop, cap, args.run_flip)
    solver = Deterministic(design, engine, frames, faults, generator, args.conflicts, args.merge_tries)
    solver.observations = args.observations
    sat_patterns, outcome = deterministic_phase(design, frames, solver, left, generator, log, args)
    log(f"deterministic: {len(sat_patterns)} patterns; outcomes " +
        ", ".join(f"{key} {value}" for key, value in sorted(collections.Counter(outcome.values()).items())))
    final = compact(frames, random_patterns + sat_patterns, active, log)
    detected = grade(frames, final, active)

    classes_of = {}
    for fault in representatives:
        if fault in status:
            classes_of[fault] = status[fault]
        elif fault in detected:
            classes_of[fault] = ("detected", DETECTED)
        else:
            result = outcome.get(fault)
            classes_of[fault] = {
                "redundant": ("untestable", "redundant, SAT proves the capture frame cannot detect it"),
                "not launched": ("not detected", NOT_LAUNCHED_SAT),
                "aborted": ("not detected", "SAT aborted at its conflict limit"),
                "x-dependent": ("not detected", "the SAT test needs an X source's value"),
                "not tried": ("not detected", "not tried in the time limit"),
                "over the limit": ("not detected", "not tried, over the SAT fault limit"),
                "clock": ("not detected", CLOCK_MISSED),
            }.get(result, ("not detected", "SAT test lost in compaction"))

    # PATTERNS AND SWITCHING
    constant = generate.mode_constants(design, engine, "shift")
    scan_in, scan_out = generate.scan_ports(design, constant)
    timings = [pattern_module.ChainTiming(edges) for edges in design.chain_edges]
    cycles = pattern_module.shift_cycles(timings)
    maps = [pattern_module.ChainMap(edges, cycles) for edges in design.chain_edges]
    chain_test = [("0011" * (cycles // 4 + 1))[:cycles] for _ in design.chains]
    expected = []
    toggles = []
    changed = []
    nets = list(range(len(model.net_names)))
    for start in range(0, len(final), 64):
        batch = final[start:start + 64]
        inputs, states = pack(design, batch)
        engine.good(design.capture_sources([FRAME] * len(batch), inputs, states))
        first = engine.values(nets)
        values, counts = frames.expected(batch)
        second = engine.values(nets)
        expected.extend(values)
        toggles.extend(counts)
        lanes = [0] * len(batch)
        for h1, l1, h2, l2 in zip(first[0], first[1], second[0], second[1]):
            word = (h1 & l2) | (l1 & h2)
            while word:
                low = word & -word
                lanes[low.bit_length() - 1] += 1
                word ^= low
        changed.extend(lanes)
    records = generate.build_records(design, maps, final, expected, chain_test, cycles)
    randoms = set(map(id, random_patterns))
    origin = ["random" if id(pattern) in randoms else "deterministic" for pattern in final]
    seconds = time.monotonic() - started
    write_outputs(args, design, faults, representatives, members, classes_of, detected, records, cycles, scan_in,
                  scan_out, seconds, log, origin, toggles, changed, cap)


# OUTPUTS


def coverage(counter):
    total = sum(counter.values())
    hit = sum(count for (kind, _), count in counter.items() if kind == "detected")
    untestable = sum(count for (kind, _), count in counter.items() if kind == "untestable")
    return total, hit, untestable, 100.0 * hit / max(total - untestable, 1), 100.0 * hit / max(total, 1)


def write_outputs(args, design, faults, representatives, members, classes_of, detected, records, cycles, scan_in,
                  scan_out, seconds, log, origin, toggles, changed, cap):
    model = design.model
    spares = design.spares
    spare_faults = [fault for fault in spares.faults]
    collapsed = collections.Counter()
    full = collections.Counter()
    for fault in representatives:
        collapsed[classes_of[fault]] += 1
        full[classes_of[fault]] += members[fault]
    core = sum(1 for flop in model.flops if (flop.root, flop.edge) == ("core_clk", "rise"))
    capture_patterns = len(records) - 1
    tester_cycles = capture_patterns * (cycles + 3) + 2 * cycles
    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as out:
        out.write(f"netlist {os.path.abspath(args.netlist)}\nchains {os.path.abspath(args.chains)}\n")
        out.write(f"fault model: transition (slow to rise, slow to fall), launch on capture with two core_clk "
                  f"pulses {LAUNCH_CAPTURE_NS} ns apart\n")
        out.write(f"seed {args.seed}, threads {args.threads}, {seconds:.1f} s{', quick run' if args.quick else ''}\n\n")
        out.write(f"{'class':<14} {'reason':<90} {'collapsed':>10} {'all':>10}\n")
        for key in sorted(full, key=lambda item: (["detected", "untestable", "not detected"].index(item[0]),
                                                  item[1])):
            out.write(f"{key[0]:<14} {key[1]:<90} {collapsed[key]:>10} {full[key]:>10}\n")
        out.write("\n")
        for label, counter in (("collapsed", collapsed), ("all", full)):
            total, hit, untestable, test, fault = coverage(counter)
            out.write(f"{label}: {total} faults, {hit} detected, {untestable} untestable, "
                      f"test coverage {test:.2f}%, fault coverage {fault:.2f}%\n")
        out.write(f"spare cells: {len(spare_faults)} faults after collapsing, each its own class, on "
                  f"{len(spares.instances)} instances, in neither coverage\n")
        out.write(f"patterns: {len(records)} ({capture_patterns} launch on capture patterns and the chain test), "
                  f"{cycles} shift cycles each\n")
        out.write(f"tester time at 25 MHz: {tester_cycles} cycles of 40 ns, {tester_cycles * 40e-6:.2f} ms\n")
        for label in ("random", "deterministic"):
            group = [count for count, kind in zip(toggles, origin) if kind == label]
            if group:
                out.write(f"launch toggles, {label} patterns: {len(group)} patterns, mean {sum(group) / len(group):.0f} "
                          f"({100.0 * sum(group) / len(group) / core:.1f}%), max {max(group)} "
                          f"({100.0 * max(group) / core:.1f}%) of {core} core_clk flops\n")
        out.write(f"nets changing between the frames: mean {sum(changed) / max(len(changed), 1):.0f}, max "
                  f"{max(changed, default=0)} of {len(model.net_names)}\n")
        notes = [
            f"Fill: random patterns load runs of random values along each chain (each flop differs from the one "
            f"before it with probability {args.run_flip}), and a random pattern is kept only if at most {cap} core_clk "
            f"flops ({100.0 * cap / core:.1f}%) change at its launch edge, twice the {100 * WORKLOAD_TOGGLES:.1f}% of "
            f"core_clk flops that change in an average cycle of the workload (sign-off power run of release 1.3). "
            f"Deterministic patterns use adjacent fill: each flop that the test leaves free takes the value of the "
            f"nearest specified flop before it in its chain, and free inputs take 0.",
            "Collapsing joins two faults only on a net with one driver pin and one reader pin, along a buffer or an "
            "inverter, and where the model gives two pins the same sites. Faults on an input and the output of a "
            "multi-input cell are never joined.",
            "A slow clock pin is graded as a gross delay. Slow to rise, the flops below it see neither pulse and keep "
            "the loaded state; slow to fall, the two pulses merge and the flops keep the launched state. Such a fault "
            "is detected by a pattern in which one of those flops captures another value in the good machine. A slow "
            "fall acts only where the pin pulses at the launch edge, so it needs every clock gate above the pin "
            "enabled in the launch frame.",
            "The classes that begin with 'not testable by launch on capture' need an adc_clk edge or an input change "
            "between the pulses, which the protocol does not give. They stay in the test coverage's denominator.",
            "Test coverage is detected over all faults less the untestable ones; fault coverage is detected over all "
            "faults.",
        ]
        out.write("\n" + "\n".join(textwrap.fill(note, 118) for note in notes) + "\n")
    with open(os.path.join(args.out, "faults.txt"), "w") as out:
        out.write("# one collapsed class a line: instance, pin, transition (rise: slow to rise, fall: slow to fall), "
                  "class, class size, first detecting pattern or -, reason\n")
        for fault in representatives:
            kind, reason = classes_of[fault]
            item = faults[fault]
            first = detected[fault] + 1 if fault in detected else "-"
            out.write(f"{item.instance} {item.pin} {DIRECTION[item.value]} {kind.replace(' ', '_')} {members[fault]} "
                      f"{first} {reason}\n")
        for item in spare_faults:
            out.write(f"{item.instance} {item.pin} {DIRECTION[item.value]} spare 1 - spare cell, in neither coverage\n")
    with open(os.path.join(args.out, "switching.tsv"), "w") as out:
        out.write("pattern\tkind\tlaunch_toggles\tnets_changed\n")
        for number, (kind, count, nets) in enumerate(zip(origin, toggles, changed), 1):
            out.write(f"{number}\t{kind}\t{count}\t{nets}\n")

    header = [
        "Transition-fault scan patterns (launch on capture) of trg_chip, written by checks/atpg/transition.py. Do not edit.",
        "Format: Peel-TRG hand-off notes, Scan patterns. Lines with a key and its values give the protocol, then each pattern",
        "gives its procedure, its free inputs in capture, the bits shifted in per chain and the bits expected at",
        "the scan-outs while the next pattern shifts in, in shift-cycle order (X: do not compare).",
        "Pattern 0 is the chain test: no capture, its unload is its load.",
    ]
    protocol = generate.pattern_protocol(design, cycles, scan_in, scan_out)
    protocol = [("fault_model", "transition launch_on_capture") if line[0] == "fault_model" else line
                for line in protocol if line[0] != "procedure"]
    protocol.append(("launch_capture_ns", f"{LAUNCH_CAPTURE_NS}"))
    protocol.append(("procedure", "none"))
    protocol.append(("procedure", f"{PROCEDURE} {PULSES}"))
    pattern_module.write_patterns(os.path.join(args.out, "patterns.txt"), header, protocol, records)
    for label, counter in (("collapsed", collapsed), ("all", full)):
        total, hit, untestable, test, fault = coverage(counter)
        log(f"{label}: {total} faults, {hit} detected, {untestable} untestable, test coverage {test:.2f}%, "
            f"fault coverage {fault:.2f}%")
    for key in sorted(collapsed):
        log(f"  {key[0]}: {key[1]}: {collapsed[key]} ({full[key]} uncollapsed)")
    log(f"TRANSITION DONE: {len(records)} patterns, {cycles} shift cycles each, {seconds:.1f} s, report {report}")


if __name__ == "__main__":
    main()
