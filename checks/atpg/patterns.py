import re

# SHIFT TIMING
# Every chain is shifted by one label simulation of its elements. In each 40 ns cycle the scan-in bit is applied,
# the scan-outs are strobed, the rising edge moves the rising-edge flops, the falling edge the falling-edge flops, and
# in the low phase each lockup latch follows the flop before it. Flops of one edge move together, from the values
# before the edge.


class ChainTiming:
    def __init__(self, edges):
        self.edges = edges

    def run(self, cycles, start):
        """Returns the labels strobed in each cycle and the labels held at the end. start holds the labels of the
        elements before the first cycle, and cycle c shifts in the label ("in", c)."""
        state = list(start)
        strobes = []
        for cycle in range(cycles):
            strobes.append(self.last(state))
            incoming = ("in", cycle)
            for edge in ("rise", "fall", "latch"):
                before = list(state)
                for index, kind in enumerate(self.edges):
                    if kind == edge:
                        state[index] = before[index - 1] if index else incoming
        return strobes, state

    def last(self, state):
        return state[len(self.edges) - 1]


def captured(edges):
    """Labels after a capture. A lockup latch is open while the clocks are low, so it shows the flop before it."""
    labels = []
    for index, kind in enumerate(edges):
        labels.append(labels[index - 1] if kind == "latch" and index else ("cap", index))
    return labels


def shift_cycles(timings):
    """The fewest cycles that load every flop from the scan-in and strobe every captured flop, in all chains."""
    cycles = max(sum(kind != "latch" for kind in timing.edges) for timing in timings)
    while cycles < 4 * max(len(timing.edges) for timing in timings) + 8:
        good = True
        for timing in timings:
            strobes, state = timing.run(cycles, captured(timing.edges))
            flops = [index for index, kind in enumerate(timing.edges) if kind != "latch"]
            if any(state[index][0] != "in" for index in flops):
                good = False
            seen = {label[1] for label in strobes if label[0] == "cap"}
            if any(index not in seen for index in flops):
                good = False
        if good:
            return cycles
        cycles += 1
    raise ValueError("the chains never fill")


class ChainMap:
    """For one chain and a fixed number of cycles: the cycle whose scan-in bit each flop ends with, and the flop whose
    captured value each strobe shows (None where the strobe shows no flop of this pattern)."""

    def __init__(self, edges, cycles):
        timing = ChainTiming(edges)
        strobes, state = timing.run(cycles, captured(edges))
        self.flops = [index for index, kind in enumerate(edges) if kind != "latch"]
        self.load_cycle = {index: state[index][1] for index in self.flops}
        self.strobe_flop = [label[1] if label[0] == "cap" and edges[label[1]] != "latch" else None
                            for label in strobes]
        self.cycles = cycles

    def load_bits(self, values):
        """values maps a flop's position in the chain to 0 or 1. Cycles that load no flop get 0."""
        bits = ["0"] * self.cycles
        for index, cycle in self.load_cycle.items():
            bits[cycle] = "01X"[values[index]] if values[index] in (0, 1) else "0"
        return "".join(bits)

    def unload_bits(self, values):
        """values maps a flop's position to 0, 1 or 2 (X). Strobes that show no flop are X."""
        return "".join("X" if index is None else "01X"[values[index]] for index in self.strobe_flop)


# PATTERN FILE
def write_patterns(path, header_lines, protocol, patterns):
    with open(path, "w") as out:
        for line in header_lines:
            out.write(f"# {line}\n" if line else "#\n")
        for key, value in protocol:
            out.write(f"{key} {value}\n")
        for pattern in patterns:
            out.write(f"pattern {pattern['index']} {pattern['procedure']}\n")
            if pattern["inputs"]:
                out.write(f"  inputs {pattern['inputs']}\n")
            for chain, bits in enumerate(pattern["load"]):
                out.write(f"  load {chain} {bits}\n")
            for chain, bits in enumerate(pattern["unload"]):
                out.write(f"  unload {chain} {bits}\n")
            out.write("end\n")
        out.write("finish\n")


class PatternFile:
    """protocol keeps the last line of each key, entries every protocol line in file order with its line number."""

    def __init__(self):
        self.protocol = {}
        self.entries = []
        self.patterns = []


def read_ns(text, where):
    """A time in ns as an integer number of ps. A time finer than 1 ps cannot be replayed and is refused."""
    if not re.fullmatch(r"-?\d+(\.\d{1,3})?", text):
        raise ValueError(f"{where}: {text!r} is not a time in ns with at most three decimals")
    whole, _, fraction = text.lstrip("-").partition(".")
    picoseconds = int(whole) * 1000 + int(fraction.ljust(3, "0"))
    return -picoseconds if text.startswith("-") else picoseconds


class Procedure:
    """A capture procedure: the pin it pulses and its edges as (rise|fall, ps), ps from the start of the second
    capture cycle. The procedure none has no pin and no edges."""

    def __init__(self, name, pin, edges, where):
        self.name = name
        self.pin = pin
        self.edges = edges
        self.where = where


def parse_procedure(words, where):
    if not words:
        raise ValueError(f"{where}: procedure line without a name")
    name = words[0]
    if len(words) == 1:
        return Procedure(name, None, [], where)
    pin, rest = words[1], words[2:]
    if not rest or len(rest) % 2:
        raise ValueError(f"{where}: procedure {name} needs edges as pairs of rise|fall and a time")
    edges = []
    for kind, text in zip(rest[0::2], rest[1::2]):
        if kind not in ("rise", "fall"):
            raise ValueError(f"{where}: procedure {name}: edge {kind!r} is not rise or fall")
        edges.append((kind, read_ns(text, where)))
    return Procedure(name, pin, edges, where)


CAPTURE_WAVEFORM_KEYS = ("inputs", "scan_enable_fall", "scan_enable_rise")


def parse_capture_waveform(words, where):
    """The waveform_capture line as a dict of its three times in ps."""
    if len(words) != 2 * len(CAPTURE_WAVEFORM_KEYS):
        raise ValueError(f"{where}: waveform_capture needs {' '.join(CAPTURE_WAVEFORM_KEYS)} with a time each")
    times = {}
    for key, text in zip(words[0::2], words[1::2]):
        if key not in CAPTURE_WAVEFORM_KEYS or key in times:
            raise ValueError(f"{where}: waveform_capture key {key!r} is unknown or repeated")
        times[key] = read_ns(text, where)
    return times


def read_patterns(path):
    result = PatternFile()
    current = None
    finished = False
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            where = f"{path}:{number}"
            if finished:
                raise ValueError(f"{where}: text after finish")
            if current is None:
                if words[0] == "pattern":
                    if len(words) != 3:
                        raise ValueError(f"{where}: pattern needs a number and a procedure")
                    current = {"index": int(words[1]), "procedure": words[2], "inputs": "", "load": {},
                               "unload": {}}
                elif words[0] == "finish":
                    finished = True
                else:
                    result.protocol[words[0]] = words[1:]
                    result.entries.append((words[0], words[1:], where))
                continue
            if words[0] == "inputs" and len(words) == 2:
                current["inputs"] = words[1]
            elif words[0] in ("load", "unload") and len(words) == 3:
                if not re.fullmatch(r"[01X]+", words[2]):
                    raise ValueError(f"{where}: bits must be 0, 1 or X")
                current[words[0]][int(words[1])] = words[2]
            elif words[0] == "end" and len(words) == 1:
                result.patterns.append(current)
                current = None
            else:
                raise ValueError(f"{where}: cannot read {line.strip()!r}")
    if not finished or current is not None:
        raise ValueError(f"{path}: the file does not end with finish")
    return result
