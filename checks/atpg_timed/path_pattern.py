import argparse
import itertools
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "atpg"))

import engine as engine_module  # noqa: E402
import generate  # noqa: E402
import model as model_module  # noqa: E402
import netlist as netlist_module  # noqa: E402
import patterns as pattern_module  # noqa: E402
import spares as spare_module  # noqa: E402
import transition  # noqa: E402
from generate import Log  # noqa: E402
from model import X  # noqa: E402

ROBUST = "robust"
NON_ROBUST = "non-robust"


def fail(message):
    print(f"TIMED FAIL: {message}")
    sys.exit(1)


class PathError(Exception):
    pass


# PATHS
class Path:
    def __init__(self, number, slack, need):
        self.number = number
        self.slack = slack
        self.need = need
        self.pins = []

    def describe(self):
        (start, start_pin, edge), (end, end_pin, _) = self.pins[0], self.pins[-1]
        return (f"path {self.number} from {start}/{start_pin} ({edge}) to {end}/{end_pin}, slack {self.slack:.3f} ns, "
                f"need {self.need:.3f} ns")


def read_paths(path):
    if not os.path.isfile(path):
        fail(f"missing path file {path}")
    paths = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "path" and len(words) == 6 and words[2] == "slack" and words[4] == "need":
                    paths.append(Path(int(words[1]), float(words[3]), float(words[5])))
                    continue
            except ValueError:
                pass
            if len(words) != 2 or "/" not in words[0] or words[1] not in ("rise", "fall") or not paths:
                fail(f"{path}:{number}: cannot parse line")
            instance, pin = words[0].rsplit("/", 1)
            paths[-1].pins.append((instance, pin, words[1]))
    if not paths:
        fail(f"{path} lists no paths")
    for item in paths:
        if len(item.pins) < 2 or len(item.pins) % 2:
            fail(f"{path}: path {item.number} has {len(item.pins)} pins, not a start, input and output pairs and an "
                 f"end")
    return paths


class Stage:
    """One cell of the path: its gate in the model, the position of the path's input, and the values of that input
    before and after the launch edge."""

    def __init__(self, gate, position, before, after):
        self.gate = gate
        self.position = position
        self.before = before
        self.after = after


class Mapped:
    def __init__(self):
        self.start = None
        self.start_net = None
        self.end = None
        self.nets = []
        self.stages = []
        self.last = None


def map_path(design, path, pin_net):
    """The path's flops, the nets it passes with their values after the launch edge, and its cells as gates."""
    model = design.model
    mapped = Mapped()
    instance, pin, edge = path.pins[0]
    if instance not in design.flop_of:
        raise PathError(f"{path.describe()}: the start {instance} is no scan flop")
    mapped.start = design.flop_of[instance]
    flop = model.flops[mapped.start]
    if (flop.root, flop.edge) != ("core_clk", "rise"):
        raise PathError(f"{path.describe()}: the start {instance} is clocked by {flop.root} {flop.edge}")
    net = pin_net(instance, pin)
    if net != flop.state:
        raise PathError(f"{path.describe()}: {instance}/{pin} is not the flop's state in the model")
    mapped.start_net = net
    value = int(edge == "rise")
    mapped.nets.append((net, value))
    for (instance, pin, edge), (other, output, output_edge) in zip(path.pins[1:-1:2], path.pins[2:-1:2]):
        where = f"{path.describe()}: {instance}/{pin}"
        if other != instance:
            raise PathError(f"{where} is followed by {other}/{output}, not an output of the same cell")
        if pin_net(instance, pin) != net or int(edge == "rise") != value:
            raise PathError(f"{where} is not on the net and edge before it")
        driver = model.driver[pin_net(other, output)]
        if driver[0] != "gate" or model.gates[driver[1]].instance != instance:
            raise PathError(f"{where}: {output} is not driven by a gate of the cell in the model")
        gate = model.gates[driver[1]]
        if pin not in gate.pins or gate.inputs[gate.pins.index(pin)] != net:
            raise PathError(f"{where} is no input of the gate that drives {output}")
        mapped.stages.append(Stage(driver[1], gate.pins.index(pin), 1 - value, value))
        net = gate.output
        value = int(output_edge == "rise")
        mapped.nets.append((net, value))
    instance, pin, edge = path.pins[-1]
    if instance not in design.flop_of:
        raise PathError(f"{path.describe()}: the end {instance} is no scan flop")
    mapped.end = design.flop_of[instance]
    flop = model.flops[mapped.end]
    if (flop.root, flop.edge) != ("core_clk", "rise"):
        raise PathError(f"{path.describe()}: the end {instance} is clocked by {flop.root} {flop.edge}")
    gate = model.gates[flop.next_gate]
    if pin_net(instance, pin) != net or int(edge == "rise") != value or pin not in gate.pins:
        raise PathError(f"{path.describe()}: the end pin {instance}/{pin} is not on the path's last net and edge")
    mapped.last = Stage(flop.next_gate, gate.pins.index(pin), 1 - value, value)
    return mapped


# SENSITIZATION
# A cell passes the path when its output takes another value with the path's input before and after the edge, the
# side inputs held at their values after it (non-robust). For a robust test the output must also keep its old value
# while only the path's input is late, whatever order the side inputs change in, so a side input that changes may
# take either of its two values (each side input is taken to change at most once).
def blocking(model, stage, robust):
    """Side input values that fail the condition, as (after, before) tuples, before None where it is not needed."""
    program = model.programs[model.gates[stage.gate].program]
    count = len(model.gates[stage.gate].inputs)
    sides = [index for index in range(count) if index != stage.position]

    def output(path_value, side_values):
        values = [0] * count
        values[stage.position] = path_value
        for index, value in zip(sides, side_values):
            values[index] = value
        return model_module.run_program(program, values)

    for after in itertools.product((0, 1), repeat=len(sides)):
        final = output(stage.after, after)
        if output(stage.before, after) == final:
            yield sides, after, None
            continue
        if not robust:
            continue
        for before in itertools.product((0, 1), repeat=len(sides)):
            if before != after and output(stage.before, before) == final:
                yield sides, after, before


def passes(model, stage, launch, capture, robust):
    """The condition checked on simulated side values. An X that can reach the output fails it."""
    gate = model.gates[stage.gate]
    sides = [index for index in range(len(gate.inputs)) if index != stage.position]
    after = [capture[gate.inputs[index]] for index in sides]
    before = [launch[gate.inputs[index]] for index in sides]
    program = model.programs[gate.program]

    def output(path_value, side_values):
        values = [0] * len(gate.inputs)
        values[stage.position] = path_value
        for index, value in zip(sides, side_values):
            values[index] = value
        return model_module.run_program(program, values)

    final = output(stage.after, after)
    if X in (final, output(stage.before, after)) or output(stage.before, after) == final:
        return False
    if not robust:
        return True
    choices = [(old,) if old == new else (old, new) for old, new in zip(before, after)]
    return all(output(stage.before, mixed) not in (final, X) for mixed in itertools.product(*choices))


# TWO-FRAME CNF
# The capture frame holds the path's nets and side inputs, and its flop states are tied to the next states of a
# launch frame built on their fan-in, as the transition generator does.
class Builder:
    def __init__(self, design, engine):
        self.design = design
        self.engine = engine
        model = design.model
        self.input_nets = {model.inputs[port] for port in design.free_inputs}
        self.state_flop = {flop.state: index for index, flop in enumerate(model.flops)}
        self.free_nets = self.input_nets | set(self.state_flop)
        sources = design.capture_sources([transition.FRAME], {}, [None] * len(model.flops))
        self.fixed = {net: (1 if word[0] & 1 else 0) for net, word in sources.items()}
        self.next_nets = [model.gates[flop.next_gate].output for flop in model.flops]

    def cnf(self, mapped, robust):
        model = self.design.model
        stages = mapped.stages + [mapped.last]
        sides = []
        for stage in stages:
            gate = model.gates[stage.gate]
            sides += [net for index, net in enumerate(gate.inputs) if index != stage.position]
        nets = list(dict.fromkeys([net for net, _ in mapped.nets] + sides))

        count, clauses, second, variables = self.engine.good_cnf(nets, 0)
        capture = dict(zip(nets, variables))
        capture.update(second)
        states = [net for net in second if net in self.state_flop]
        roots = [self.next_nets[self.state_flop[net]] for net in states] + nets
        _, launch_clauses, first, variables = self.engine.good_cnf(roots, count)
        clauses += launch_clauses
        for net, variable in zip(states, variables):
            clauses += [[-second[net], variable], [second[net], -variable]]
        launch = dict(zip(roots[len(states):], variables[len(states):]))
        launch.update(first)

        for frame in (first, second):
            for net, variable in frame.items():
                if net in self.fixed:
                    clauses.append([variable if self.fixed[net] else -variable])
        for net in self.input_nets & set(first) & set(second):
            clauses += [[-first[net], second[net]], [first[net], -second[net]]]

        def literal(variable, value):
            return variable if value else -variable

        for net, value in mapped.nets:
            clauses += [[literal(capture[net], value)], [literal(launch[net], 1 - value)]]
        for stage in stages:
            gate = model.gates[stage.gate]
            # The flop samples only the final value, so its own next-state gate needs no robust condition.
            strict = robust and stage is not mapped.last
            for positions, after, before in blocking(model, stage, strict):
                clause = [-literal(capture[gate.inputs[index]], value) for index, value in zip(positions, after)]
                if before is not None:
                    clause += [-literal(launch[gate.inputs[index]], old)
                               for index, old, new in zip(positions, before, after) if old != new]
                clauses.append(clause)

        cube_vars = {net: variable for net, variable in first.items() if net in self.free_nets}
        for net, variable in second.items():
            if net in self.input_nets and net not in cube_vars:
                cube_vars[net] = variable
        return clauses, cube_vars

    def explain(self, mapped):
        """Why no two-frame test passes a path: the path's own edges that no state after the launch edge gives
        together, else the cells whose side inputs clash (an unsatisfiable core), else the launch frame."""
        from pysat.solvers import Solver
        model = self.design.model
        stages = mapped.stages + [mapped.last]
        nets = [net for net, _ in mapped.nets]
        for stage in stages:
            gate = model.gates[stage.gate]
            nets += [net for index, net in enumerate(gate.inputs) if index != stage.position]
        nets = list(dict.fromkeys(nets))
        count, clauses, second, variables = self.engine.good_cnf(nets, 0)
        capture = dict(zip(nets, variables))
        capture.update(second)
        for net, variable in second.items():
            if net in self.fixed:
                clauses.append([variable if self.fixed[net] else -variable])
        values = {(capture[net] if value else -capture[net]): (net, value) for net, value in mapped.nets}
        selectors = {}
        for stage in stages:
            gate = model.gates[stage.gate]
            count += 1
            selectors[count] = gate.instance if stage is not mapped.last else f"{gate.instance} (the end flop)"
            for positions, after, _ in blocking(model, stage, False):
                clauses.append([-count] + [-(capture[gate.inputs[index]] if value else -capture[gate.inputs[index]])
                                           for index, value in zip(positions, after)])
        with Solver(name="m22", bootstrap_with=clauses) as solver:
            if not solver.solve(assumptions=list(values)):
                core = solver.get_core() or []
                return ("a false path: no state gives the path's own edges together, since these nets cannot take "
                        "their values after the edge at once: " + ", ".join(
                            f"{model.net_names[values[literal][0]]} at {values[literal][1]}"
                            for literal in core if literal in values))
            if not solver.solve(assumptions=list(values) + list(selectors)):
                core = solver.get_core() or []
                held = [f"{model.net_names[values[literal][0]]} at {values[literal][1]}" for literal in core
                        if literal in values]
                return ("a false path: no state holds every side input at a value that passes the path; these cells "
                        "clash: " + ", ".join(selectors[literal] for literal in core if literal in selectors)
                        + (", with the path's own " + ", ".join(held) if held else ""))
        return "one state after the launch edge passes the path, but no launch from a loaded state reaches such a state"


# SIMULATION
def frames(design, engine, pattern, nets):
    """Values of the nets before and after the launch edge, 0, 1 or X, and the captured flop states."""
    model = design.model
    inputs, states = generate.pack(design, [pattern])

    def value(high, low):
        return 1 if high & 1 else (0 if low & 1 else X)

    engine.good(design.capture_sources([transition.FRAME], inputs, states))
    high, low = engine.values(nets)
    launch = {net: value(h, l) for net, h, l in zip(nets, high, low)}
    next_nets = [model.gates[flop.next_gate].output for flop in model.flops]
    high, low = engine.values(next_nets)
    launched = list(zip(high, low))
    engine.good(design.capture_sources([transition.FRAME], inputs, launched))
    high, low = engine.values(nets)
    capture = {net: value(h, l) for net, h, l in zip(nets, high, low)}
    high, low = engine.values(next_nets)
    captured = [value(h, l) for h, l in zip(high, low)]
    return launch, capture, captured


def check(design, engine, mapped, pattern):
    """Problems of a pattern for the path, found by simulating both frames, and whether it is robust."""
    model = design.model
    stages = mapped.stages + [mapped.last]
    nets = set(net for net, _ in mapped.nets)
    for stage in stages:
        nets.update(model.gates[stage.gate].inputs)
    nets = sorted(nets)
    launch, capture, captured = frames(design, engine, pattern, nets)
    problems = []
    for net, value in mapped.nets:
        if (launch[net], capture[net]) != (1 - value, value):
            what = "the start flop's Q" if net == mapped.start_net else f"net {model.net_names[net]}"
            problems.append(f"{what} goes {launch[net]} to {capture[net]} (0, 1, 2 for X), not "
                            f"{'rises' if value else 'falls'}")
    for stage in mapped.stages:
        if not passes(model, stage, launch, capture, False):
            gate = model.gates[stage.gate]
            problems.append(f"cell {gate.instance} does not pass pin {gate.pins[stage.position]}")
    end = model.flops[mapped.end]
    if not passes(model, mapped.last, launch, capture, False):
        pin = model.gates[end.next_gate].pins[mapped.last.position]
        problems.append(f"the end flop {end.instance} does not capture its pin {pin}")
    if captured[mapped.end] != mapped.last.after:
        problems.append(f"the end flop {end.instance} captures {captured[mapped.end]}, not {mapped.last.after}")
    robust = all(passes(model, stage, launch, capture, True) for stage in mapped.stages)
    return problems, robust


# PATTERN FILE
def protocol_lines(design, cycles, scan_in, scan_out):
    protocol = generate.pattern_protocol(design, cycles, scan_in, scan_out)
    protocol = [("fault_model", "transition launch_on_capture") if key == "fault_model" else (key, value)
                for key, value in protocol if key != "procedure"]
    protocol.append(("launch_capture_ns", f"{transition.LAUNCH_CAPTURE_NS}"))
    protocol.append(("procedure", "none"))
    protocol.append(("procedure", f"{transition.PROCEDURE} {transition.PULSES}"))
    return protocol


def read_protocol(path):
    """The protocol lines of a pattern file as (key, value) and the highest pattern number."""
    if not os.path.isfile(path):
        fail(f"missing pattern file {path}")
    lines = []
    highest = -1
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "pattern":
                highest = max(highest, int(words[1]))
            elif highest < 0:
                lines.append((words[0], " ".join(words[1:])))
    return lines, highest


def chain_place(design, flop):
    """The chain of a flop and its position there, latches counted."""
    instance = design.model.flops[flop].instance
    for chain, rows in enumerate(design.chains):
        for position, (_, name, _, _) in enumerate(rows):
            if generate.netlist_name(name) == instance:
                return chain, position
    fail(f"{instance} is in no chain")


def read_pattern(design, maps, path):
    """The last pattern of a file as the generator's Pattern, from its load bits and inputs."""
    try:
        parsed = pattern_module.read_patterns(path)
    except ValueError as error:
        fail(str(error))
    if not parsed.patterns:
        fail(f"{path} holds no patterns")
    record = parsed.patterns[-1]
    states = 0
    for chain, flops in enumerate(design.chain_flops):
        bits = record["load"].get(chain)
        if bits is None:
            fail(f"{path}: pattern {record['index']} has no load for chain {chain}")
        positions = [index for index, kind in enumerate(design.chain_edges[chain]) if kind != "latch"]
        for flop, position in zip(flops, positions):
            if bits[maps[chain].load_cycle[position]] == "1":
                states |= 1 << flop
    values = record["inputs"]
    if len(values) != len(design.free_inputs):
        fail(f"{path}: pattern {record['index']} has {len(values)} input bits, the design {len(design.free_inputs)}")
    inputs = {port: int(bit) for port, bit in zip(design.free_inputs, values)}
    return record, generate.Pattern(record["procedure"], inputs, states)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--paths", required=True, help="worst capture paths with their pins and edges")
    parser.add_argument("--patterns", required=True, help="the transition patterns whose protocol the test takes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--verify", help="check the last pattern of this file against the path instead")
    parser.add_argument("--path", type=int, default=0, help="with --verify, the path number the file was made for")
    parser.add_argument("--lib", nargs="+", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=1000000)
    parser.add_argument("--tries", type=int, default=20, help="solutions tried per path and condition before giving "
                        "up, where the simulation finds an X")
    args = parser.parse_args()
    args.lib = args.lib or generate.default_libraries()
    for path in [args.netlist, args.chains] + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    paths = read_paths(args.paths)
    protocol, highest = read_protocol(args.patterns)
    os.makedirs(args.out, exist_ok=True)
    log = Log(os.path.join(args.out, "verify.log" if args.verify else "path_pattern.log"))
    started = time.monotonic()

    try:
        design = generate.Design(args, log)
    except (spare_module.SpareError, netlist_module.NetlistError) as error:
        fail(str(error))
    model = design.model
    name_of = model_module.resolve(design.netlist)
    instances = {instance.name: instance for instance in design.netlist.instances}

    def pin_net(instance, pin):
        if instance not in instances or pin not in instances[instance].pins:
            fail(f"{instance}/{pin} is no pin of the netlist")
        name = name_of(instances[instance].pins[pin])
        if name not in model.net_index:
            fail(f"{instance}/{pin}: net {name} is not in the model")
        return model.net_index[name]

    engine = engine_module.Engine(model, os.path.join(args.out, "lib"), args.threads)
    constant = generate.mode_constants(design, engine, "shift")
    scan_in, scan_out = generate.scan_ports(design, constant)
    timings = [pattern_module.ChainTiming(edges) for edges in design.chain_edges]
    cycles = pattern_module.shift_cycles(timings)
    maps = [pattern_module.ChainMap(edges, cycles) for edges in design.chain_edges]
    own = [(key, value) for key, value in protocol_lines(design, cycles, scan_in, scan_out)]
    if own != protocol:
        differing = next((mine, theirs) for mine, theirs in itertools.zip_longest(own, protocol) if mine != theirs)
        fail(f"the protocol of {args.patterns} is not this design's: {differing[1]} against {differing[0]}")

    if args.verify:
        chosen = [path for path in paths if path.number == args.path]
        if not chosen:
            fail(f"{args.paths} has no path {args.path}")
        try:
            mapped = map_path(design, chosen[0], pin_net)
        except PathError as error:
            fail(str(error))
        record, pattern = read_pattern(design, maps, args.verify)
        problems, robust = check(design, engine, mapped, pattern)
        if problems:
            for problem in problems:
                print(f"TIMED PATH CHECK: {problem}")
            fail(f"pattern {record['index']} of {args.verify} does not sensitize {chosen[0].describe()}")
        print(f"TIMED PATH CHECK PASS: pattern {record['index']} of {args.verify} sensitizes {chosen[0].describe()}, "
              f"{ROBUST if robust else NON_ROBUST}")
        return

    # SEARCH
    # Paths are tried from the worst, each robust first and then non-robust. A solution that leans on an X source
    # (an SRAM output or a flop off the chains) fails the simulation and is blocked before the next try.
    from pysat.solvers import Solver
    builder = Builder(design, engine)
    generator = random.Random(args.seed)
    found = None
    misses = []
    for path in paths:
        try:
            mapped = map_path(design, path, pin_net)
        except PathError as error:
            log(str(error))
            misses.append(f"path {path.number}: {error}")
            continue
        for robust in (True, False):
            label = ROBUST if robust else NON_ROBUST
            clauses, cube_vars = builder.cnf(mapped, robust)
            verdict = None
            with Solver(name="m22", bootstrap_with=clauses) as solver:
                for attempt in range(args.tries):
                    solver.conf_budget(args.conflicts)
                    verdict = solver.solve_limited()
                    if not verdict:
                        break
                    values = {abs(literal): literal > 0 for literal in solver.get_model()}
                    cube = {net: int(values.get(variable, False)) for net, variable in cube_vars.items()}
                    pattern = transition.fill(design, cube, generator, "adjacent")
                    problems, is_robust = check(design, engine, mapped, pattern)
                    if not problems and (is_robust or not robust):
                        found = (path, mapped, pattern, is_robust)
                        break
                    log(f"{path.describe()}: {label} try {attempt + 1} rejected by simulation: "
                        + "; ".join(problems or ["a side input fails the robust condition"]))
                    solver.add_clause([-variable if cube[net] else variable for net, variable in cube_vars.items()])
            if found:
                break
            reason = {None: "SAT aborted at its conflict limit", False: "SAT proves it impossible"}.get(
                verdict, f"each of {args.tries} solutions failed the simulation")
            if verdict is False and not robust:
                reason += "; " + builder.explain(mapped)
            log(f"{path.describe()}: {label}: {reason}")
            misses.append(f"path {path.number} {label}: {reason}")
        if found:
            break
    if not found:
        fail("no path of " + args.paths + " can be sensitized: " + "; ".join(misses))
    path, mapped, pattern, robust = found

    # OUTPUT
    frames_model = transition.Frames(design, engine, [], [], {})
    expected, toggles = frames_model.expected([pattern])
    chain_test = [("0011" * (cycles // 4 + 1))[:cycles] for _ in design.chains]
    records = generate.build_records(design, maps, [pattern], expected, chain_test, cycles)
    number = highest + 1
    records[1]["index"] = number
    end_chain, end_position = chain_place(design, mapped.end)
    end_cycle = maps[end_chain].strobe_flop.index(end_position)
    start_chain, start_position = chain_place(design, mapped.start)
    start_cycle = maps[start_chain].load_cycle[start_position]
    expected_bit = records[1]["unload"][end_chain][end_cycle]
    if expected_bit != str(mapped.last.after):
        fail(f"the end flop's unload bit is {expected_bit}, not {mapped.last.after}")

    header = [
        "Path-delay pattern of trg_chip for one worst capture path, written by checks/atpg_timed/path_pattern.py.",
        "Do not edit.",
        "Format: Peel-TRG hand-off notes, Scan patterns, with the protocol of the transition patterns.",
        f"{path.describe()}, {ROBUST if robust else NON_ROBUST}.",
        "Pattern 0 is the chain test: no capture, its unload is its load.",
    ]
    output = os.path.join(args.out, "path_pattern.txt")
    pattern_module.write_patterns(output, header, own, records)
    core = len(frames_model.core)
    summary = [path.describe(), f"sensitization {ROBUST if robust else NON_ROBUST} through {len(mapped.stages)} cells"]
    summary += [f"passed over: {miss}" for miss in misses]
    summary += [
        f"pattern {number}: {toggles[0]} of {core} core_clk flops change at the launch edge",
        f"start {model.flops[mapped.start].instance}: chain {start_chain}, load cycle {start_cycle}, loads "
        f"{1 - mapped.nets[0][1]}",
        f"end {model.flops[mapped.end].instance}: chain {end_chain}, unload cycle {end_cycle}, expects {expected_bit}",
        f"TIMED PATH PATTERN: path {path.number}, {ROBUST if robust else NON_ROBUST}, pattern {number}, end chain "
        f"{end_chain} cycle {end_cycle}, start chain {start_chain} load cycle {start_cycle}, need {path.need:.3f} ns, "
        f"{time.monotonic() - started:.0f} s",
    ]
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    for line in summary:
        log(line)


if __name__ == "__main__":
    main()
