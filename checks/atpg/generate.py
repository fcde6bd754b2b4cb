import argparse
import collections
import os
import random
import sys
import textwrap
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))

import engine as engine_module  # noqa: E402
import faults as fault_module  # noqa: E402
import model as model_module  # noqa: E402
import netlist as netlist_module  # noqa: E402
import patterns as pattern_module  # noqa: E402
import spares as spare_module  # noqa: E402
from run import netlist_name, read_chains  # noqa: E402

NAME = "atpg"
ALL = (1 << 64) - 1

# PROTOCOL
# Test mode holds the TAP in reset with its clock stopped. Shift and capture differ in scan_enable, and the reset
# procedure pulses rst_n with the clocks stopped. Every other input is free in capture and idle in shift.
CLOCKS = ("core_clk", "adc_clk")
HELD = {"test_mode": 1, "trst_n": 0, "tck": 0}
SHIFT_PINS = {"scan_enable": 1, "rst_n": 1}
CAPTURE_PINS = {"scan_enable": 0, "rst_n": 1}
IDLE = {"spi_cs_n": 1, "tms": 1}
PROCEDURES = {
    "core": {"captures": ["core_clk:rise"], "pins": {}},
    "adc": {"captures": ["adc_clk:rise", "adc_clk:fall"], "pins": {}},
    "reset": {"captures": [], "pins": {"rst_n": 0}},
}
PROCEDURE_CODES = {"core": 0, "adc": 1, "reset": 2}


def fail(message):
    print(f"ATPG FAIL: {message}")
    sys.exit(1)


def default_libraries():
    listed = os.environ.get("LIB_TYP", "").split()
    if listed:
        return listed
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(kit, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"),
            os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib")]


class Log:
    def __init__(self, path):
        self.file = open(path, "w")
        self.start = time.monotonic()

    def __call__(self, message):
        line = f"[{time.monotonic() - self.start:7.1f} s] {message}"
        print(line, flush=True)
        self.file.write(line + "\n")
        self.file.flush()


# DESIGN
class Design:
    def __init__(self, args, log):
        self.log = log
        cells = netlist_module.read_cells(args.lib)
        self.cells = cells
        netlist = netlist_module.read_verilog(args.netlist, cells)
        self.chains = read_chains(args.chains)
        chained = {netlist_name(instance): index for index, chain in enumerate(self.chains)
                   for _, instance, _, _ in chain}
        self.netlist, self.spares = spare_module.split(netlist, cells, chained)
        scan = {}
        for index, chain in enumerate(self.chains):
            position = 0
            for _, instance, _, edge in chain:
                if edge != "latch":
                    scan[netlist_name(instance)] = (index, position)
                position += 1
        self.model = model_module.build(self.netlist, cells, scan, CLOCKS)
        model = self.model
        self.flop_of = {flop.instance: index for index, flop in enumerate(model.flops)}
        for index, chain in enumerate(self.chains):
            for order, instance, clock, edge in chain:
                if edge == "latch":
                    continue
                flop = model.flops[self.flop_of[netlist_name(instance)]]
                if (flop.root, flop.edge) != (clock, edge):
                    fail(f"chain table gives {instance} as {clock} {edge}, the netlist as {flop.root} {flop.edge}")
        for port in list(HELD) + list(SHIFT_PINS) + list(CLOCKS):
            if port not in model.inputs:
                fail(f"the netlist has no input {port}")
        self.free_inputs = [port for port in model.inputs
                            if port not in HELD and port not in CAPTURE_PINS and port not in CLOCKS]
        self.chain_edges = [[edge for _, _, _, edge in chain] for chain in self.chains]
        self.chain_flops = [[self.flop_of[netlist_name(instance)] for _, instance, _, edge in chain if edge != "latch"]
                            for chain in self.chains]
        log(f"netlist {args.netlist}: {len(self.netlist.instances)} instances, {len(model.gates)} gates in the model, "
            f"{len(model.flops)} scan flops, {len(model.nonscan)} flops off the chains, {len(model.latches)} latches, "
            f"{len(model.clock_gates)} clock gates, depth {max(model.level) + 1}")
        log(f"spare cells: {self.spares.summary()}")
        for name, reason in self.spares.in_use.items():
            log(f"spare cell in use, counted with the logic: {name}, {reason}")

    def capture_sources(self, procedures, inputs, states):
        """Sources for one batch. procedures gives each lane's procedure, inputs maps a free input to its word and
        states holds one word per scan flop. Lanes past the list repeat its last procedure."""
        model = self.model
        sources = {}
        lanes = {name: 0 for name in PROCEDURES}
        for lane, name in enumerate(procedures):
            lanes[name] |= 1 << lane
        last = procedures[-1]
        lanes[last] |= ALL & ~((1 << len(procedures)) - 1)
        pins = dict(HELD)
        pins.update(CAPTURE_PINS)
        for clock in CLOCKS:
            pins[clock] = 0
        for port, value in pins.items():
            if port in model.inputs:
                ones = ALL if value else 0
                for name, procedure in PROCEDURES.items():
                    if port in procedure["pins"]:
                        mask = lanes[name]
                        ones = (ones & ~mask) | (mask if procedure["pins"][port] else 0)
                sources[model.inputs[port]] = (ones, ALL & ~ones)
        for key, net in model.captures.items():
            ones = 0
            for name, procedure in PROCEDURES.items():
                if key in procedure["captures"]:
                    ones |= lanes[name]
            sources[net] = (ones, ALL & ~ones)
        for port, word in inputs.items():
            sources[model.inputs[port]] = word
        for index, word in enumerate(states):
            if word is not None:
                sources[model.flops[index].state] = word
        return sources


def single_frame_check(design):
    """Every flop of one procedure must take its next state from values before the procedure's first edge. The
    falling-edge flops of the ADC procedure capture after its rising edge, so nothing they read may come from a
    rising-edge flop of the same clock."""
    model = design.model
    for name, procedure in PROCEDURES.items():
        captures = procedure["captures"]
        if len(captures) < 2:
            continue
        first = {index for index, flop in enumerate(model.flops) if f"{flop.root}:{flop.edge}" == captures[0]}
        for index, flop in enumerate(model.flops):
            if f"{flop.root}:{flop.edge}" not in captures[1:]:
                continue
            gate = model.gates[flop.next_gate]
            stack = [net for net in gate.inputs if net != flop.state]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                kind, what = model.driver[net]
                if kind == "state" and what in first:
                    fail(f"procedure {name}: {flop.instance} reads {model.flops[what].instance}, which captures "
                         f"on an earlier edge of the same procedure")
                if kind == "gate":
                    stack.extend(model.gates[what].inputs)


# MODES
def mode_constants(design, engine, mode):
    """Three-valued values of every net with the free inputs and the scan flops at X."""
    model = design.model
    sources = {}
    if mode == "shift":
        pins = dict(HELD)
        pins.update(SHIFT_PINS)
        for clock in CLOCKS:
            pins[clock] = 0
        for port, value in pins.items():
            sources[model.inputs[port]] = (ALL if value else 0, 0 if value else ALL)
    else:
        sources = design.capture_sources([mode], {}, [None] * len(model.flops))
    engine.good(sources)
    nets = list(range(len(model.net_names)))
    high, low = engine.values(nets)
    return [1 if h & 1 else (0 if l & 1 else 2) for h, l in zip(high, low)]


def scan_ports(design, constant):
    """The scan-in port of each chain and the scan-out port, found by walking the shift-mode path."""
    model = design.model
    port_of_net = {net: port for port, net in model.inputs.items()}
    output_of_net = {}
    for port, net in model.outputs.items():
        output_of_net.setdefault(net, port)
    scan_in, scan_out = [], []
    for chain, flops in zip(design.chains, design.chain_flops):
        first = model.flops[flops[0]]
        gate = model.gates[first.next_gate]
        net = gate.inputs[gate.pins.index("SCD")] if "SCD" in gate.pins else None
        found = None
        for _ in range(1000):
            if net is None:
                break
            kind, what = model.driver[net]
            if kind == "input":
                found = what
                break
            if kind != "gate" or len(model.gates[what].inputs) != 1:
                break
            net = model.gates[what].inputs[0]
        if found is None:
            fail(f"no scan-in port found for the chain of {first.instance}")
        scan_in.append(found)
        # The last flop's output may also feed functional logic that passes it in shift mode, so every sensitized
        # path is followed, breadth first, to the first output port.
        frontier = [model.flops[flops[-1]].state]
        seen = set(frontier)
        found = None
        for _ in range(1000):
            if not frontier:
                break
            reached = [output_of_net[net] for net in frontier if net in output_of_net]
            if reached:
                found = reached[0]
                break
            passing = []
            for net in frontier:
                for reader, pin in model.readers[net]:
                    gate = model.gates[reader]
                    if gate.role not in ("cell", "pad"):
                        continue
                    values = [constant[input_net] for input_net in gate.inputs]
                    trial = list(values)
                    trial[pin] = 0
                    low = model_module.run_program(model.programs[gate.program], trial)
                    trial[pin] = 1
                    high = model_module.run_program(model.programs[gate.program], trial)
                    if low != 2 and high != 2 and low != high and gate.output not in seen:
                        seen.add(gate.output)
                        passing.append(gate.output)
            frontier = passing
        if found is None:
            fail(f"no scan-out port found for the chain ending in {model.flops[flops[-1]].instance}")
        scan_out.append(found)
    return scan_in, scan_out


def classify_structure(design, faults, representatives, constants, strobed, log):
    """Marks faults that no mode can activate or observe. Returns the modes in which each can act. strobed holds the
    nets of the scan-out ports, the only outputs that the tester compares."""
    model = design.model
    scan_states = [flop.state for flop in model.flops]
    observed = {}
    for mode, constant in constants.items():
        roots = [model.gates[flop.next_gate].output for flop in model.flops] + scan_states
        if mode == "shift":
            roots += strobed
        observed[mode] = fault_module.observable_pins(model, constant, roots)
    tied = mode_constants_free(design)
    reach = forward_reach(design)
    status = {}
    acting = {}
    for representative in representatives:
        fault = faults[representative]
        if not fault.sites:
            status[representative] = ("untestable", "TAP domain, off the chains" if fault.note == "off the chains"
                                      else "unobservable, clock of SRAMs or of flops off the chains only")
            continue
        modes = set()
        activated = False
        for mode, constant in constants.items():
            observed_net, observed_pin = observed[mode]
            for site in fault.sites:
                net = site[1] if site[0] == model_module.STEM else model.gates[site[1]].inputs[site[2]]
                value = site[-1]
                if constant[net] != value:
                    activated = True
                if fault_module.effective(site, constant, observed_net, observed_pin, model):
                    modes.add(mode)
        acting[representative] = modes
        if modes or len(fault.sites) > 1:
            continue
        site = fault.sites[0]
        net = site[1] if site[0] == model_module.STEM else model.gates[site[1]].inputs[site[2]]
        if not activated:
            reason = "tied by a constant cell" if tied[net] == site[-1] else "held constant by the test-mode pins"
        else:
            reason = {"black": "unobservable, reaches only SRAM inputs", "tap": "TAP domain, reaches only flops off "
                      "the chains", "scan": "unobservable, blocked by the test-mode pins"}[reach[net]]
        status[representative] = ("untestable", reason)
    counts = collections.Counter(reason for _, reason in status.values())
    log("structural classes: " + ", ".join(f"{reason} {count}" for reason, count in sorted(counts.items())))
    return status, acting, observed["shift"]


def shift_masks(design, constant, observed_net, observed_pin):
    """Flags for the shift simulation: the gates whose output shift can observe, the gates that drive their inputs
    held constant in shift, and the gate inputs shift does not block, in the engine's order of inputs."""
    model = design.model
    base = bytearray(len(model.gates))
    observable = bytearray()
    for index, gate in enumerate(model.gates):
        if observed_net[gate.output] or gate.role in ("next", "latch", "capture"):
            base[index] = 1
        for position in range(len(gate.inputs)):
            observable.append(1 if (index, position) in observed_pin else 0)

    # A constant input that no single pin change can reach is still needed, or the simulation leaves it X. Both
    # enable pins of a clock gate held at 1 in test mode are such a case.
    stack = [index for index in range(len(model.gates)) if base[index]]
    while stack:
        for net in model.gates[stack.pop()].inputs:
            kind, driver = model.driver[net]
            if kind == "gate" and not base[driver] and constant[net] != model_module.X:
                base[driver] = 1
                stack.append(driver)
    return base, observable


def shift_reach(design, sites, observed_pin, strobed):
    """The chain elements and scan-outs whose shift behaviour a fault can change, through pins that shift mode does
    not block."""
    model = design.model
    outputs = set(strobed)
    found = set()
    stack = []
    seen = set()
    for site in sites:
        if site[0] == model_module.STEM:
            stack.append(site[1])
        elif (site[1], site[2]) in observed_pin:
            stack.append(("gate", site[1]))
    while stack:
        item = stack.pop()
        if isinstance(item, tuple):
            gate = model.gates[item[1]]
            if gate.role == "next":
                found.add(("flop", item[1]))
                continue
            item = gate.output
        if item in seen:
            continue
        seen.add(item)
        if item in outputs:
            found.add(("out", item))
        for reader, pin in model.readers[item]:
            if (reader, pin) in observed_pin:
                stack.append(("gate", reader))
    return found


def mode_constants_free(design):
    """Values with every input at X: what only constant cells decide."""
    model = design.model
    values = [2] * len(model.net_names)
    for index in model.order:
        gate = model.gates[index]
        values[gate.output] = model_module.run_program(model.programs[gate.program],
                                                       [values[net] for net in gate.inputs])
    return values


def forward_reach(design):
    """For every net: scan if some path reaches a scan flop or an output, tap if only flops off the chains, black if
    only macro inputs or nothing."""
    model = design.model
    rank = {"black": 0, "tap": 1, "scan": 2}
    reach = ["black"] * len(model.net_names)
    for flop in model.flops:
        reach[flop.state] = "scan"
    for net in model.outputs.values():
        reach[net] = "scan"
    # The pins of the flops off the chains are marked first, so that the logic in front of them is TAP domain too.
    for flop in model.nonscan:
        for pin, net in flop.pins.items():
            if rank[reach[net]] < rank["tap"]:
                reach[net] = "tap"
    for index in reversed(model.order):
        gate = model.gates[index]
        if gate.role == "next":
            here = "scan"
        elif gate.role == "held":
            here = "tap"
        else:
            here = reach[gate.output]
        for net in gate.inputs:
            if rank[here] > rank[reach[net]]:
                reach[net] = here
    return reach


# PATTERNS
class Pattern:
    __slots__ = ("procedure", "inputs", "states")

    def __init__(self, procedure, inputs, states):
        self.procedure = procedure
        self.inputs = inputs
        self.states = states


def pack(design, patterns):
    """Words for up to 64 patterns."""
    inputs = {}
    for port in design.free_inputs:
        ones = zeros = 0
        for lane, pattern in enumerate(patterns):
            if pattern.inputs[port]:
                ones |= 1 << lane
            else:
                zeros |= 1 << lane
        inputs[port] = (ones, zeros)
    flops = len(design.model.flops)
    states = []
    columns = [pattern.states for pattern in patterns]
    for index in range(flops):
        ones = 0
        for lane, column in enumerate(columns):
            if (column >> index) & 1:
                ones |= 1 << lane
        valid = (1 << len(patterns)) - 1
        states.append((ones, valid & ~ones))
    return inputs, states


class Simulator:
    """Fault simulation of pattern batches, with the detecting pattern kept for each fault."""

    def __init__(self, design, engine):
        self.design = design
        self.engine = engine

    def run(self, patterns, active):
        design = self.design
        detected = {}
        for start in range(0, len(patterns), 64):
            batch = patterns[start:start + 64]
            inputs, states = pack(design, batch)
            sources = design.capture_sources([pattern.procedure for pattern in batch], inputs, states)
            self.engine.good(sources)
            todo = [fault for fault in active if fault not in detected]
            valid = (1 << len(batch)) - 1
            for fault, word in zip(todo, self.engine.simulate(todo, valid)):
                if word:
                    detected[fault] = start + ((word & -word).bit_length() - 1)
        return detected

    def expected(self, patterns):
        """Good next states of every scan flop, per pattern: 0, 1 or 2 for X."""
        design = self.design
        nets = [design.model.gates[flop.next_gate].output for flop in design.model.flops]
        result = []
        for start in range(0, len(patterns), 64):
            batch = patterns[start:start + 64]
            inputs, states = pack(design, batch)
            self.engine.good(design.capture_sources([pattern.procedure for pattern in batch], inputs, states))
            high, low = self.engine.values(nets)
            for lane in range(len(batch)):
                result.append([1 if (h >> lane) & 1 else (0 if (l >> lane) & 1 else 2) for h, l in zip(high, low)])
        return result


def random_pattern(design, generator, procedure):
    inputs = {port: generator.getrandbits(1) for port in design.free_inputs}
    return Pattern(procedure, inputs, generator.getrandbits(len(design.model.flops)))


def random_phase(design, engine, active, generator, log, words, stop_below):
    kept = []
    remaining = set(active)
    order = ["core"] * 52 + ["adc"] * 12
    for word in range(words):
        procedures = list(order)
        if word == 0:
            procedures[-4:] = ["reset"] * 4
        batch = [random_pattern(design, generator, name) for name in procedures]
        inputs, states = pack(design, batch)
        engine.good(design.capture_sources(procedures, inputs, states))
        todo = sorted(remaining)
        useful = {}
        found = 0
        for fault, detected in zip(todo, engine.simulate(todo)):
            if detected:
                lane = (detected & -detected).bit_length() - 1
                useful.setdefault(lane, []).append(fault)
                remaining.discard(fault)
                found += 1
        for lane in sorted(useful):
            kept.append(batch[lane])
        log(f"random word {word + 1}: {found} faults detected, {len(useful)} patterns kept, {len(remaining)} left")
        if found < stop_below:
            break
    return kept, remaining


# SAT
class Deterministic:
    def __init__(self, design, engine, generator, log, budget, tries):
        from pysat.solvers import Solver
        self.Solver = Solver
        self.design = design
        self.engine = engine
        self.generator = generator
        self.log = log
        self.budget = budget
        self.tries = tries
        model = design.model
        self.free_nets = {model.inputs[port] for port in design.free_inputs} | {flop.state for flop in model.flops}
        self.fixed = {}
        for name in PROCEDURES:
            sources = design.capture_sources([name], {}, [None] * len(model.flops))
            self.fixed[name] = {net: (1 if word[0] & 1 else 0) for net, word in sources.items()}

    def solve(self, clauses, assumptions):
        with self.Solver(name="m22", bootstrap_with=clauses) as solver:
            solver.conf_budget(self.budget)
            result = solver.solve_limited(assumptions=assumptions)
            return result, (solver.get_model() if result else None)

    def cnf(self, fault, procedure):
        status, variables, clauses, sources = self.engine.cnf(fault, 64)
        if status == -1:
            return None
        fixed = self.fixed[procedure]
        for net, variable in sources.items():
            if net in fixed:
                clauses.append([variable if fixed[net] else -variable])
        return status, clauses, sources

    def detects(self, fault, procedure, cube, lanes_without=()):
        """Three-valued check of a cube, with lane i + 1 leaving out lanes_without[i]."""
        model = self.design.model
        sources = self.design.capture_sources([procedure], {}, [None] * len(model.flops))
        position = {net: index + 1 for index, net in enumerate(lanes_without)}
        for net, value in cube.items():
            mask = ALL
            if net in position:
                mask &= ~(1 << position[net])
            sources[net] = (mask, 0) if value else (0, mask)
        self.engine.good(sources)
        return self.engine.simulate([fault])[0]

    def minimize(self, fault, procedure, cube, keep):
        names = sorted(net for net in cube if net not in keep)
        for start in range(0, len(names), 63):
            chunk = [net for net in names[start:start + 63] if net in cube]
            word = self.detects(fault, procedure, cube, chunk)
            if not word & 1:
                return None
            drop = [net for index, net in enumerate(chunk) if (word >> (index + 1)) & 1]
            while drop:
                trial = {net: value for net, value in cube.items() if net not in drop}
                if self.detects(fault, procedure, trial) & 1:
                    cube = trial
                    break
                drop = drop[:len(drop) // 2]
        return cube

    def test(self, fault, procedures, open_cubes):
        """Returns detected, untestable (no procedure can detect it), aborted or unobserved."""
        outcome = "untestable"
        for procedure in procedures:
            built = self.cnf(fault, procedure)
            if built is None:
                continue
            limited, clauses, sources = built
            free = [net for net in sources if net in self.free_nets]
            candidates = [entry for entry in reversed(open_cubes) if entry[0] == procedure][:self.tries]
            for entry in candidates:
                cube = entry[1]
                assumptions = [sources[net] if cube[net] else -sources[net] for net in cube if net in sources]
                result, solution = self.solve(clauses, assumptions)
                if not result:
                    continue
                values = {abs(literal): literal > 0 for literal in solution}
                merged = dict(cube)
                for net in free:
                    merged.setdefault(net, int(values.get(sources[net], False)))
                smaller = self.minimize(fault, procedure, merged, set(cube))
                if smaller is not None:
                    entry[1] = smaller
                    return "detected"
            result, solution = self.solve(clauses, [])
            if result is None:
                outcome = "aborted"
                continue
            if not result:
                if limited:
                    # the nearest observations were not enough, so the proof needs all of them
                    status, variables, clauses, sources = self.engine.cnf(fault, 0)
                    fixed = self.fixed[procedure]
                    for net, variable in sources.items():
                        if net in fixed:
                            clauses.append([variable if fixed[net] else -variable])
                    free = [net for net in sources if net in self.free_nets]
                    result, solution = self.solve(clauses, [])
                    if result is None:
                        outcome = "aborted"
                        continue
                    if not result:
                        continue
                else:
                    continue
            values = {abs(literal): literal > 0 for literal in solution}
            cube = {net: int(values.get(sources[net], False)) for net in free}
            smaller = self.minimize(fault, procedure, cube, set())
            if smaller is None:
                outcome = "x-dependent" if outcome == "untestable" else outcome
                continue
            open_cubes.append([procedure, smaller])
            return "detected"
        return outcome

    def fill(self, procedure, cube):
        design = self.design
        model = design.model
        inputs = {port: self.generator.getrandbits(1) for port in design.free_inputs}
        for port in design.free_inputs:
            net = model.inputs[port]
            if net in cube:
                inputs[port] = cube[net]
        states = self.generator.getrandbits(len(model.flops))
        for index, flop in enumerate(model.flops):
            if flop.state in cube:
                if cube[flop.state]:
                    states |= 1 << index
                else:
                    states &= ~(1 << index)
        return Pattern(procedure, inputs, states)


def deterministic_phase(design, engine, remaining, acting, generator, log, args):
    solver = Deterministic(design, engine, generator, log, args.conflicts, args.merge_tries)
    simulator = Simulator(design, engine)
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
            procedure, cube = open_cubes.pop(0)
            pending.append(solver.fill(procedure, cube))
        if len(pending) >= 64 or (count == 0 and pending):
            detected = simulator.run(pending, sorted(remaining))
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
        if args.deterministic_faults and tried >= args.deterministic_faults:
            outcome[fault] = "over the limit"
            continue
        procedures = [name for name in ("core", "adc", "reset") if name in acting.get(fault, ())]
        if not procedures:
            continue
        tried += 1
        result = solver.test(fault, procedures, open_cubes)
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


def compact(design, engine, patterns, active, log):
    """Reverse-order fault simulation: a pattern stays only if it detects a fault that no later pattern does."""
    simulator = Simulator(design, engine)
    reverse = list(reversed(patterns))
    detected = simulator.run(reverse, sorted(active))
    used = sorted(set(detected.values()))
    kept = [reverse[index] for index in reversed(used)]
    log(f"compaction: {len(patterns)} patterns, {len(kept)} kept")
    return kept


# CHAIN TEST
def chain_test_plan(design, scan_in, scan_out, load_bits, next_bits, cycles):
    model = design.model
    pins = dict(HELD)
    pins.update(SHIFT_PINS)
    for clock in CLOCKS:
        pins[clock] = 0
    for port in model.inputs:
        if port not in pins and port not in scan_in:
            pins[port] = IDLE.get(port, 0)
    fixed = [(model.inputs[port], value) for port, value in pins.items()]
    rise = [net for key, net in model.captures.items() if key.endswith(":rise")]
    fall = [net for key, net in model.captures.items() if key.endswith(":fall")]
    latches = model.latches
    plan = [2 * cycles, len(scan_in), len(fixed), len(rise), len(fall), len(scan_out), cycles, 2 * cycles,
            len(latches)]
    plan += [model.inputs[port] for port in scan_in]
    plan += [net for net, _ in fixed] + [value for _, value in fixed]
    plan += rise + fall
    plan += [model.outputs[port] for port in scan_out]
    plan += [latch.gate for latch in latches] + [latch.state_program for latch in latches]
    plan += [model.gates[latch.gate].output for latch in latches]
    inputs = []
    for cycle in range(2 * cycles):
        for chain in range(len(scan_in)):
            bits = load_bits[chain] if cycle < cycles else next_bits[chain]
            inputs.append(int(bits[cycle % cycles]))
    return plan, inputs


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", nargs="+", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-words", type=int, default=64)
    parser.add_argument("--random-stop", type=int, default=20)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--merge-tries", type=int, default=4)
    parser.add_argument("--open-cubes", type=int, default=8)
    parser.add_argument("--deterministic-seconds", type=float, default=0)
    parser.add_argument("--deterministic-faults", type=int, default=0, help="try at most this many faults by SAT, "
                        "the rest count as not tried; in a quick run it replaces the time limit")
    parser.add_argument("--shift-faults", type=int, default=0, help="simulate at most this many faults over the "
                        "chain test, the rest count as not tried")
    parser.add_argument("--quick", action="store_true", help="bounded run for CI: 16 random words, 60 s of SAT and "
                        "630 faults over the chain test")
    parser.add_argument("--check-only", action="store_true", help="read the netlist and chains, check the spare "
                        "cells, list and collapse the faults, and stop")
    args = parser.parse_args()
    if args.quick:
        args.random_words = min(args.random_words, 16)
        if not args.deterministic_faults:
            args.deterministic_seconds = args.deterministic_seconds or 60
        args.shift_faults = args.shift_faults or 630
    args.lib = args.lib or default_libraries()
    for path in [args.netlist, args.chains] + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)
    log = Log(os.path.join(args.out, "atpg.log"))
    started = time.monotonic()
    generator = random.Random(args.seed)

    try:
        design = Design(args, log)
    except spare_module.SpareError as error:
        for problem in error.problems:
            print(f"ATPG FAIL: spare cell {problem}")
        fail(str(error))
    except netlist_module.NetlistError as error:
        fail(str(error))
    single_frame_check(design)
    model = design.model

    try:
        faults, clocks = fault_module.fault_list(model, design.cells, design.netlist)
    except netlist_module.NetlistError as error:
        fail(str(error))
    classes = fault_module.collapse(model, design.cells, faults, clocks)
    representative_of = [classes.find(index) for index in range(len(faults))]
    members = collections.Counter(representative_of)
    representatives = sorted(members)
    log(f"faults: {len(faults)} on {len({fault.instance for fault in faults})} cells, {len(representatives)} after "
        f"collapsing; left out: {dict(model.left_out)}")
    if args.check_only:
        for name, reason in design.spares.in_use.items():
            print(f"ATPG SPARE IN USE: {name} {reason}; counted with the logic")
        in_use = sum(1 for fault in faults if fault.instance in design.spares.in_use)
        print(f"ATPG CHECK DONE: logic {len(representatives)} faults after collapsing, {len(faults)} in all, {in_use} "
              f"of them on spare cells in use; spare cells {design.spares.summary()}")
        return
    engine = engine_module.Engine(model, os.path.join(args.out, "lib"), args.threads)
    engine.set_faults([faults[index].sites for index in representatives])
    engine_index = {fault: index for index, fault in enumerate(representatives)}

    constants = {mode: mode_constants(design, engine, mode) for mode in ("core", "adc", "reset", "shift")}
    scan_in, scan_out = scan_ports(design, constants["shift"])
    log(f"chains: scan-in {scan_in}, scan-out {scan_out}")
    strobed = [model.outputs[port] for port in scan_out]
    status, acting, (shift_nets, shift_observed) = classify_structure(design, faults, representatives, constants,
                                                                       strobed, log)
    base, observable = shift_masks(design, constants["shift"], shift_nets, shift_observed)
    log(f"shift mode needs {sum(base)} of {len(model.gates)} gates")
    capture_active = [engine_index[fault] for fault in representatives
                      if fault not in status and acting[fault] & {"core", "adc", "reset"}]
    acting_index = {engine_index[fault]: modes for fault, modes in acting.items()}

    # RANDOM AND DETERMINISTIC PATTERNS
    random_patterns, left = random_phase(design, engine, capture_active, generator, log, args.random_words,
                                         args.random_stop)
    sat_patterns, outcome = deterministic_phase(design, engine, left, acting_index, generator, log, args)
    log(f"deterministic: {len(sat_patterns)} patterns; outcomes " +
        ", ".join(f"{key} {value}" for key, value in sorted(collections.Counter(outcome.values()).items())))
    final = compact(design, engine, random_patterns + sat_patterns, capture_active, log)

    # FINAL GRADING
    simulator = Simulator(design, engine)
    detected = simulator.run(final, capture_active)
    timings = [pattern_module.ChainTiming(edges) for edges in design.chain_edges]
    cycles = pattern_module.shift_cycles(timings)
    maps = [pattern_module.ChainMap(edges, cycles) for edges in design.chain_edges]
    chain_test = ["0011" * (cycles // 4 + 1) for _ in design.chains]
    chain_test = [bits[:cycles] for bits in chain_test]
    expected = simulator.expected(final)
    records = build_records(design, maps, final, expected, chain_test, cycles)

    plan, inputs = chain_test_plan(design, scan_in, scan_out, chain_test, records[1]["load"] if len(records) > 1
                                   else chain_test, cycles)
    strobes = engine.shift_good(plan, inputs, base, observable, cycles * len(scan_out))
    mismatch = 0
    for chain in range(len(scan_out)):
        want = records[0]["unload"][chain]
        for cycle in range(cycles):
            seen = strobes[cycle * len(scan_out) + chain]
            if want[cycle] != "X" and seen != int(want[cycle]):
                mismatch += 1
    if mismatch:
        for chain in range(len(scan_out)):
            seen = "".join("01X"[strobes[cycle * len(scan_out) + chain]] for cycle in range(cycles))
            log(f"chain {chain} strobed  {seen[:80]}")
            log(f"chain {chain} expected {records[0]['unload'][chain][:80]}")
        fail(f"the chain test does not shift through the netlist as the chain table says ({mismatch} strobes)")
    log(f"chain test shifts through all {len(scan_out)} chains as expected, {cycles} cycles")

    # A fault that changes one chain element only, and makes it a constant whatever the state, turns the whole
    # unload of its chain into that constant, which the chain test sees. Other faults that act in shift are
    # simulated over the chain test cycle by cycle.
    pins = dict(HELD)
    pins.update(SHIFT_PINS)
    for clock in CLOCKS:
        pins[clock] = 0
    sources = {model.inputs[port]: (ALL if value else 0, 0 if value else ALL) for port, value in pins.items()}
    for net in model.captures.values():
        sources[net] = (ALL, 0)
    engine.good(sources)
    constant_in_shift = set()
    shift_candidates = []
    reaches = {}
    hold = set()
    for fault in representatives:
        index = engine_index[fault]
        if index in detected or fault in status or "shift" not in acting[fault]:
            continue
        sites = faults[fault].sites
        if sites and all(site[0] == model_module.PIN and model.gates[site[1]].role == "next" and
                         model.gates[site[1]].pins[site[2]] == "@capture" for site in sites):
            hold.add(index)
            continue
        reach = shift_reach(design, sites, shift_observed, strobed)
        reaches[index] = reach
        if len(reach) == 1:
            kind, where = next(iter(reach))
            net = model.gates[where].output if kind == "flop" else where
            if engine.faulty(index, [net])[0] != 2:
                constant_in_shift.add(index)
                continue
        shift_candidates.append(index)
    log(f"chain test: {len(constant_in_shift)} faults fix one element, {len(hold)} stop elements, "
        f"{len(shift_candidates)} to simulate")
    skipped = set()
    if args.shift_faults and len(shift_candidates) > args.shift_faults:
        skipped = set(shift_candidates[args.shift_faults:])
        shift_candidates = shift_candidates[:args.shift_faults]
    shift_seen = engine.shift(plan, inputs, base, observable, shift_candidates)
    chain_detected = {fault for fault, seen in zip(shift_candidates, shift_seen) if seen}
    log(f"chain test: {len(chain_detected)} of {len(shift_candidates)} seen in simulation")

    # A fault that acts only on next states in shift, and leaves every one of them as it is for all states and
    # inputs, cannot be seen by any shift, so with no capture that sees it either it is redundant.
    shift_fixed = {model.inputs[port]: value for port, value in pins.items()}
    for port in model.inputs:
        if port not in pins and port not in scan_in:
            shift_fixed[model.inputs[port]] = IDLE.get(port, 0)
    for net in model.captures.values():
        shift_fixed[net] = 1
    shift_redundant = set()
    proved = 0
    from pysat.solvers import Solver
    for index in shift_candidates:
        if index in chain_detected or outcome.get(index) not in (None, "untestable"):
            continue
        if any(kind == "out" for kind, _ in reaches[index]):
            continue
        status_cnf, _, clauses, sources = engine.cnf(index, 0)
        if status_cnf == -1:
            continue
        for net, variable in sources.items():
            if net in shift_fixed:
                clauses.append([variable if shift_fixed[net] else -variable])
        with Solver(name="m22", bootstrap_with=clauses) as solver:
            solver.conf_budget(args.conflicts)
            if solver.solve_limited() is False:
                shift_redundant.add(index)
        proved += 1
    log(f"shift: {len(shift_redundant)} of {proved} faults not seen by the chain test leave every next state in "
        f"shift unchanged")

    classes_of = {}
    for fault in representatives:
        index = engine_index[fault]
        if index in detected:
            classes_of[fault] = ("detected", "by capture patterns")
        elif index in chain_detected:
            classes_of[fault] = ("detected", "by the chain test, simulated")
        elif index in constant_in_shift:
            classes_of[fault] = ("detected", "by the chain test, an element stuck")
        elif index in hold:
            classes_of[fault] = ("detected", "by the chain test, flops stop shifting")
        elif fault in status:
            classes_of[fault] = status[fault]
        else:
            result = outcome.get(index)
            capture = acting[fault] & {"core", "adc", "reset"}
            shift = "shift" in acting[fault]
            if not acting[fault]:
                classes_of[fault] = ("not detected", "no site of it acts alone in any mode")
            elif index in skipped:
                classes_of[fault] = ("not detected", "not simulated over the chain test in a quick run")
            elif index in shift_redundant:
                classes_of[fault] = ("untestable", "redundant, SAT proves neither capture nor shift sees it")
            elif result == "untestable" and not shift:
                classes_of[fault] = ("untestable", "redundant, SAT proves no capture detects it")
            elif result == "untestable" or (result is None and not capture):
                classes_of[fault] = ("not detected", "acts only in shift, not seen by the chain test")
            elif result in ("aborted", "x-dependent", "not tried", "over the limit"):
                classes_of[fault] = ("not detected", {"aborted": "SAT aborted at its conflict limit",
                                                      "x-dependent": "the SAT test needs an X source's value",
                                                      "not tried": "not tried in the time limit",
                                                      "over the limit": "not tried, over the SAT fault limit"}[result])
            else:
                classes_of[fault] = ("not detected", "SAT test lost in compaction")

    seconds = time.monotonic() - started
    first_pattern = {fault: detected[engine_index[fault]] + 1 for fault in representatives
                     if engine_index[fault] in detected}
    write_outputs(args, design, faults, representatives, members, classes_of, first_pattern, records, cycles,
                  scan_in, scan_out, seconds, log, len(random_patterns))


# OUTPUTS
def build_records(design, maps, final, expected, chain_test, cycles):
    model = design.model
    records = [{"index": 0, "procedure": "none", "inputs": "", "load": chain_test,
                "unload": [maps[chain].unload_bits(chain_values(maps[chain], chain_test[chain]))
                           for chain in range(len(maps))]}]
    for number, (pattern, values) in enumerate(zip(final, expected), 1):
        load = []
        unload = []
        for chain, flops in enumerate(design.chain_flops):
            position = {}
            observed = {}
            index = 0
            for kind in design.chain_edges[chain]:
                if kind == "latch":
                    index += 1
                    continue
                flop = flops[len(position)]
                position[index] = (pattern.states >> flop) & 1
                observed[index] = values[flop]
                index += 1
            load.append(maps[chain].load_bits(position))
            unload.append(maps[chain].unload_bits(observed))
        inputs = "".join(str(pattern.inputs[port]) for port in design.free_inputs)
        records.append({"index": number, "procedure": pattern.procedure, "inputs": inputs, "load": load,
                        "unload": unload})
    return records


def chain_values(chain_map, bits):
    return {index: int(bits[cycle]) for index, cycle in chain_map.load_cycle.items()}


def write_outputs(args, design, faults, representatives, members, classes_of, first_pattern, records, cycles,
                  scan_in, scan_out, seconds, log, random_count):
    model = design.model
    spares = design.spares
    collapsed = collections.Counter()
    full = collections.Counter()
    for fault in representatives:
        collapsed[classes_of[fault]] += 1
        full[classes_of[fault]] += members[fault]

    def coverage(counter):
        total = sum(counter.values())
        detected = sum(count for (kind, _), count in counter.items() if kind == "detected")
        untestable = sum(count for (kind, _), count in counter.items() if kind == "untestable")
        return total, detected, untestable, 100.0 * detected / max(total - untestable, 1), \
            100.0 * detected / max(total, 1)

    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as out:
        out.write(f"netlist {os.path.abspath(args.netlist)}\nchains {os.path.abspath(args.chains)}\n")
        out.write(f"seed {args.seed}, threads {args.threads}, {seconds:.1f} s"
                  f"{', quick run' if args.quick else ''}\n\n")
        out.write(f"{'class':<14} {'reason':<58} {'collapsed':>10} {'all':>10}\n")
        for key in sorted(full, key=lambda item: (["detected", "untestable", "not detected"].index(item[0]),
                                                  item[1])):
            out.write(f"{key[0]:<14} {key[1]:<58} {collapsed[key]:>10} {full[key]:>10}\n")
        out.write("\n")
        for label, counter in (("collapsed", collapsed), ("all", full)):
            total, detected, untestable, test, fault = coverage(counter)
            out.write(f"{label}: {total} faults, {detected} detected, {untestable} untestable, "
                      f"test coverage {test:.2f}%, fault coverage {fault:.2f}%\n")
        out.write(f"spare cells: {spares.summary()}{', in neither coverage' if spares.instances else ''}\n")
        out.write(f"patterns: {len(records)} ({len(records) - 1} capture patterns and the chain test), "
                  f"{cycles} shift cycles each\n")
        out.write(f"left out of the fault list: {', '.join(f'{count} {name}' for name, count in sorted(model.left_out.items()))}, "
                  f"and every pad and SRAM pin\n")
        notes = [f"Spare cells are the instances named {spare_module.NAME_TEXT}. Each must be a cell of the spare "
                 f"kit or a tie cell and must be off the scan chains, or the run fails. Their faults are listed and "
                 f"collapsed as the logic's are, then kept out of the table above and out of both coverages. A spare "
                 f"cell that drives a net outside the spare cells is in use, and it is counted with the logic."]
        if spares.logic_inputs:
            notes.append(f"{spares.logic_inputs} input pins of spare cells read nets of the logic. Their cells drive "
                         f"nothing outside the spare cells, so they stay spare.")
        out.write("\n" + "\n".join(textwrap.fill(note, 118) for note in notes) + "\n")
        if spares.in_use:
            in_use = sum(1 for fault in faults if fault.instance in spares.in_use)
            out.write(f"Spare cells in use, counted with the logic ({in_use} of its faults before collapsing):\n")
            for name, reason in spares.in_use.items():
                out.write(f"  {name}: {reason}\n")
    with open(os.path.join(args.out, "faults.txt"), "w") as out:
        out.write("# one collapsed class a line: instance, pin, stuck-at value, class, class size, first detecting "
                  "pattern or -, reason\n")
        for fault in representatives:
            kind, reason = classes_of[fault]
            item = faults[fault]
            out.write(f"{item.instance} {item.pin} {item.value} {kind.replace(' ', '_')} {members[fault]} "
                      f"{first_pattern.get(fault, '-')} {reason}\n")
        for fault, size in sorted(spares.members.items()):
            item = spares.faults[fault]
            out.write(f"{item.instance} {item.pin} {item.value} spare {size} - spare cell, in neither coverage\n")

    header = pattern_header()
    protocol = pattern_protocol(design, cycles, scan_in, scan_out)
    pattern_module.write_patterns(os.path.join(args.out, "patterns.txt"), header, protocol, records)
    for label, counter in (("collapsed", collapsed), ("all", full)):
        total, detected, untestable, test, fault = coverage(counter)
        log(f"{label}: {total} faults, {detected} detected, {untestable} untestable, test coverage {test:.2f}%, "
            f"fault coverage {fault:.2f}%")
    for key in sorted(collapsed):
        log(f"  {key[0]}: {key[1]}: {collapsed[key]} ({full[key]} uncollapsed)")
    log(f"  spare cells, in neither coverage: {spares.collapsed} ({spares.uncollapsed} uncollapsed)")
    log(f"ATPG DONE: {len(records)} patterns ({random_count} random kept), {cycles} shift cycles each, "
        f"{seconds:.1f} s, report {report}")


def pattern_header():
    return [
        "Stuck-at scan patterns of trg_chip, written by checks/atpg/generate.py. Do not edit.",
        "Format: Peel-TRG hand-off notes, Scan patterns. Lines with a key and its values give the protocol, then each pattern",
        "gives its procedure, its free inputs in capture, the bits shifted in per chain and the bits expected at",
        "the scan-outs while the next pattern shifts in, in shift-cycle order (X: do not compare).",
        "Pattern 0 is the chain test: no capture, its unload is its load.",
    ]


def pattern_protocol(design, cycles, scan_in, scan_out):
    model = design.model
    shift = dict(HELD)
    shift.update(SHIFT_PINS)
    capture = dict(HELD)
    capture.update(CAPTURE_PINS)
    lines = [("design", design.netlist.module), ("fault_model", "stuck_at"), ("shift_period_ns", "40"),
             ("shift_cycles", str(cycles)), ("capture_cycles", "3")]
    for chain, (port_in, port_out) in enumerate(zip(scan_in, scan_out)):
        lines.append(("chain", f"{chain} {port_in} {port_out} {len(design.chain_flops[chain])}"))
    pins_shift = []
    pins_capture = []
    for port in model.inputs:
        if port in CLOCKS:
            pins_shift.append(f"{port}=C")
            pins_capture.append(f"{port}=0")
        elif port in scan_in:
            pins_shift.append(f"{port}=S")
            pins_capture.append(f"{port}=P")
        elif port in shift:
            pins_shift.append(f"{port}={shift[port]}")
            pins_capture.append(f"{port}={capture[port]}")
        else:
            pins_shift.append(f"{port}={IDLE.get(port, 0)}")
            pins_capture.append(f"{port}=P")
    lines.append(("pins_shift", " ".join(pins_shift)))
    lines.append(("pins_capture", " ".join(pins_capture)))
    lines.append(("capture_inputs", " ".join(design.free_inputs)))
    lines.append(("outputs", " ".join(f"{port}={'S' if port in scan_out else 'X'}" for port in model.outputs)))
    lines.append(("waveform_shift", "inputs 0 strobe 5 clocks_rise 10 clocks_fall 30"))
    # scan_enable and the inputs change at the starts of the first and third capture cycles, in ns from the start
    # of the second, in which the procedures pulse.
    lines.append(("waveform_capture", "inputs -40 scan_enable_fall -40 scan_enable_rise 40"))
    lines.append(("procedure", "none"))
    lines.append(("procedure", "core core_clk rise 10 fall 30"))
    lines.append(("procedure", "adc adc_clk rise 10 fall 30"))
    lines.append(("procedure", "reset rst_n fall 10 rise 30"))
    return lines


if __name__ == "__main__":
    main()
